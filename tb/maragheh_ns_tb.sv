// ---------------------------------------------------------------------------
// maragheh_ns_tb.sv: self-checking top-level testbench of the sampler
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module maragheh_ns_tb;
  import ns_tb_pkg::*;

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------
  real    clk_period;
  real    pclk_period;
  logic   clk;
  logic   pclk;
  logic   clk_run;
  logic   rst_n;
  logic   presetn;
  longint clk_cycles;
  longint pclk_cycles;

  initial begin
    clk_period = 1.111;
    if ($value$plusargs("period_ns=%f", clk_period))
      $display("clk period %0.3f ns", clk_period);
    pclk_period = 10.0;
    clk         = 1'b0;
    pclk        = 1'b0;
    clk_run     = 1'b1;
    clk_cycles  = 0;
    pclk_cycles = 0;
  end

  always begin
    #(clk_period / 2.0);
    if (clk_run || clk)
      clk = ~clk;
  end

  initial begin
    #(3.7);
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  always @(posedge clk)
    clk_cycles <= clk_cycles + 1;

  always @(posedge pclk)
    pclk_cycles <= pclk_cycles + 1;

  // Time of the last rising clk edge and the period between the last two
  realtime clk_rise_time;
  realtime clk_rise_period;

  initial begin
    clk_rise_time   = 0.0;
    clk_rise_period = 0.0;
  end

  always @(posedge clk) begin
    if (clk_rise_time > 0.0)
      clk_rise_period = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
  end

  // -------------------------------------------------------------------------
  // Design ports
  // -------------------------------------------------------------------------
  logic         seed_tvalid;
  logic         seed_tready;
  logic [63:0]  seed_tdata;
  logic         seed_tlast;
  logic         sample_tvalid;
  logic         sample_tready;
  logic [511:0] sample_tdata;
  logic         sample_tlast;

  logic         mem_arvalid[4];
  logic         mem_arready[4];
  logic [39:0]  mem_araddr[4];
  logic [7:0]   mem_arlen[4];
  logic         mem_rvalid[4];
  logic         mem_rready[4];
  logic [255:0] mem_rdata[4];
  logic [1:0]   mem_rresp[4];
  logic         mem_rlast[4];

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en;
  logic         scan_mode;
  logic [120:0] scan_in;
  logic [120:0] scan_out;

  maragheh_ns dut (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .seed_tvalid   (seed_tvalid),
    .seed_tready   (seed_tready),
    .seed_tdata    (seed_tdata),
    .seed_tlast    (seed_tlast),
    .sample_tvalid (sample_tvalid),
    .sample_tready (sample_tready),
    .sample_tdata  (sample_tdata),
    .sample_tlast  (sample_tlast),
    .mem0_arvalid  (mem_arvalid[0]),
    .mem0_arready  (mem_arready[0]),
    .mem0_araddr   (mem_araddr[0]),
    .mem0_arlen    (mem_arlen[0]),
    .mem0_rvalid   (mem_rvalid[0]),
    .mem0_rready   (mem_rready[0]),
    .mem0_rdata    (mem_rdata[0]),
    .mem0_rresp    (mem_rresp[0]),
    .mem0_rlast    (mem_rlast[0]),
    .mem1_arvalid  (mem_arvalid[1]),
    .mem1_arready  (mem_arready[1]),
    .mem1_araddr   (mem_araddr[1]),
    .mem1_arlen    (mem_arlen[1]),
    .mem1_rvalid   (mem_rvalid[1]),
    .mem1_rready   (mem_rready[1]),
    .mem1_rdata    (mem_rdata[1]),
    .mem1_rresp    (mem_rresp[1]),
    .mem1_rlast    (mem_rlast[1]),
    .mem2_arvalid  (mem_arvalid[2]),
    .mem2_arready  (mem_arready[2]),
    .mem2_araddr   (mem_araddr[2]),
    .mem2_arlen    (mem_arlen[2]),
    .mem2_rvalid   (mem_rvalid[2]),
    .mem2_rready   (mem_rready[2]),
    .mem2_rdata    (mem_rdata[2]),
    .mem2_rresp    (mem_rresp[2]),
    .mem2_rlast    (mem_rlast[2]),
    .mem3_arvalid  (mem_arvalid[3]),
    .mem3_arready  (mem_arready[3]),
    .mem3_araddr   (mem_araddr[3]),
    .mem3_arlen    (mem_arlen[3]),
    .mem3_rvalid   (mem_rvalid[3]),
    .mem3_rready   (mem_rready[3]),
    .mem3_rdata    (mem_rdata[3]),
    .mem3_rresp    (mem_rresp[3]),
    .mem3_rlast    (mem_rlast[3]),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // -------------------------------------------------------------------------
  // Memory models
  // -------------------------------------------------------------------------
  int   ar_stall_percent;
  int   r_stall_percent;
  int   error_percent;
  logic memory_freeze;

  for (genvar p = 0; p < 4; p++) begin : g_memory
    ns_tb_memory #(
      .PORT (p)
    ) u_memory (
      .clk              (clk),
      .rst_n            (rst_n),
      .arvalid          (mem_arvalid[p]),
      .arready          (mem_arready[p]),
      .araddr           (mem_araddr[p]),
      .arlen            (mem_arlen[p]),
      .rvalid           (mem_rvalid[p]),
      .rready           (mem_rready[p]),
      .rdata            (mem_rdata[p]),
      .rresp            (mem_rresp[p]),
      .rlast            (mem_rlast[p]),
      .ar_stall_percent (ar_stall_percent),
      .r_stall_percent  (r_stall_percent),
      .error_percent    (error_percent),
      .freeze           (memory_freeze)
    );
  end

  function automatic int injected_errors();
    return g_memory[0].u_memory.errors_injected + g_memory[1].u_memory.errors_injected +
           g_memory[2].u_memory.errors_injected + g_memory[3].u_memory.errors_injected;
  endfunction

  function automatic int memory_protocol_errors();
    return g_memory[0].u_memory.protocol_errors + g_memory[1].u_memory.protocol_errors +
           g_memory[2].u_memory.protocol_errors + g_memory[3].u_memory.protocol_errors;
  endfunction

  function automatic int memory_requests();
    return g_memory[0].u_memory.requests + g_memory[1].u_memory.requests +
           g_memory[2].u_memory.requests + g_memory[3].u_memory.requests;
  endfunction

  // -------------------------------------------------------------------------
  // Record checker
  // -------------------------------------------------------------------------
  ns_tb_checker u_checker (
    .clk           (clk),
    .rst_n         (rst_n),
    .seed_tvalid   (seed_tvalid),
    .seed_tready   (seed_tready),
    .seed_tdata    (seed_tdata),
    .seed_tlast    (seed_tlast),
    .sample_tvalid (sample_tvalid),
    .sample_tready (sample_tready),
    .sample_tdata  (sample_tdata),
    .sample_tlast  (sample_tlast),
    .mem_arvalid   ({mem_arvalid[3], mem_arvalid[2], mem_arvalid[1], mem_arvalid[0]}),
    .mem_arready   ({mem_arready[3], mem_arready[2], mem_arready[1], mem_arready[0]}),
    .mem_araddr    ({mem_araddr[3], mem_araddr[2], mem_araddr[1], mem_araddr[0]})
  );

  // -------------------------------------------------------------------------
  // Failures and the end of a run
  // -------------------------------------------------------------------------
  string test_name;
  int    bench_failures;

  function automatic void fail(string text);
    bench_failures++;
    if (bench_failures <= 40)
      $display("%0t ERROR %s", $time, text);
  endfunction

  function automatic int all_failures();
    return bench_failures + u_checker.failures + memory_protocol_errors();
  endfunction

  task automatic finish_bench();
    if (all_failures() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures (bench %0d, checker %0d, memory %0d)", all_failures(), bench_failures,
               u_checker.failures, memory_protocol_errors());
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // Stop early on a flood of failures, and on a hang
  always @(posedge clk)
    if (all_failures() >= 200) begin
      $display("too many failures");
      finish_bench();
    end

  longint watchdog_cycles;
  always @(posedge clk)
    if (clk_cycles > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d clk cycles", clk_cycles));
      finish_bench();
    end

  // -------------------------------------------------------------------------
  // Random streams
  // -------------------------------------------------------------------------
  // One state for each process that draws, seeded from +seed and the process's name
  logic [31:0] run_stream;
  logic [31:0] step_stream;
  logic [31:0] seed_stream;
  logic [31:0] sample_stream;

  // Draws of the runs
  function automatic logic [31:0] draw();
    return next_word(run_stream);
  endfunction

  function automatic int below(int limit);
    return next_below(run_stream, limit);
  endfunction

  // -------------------------------------------------------------------------
  // Handshake outputs during rst_n
  // -------------------------------------------------------------------------
  int reset_assertions;
  int high_at_reset[4];

  function automatic void check_quiet_outputs(string when);
    if (seed_tready)
      fail($sformatf("seed_tready high %s", when));
    if (sample_tvalid)
      fail($sformatf("sample_tvalid high %s", when));
    for (int p = 0; p < 4; p++)
      if (mem_arvalid[p] || mem_rready[p])
        fail($sformatf("mem%0d_arvalid %0d mem%0d_rready %0d %s", p, mem_arvalid[p], p, mem_rready[p], when));
  endfunction

  logic [3:0] outputs_high;

  always @(posedge clk) begin
    #0.001;
    outputs_high <= {mem_rready[0] | mem_rready[1] | mem_rready[2] | mem_rready[3],
                     mem_arvalid[0] | mem_arvalid[1] | mem_arvalid[2] | mem_arvalid[3], sample_tvalid, seed_tready};
  end

  always @(negedge rst_n) begin
    reset_assertions++;
    for (int k = 0; k < 4; k++)
      if (outputs_high[k])
        high_at_reset[k]++;
    #0.001;
    check_quiet_outputs("just after rst_n fell");
  end

  always @(posedge clk)
    if (!rst_n) begin
      #0.001;
      if (!rst_n)
        check_quiet_outputs("while rst_n is low");
    end

  // -------------------------------------------------------------------------
  // APB master
  // -------------------------------------------------------------------------
  int     apb_wait_limit;
  longint presetn_release;

  // One process drives the bus, and the tests queue their transfers to it
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  int          apb_requests;
  int          apb_served;
  logic [31:0] apb_result_data;
  bit          apb_result_slverr;
  bit          apb_result_aborted;
  int          apb_result_waits;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit aborted);
    apb_request_write   = write;
    apb_request_address = address;
    apb_request_wdata   = wdata;
    apb_requests++;
    wait (apb_served == apb_requests);
    rdata   = apb_result_data;
    slverr  = apb_result_slverr;
    aborted = apb_result_aborted;
  endtask

  initial begin
    int waited;
    apb_requests = 0;
    apb_served   = 0;
    forever begin
      wait (apb_served != apb_requests);
      apb_result_aborted = 1'b0;
      apb_result_slverr  = 1'b0;
      apb_result_data    = '0;
      apb_result_waits   = 0;
      if (presetn) begin
        apb_psel    <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite  <= apb_request_write;
        apb_paddr   <= apb_request_address;
        apb_pwdata  <= apb_request_wdata;
        @(posedge pclk);
        if (presetn) begin
          apb_penable <= 1'b1;
          waited = 0;
          forever begin
            @(posedge pclk);
            if (!presetn || apb_pready)
              break;
            waited++;
            if (waited > apb_wait_limit) begin
              fail($sformatf("APB %s of %h: no PREADY after %0d cycles", apb_request_write ? "write" : "read",
                             apb_request_address, waited));
              break;
            end
          end
          apb_result_waits = waited;
          if (presetn && apb_pready) begin
            apb_result_data   = apb_prdata;
            apb_result_slverr = apb_pslverr;
            if ((apb_pslverr || apb_request_write) && apb_prdata != 32'b0)
              fail($sformatf("APB %s of %h: PRDATA %h, expected 0", apb_request_write ? "write" : "read",
                             apb_request_address, apb_prdata));
            if (clk_period < 1.2 && pclk_cycles > presetn_release + 4 &&
                waited > ((apb_request_write || apb_request_address == REG_ID) ? 0 : 6))
              fail($sformatf("APB %s of %h took %0d wait states", apb_request_write ? "write" : "read",
                             apb_request_address, waited));
          end else begin
            apb_result_aborted = 1'b1;
          end
        end else begin
          apb_result_aborted = 1'b1;
        end
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
      end else begin
        apb_result_aborted = 1'b1;
      end
      apb_served = apb_requests;
    end
  end

  always @(posedge presetn)
    presetn_release = pclk_cycles;

  // presetn resets the master too: the bus goes idle at once
  always @(negedge presetn) begin
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit          slverr;
    bit          aborted;
    apb_access(1'b1, address, wdata, rdata, slverr, aborted);
    if (!aborted && slverr != expect_error)
      fail($sformatf("APB write %h to %h: PSLVERR %0d, expected %0d", wdata, address, slverr, expect_error));
    @(posedge pclk);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output bit slverr);
    bit aborted;
    apb_access(1'b0, address, '0, rdata, slverr, aborted);
    @(posedge pclk);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] rdata;
    bit          slverr;
    apb_read(address, rdata, slverr);
    if (slverr)
      fail($sformatf("APB read of %h: PSLVERR", address));
    else if ((rdata & mask) != (value & mask))
      fail($sformatf("APB read of %h: %h, expected %h (mask %h)", address, rdata, value, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    bit slverr;
    apb_read(REG_STATUS, status, slverr);
    if (slverr)
      status = 32'hFFFF_FFFF;
  endtask

  // -------------------------------------------------------------------------
  // Bench steps
  // -------------------------------------------------------------------------
  // Longer steps run in one process and the runs call them through it, so that the simulator
  // does not copy them into every call site.
  typedef enum int {
    STEP_WRITE_STAGING,
    STEP_APPLY,
    STEP_CONFIGURE,
    STEP_EXPECT_CONFIG,
    STEP_CORE_HOLDS,
    STEP_WAIT_APPLY,
    STEP_WAIT_CORE,
    STEP_DRAIN,
    STEP_COUNTERS,
    STEP_BIST
  } step_t;

  step_t       step_code;
  config_t     step_config;
  bit          step_flag;
  int          step_limit;
  bit          step_result;
  logic [31:0] step_words[4];
  int          step_requests;
  int          step_served;

  // -------------------------------------------------------------------------
  // Configuration
  // -------------------------------------------------------------------------
  config_t current;

  function automatic config_t graph_config(int f1, int f2, logic [31:0] seed);
    config_t c;
    c.enable      = 1'b1;
    c.f1          = 5'(f1);
    c.f2          = 5'(f2);
    c.seed        = seed;
    c.rowptr_base = GRAPH_ROWPTR_BASE;
    c.col_base    = GRAPH_COL_BASE;
    return c;
  endfunction

  // Core registers, their expected values and the bits compared
  function automatic void config_words(config_t c, bit configured, ref logic [11:0] addresses[8],
                                       ref logic [31:0] values[8], ref logic [31:0] masks[8]);
    addresses = '{REG_FANOUT, REG_SEED, REG_ROWPTR_LO, REG_ROWPTR_HI, REG_COL_LO, REG_COL_HI, REG_CTRL, REG_STATUS};
    values    = '{{19'b0, c.f2, 3'b0, c.f1}, c.seed, {c.rowptr_base[31:5], 5'b0}, {24'b0, c.rowptr_base[39:32]},
                  {c.col_base[31:5], 5'b0}, {24'b0, c.col_base[39:32]}, {31'b0, c.enable},
                  {24'b0, configured, 1'b0, 4'b0, c.enable, 1'b0}};
    masks     = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_00FF, 32'hFFFF_FFFF, 32'h0000_00FF,
                  32'h0000_0007, 32'h0000_00C2};
  endfunction

  task automatic do_write_staging(config_t c);
    logic [11:0] addresses[8];
    logic [31:0] values[8];
    logic [31:0] masks[8];
    config_words(c, 1'b1, addresses, values, masks);
    for (int k = 0; k < 6; k++)
      apb_write(addresses[k], values[k]);
  endtask

  task automatic do_wait_apply(input int limit_reads, output bit done);
    logic [31:0] status;
    done = 1'b0;
    for (int k = 0; k < limit_reads && !done; k++) begin
      read_status(status);
      if (status != 32'hFFFF_FFFF && !status[STATUS_APPLY_PENDING])
        done = 1'b1;
    end
  endtask

  task automatic do_expect_config(config_t c, bit configured);
    logic [11:0] addresses[8];
    logic [31:0] values[8];
    logic [31:0] masks[8];
    config_words(c, configured, addresses, values, masks);
    for (int k = 0; k < 8; k++)
      apb_expect(addresses[k], values[k], masks[k]);
  endtask

  // Reads every core register: 1 when they hold exactly c
  task automatic do_core_holds(config_t c, output bit same);
    logic [11:0] addresses[8];
    logic [31:0] values[8];
    logic [31:0] masks[8];
    logic [31:0] value;
    bit          slverr;
    config_words(c, 1'b1, addresses, values, masks);
    masks[6] = 32'h1;
    same     = 1'b1;
    for (int k = 0; k < 7; k++) begin
      apb_read(addresses[k], value, slverr);
      same &= !slverr && (value & masks[k]) == (values[k] & masks[k]);
    end
  endtask

  task automatic do_apply(config_t c);
    bit done;
    u_checker.request_config(c);
    apb_write(REG_CTRL, {29'b0, 1'b0, 1'b1, c.enable});
    do_wait_apply(400, done);
    if (!done)
      fail("configuration request still pending");
    u_checker.config_applied();
    current = c;
  endtask

  // -------------------------------------------------------------------------
  // Seed stream
  // -------------------------------------------------------------------------
  logic [32:0] seed_queue[$];
  int          seed_gap_percent;
  bit          seed_auto;
  int          seed_auto_last_percent;
  int          seeds_sent;

  function automatic logic [31:0] node_of(logic [31:0] word);
    return word & 32'h0000_FFFF;
  endfunction

  function automatic logic [31:0] graph_node();
    return node_of(draw());
  endfunction

  // Seeds queued since the last batch boundary, so that a drain can close a partial batch
  int seed_batch_open;

  function automatic void push_seed(logic [31:0] node, bit last);
    seed_queue.push_back({last, node});
    seed_batch_open++;
    if (last || seed_batch_open >= batch_seeds(current))
      seed_batch_open = 0;
  endfunction

  always @(negedge rst_n) begin
    seed_tvalid <= 1'b0;
    seed_queue.delete();
    seed_batch_open = 0;
  end

  // A seed offered while rst_n is low is withdrawn, as a master in reset must. Two draws in one
  // call are made one per statement, because the order of a call's arguments is not defined.
  always @(posedge clk) begin
    logic [31:0] node;
    if (!rst_n) begin
      seed_tvalid <= 1'b0;
    end else begin
      if (seed_tvalid && seed_tready)
        seeds_sent++;
      if (!seed_tvalid || seed_tready) begin
        seed_tvalid <= 1'b0;
        if (seed_auto && seed_queue.size() < 4) begin
          node = node_of(next_word(seed_stream));
          push_seed(node, next_below(seed_stream, 100) < seed_auto_last_percent);
        end
        if (seed_queue.size() > 0 && next_below(seed_stream, 100) >= seed_gap_percent) begin
          seed_tvalid <= 1'b1;
          seed_tdata  <= {next_word(seed_stream), seed_queue[0][31:0]};
          seed_tlast  <= seed_queue[0][32];
          void'(seed_queue.pop_front());
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sample stream
  // -------------------------------------------------------------------------
  int sample_stall_percent;
  int sample_hold_cycles;

  always @(posedge clk) begin
    if (sample_hold_cycles > 0) begin
      sample_hold_cycles <= sample_hold_cycles - 1;
      sample_tready      <= 1'b0;
    end else begin
      sample_tready <= next_below(sample_stream, 100) >= sample_stall_percent;
    end
  end

  // -------------------------------------------------------------------------
  // Common steps
  // -------------------------------------------------------------------------
  task automatic clk_wait(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic pclk_wait(int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // +release_wait=N delays the first access after every release by N pclk cycles
  int release_wait;

  task automatic reset_pulse(bit core, bit bus, real length_ns = 80.0);
    if (core)
      rst_n = 1'b0;
    if (bus)
      presetn = 1'b0;
    #(length_ns);
    if (core)
      rst_n = 1'b1;
    if (bus)
      presetn = 1'b1;
    pclk_wait(release_wait);
  endtask

  task automatic do_wait_core();
    logic [31:0] status;
    bit          ok;
    ok = 1'b0;
    for (int k = 0; k < 60 && !ok; k++) begin
      read_status(status);
      ok = status != 32'hFFFF_FFFF && !status[STATUS_CORE_RESET] && !status[STATUS_APPLY_PENDING];
    end
    if (!ok)
      fail("core still in reset or request pending long after rst_n");
  endtask

  // Waits until every accepted seed is in a finished batch, then settles the checks. The queue and the
  // checker change at the rising edge of clk, so they are polled at the falling edge.
  task automatic do_drain(int limit_cycles);
    int k;
    if (seed_batch_open > 0)
      push_seed(node_of(next_word(step_stream)), 1'b1);
    seed_auto = 1'b0;
    k         = 0;
    while (seed_queue.size() > 0 || seed_tvalid) begin
      @(negedge clk);
      k++;
      if (k > limit_cycles) begin
        fail($sformatf("seeds not taken: %0d queued", seed_queue.size()));
        return;
      end
    end
    while (!u_checker.quiet()) begin
      repeat (16) @(negedge clk);
      k += 16;
      if (k > limit_cycles) begin
        fail($sformatf("design did not drain: %0d batches open, %0d of %0d seeds finished", u_checker.open_count,
                       u_checker.completed_seeds, u_checker.accepted_seeds));
        return;
      end
    end
    clk_wait(40);
    if (sample_tvalid && sample_tready)
      fail("records after every batch finished");
    u_checker.drain_requests++;
    wait (u_checker.drain_served == u_checker.drain_requests);
  endtask

  task automatic do_counters();
    logic [31:0] value;
    bit          slverr;
    apb_read(REG_BATCHES, value, slverr);
    if (slverr || value != 32'(u_checker.eob_since_reset))
      fail($sformatf("BATCHES reads %0d, %0d end-of-batch records seen", value, u_checker.eob_since_reset));
    apb_read(REG_RESP_ERRORS, value, slverr);
    if (slverr || value != 32'(injected_errors()))
      fail($sformatf("RESP_ERRORS reads %0d, %0d errors injected", value, injected_errors()));
  endtask

  // With step_flag set the same CTRL write also applies step_config, copy first and BIST after
  task automatic do_bist();
    logic [31:0] status;
    bit          slverr;
    bit          done;
    if (step_flag)
      u_checker.request_config(step_config);
    else
      u_checker.close_request();
    apb_write(REG_CTRL, {29'b0, 1'b1, step_flag, step_flag ? step_config.enable : current.enable});
    done = 1'b0;
    for (int k = 0; k < 400 && !done; k++) begin
      read_status(status);
      done = status != 32'hFFFF_FFFF && status[STATUS_BIST_DONE] && !status[STATUS_APPLY_PENDING];
    end
    if (!done)
      fail("BIST did not finish");
    if (step_flag) begin
      u_checker.config_applied();
      current = step_config;
    end
    step_words[0] = status;
    apb_read(REG_BIST_PASS_LO, step_words[1], slverr);
    apb_read(REG_BIST_PASS_HI, step_words[2], slverr);
    apb_read(REG_BIST_CYCLES, step_words[3], slverr);
  endtask

  // -------------------------------------------------------------------------
  // Step server
  // -------------------------------------------------------------------------

  initial begin
    step_requests = 0;
    step_served   = 0;
    forever begin
      wait (step_served != step_requests);
      case (step_code)
        STEP_WRITE_STAGING: do_write_staging(step_config);
        STEP_APPLY:         do_apply(step_config);
        STEP_CONFIGURE: begin
          do_write_staging(step_config);
          do_apply(step_config);
          if (step_flag)
            do_expect_config(step_config, 1'b1);
        end
        STEP_EXPECT_CONFIG: do_expect_config(step_config, step_flag);
        STEP_CORE_HOLDS:    do_core_holds(step_config, step_result);
        STEP_WAIT_APPLY:    do_wait_apply(step_limit, step_result);
        STEP_WAIT_CORE:     do_wait_core();
        STEP_DRAIN:         do_drain(step_limit);
        STEP_COUNTERS:      do_counters();
        STEP_BIST:          do_bist();
        default:            fail("unknown step");
      endcase
      step_served = step_requests;
    end
  end

  task automatic run_step(step_t code);
    step_code = code;
    step_requests++;
    wait (step_served == step_requests);
  endtask

  task automatic write_staging(config_t c);
    step_config = c;
    run_step(STEP_WRITE_STAGING);
  endtask

  task automatic apply_staged(config_t c);
    step_config = c;
    run_step(STEP_APPLY);
  endtask

  task automatic configure(config_t c, bit read_back = 1'b1);
    step_config = c;
    step_flag   = read_back;
    run_step(STEP_CONFIGURE);
  endtask

  task automatic expect_core_config(config_t c, bit configured);
    step_config = c;
    step_flag   = configured;
    run_step(STEP_EXPECT_CONFIG);
  endtask

  task automatic core_holds(config_t c, output bit same);
    step_config = c;
    run_step(STEP_CORE_HOLDS);
    same = step_result;
  endtask

  task automatic wait_apply(input int limit_reads, output bit done);
    step_limit = limit_reads;
    run_step(STEP_WAIT_APPLY);
    done = step_result;
  endtask

  task automatic wait_core_out_of_reset();
    run_step(STEP_WAIT_CORE);
  endtask

  task automatic drain(int limit_cycles = 60000);
    step_limit = limit_cycles;
    run_step(STEP_DRAIN);
  endtask

  task automatic check_counters();
    run_step(STEP_COUNTERS);
  endtask

  task automatic run_bist_once(output logic [31:0] status, output logic [31:0] pass_low, output logic [31:0] pass_high,
                               output logic [31:0] cycles, input bit apply = 1'b0, input config_t c = '0);
    step_flag   = apply;
    step_config = c;
    run_step(STEP_BIST);
    status    = step_words[0];
    pass_low  = step_words[1];
    pass_high = step_words[2];
    cycles    = step_words[3];
  endtask

  // Both resets are asserted from the start of every run
  task automatic start_bench();
    #(80.0 + below(100) * 0.01);
    rst_n   = 1'b1;
    presetn = 1'b1;
    pclk_wait(4);
    wait_core_out_of_reset();
  endtask

  task automatic send_graph_seeds(int count, int last_percent);
    logic [31:0] node;
    for (int k = 0; k < count; k++) begin
      node = graph_node();
      push_seed(node, below(100) < last_percent);
    end
  endtask

  // =========================================================================
  // Runs
  // =========================================================================

  // -------------------------------------------------------------------------
  // workload
  // -------------------------------------------------------------------------
  task automatic run_workload();
    longint      start_records;
    longint      start_cycle;
    longint      records;
    longint      rate;
    int          window;
    window = 20000;
    start_bench();
    configure(graph_config(10, 5, 32'h1357_9BDF));

    // The seed stream's settings and the checker's counters change at the rising edge of clk, so they
    // are set and read at the falling edge
    @(negedge clk);
    seed_auto_last_percent = 0;
    seed_auto              = 1'b1;
    repeat (3000) @(negedge clk);
    start_records = u_checker.sample_records;
    start_cycle   = clk_cycles;
    repeat (window) @(negedge clk);
    records = u_checker.sample_records - start_records;
    rate    = records * 1000 / (clk_cycles - start_cycle);
    $display("FIGURE samples_per_kcycle %0d", rate);
    if (rate < 5000)
      fail($sformatf("sustained rate %0d samples per 1000 cycles, below 5000", rate));
    drain();
    check_counters();
    $display("workload: %0d batches checked, %0d with a known tile, %0d nodes with an entry of their own, %0d seeds",
             u_checker.batches_checked, u_checker.tiles_known, u_checker.strict_nodes, seeds_sent);
  endtask

  // -------------------------------------------------------------------------
  // bist
  // -------------------------------------------------------------------------
  // A clk-domain read captures its value at the third clk edge after its
  // request rises, which is the second pclk edge after the read is issued.
  // The held sample beat keeps a BIST request in its drain until it is
  // released, lead clk edges before that capture edge.
  task automatic bist_start_try(input int lead, output bit running);
    logic [31:0] status;
    bit          slverr;
    bit          done;
    realtime     request_edge;
    real         edges;
    int          capture_edges;
    sample_hold_cycles = 1000000;
    push_seed(graph_node(), 1'b1);
    for (int k = 0; k < 5000 && !sample_tvalid; k++)
      @(posedge clk);
    if (!sample_tvalid)
      fail("no sample beat for the BIST start");
    clk_wait(400);
    u_checker.close_request();
    apb_write(REG_CTRL, {29'b0, 3'b101});
    pclk_wait(8);

    // Skip a pclk edge that lies too close to a clk edge for a sure count
    do begin
      @(posedge pclk);
      request_edge = $realtime + 6 * pclk_period;
      edges        = (request_edge - clk_rise_time) / clk_rise_period;
    end while (edges - $floor(edges) < 0.01 || edges - $floor(edges) > 0.99 ||
               ($realtime - clk_rise_time) / clk_rise_period < 0.01);
    capture_edges      = int'($floor(edges)) + 3;
    sample_hold_cycles = capture_edges - lead;
    pclk_wait(4);
    apb_read(REG_STATUS, status, slverr);
    running = !slverr && status[STATUS_BIST_RUNNING];
    if (running && status[STATUS_BIST_DONE])
      fail($sformatf("STATUS %h: BIST_RUNNING with the previous test's BIST_DONE", status));

    done = 1'b0;
    for (int k = 0; k < 400 && !done; k++) begin
      read_status(status);
      done = status != 32'hFFFF_FFFF && status[STATUS_BIST_DONE] && !status[STATUS_APPLY_PENDING];
    end
    if (!done)
      fail("BIST did not finish");
  endtask

  // The release lead that first shows BIST_RUNNING is found by bisection,
  // so the read is captured in the first cycle of the test.
  task automatic check_bist_start_status();
    bit running;
    int early;
    int late;
    int middle;
    bit early_seen;
    early      = 56;
    late       = 0;
    early_seen = 1'b0;
    while (early - late > 1) begin
      middle = (early + late) / 2;
      bist_start_try(middle, running);
      if (running) begin
        early      = middle;
        early_seen = 1'b1;
      end else begin
        late = middle;
      end
    end
    if (!early_seen) begin
      bist_start_try(early, running);
      if (!running)
        fail("no STATUS read caught the start of a BIST");
    end
    $display("BIST start: first seen running with a lead of %0d clk edges", early);
  endtask

  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] pass_low;
    logic [31:0] pass_high;
    logic [31:0] cycles;
    logic [31:0] nodes[$];
    config_t     next;
    start_bench();
    configure(graph_config(10, 5, 32'h0BAD_CAFE));

    // Traffic, then BIST, then the same seeds again: the cache must not keep BIST patterns
    for (int k = 0; k < 40; k++)
      nodes.push_back(graph_node());
    foreach (nodes[k])
      push_seed(nodes[k], 1'b0);
    drain();
    run_bist_once(status, pass_low, pass_high, cycles);
    $display("FIGURE bist_cycles %0d", cycles);
    if (!status[STATUS_BIST_PASS] || pass_low != 32'hFFFF_FFFF || pass_high[7:0] != 8'hFF)
      fail($sformatf("BIST: STATUS %h, pass %h_%h", status, pass_high[7:0], pass_low));
    if (cycles == 0 || cycles > 50000)
      fail($sformatf("BIST took %0d cycles", cycles));
    expect_core_config(current, 1'b1);
    foreach (nodes[k])
      push_seed(nodes[k], 1'b0);
    drain();

    // STATUS in the first cycle of a BIST, one record beat held in the drain
    configure(graph_config(1, 1, 32'h0BAD_CAFE));
    check_bist_start_status();
    drain();
    configure(graph_config(10, 5, 32'h0BAD_CAFE));

    // BIST requested while seeds keep arriving
    seed_auto              = 1'b1;
    seed_auto_last_percent = 10;
    clk_wait(1500);
    run_bist_once(status, pass_low, pass_high, cycles);
    if (!status[STATUS_BIST_PASS] || pass_low != 32'hFFFF_FFFF || pass_high[7:0] != 8'hFF)
      fail($sformatf("BIST under traffic: STATUS %h, pass %h_%h", status, pass_high[7:0], pass_low));
    clk_wait(1500);
    drain();

    // APPLY and BIST_START in one write: the copy first, then the BIST
    next = graph_config(8, 4, 32'h5EED_B157);
    write_staging(next);
    run_bist_once(status, pass_low, pass_high, cycles, 1'b1, next);
    if (!status[STATUS_BIST_PASS] || pass_low != 32'hFFFF_FFFF || pass_high[7:0] != 8'hFF)
      fail($sformatf("BIST with APPLY: STATUS %h, pass %h_%h", status, pass_high[7:0], pass_low));
    expect_core_config(next, 1'b1);
    foreach (nodes[k])
      push_seed(nodes[k], 1'b0);
    drain();
    check_counters();
  endtask

  task automatic run_bist_fault();
    logic [31:0] status;
    logic [31:0] pass_low;
    logic [31:0] pass_high;
    logic [31:0] cycles;
    logic [39:0] expected;
    logic [39:0] faulty;
    int          instance_number;
    string       path;

    // +fault_instance=N names one instance, +fault_mask=HEX several
    faulty = '0;
    if ($value$plusargs("fault_instance=%d", instance_number))
      faulty[instance_number] = 1'b1;
    void'($value$plusargs("fault_mask=%h", faulty));
    if (!$value$plusargs("sram_fault=%s", path) || faulty == '0) begin
      fail("bist_fault needs +sram_fault=PATH and +fault_instance=N or +fault_mask=HEX");
      return;
    end
    start_bench();
    configure(graph_config(10, 5, 32'h0BAD_CAFE));
    run_bist_once(status, pass_low, pass_high, cycles);
    expected = ~faulty;
    if (!status[STATUS_BIST_DONE] || status[STATUS_BIST_PASS] || {pass_high[7:0], pass_low} != expected)
      fail($sformatf("BIST with %s faulty: STATUS %h, pass %h_%h, expected %h", path, status, pass_high[7:0], pass_low,
                     expected));
    else
      $display("BIST found instances %h (%s) faulty and no other", faulty, path);
  endtask

  // -------------------------------------------------------------------------
  // resets
  // -------------------------------------------------------------------------
  // The first access after a release: a seed in the first clk cycle, an APB read in the first pclk cycle
  task automatic check_core_reset_release(config_t restore);
    logic [31:0] status;
    bit          slverr;
    bit          taken;
    apb_read(REG_STATUS, status, slverr);
    if (!slverr && status[STATUS_CONFIGURED] && !status[STATUS_CORE_RESET])
      fail($sformatf("STATUS %h right after rst_n: configured", status));
    wait_core_out_of_reset();
    expect_core_config(default_config(), 1'b0);
    taken = 1'b0;
    for (int k = 0; k < 200; k++) begin
      @(posedge clk);
      taken |= seed_tready;
      if (sample_tvalid || mem_arvalid[0] || mem_arvalid[1] || mem_arvalid[2] || mem_arvalid[3])
        fail("sample or memory request after rst_n with no seed taken");
    end
    if (taken)
      fail("seed_tready high before the core was configured again");
    configure(restore);
  endtask

  task automatic run_resets();
    config_t     first;
    config_t     second;
    logic [31:0] value;
    bit          slverr;
    bit          aborted;
    logic [5:0]  held;
    logic [5:0]  released;
    longint      held_cycles;
    real         core_release;
    real         bus_release;
    first  = graph_config(10, 5, 32'h2468_ACE0);
    second = graph_config(8, 4, 32'hFEED_0001);

    // Power-up state as it comes, both resets released at their own random times, the first access at once
    sample_stall_percent = 50;
    core_release         = 80.0 + below(1000) * 0.01;
    bus_release          = 80.0 + below(1000) * 0.01;
    fork
      begin
        #(core_release);
        rst_n = 1'b1;
      end
      begin
        #(bus_release);
        presetn = 1'b1;
      end
    join
    sample_stall_percent = 0;
    wait_core_out_of_reset();
    expect_core_config(default_config(), 1'b0);
    configure(first);

    // rst_n alone in mid-traffic
    seed_auto              = 1'b1;
    seed_auto_last_percent = 5;
    clk_wait(2000 + below(500));
    #(below(1000) * 0.001);
    reset_pulse(1'b1, 1'b0);
    seed_queue.delete();
    seed_auto = 1'b1;
    check_core_reset_release(first);
    clk_wait(2000);
    drain();
    check_counters();

    // presetn alone in mid-traffic: sampling runs on, the core keeps its configuration
    seed_auto = 1'b1;
    clk_wait(1500 + below(500));
    #(below(1000) * 0.001);
    reset_pulse(1'b0, 1'b1);
    apb_expect(REG_ID, ID_VALUE);
    expect_core_config(first, 1'b1);
    clk_wait(500);
    drain();
    check_counters();

    // A new configuration after presetn reaches the core whole
    seed_auto = 1'b1;
    clk_wait(500);
    write_staging(second);
    apply_staged(second);
    clk_wait(1000);
    drain();
    expect_core_config(second, 1'b1);

    // Both resets together in mid-traffic
    seed_auto = 1'b1;
    clk_wait(1500);
    #(below(1000) * 0.001);
    reset_pulse(1'b1, 1'b1);
    seed_queue.delete();
    seed_auto = 1'b1;
    apb_read(REG_ID, value, slverr);
    if (slverr || value != ID_VALUE)
      fail($sformatf("ID read in the first cycle after both resets: %h, PSLVERR %0d", value, slverr));
    check_core_reset_release(first);
    clk_wait(1500);
    drain();
    check_counters();

    // clk stopped 2 and 4 edges after the release: the synchronizer has let go, the tiles have not
    for (int edges = 2; edges <= 4; edges += 2) begin
      @(negedge clk);
      rst_n = 1'b0;
      #(80.0);
      @(negedge clk);
      rst_n = 1'b1;
      repeat (edges) @(posedge clk);
      clk_run = 1'b0;
      pclk_wait(6);
      apb_read(REG_STATUS, value, slverr);
      if (slverr || value != 32'h0000_0040)
        fail($sformatf("STATUS %h (PSLVERR %0d) with clk stopped %0d edges after rst_n", value, slverr, edges));
      apb_read(REG_FANOUT, value, slverr);
      if (!slverr)
        fail($sformatf("FANOUT read without PSLVERR with clk stopped %0d edges after rst_n", edges));
      clk_run = 1'b1;
      wait_core_out_of_reset();
    end
    configure(first);
    send_graph_seeds(40, 20);
    drain();
    check_counters();

    // In scan_mode the raw pins drive the reset networks. An ID read started as presetn rises
    // completes at once, where the synchronizer holds the APB side in reset for two more edges.
    for (int scan = 1; scan >= 0; scan--) begin
      scan_mode = 1'(scan);
      @(posedge pclk);
      #2.5;
      reset_pulse(1'b0, 1'b1);
      apb_access(1'b0, REG_ID, '0, value, slverr, aborted);
      if (aborted || slverr || value != ID_VALUE || apb_result_waits != (scan == 1 ? 0 : 2))
        fail($sformatf("ID read as presetn rises with scan_mode %0d: %h, PSLVERR %0d, %0d wait states", scan, value,
                       slverr, apb_result_waits));
      @(posedge pclk);

      // The core's reset and a run of traffic in scan_mode
      if (scan == 1) begin
        reset_pulse(1'b1, 1'b0);
        wait_core_out_of_reset();
        expect_core_config(default_config(), 1'b0);
        configure(first);
        send_graph_seeds(40, 20);
        drain();
        check_counters();
      end
    end

    // A rst_n pulse in scan_mode with clk stopped. The raw pin opens the port gates again at once, and
    // the edge registers, which reset only on a clk edge, show their old values.
    sample_stall_percent = 100;
    send_graph_seeds(4, 100);
    for (int k = 0; k < 2000 && !(sample_tvalid && seed_tready && seed_queue.size() == 0 && !seed_tvalid); k++)
      clk_wait(1);
    @(negedge clk);
    clk_run = 1'b0;
    #2.0;
    held        = {seed_tready, sample_tvalid, mem_rready[0], mem_rready[1], mem_rready[2], mem_rready[3]};
    held_cycles = clk_cycles;
    scan_mode   = 1'b1;
    rst_n       = 1'b0;
    #2.0;
    rst_n = 1'b1;
    #1.0;
    released = {seed_tready, sample_tvalid, mem_rready[0], mem_rready[1], mem_rready[2], mem_rready[3]};
    if (held != '1 || released != held || clk_cycles != held_cycles)
      fail($sformatf("port outputs %b with clk stopped, %b after rst_n in scan_mode, %0d clk edges", held, released,
                     clk_cycles - held_cycles));

    // Back to a normal reset, with rst_n low before clk runs
    rst_n     = 1'b0;
    scan_mode = 1'b0;
    clk_run   = 1'b1;
    #80.0;
    rst_n                = 1'b1;
    sample_stall_percent = 0;
    seed_queue.delete();
    check_core_reset_release(first);
    send_graph_seeds(40, 20);
    drain();
    check_counters();
  endtask

  // -------------------------------------------------------------------------
  // crossings
  // -------------------------------------------------------------------------
  task automatic run_crossings();
    config_t     first;
    config_t     second;
    config_t     third;
    logic [31:0] value;
    logic [31:0] rdata;
    bit          slverr;
    bit          aborted;
    bit          same;
    bit          done;
    int          transfer_cycles;
    longint      begin_cycle;
    first  = graph_config(10, 5, 32'h1111_2222);
    second = graph_config(6, 3, 32'h3333_4444);
    second.rowptr_base = SYNTH_ROWPTR_BASE;
    third  = graph_config(4, 7, 32'h5555_6666);
    start_bench();
    configure(first);

    // Length of one read handshake, in clk cycles
    begin_cycle = clk_cycles;
    apb_read(REG_BATCHES, value, slverr);
    transfer_cycles = int'(clk_cycles - begin_cycle) + 4;
    $display("clock-domain read takes %0d clk cycles", transfer_cycles);

    // rst_n in each clk cycle of a read handshake
    for (int k = 0; k < transfer_cycles; k++) begin
      fork
        apb_access(1'b0, REG_BATCHES, '0, rdata, slverr, aborted);
        begin
          @(posedge pclk);
          clk_wait(k);
          #0.2;
          reset_pulse(1'b1, 1'b0);
        end
      join
      if (aborted)
        fail($sformatf("read with rst_n at cycle %0d did not complete", k));
      @(posedge pclk);
      wait_core_out_of_reset();
      apb_expect(REG_BATCHES, 32'h0);
      apb_expect(REG_FANOUT, 32'h0000_0101);
      apb_expect(REG_STATUS, 32'h0, 32'hC7);
    end
    configure(first);

    // presetn in each clk cycle of a read handshake; the next reads must return their own registers
    for (int k = 0; k < transfer_cycles; k++) begin
      fork
        apb_access(1'b0, REG_SEED, '0, rdata, slverr, aborted);
        begin
          @(posedge pclk);
          clk_wait(k);
          #0.2;
          reset_pulse(1'b0, 1'b1);
        end
      join
      apb_expect(REG_FANOUT, {19'b0, first.f2, 3'b0, first.f1});
      apb_expect(REG_SEED, first.seed);
      apb_expect(REG_ID, ID_VALUE);
    end

    // presetn during a pending apply under traffic: the core ends up with one whole configuration
    for (int k = 0; k < 24; k++) begin
      seed_auto              = 1'b1;
      seed_auto_last_percent = 10;
      clk_wait(300);
      write_staging(k[0] ? first : second);
      u_checker.request_config(k[0] ? first : second);
      apb_write(REG_CTRL, 32'h3);
      pclk_wait(k);
      #(below(1000) * 0.01);
      reset_pulse(1'b0, 1'b1);
      apb_access(1'b1, REG_FANOUT, {19'b0, third.f2, 3'b0, third.f1}, rdata, slverr, aborted);
      wait_apply(400, done);
      if (!done)
        fail($sformatf("request pending after presetn at pclk cycle %0d", k));
      // A request made a pclk cycle or more before presetn has been taken, so it completes
      core_holds(k[0] ? first : second, same);
      if (same) begin
        u_checker.config_applied();
        current = k[0] ? first : second;
      end else begin
        fail($sformatf("presetn at pclk cycle %0d of an apply: the request did not complete", k));
        core_holds(current, same);
        if (!same)
          fail($sformatf("presetn at pclk cycle %0d of an apply: core holds neither configuration whole", k));
        u_checker.config_known(current);
      end
    end
    drain();
    configure(first);

    // rst_n during a pending apply: afterwards the core is unconfigured or holds the new configuration whole
    for (int k = 0; k < 12; k++) begin
      seed_auto = 1'b1;
      clk_wait(300);
      write_staging(second);
      u_checker.request_config(second);
      apb_write(REG_CTRL, 32'h3);
      pclk_wait(k);
      #(below(1000) * 0.01);
      seed_auto = 1'b0;
      reset_pulse(1'b1, 1'b0);
      wait_core_out_of_reset();
      wait_apply(400, done);
      if (!done)
        fail($sformatf("request pending after rst_n at pclk cycle %0d", k));
      // rst_n cancels the request: the core keeps its defaults
      read_status(value);
      core_holds(default_config(), same);
      if (!same || value[STATUS_CONFIGURED])
        fail($sformatf("rst_n at pclk cycle %0d of an apply: core not at its defaults (STATUS %h)", k, value));
      configure(first);
    end

    // Handshake outputs at every clk offset of rst_n, and with clk stopped
    ar_stall_percent = 60;
    for (int k = 0; k < 32; k++) begin
      seed_auto              = 1'b1;
      seed_auto_last_percent = 0;
      clk_wait(200 + k);
      sample_hold_cycles = 20;
      clk_wait(12);
      #(clk_period * (k % 8) / 8.0 + 0.01);
      if (k == 31) begin
        clk_run = 1'b0;
        #5.0;
        rst_n = 1'b0;
        #1.0;
        check_quiet_outputs("with clk stopped");
        #4.0;
        clk_run = 1'b1;
        #80.0;
        rst_n = 1'b1;
      end else begin
        reset_pulse(1'b1, 1'b0);
      end
      seed_queue.delete();
      seed_auto = 1'b0;
      wait_core_out_of_reset();
      configure(first, 1'b0);
    end
    ar_stall_percent = 0;
    $display("rst_n asserted %0d times; high at assertion: seed_tready %0d, sample_tvalid %0d, arvalid %0d, rready %0d",
             reset_assertions, high_at_reset[0], high_at_reset[1], high_at_reset[2], high_at_reset[3]);
    for (int k = 0; k < 4; k++)
      if (high_at_reset[k] == 0)
        fail("a handshake output was never high when rst_n fell");
    seed_auto = 1'b1;
    clk_wait(1000);
    drain();
    check_counters();
  endtask

  // -------------------------------------------------------------------------
  // backpressure
  // -------------------------------------------------------------------------
  task automatic run_backpressure();
    logic [32:0] seeds[$];
    bit          last;
    config_t     c;
    c = graph_config(10, 5, 32'h7777_1234);
    for (int k = 0; k < 240; k++) begin
      last = below(100) < 10;
      seeds.push_back({last, graph_node()});
    end

    // Full rate
    start_bench();
    configure(c);
    foreach (seeds[k])
      push_seed(seeds[k][31:0], seeds[k][32]);
    drain();

    // Same seeds under random backpressure everywhere, with long stalls of the sample stream
    reset_pulse(1'b1, 1'b1);
    pclk_wait(4);
    wait_core_out_of_reset();
    configure(c);
    seed_gap_percent     = 30;
    sample_stall_percent = 40;
    ar_stall_percent     = 30;
    r_stall_percent      = 30;
    void'($value$plusargs("sample_stall=%d", sample_stall_percent));
    void'($value$plusargs("ar_stall=%d", ar_stall_percent));
    void'($value$plusargs("r_stall=%d", r_stall_percent));
    foreach (seeds[k])
      push_seed(seeds[k][31:0], seeds[k][32]);
    for (int k = 0; k < 6; k++) begin
      clk_wait(600 + below(600));
      sample_hold_cycles = 200 + below(200);
    end
    drain(150000);
    check_counters();
  endtask

  // -------------------------------------------------------------------------
  // errors
  // -------------------------------------------------------------------------
  task automatic run_errors();
    longint flagged;
    start_bench();
    configure(graph_config(10, 5, 32'h4242_4242));
    error_percent = 2;
    send_graph_seeds(300, 10);
    drain();
    error_percent = 0;
    flagged = u_checker.batches_with_error;
    $display("errors: %0d injected, %0d batches flagged", injected_errors(), flagged);
    if (injected_errors() == 0 || flagged == 0)
      fail("no batch carried a response error");
    check_counters();

    // Clean traffic afterwards carries no error flag
    send_graph_seeds(80, 10);
    drain();
    if (u_checker.batches_with_error != flagged)
      fail("error flag on a batch after the last injected error");
    check_counters();
  endtask

  // -------------------------------------------------------------------------
  // degrees and register access rules
  // -------------------------------------------------------------------------
  function automatic logic [31:0] synth_node(int degree_code);
    return (draw() & 32'h0000_FFE0) | 32'(degree_code);
  endfunction

  // Synthetic nodes of degrees 24 to 40, set before any traffic so that no cache holds the default
  function automatic logic [31:0] deep_node(int degree);
    return 32'h0000_E018 | (32'(degree) << 5);
  endfunction

  task automatic run_degrees();
    config_t     c;
    config_t     wide;
    config_t     zero;
    logic [31:0] zero_node;
    logic [31:0] node;
    logic [31:0] value;
    bit          slverr;
    int          codes[$];
    int          degree;
    for (int d = 24; d <= 40; d++)
      synth_rowptr[deep_node(d)] = {24'(d), 40'(deep_node(d)) * 40'd8192};
    start_bench();

    // Register access rules
    apb_expect(REG_ID, ID_VALUE);
    apb_write(REG_ID, 32'h0, 1'b1);
    apb_write(REG_STATUS, 32'h0, 1'b1);
    apb_write(REG_BATCHES, 32'h0, 1'b1);
    apb_write(12'h038, 32'h0, 1'b1);
    apb_write(12'hFFC, 32'h0, 1'b1);
    apb_read(12'h040, value, slverr);
    if (!slverr)
      fail("read of an unmapped address without PSLVERR");

    // CTRL with neither request bit raises no request. A staging write right after it is taken,
    // and the core stays unconfigured.
    apb_write(REG_CTRL, 32'h1);
    apb_write(REG_SEED, 32'h0);
    apb_expect(REG_STATUS, 32'h0, 32'h1);
    expect_core_config(default_config(), 1'b0);

    // A zero key takes the golden word instead. Batch 0 is the first after rst_n and goes to tile 0.
    zero      = graph_config(10, 5, 32'h0);
    zero_node = 32'h0000_5A5A;
    while (graph_degree[zero_node] <= 10)
      zero_node++;
    zero.seed = zero_node ^ {2'd1, 10'd0, 20'd0};
    configure(zero);
    push_seed(zero_node, 1'b1);
    drain();

    // Without a request bit, CTRL leaves the core's ENABLE set and the seeds flowing
    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_SEED, 32'h0);
    apb_expect(REG_STATUS, 32'h0, 32'h1);
    expect_core_config(zero, 1'b1);
    send_graph_seeds(8, 50);
    drain();

    // Fanouts 0, 1, f-1, f and f+1 on the synthetic degree table
    c             = graph_config(10, 5, 32'hD1CE_0010);
    c.rowptr_base = SYNTH_ROWPTR_BASE;
    configure(c);
    codes = '{0, 1, 4, 5, 6, 9, 10, 11, 24, 31};
    for (int k = 0; k < 160; k++) begin
      node = synth_node(codes[below(codes.size())]);
      push_seed(node, below(100) < 25);
    end
    drain();

    // Fanouts at the ends of their range
    wide             = c;
    wide.f1          = 5'd16;
    wide.f2          = 5'd1;
    configure(wide);
    codes = '{0, 1, 15, 16, 17, 31};
    for (int k = 0; k < 40; k++)
      push_seed(synth_node(codes[below(codes.size())]), 1'b0);
    drain();
    wide.f1 = 5'd1;
    wide.f2 = 5'd16;
    configure(wide);
    for (int k = 0; k < 40; k++)
      push_seed(synth_node(codes[below(codes.size())]), 1'b0);
    drain();

    // Refused fanouts leave the staged value unchanged: applying shows the core gets the last good one
    wide.f1 = 5'd15;
    wide.f2 = 5'd16;
    write_staging(wide);
    apb_write(REG_FANOUT, 32'h0000_0500, 1'b1);
    apb_write(REG_FANOUT, 32'h0000_0011, 1'b1);
    apb_write(REG_FANOUT, 32'h0000_1105, 1'b1);
    apb_write(REG_FANOUT, 32'h0000_0A00, 1'b1);
    apb_write(REG_FANOUT, 32'h0000_1010, 1'b1);
    apb_write(REG_FANOUT, 32'h0000_0F10, 1'b1);
    apply_staged(wide);
    expect_core_config(wide, 1'b1);

    // 1 + 15 + 15 x 16 = 256: one seed per batch
    codes = '{0, 1, 15, 16, 17, 31};
    for (int k = 0; k < 12; k++)
      push_seed(synth_node(codes[below(codes.size())]), 1'b0);
    drain();

    // Fanout 16 over degrees 17 to 40, so that picks share beats with leaders deep in the held set
    wide.f1   = 5'd16;
    wide.f2   = 5'd1;
    wide.seed = 32'hD1CE_0017;
    configure(wide);
    for (int k = 0; k < 64; k++) begin
      degree = 17 + below(24);
      push_seed((degree < 24) ? synth_node(degree) : deep_node(degree), 1'b0);
    end
    drain();
    wide.f1 = 5'd3;
    wide.f2 = 5'd16;
    configure(wide);
    for (int k = 0; k < 24; k++) begin
      degree = 17 + below(24);
      push_seed((degree < 24) ? synth_node(degree) : deep_node(degree), 1'b0);
    end
    drain();

    // Base registers ignore the low five bits
    wide.seed = 32'h0101_0101;
    write_staging(wide);
    apb_write(REG_ROWPTR_LO, {wide.rowptr_base[31:5], 5'h1F});
    apb_write(REG_COL_LO, {wide.col_base[31:5], 5'h13});
    apply_staged(wide);
    expect_core_config(wide, 1'b1);
    check_counters();
  endtask

  // -------------------------------------------------------------------------
  // batches
  // -------------------------------------------------------------------------
  task automatic run_batches();
    config_t     c;
    config_t     other;
    config_t     disabled;
    logic [31:0] status;
    start_bench();
    c     = graph_config(10, 5, 32'hABCD_0123);
    other = graph_config(8, 4, 32'h0F0F_F0F0);
    configure(c);

    // One-seed batches
    send_graph_seeds(40, 100);
    drain();

    // TLAST after 1, 2, 3 and 4 seeds, then at random
    for (int n = 1; n <= 5; n++)
      for (int k = 0; k < n; k++)
        push_seed(graph_node(), k == n - 1);
    send_graph_seeds(80, 35);
    drain();

    // Reconfiguration while seeds keep arriving
    seed_auto              = 1'b1;
    seed_auto_last_percent = 15;
    for (int k = 0; k < 4; k++) begin
      clk_wait(800 + below(800));
      configure(k[0] ? c : other, 1'b0);
    end
    clk_wait(800);

    // Writes while the request drains the tiles are refused and change nothing
    write_staging(c);
    u_checker.request_config(c);
    apb_write(REG_CTRL, 32'h3);
    apb_write(REG_SEED, 32'hDEAD_BEEF, 1'b1);
    apb_write(REG_CTRL, 32'h3, 1'b1);
    begin
      bit done;
      wait_apply(400, done);
      if (!done)
        fail("request under traffic still pending");
    end
    u_checker.config_applied();
    current = c;
    expect_core_config(c, 1'b1);
    clk_wait(800);
    drain();
    expect_core_config(current, 1'b1);

    // A disable held up by records that cannot leave: the core keeps its whole configuration until the copy
    disabled        = other;
    disabled.enable = 1'b0;
    send_graph_seeds(39, 0);
    push_seed(graph_node(), 1'b1);
    while (seed_queue.size() > 0 || seed_tvalid)
      clk_wait(1);
    sample_hold_cycles = 4000;
    write_staging(disabled);
    u_checker.request_config(disabled);
    apb_write(REG_CTRL, 32'h2);
    pclk_wait(4);
    expect_core_config(c, 1'b1);
    read_status(status);
    if (!status[STATUS_APPLY_PENDING] || !status[STATUS_BUSY])
      fail($sformatf("apply of a disable completed while records were held (STATUS %h)", status));
    sample_hold_cycles = 0;
    begin
      bit done;
      wait_apply(400, done);
      if (!done)
        fail("disable still pending after the records left");
    end
    u_checker.config_applied();
    current = disabled;
    expect_core_config(disabled, 1'b1);
    for (int k = 0; k < 200; k++) begin
      @(posedge clk);
      if (seed_tready)
        fail("seed_tready high after a disable");
    end
    configure(c);
    send_graph_seeds(40, 20);
    drain();

    // 1 + 10 + 10 x 10 = 111 nodes per seed, so every batch closes at its second seed
    configure(graph_config(10, 10, 32'hABCD_0222));
    send_graph_seeds(24, 0);
    drain();
    check_counters();
  endtask

  // -------------------------------------------------------------------------
  // dedup
  // -------------------------------------------------------------------------
  int batch_number;

  // A synthetic node of degree 0 in the given entry, different from the ones listed
  function automatic logic [31:0] empty_node(logic [8:0] entry, logic [31:0] avoid[$]);
    logic [31:0] n;
    bit          clash;
    for (int high = 1; high < 127; high++) begin
      n     = {23'b0, 9'(high)} << 9;
      n     = n | 32'(entry ^ 9'(high));
      clash = n[4:0] != 5'd0;
      foreach (avoid[k])
        clash |= avoid[k] == n;
      if (!clash)
        return n;
    end
    return 32'h0;
  endfunction

  task automatic seed_batch(logic [31:0] nodes[$], bit close, string firsts = "", int collisions = 0,
                            int first_total = -1);
    if (firsts.len() > 0)
      u_checker.expect_batch(batch_number, firsts, collisions, first_total);
    foreach (nodes[k])
      push_seed(nodes[k], close && k == nodes.size() - 1);
    if (close || nodes.size() == batch_seeds(current))
      batch_number++;
  endtask

  // Sweep nodes on a given entry: a seed of degree 5 whose picks are the nodes on the next three
  // entries (the first two twice), and a node of degree 0
  localparam int          SWEEP_BATCHES = 600;
  localparam logic [39:0] SWEEP_EDGES   = 40'h00_0200_0000;

  function automatic logic [31:0] sweep_seed(int e);
    return {16'b0, 7'h7F, 9'(e) ^ 9'h07F};
  endfunction

  function automatic logic [31:0] sweep_pick(int e);
    return {14'b0, 9'h1A5, 9'(e) ^ 9'h1A5};
  endfunction

  // Waits until the queued seeds are taken, then until every tile is eligible again, so that the next
  // batches are dealt one to a tile. The queue is polled at the falling edge, as in a drain.
  task automatic settle_seeds(int round);
    for (int k = 0; k < 2000 && (seed_queue.size() > 0 || seed_tvalid); k++)
      @(negedge clk);
    if (seed_queue.size() > 0)
      fail($sformatf("context 2 sweep, round %0d: %0d seeds not taken with the memory frozen", round,
                     seed_queue.size()));
    clk_wait(50);
  endtask

  task automatic run_dedup();
    config_t     c;
    config_t     sweep;
    int          base;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic [31:0] q[4];
    logic [31:0] p;
    logic [31:0] hop1;
    logic [31:0] held_node;
    logic [31:0] window[$];
    logic [31:0] avoid[$];
    int          eob_before;
    start_bench();
    c             = graph_config(8, 2, 32'h0DED_0001);
    c.rowptr_base = SYNTH_ROWPTR_BASE;
    c.col_base    = CUSTOM_COL_BASE;
    configure(c);
    batch_number = 0;

    // Nodes of degree 0: x and y share an entry, z is in the other bank
    x = empty_node(9'h040, avoid);
    avoid.push_back(x);
    y = empty_node(9'h040, avoid);
    avoid.push_back(y);
    z = empty_node(9'h140, avoid);
    avoid.push_back(z);

    // One node four times, two nodes on one entry, two banks
    seed_batch('{x, x, x, x}, 1'b0, "1000", 0);
    drain();
    seed_batch('{x, y, x, y}, 1'b0, "1101", 2);
    drain();
    seed_batch('{x, z, x, z}, 1'b0, "1100", 0);
    drain();
    seed_batch('{x, y}, 1'b1, "11", 1);
    drain();

    // Two contexts on one entry across the end of a batch: x held by a batch on every tile
    memory_freeze = 1'b1;
    for (int t = 0; t < 4; t++) begin
      q[t] = empty_node(9'(9'h080 + t), avoid);
      avoid.push_back(q[t]);
      seed_batch('{x, q[t]}, 1'b1, "11", 0);
    end
    clk_wait(300);
    seed_batch('{y, y}, 1'b0);
    clk_wait(300);
    eob_before    = u_checker.eob_since_reset;
    memory_freeze = 1'b0;
    while (u_checker.eob_since_reset < eob_before + 4)
      clk_wait(16);
    u_checker.expect_batch(batch_number, "1110", 2);
    seed_batch('{y, y}, 1'b1);
    drain();

    // Back-to-back duplicate at hop 1: a node of degree 2 whose two neighbors are the same node
    p    = 32'h0000_7A02;
    hop1 = 32'h0000_3C05;
    synth_rowptr[p] = {24'd2, 40'h00_0100_0000};
    custom_neighbor[64'h0100_0000] = hop1;
    custom_neighbor[64'h0100_0001] = hop1;
    seed_batch('{p}, 1'b1);
    drain();

    // The same pair after hop1 was seen as a seed: the first duplicate is expanded, the second is not
    seed_batch('{hop1, p}, 1'b1);
    drain();
    seed_batch('{p, p}, 1'b1);
    drain();
    check_counters();

    // Every entry of both banks, with three contexts busy on each tile and the records held back now and then
    sweep             = graph_config(5, 1, 32'h0DED_0002);
    sweep.rowptr_base = SYNTH_ROWPTR_BASE;
    sweep.col_base    = CUSTOM_COL_BASE;
    for (int e = 0; e < 512; e++) begin
      synth_rowptr[sweep_seed(e)] = {24'd5, SWEEP_EDGES + 40'(8 * e)};
      for (int k = 0; k < 5; k++)
        custom_neighbor[longint'(SWEEP_EDGES) + 8 * e + k] = sweep_pick(e + 1 + k / 2);
    end
    configure(sweep);
    for (int k = 0; k < SWEEP_BATCHES; k++) begin
      base = (16 * k + k / 32) % 512;
      while (seed_queue.size() > 8)
        clk_wait(1);
      seed_batch('{sweep_seed(base), sweep_seed(base + 4), sweep_seed(base + 8), sweep_seed(base + 12)}, 1'b0,
                 "1111", 0, 16);
      if (k % 24 == 23)
        sample_hold_cycles = 100 + below(200);
    end
    drain();

    // Every entry of both banks in context 2 of each tile. Two one-node batches per tile wait on the
    // frozen memory in contexts 0 and 1, so the sweep batch that each tile takes next runs in context 2.
    // The four passes shift the windows and reverse their seeds, so that each entry takes other places
    // in the probe order. The held nodes sit 64 entries from every window, and a reset every 64 rounds
    // keeps the batch numbers below 1024.
    for (int round = 0; round < 128; round++) begin
      if (round % 64 == 0) begin
        restart(sweep);
        batch_number = 0;
      end
      memory_freeze = 1'b1;
      for (int k = 0; k < 8; k++) begin
        held_node = empty_node(9'((16 * round + 64 + 128 * (k % 4) + k / 4) % 512), avoid);
        seed_batch('{held_node}, 1'b1);
        if (k % 4 == 3)
          settle_seeds(round);
      end
      for (int t = 0; t < 4; t++) begin
        base = (16 * (round % 32) + 2 * (round / 64) + 128 * t) % 512;
        if (round % 64 < 32)
          window = '{sweep_seed(base), sweep_seed(base + 4), sweep_seed(base + 8), sweep_seed(base + 12)};
        else
          window = '{sweep_seed(base + 12), sweep_seed(base + 8), sweep_seed(base + 4), sweep_seed(base)};
        seed_batch(window, 1'b0, "1111", 0, 16);
      end
      settle_seeds(round);
      memory_freeze = 1'b0;
      drain();
    end
    check_counters();
  endtask

  // -------------------------------------------------------------------------
  // prefetch
  // -------------------------------------------------------------------------
  // Neighbor reads of mem0 inside one address range
  logic [39:0] burst_low;
  logic [39:0] burst_high;
  longint      burst_first;
  longint      burst_last;
  int          burst_reads;

  always @(posedge clk)
    if (rst_n && mem_arvalid[0] && mem_arready[0] && mem_araddr[0] >= burst_low && mem_araddr[0] < burst_high) begin
      if (burst_reads == 0)
        burst_first = clk_cycles;
      burst_last = clk_cycles;
      burst_reads++;
    end

  // Synthetic node of degree 8192 whose hop-1 picks in batch 0 all fall in different beats
  function automatic logic [31:0] spread_node(config_t c);
    logic [31:0]     node;
    logic [63:0]     pointer;
    longint unsigned offsets[$];
    bit              beat_used[longint unsigned];
    for (int k = 1; k < 2048; k++) begin
      node    = 32'(k * 32 + 31);
      pointer = rowptr_word(c.rowptr_base + {5'b0, node, 3'b0});
      expansion_offsets(node, 1, 10'd0, int'(c.f1), c.seed, longint'(pointer[63:40]), offsets);
      beat_used.delete();
      foreach (offsets[m])
        beat_used[offsets[m] >> 3] = 1'b1;
      if (beat_used.num() == int'(c.f1))
        return node;
    end
    fail("no synthetic node of degree 8192 has its picks in distinct beats");
    return 32'd31;
  endfunction

  task automatic restart(config_t c);
    reset_pulse(1'b1, 1'b1);
    pclk_wait(4);
    wait_core_out_of_reset();
    configure(c);
  endtask

  task automatic run_prefetch();
    config_t     c;
    logic [31:0] node;
    logic [31:0] lone;
    logic [63:0] pointer;
    start_bench();
    c             = graph_config(16, 1, 32'hFE7C_0001);
    c.rowptr_base = SYNTH_ROWPTR_BASE;
    configure(c);

    // Seeds of degree 512 to 8192: every pick needs its own beat, so a run-ahead batch asks for 64 rows
    r_stall_percent = 50;
    for (int k = 0; k < 160; k++)
      push_seed(synth_node(27 + below(5)), 1'b0);
    drain(150000);
    r_stall_percent = 0;

    // Same with hop-2 fanout 3 and the bench graph's high-degree nodes
    c.f2 = 5'd3;
    configure(c);
    ar_stall_percent = 40;
    for (int k = 0; k < 120; k++) begin
      node = synth_node(24 + below(8));
      push_seed(node, below(100) < 5);
    end
    drain(150000);
    ar_stall_percent = 0;
    check_counters();

    // The first batch after a reset goes to tile 0, and a lone seed to its lane 0. Fetch takes one pick of a
    // lone lane every cycle, so sixteen picks in sixteen beats are read on sixteen consecutive cycles.
    c.f2 = 5'd1;
    restart(c);
    lone        = spread_node(c);
    pointer     = rowptr_word(c.rowptr_base + {5'b0, lone, 3'b0});
    burst_low   = c.col_base + 40'(longint'(pointer[39:0]) * 4);
    burst_high  = burst_low + 40'(longint'(pointer[63:40]) * 4);
    burst_reads = 0;
    push_seed(lone, 1'b1);
    drain();
    burst_high = '0;
    if (burst_reads != 16 || burst_last - burst_first != 15)
      fail($sformatf("lone seed %h: %0d neighbor beats read over %0d cycles, expected 16 over 16", lone,
                     burst_reads, burst_last - burst_first + 1));

    // Seeds of degree 16 put sixteen picks on two rows, so a run-ahead batch fills the run-ahead FIFO long
    // before its row share. The held sample stream keeps the picks of the batch ahead in the FIFO too, and
    // tiles 0 and 1 then wait with it full.
    restart(c);
    sample_hold_cycles = 3000;
    for (int k = 0; k < 64; k++)
      push_seed(synth_node(16), 1'b0);
    drain(20000);
    check_counters();
  endtask

  // -------------------------------------------------------------------------
  // cache
  // -------------------------------------------------------------------------
  // With every tile free, batches are dealt round robin, so each run of four
  // batches puts one on every tile.
  function automatic int port_reads(int port, logic [39:0] address);
    case (port)
      0:       return g_memory[0].u_memory.reads_of(address);
      1:       return g_memory[1].u_memory.reads_of(address);
      2:       return g_memory[2].u_memory.reads_of(address);
      default: return g_memory[3].u_memory.reads_of(address);
    endcase
  endfunction

  function automatic logic [39:0] rowptr_beat(config_t c, logic [31:0] node);
    logic [39:0] address;
    address = c.rowptr_base + {5'b0, node, 3'b0};
    return {address[39:5], 5'b0};
  endfunction

  task automatic expect_reads(string what, logic [39:0] address, int low, int high);
    for (int p = 0; p < 4; p++)
      if (port_reads(p, address) < low || port_reads(p, address) > high)
        fail($sformatf("%s: mem%0d read beat %h %0d times, expected %0d to %0d", what, p, address,
                       port_reads(p, address), low, high));
  endtask

  // Neighbors of a synthetic node: degree-0 nodes whose cache entries no test node uses
  function automatic void quiet_neighbors(logic [31:0] node);
    for (int k = 0; k < 32; k++)
      custom_neighbor[longint'(node) * 8192 + k] = {8'h01, node[15:0], 8'(8'h10 + 8'h20 * k)};
  endfunction

  task automatic each_tile(logic [31:0] nodes[$]);
    for (int t = 0; t < 4; t++)
      seed_batch(nodes, 1'b1);
    drain();
  endtask

  task automatic run_cache();
    config_t     c;
    config_t     moved;
    logic [31:0] hit;
    logic [31:0] failed;
    logic [31:0] failed_other;
    logic [31:0] stalled;
    logic [31:0] stalled_other;
    logic [31:0] spare;
    logic [31:0] nodes[$];

    // Nodes of degree 5. Each pair shares a cache entry, and spare sits on the spare entry of stalled.
    hit           = 32'h0000_1A05;
    failed        = 32'h0000_3C45;
    failed_other  = 32'h0000_3D45;
    stalled       = 32'h0000_3E85;
    stalled_other = 32'h0000_3F85;
    spare         = 32'h0000_3E05;
    nodes         = '{hit, failed, failed_other, stalled, stalled_other, spare};
    foreach (nodes[k])
      quiet_neighbors(nodes[k]);
    start_bench();
    c             = graph_config(4, 2, 32'hCAC4_E001);
    c.rowptr_base = SYNTH_ROWPTR_BASE;
    c.col_base    = CUSTOM_COL_BASE;
    configure(c);
    batch_number = 0;

    // A node looked up again on its tile, with nothing else on its entry, hits
    for (int k = 0; k < 2; k++)
      each_tile('{hit});
    expect_reads("node looked up twice", rowptr_beat(c, hit), 1, 1);

    // An apply empties the cache, so the node is read from the moved table
    moved             = c;
    moved.rowptr_base = SYNTH_ROWPTR_BASE + 40'h20;
    configure(moved);
    each_tile('{hit});
    expect_reads("node after the table moved", rowptr_beat(moved, hit), 1, 2);
    configure(c);

    // A failed row-pointer read leaves no valid entry behind it
    each_tile('{failed_other});
    failing_beats[longint'(rowptr_beat(c, failed))] = 1'b1;
    each_tile('{failed});
    each_tile('{failed});
    expect_reads("node after a failed read", rowptr_beat(c, failed), 2, 2);

    // The same while a second lookup of the node waits for the spare entry
    each_tile('{stalled_other});
    failing_beats[longint'(rowptr_beat(c, stalled))] = 1'b1;
    each_tile('{stalled, spare, stalled});
    expect_reads("node looked up again behind a failed read", rowptr_beat(c, stalled), 2, 2);
    check_counters();
  endtask

  // -------------------------------------------------------------------------
  // Run selection
  // -------------------------------------------------------------------------
  // Runs, selected by +test=NAME, with the review findings and cases each one covers:
  //   workload     sustained rate on the bench graph (DR-1, DR-3), record order (case 4)
  //   bist         BIST of all 40 instances, before and after traffic, under traffic, with APPLY, and
  //                STATUS read in the first cycle of a test
  //   bist_fault   instances made faulty by +sram_fault=PATH, named by +fault_instance=N or +fault_mask=HEX
  //   resets       rst_n alone, presetn alone and both in mid-traffic, from the power-up state (DR-8, DR-9),
  //                core reset seen on APB while the reset pipeline runs, both resets and traffic in scan_mode
  //                and a rst_n pulse there with clk stopped
  //   crossings    a reset in each cycle of a crossing handshake, presetn and rst_n during a pending
  //                apply (case 3), handshake outputs at every offset of rst_n and with clk stopped (DR-9)
  //   backpressure the same seeds at full rate and under random backpressure (DR-7, DR-3)
  //   errors       read response errors by RRESP and by RLAST
  //   degrees      degrees 0, 1, f-1, f, f+1, refused configurations (DR-10), register access rules,
  //                CTRL without a request bit, a zero random key, fanout 16 over degrees 17 to 40
  //   batches      one-seed batches, TLAST patterns, reconfiguration under continuous seeds (case 2),
  //                a disable that waits for held records, two seeds per batch at fanouts 10 and 10
  //   dedup        one node and two nodes on one entry (DR-5), two contexts on one entry across the end
  //                of a batch (DR-2), back-to-back duplicate at hop 1 (case 5), every entry of both banks
  //                with three contexts per tile and held records, and in context 2 of every tile
  //   prefetch     run-ahead batches that fill their share of the prefetch rows (case 1), run-ahead batches
  //                held with their pick FIFO full, a lone seed's picks read on consecutive cycles
  //   cache        row-pointer cache hits, emptied by an apply, no entry left by a failed read
  // Every run checks each batch's records (case 4) and the handshake outputs at every rst_n (DR-9).

  int run_seed;

  initial begin
    rst_n                  = 1'b1;
    presetn                = 1'b1;
    seed_tvalid            = 1'b0;
    seed_tdata             = '0;
    seed_tlast             = 1'b0;
    sample_tready          = 1'b1;
    apb_psel               = 1'b0;
    apb_penable            = 1'b0;
    apb_pwrite             = 1'b0;
    apb_paddr              = '0;
    apb_pwdata             = '0;
    scan_en                = 1'b0;
    scan_mode              = 1'b0;
    scan_in                = '0;
    ar_stall_percent       = 0;
    r_stall_percent        = 0;
    error_percent          = 0;
    memory_freeze          = 1'b0;
    seed_gap_percent       = 0;
    seed_auto              = 1'b0;
    seed_auto_last_percent = 0;
    seeds_sent             = 0;
    seed_batch_open        = 0;
    sample_stall_percent   = 0;
    sample_hold_cycles     = 0;
    bench_failures         = 0;
    reset_assertions       = 0;
    high_at_reset          = '{0, 0, 0, 0};
    apb_wait_limit         = 50;
    presetn_release        = 0;
    watchdog_cycles        = 600000;
    current                = default_config();
    burst_low              = '0;
    burst_high             = '0;
    burst_reads            = 0;

    release_wait = 0;
    void'($value$plusargs("release_wait=%d", release_wait));
    run_seed      = bench_seed();
    run_stream    = stream_start("runs");
    step_stream   = stream_start("steps");
    seed_stream   = stream_start("seed stream");
    sample_stream = stream_start("sample stream");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    build_graph();
    $display("test %s, seed %0d, graph of %0d nodes and %0d edges", test_name, run_seed, NODES, graph_edges);

    // Resets start released at time 0 so that their first assertion is an edge, before the first clk edge
    #0.1;
    rst_n   = 1'b0;
    presetn = 1'b0;

    case (test_name)
      "workload":     run_workload();
      "bist":         run_bist();
      "bist_fault":   run_bist_fault();
      "resets":       run_resets();
      "crossings":    run_crossings();
      "backpressure": run_backpressure();
      "errors":       run_errors();
      "degrees":      run_degrees();
      "batches":      run_batches();
      "dedup":        run_dedup();
      "prefetch":     run_prefetch();
      "cache":        run_cache();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d clk cycles, %0d batches checked, %0d memory requests", test_name, clk_cycles,
             u_checker.batches_checked, memory_requests());
    if (u_checker.batches_checked == 0 && test_name != "bist_fault")
      fail("no batch was checked");
    finish_bench();
  end

endmodule
