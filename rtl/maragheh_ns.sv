// ---------------------------------------------------------------------------
// maragheh_ns.sv: neighbor sampler top, spine and four tiles
// ---------------------------------------------------------------------------
module maragheh_ns
  import ns_pkg::*;
(
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,

  input  logic         seed_tvalid,
  output logic         seed_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  seed_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         seed_tlast,

  output logic         sample_tvalid,
  input  logic         sample_tready,
  output logic [511:0] sample_tdata,
  output logic         sample_tlast,

  output logic         mem0_arvalid,
  input  logic         mem0_arready,
  output logic [39:0]  mem0_araddr,
  output logic [7:0]   mem0_arlen,
  input  logic         mem0_rvalid,
  output logic         mem0_rready,
  input  logic [255:0] mem0_rdata,
  input  logic [1:0]   mem0_rresp,
  input  logic         mem0_rlast,

  output logic         mem1_arvalid,
  input  logic         mem1_arready,
  output logic [39:0]  mem1_araddr,
  output logic [7:0]   mem1_arlen,
  input  logic         mem1_rvalid,
  output logic         mem1_rready,
  input  logic [255:0] mem1_rdata,
  input  logic [1:0]   mem1_rresp,
  input  logic         mem1_rlast,

  output logic         mem2_arvalid,
  input  logic         mem2_arready,
  output logic [39:0]  mem2_araddr,
  output logic [7:0]   mem2_arlen,
  input  logic         mem2_rvalid,
  output logic         mem2_rready,
  input  logic [255:0] mem2_rdata,
  input  logic [1:0]   mem2_rresp,
  input  logic         mem2_rlast,

  output logic         mem3_arvalid,
  input  logic         mem3_arready,
  output logic [39:0]  mem3_araddr,
  output logic [7:0]   mem3_arlen,
  input  logic         mem3_rvalid,
  output logic         mem3_rready,
  input  logic [255:0] mem3_rdata,
  input  logic [1:0]   mem3_rresp,
  input  logic         mem3_rlast,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int TILES = 4;

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------
  logic [5:0] port_enable;
  logic       core_rst_sync_n;
  logic       spine_rst_n;
  logic       tile_rst_n;
  logic       core_up;
  logic       apb_rst_n;

  ns_reset_ctrl u_reset_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_mode       (scan_mode),
    .port_enable     (port_enable),
    .core_rst_sync_n (core_rst_sync_n),
    .spine_rst_n     (spine_rst_n),
    .tile_rst_n      (tile_rst_n),
    .core_up         (core_up),
    .apb_rst_n       (apb_rst_n)
  );

  // -------------------------------------------------------------------------
  // Tile signals
  // -------------------------------------------------------------------------
  logic                    cfg_enable;
  logic [4:0]              cfg_f1;
  logic [4:0]              cfg_f2;
  logic [2:0]              cfg_batch_max;
  logic [31:0]             cfg_seed;
  logic [39:0]             cfg_rowptr_base;
  logic [39:0]             cfg_col_base;
  logic                    cfg_clear;

  logic [TILES-1:0]        tile_seed_valid;
  logic [TILES-1:0]        tile_seed_ready;
  logic [31:0]             tile_seed_node;
  logic [9:0]              tile_seed_batch;
  logic                    tile_seed_last;
  logic                    tile_seed_close;
  logic [TILES-1:0]        tile_batch_ready;

  logic [TILES-1:0][1:0]   tile_rec_valid;
  logic [TILES-1:0][127:0] tile_rec_data;
  logic [TILES-1:0]        tile_rec_ready;

  logic [TILES-1:0]        tile_arvalid;
  logic [TILES-1:0]        tile_arready;
  logic [TILES-1:0][39:0]  tile_araddr;
  logic [TILES-1:0]        tile_rvalid;
  logic [TILES-1:0]        tile_rready;
  logic [TILES-1:0][255:0] tile_rdata;
  logic [TILES-1:0][1:0]   tile_rresp;
  logic [TILES-1:0]        tile_rlast;

  logic [TILES-1:0]        tile_idle;
  logic [TILES-1:0]        tile_resp_error;
  logic                    bist_start;
  logic [TILES-1:0]        tile_bist_busy;
  logic [TILES-1:0]        tile_bist_done;
  logic [TILES-1:0][9:0]   tile_bist_pass;
  logic [TILES-1:0][TILE_CHAINS-1:0] tile_scan_out;

  // -------------------------------------------------------------------------
  // Seed stream
  // -------------------------------------------------------------------------
  logic        seed_hold;
  logic        seed_port_ready;
  logic        seed_skid_empty;
  logic        seed_valid;
  logic        seed_ready;
  logic [31:0] seed_node;
  logic        seed_last;
  logic        close_request;
  logic        dealer_idle;

  // seed_tdata[63:32] carries nothing the sampler uses
  /* verilator lint_off PINCONNECTEMPTY */
  ns_skid #(
    .WIDTH (33)
  ) u_seed_skid (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .hold          (seed_hold),
    .in_valid      (seed_tvalid),
    .in_ready      (seed_port_ready),
    .in_ready_next (),
    .in_data       ({seed_tlast, seed_tdata[31:0]}),
    .out_valid     (seed_valid),
    .out_ready     (seed_ready),
    .out_data      ({seed_last, seed_node}),
    .empty         (seed_skid_empty)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign seed_tready = seed_port_ready && port_enable[0];

  ns_seed_dealer #(
    .TILES (TILES)
  ) u_seed_dealer (
    .clk              (clk),
    .rst_n            (spine_rst_n),
    .batch_max        (cfg_batch_max),
    .close_request    (close_request),
    .idle             (dealer_idle),
    .seed_valid       (seed_valid),
    .seed_ready       (seed_ready),
    .seed_node        (seed_node),
    .seed_last        (seed_last),
    .tile_seed_valid  (tile_seed_valid),
    .tile_seed_ready  (tile_seed_ready),
    .tile_seed_node   (tile_seed_node),
    .tile_seed_batch  (tile_seed_batch),
    .tile_seed_last   (tile_seed_last),
    .tile_seed_close  (tile_seed_close),
    .tile_batch_ready (tile_batch_ready)
  );

  // -------------------------------------------------------------------------
  // Sample stream
  // -------------------------------------------------------------------------
  logic         beat_valid;
  logic         beat_ready;
  logic         beat_ready_next;
  logic [511:0] beat_data;
  logic         beat_last;
  logic         packer_empty;
  logic         sample_valid;
  logic         sample_skid_empty;
  logic [3:0]   sent_ends;

  ns_rec_packer #(
    .TILES (TILES)
  ) u_rec_packer (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .rec_valid       (tile_rec_valid),
    .rec_data        (tile_rec_data),
    .rec_ready       (tile_rec_ready),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_ready_next (beat_ready_next),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .empty           (packer_empty)
  );

  ns_skid #(
    .WIDTH (513)
  ) u_sample_skid (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .hold          (1'b0),
    .in_valid      (beat_valid),
    .in_ready      (beat_ready),
    .in_ready_next (beat_ready_next),
    .in_data       ({beat_last, beat_data}),
    .out_valid     (sample_valid),
    .out_ready     (sample_tready),
    .out_data      ({sample_tlast, sample_tdata}),
    .empty         (sample_skid_empty)
  );

  assign sample_tvalid = sample_valid && port_enable[1];

  // End-of-batch records leaving, for the BATCHES counter
  always_comb begin
    sent_ends = '0;
    for (int j = 0; j < 8; j++) begin
      sent_ends = sent_ends + 4'(sample_tdata[64*j+61 +: 3] == ns_pkg::KIND_EOB);
    end
    if (!(sample_valid && sample_tready)) begin
      sent_ends = '0;
    end
  end

  // -------------------------------------------------------------------------
  // Memory ports
  // -------------------------------------------------------------------------
  logic [TILES-1:0]        port_arvalid;
  logic [TILES-1:0]        port_arready;
  logic [TILES-1:0][39:0]  port_araddr;
  logic [TILES-1:0]        port_rvalid;
  logic [TILES-1:0]        port_rready;
  logic [TILES-1:0][255:0] port_rdata;
  logic [TILES-1:0][1:0]   port_rresp;
  logic [TILES-1:0]        port_rlast;
  logic [TILES-1:0]        r_valid_q;
  logic [TILES-1:0]        r_ready_q;
  logic [TILES-1:0][258:0] r_data_q;

  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar t = 0; t < TILES; t++) begin : gen_mem
    ns_skid #(
      .WIDTH (40)
    ) u_ar_skid (
      .clk           (clk),
      .rst_n         (spine_rst_n),
      .hold          (1'b0),
      .in_valid      (tile_arvalid[t]),
      .in_ready      (tile_arready[t]),
      .in_ready_next (),
      .in_data       (tile_araddr[t]),
      .out_valid     (port_arvalid[t]),
      .out_ready     (port_arready[t]),
      .out_data      (port_araddr[t]),
      .empty         ()
    );

    // R beats pass through one plain register. The tiles never lower RREADY
    // after reset, so no skid entry is needed, and RREADY stays low until the
    // tiles have left reset.
    always_ff @(posedge clk) begin
      if (!spine_rst_n) begin
        r_valid_q[t] <= 1'b0;
        r_ready_q[t] <= 1'b0;
      end else begin
        r_valid_q[t] <= port_rvalid[t] && r_ready_q[t];
        r_ready_q[t] <= tile_rready[t] && core_up;
      end
    end

    always_ff @(posedge clk) begin
      r_data_q[t] <= {port_rlast[t], port_rresp[t], port_rdata[t]};
    end

    assign port_rready[t] = r_ready_q[t];
    assign tile_rvalid[t] = r_valid_q[t];
    assign tile_rlast[t]  = r_data_q[t][258];
    assign tile_rresp[t]  = r_data_q[t][257:256];
    assign tile_rdata[t]  = r_data_q[t][255:0];
  end
  /* verilator lint_on PINCONNECTEMPTY */

  assign mem0_arvalid    = port_arvalid[0] && port_enable[2];
  assign port_arready[0] = mem0_arready;
  assign mem0_araddr     = port_araddr[0];
  assign mem0_arlen      = 8'd0;
  assign port_rvalid[0]  = mem0_rvalid;
  assign mem0_rready     = port_rready[0] && port_enable[2];
  assign port_rdata[0]   = mem0_rdata;
  assign port_rresp[0]   = mem0_rresp;
  assign port_rlast[0]   = mem0_rlast;

  assign mem1_arvalid    = port_arvalid[1] && port_enable[3];
  assign port_arready[1] = mem1_arready;
  assign mem1_araddr     = port_araddr[1];
  assign mem1_arlen      = 8'd0;
  assign port_rvalid[1]  = mem1_rvalid;
  assign mem1_rready     = port_rready[1] && port_enable[3];
  assign port_rdata[1]   = mem1_rdata;
  assign port_rresp[1]   = mem1_rresp;
  assign port_rlast[1]   = mem1_rlast;

  assign mem2_arvalid    = port_arvalid[2] && port_enable[4];
  assign port_arready[2] = mem2_arready;
  assign mem2_araddr     = port_araddr[2];
  assign mem2_arlen      = 8'd0;
  assign port_rvalid[2]  = mem2_rvalid;
  assign mem2_rready     = port_rready[2] && port_enable[4];
  assign port_rdata[2]   = mem2_rdata;
  assign port_rresp[2]   = mem2_rresp;
  assign port_rlast[2]   = mem2_rlast;

  assign mem3_arvalid    = port_arvalid[3] && port_enable[5];
  assign port_arready[3] = mem3_arready;
  assign mem3_araddr     = port_araddr[3];
  assign mem3_arlen      = 8'd0;
  assign port_rvalid[3]  = mem3_rvalid;
  assign mem3_rready     = port_rready[3] && port_enable[5];
  assign port_rdata[3]   = mem3_rdata;
  assign port_rresp[3]   = mem3_rresp;
  assign port_rlast[3]   = mem3_rlast;

  // -------------------------------------------------------------------------
  // Register bus and crossings
  // -------------------------------------------------------------------------
  logic        stage_enable;
  logic [4:0]  stage_f1;
  logic [4:0]  stage_f2;
  logic [31:0] stage_seed;
  logic [39:5] stage_rowptr_base;
  logic [39:5] stage_col_base;
  logic        stage_apply;
  logic        stage_bist;
  logic        request_set;
  logic        request_pending;
  logic        request;
  logic        ack;
  logic [1:0]  core_state_sync;
  logic        core_reset;
  logic        read_start;
  logic [3:0]  read_index;
  logic        read_abort;
  logic        read_done;
  logic [31:0] read_value;
  logic [3:0]  core_read_index;
  logic [31:0] core_read_value;

  // Reset state of the core, seen from pclk. The synchronizer is left out of
  // presetn and keeps sampling, so the first access after a presetn sees the
  // core's real state.
  ns_sync #(
    .WIDTH       (2),
    .RESET_VALUE (1'b0)
  ) u_core_state_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in ({core_up, core_rst_sync_n}),
    .sync_out (core_state_sync)
  );

  assign core_reset = core_state_sync != 2'b11;

  ns_apb_regs u_apb_regs (
    .pclk              (pclk),
    .presetn           (apb_rst_n),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .stage_enable      (stage_enable),
    .stage_f1          (stage_f1),
    .stage_f2          (stage_f2),
    .stage_seed        (stage_seed),
    .stage_rowptr_base (stage_rowptr_base),
    .stage_col_base    (stage_col_base),
    .stage_apply       (stage_apply),
    .stage_bist        (stage_bist),
    .request_set       (request_set),
    .request_pending   (request_pending),
    .core_reset        (core_reset),
    .read_start        (read_start),
    .read_index        (read_index),
    .read_abort        (read_abort),
    .read_done         (read_done),
    .read_value        (read_value)
  );

  ns_cfg_cdc u_cfg_cdc (
    .pclk            (pclk),
    .presetn         (apb_rst_n),
    .request_set     (request_set),
    .core_reset      (core_reset),
    .request_pending (request_pending),
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .request         (request),
    .ack             (ack)
  );

  ns_read_cdc u_read_cdc (
    .pclk        (pclk),
    .presetn     (apb_rst_n),
    .start       (read_start),
    .start_index (read_index),
    .abort       (read_abort),
    .done        (read_done),
    .value       (read_value),
    .clk         (clk),
    .rst_n       (spine_rst_n),
    .core_index  (core_read_index),
    .core_value  (core_read_value)
  );

  // -------------------------------------------------------------------------
  // Core control
  // -------------------------------------------------------------------------
  ns_core_ctrl #(
    .TILES (TILES)
  ) u_core_ctrl (
    .clk               (clk),
    .rst_n             (spine_rst_n),
    .core_up           (core_up),
    .request           (request),
    .ack               (ack),
    .stage_apply       (stage_apply),
    .stage_bist        (stage_bist),
    .stage_enable      (stage_enable),
    .stage_f1          (stage_f1),
    .stage_f2          (stage_f2),
    .stage_seed        (stage_seed),
    .stage_rowptr_base (stage_rowptr_base),
    .stage_col_base    (stage_col_base),
    .cfg_enable        (cfg_enable),
    .cfg_f1            (cfg_f1),
    .cfg_f2            (cfg_f2),
    .cfg_batch_max     (cfg_batch_max),
    .cfg_seed          (cfg_seed),
    .cfg_rowptr_base   (cfg_rowptr_base),
    .cfg_col_base      (cfg_col_base),
    .cfg_clear         (cfg_clear),
    .seed_hold         (seed_hold),
    .close_request     (close_request),
    .seed_port_ready   (seed_port_ready),
    .seed_skid_empty   (seed_skid_empty),
    .dealer_idle       (dealer_idle),
    .tile_idle         (tile_idle),
    .packer_empty      (packer_empty && sample_skid_empty),
    .bist_start        (bist_start),
    .tile_bist_busy    (tile_bist_busy),
    .tile_bist_done    (tile_bist_done),
    .tile_bist_pass    (tile_bist_pass),
    .tile_resp_error   (tile_resp_error),
    .sent_ends         (sent_ends),
    .read_index        (core_read_index),
    .read_value        (core_read_value)
  );

  // -------------------------------------------------------------------------
  // Tiles
  // -------------------------------------------------------------------------
  // Every read is a single beat, so ARLEN is tied at the port and the
  // tiles' own copies are left open.
  /* verilator lint_off PINCONNECTEMPTY */
  ns_tile u_tile0 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out        (tile_scan_out[0]),
    .cfg_enable      (cfg_enable),
    .cfg_f1          (cfg_f1),
    .cfg_f2          (cfg_f2),
    .cfg_batch_max   (cfg_batch_max),
    .cfg_seed        (cfg_seed),
    .cfg_rowptr_base (cfg_rowptr_base),
    .cfg_col_base    (cfg_col_base),
    .cfg_clear       (cfg_clear),
    .seed_valid      (tile_seed_valid[0]),
    .seed_ready      (tile_seed_ready[0]),
    .seed_node       (tile_seed_node),
    .seed_batch      (tile_seed_batch),
    .seed_last       (tile_seed_last),
    .seed_close      (tile_seed_close),
    .batch_ready     (tile_batch_ready[0]),
    .rec_valid       (tile_rec_valid[0]),
    .rec_data        (tile_rec_data[0]),
    .rec_ready       (tile_rec_ready[0]),
    .mem_arvalid     (tile_arvalid[0]),
    .mem_arready     (tile_arready[0]),
    .mem_araddr      (tile_araddr[0]),
    .mem_arlen       (),
    .mem_rvalid      (tile_rvalid[0]),
    .mem_rready      (tile_rready[0]),
    .mem_rdata       (tile_rdata[0]),
    .mem_rresp       (tile_rresp[0]),
    .mem_rlast       (tile_rlast[0]),
    .idle            (tile_idle[0]),
    .resp_error      (tile_resp_error[0]),
    .bist_start      (bist_start),
    .bist_busy       (tile_bist_busy[0]),
    .bist_done       (tile_bist_done[0]),
    .bist_pass       (tile_bist_pass[0])
  );

  ns_tile u_tile1 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out        (tile_scan_out[1]),
    .cfg_enable      (cfg_enable),
    .cfg_f1          (cfg_f1),
    .cfg_f2          (cfg_f2),
    .cfg_batch_max   (cfg_batch_max),
    .cfg_seed        (cfg_seed),
    .cfg_rowptr_base (cfg_rowptr_base),
    .cfg_col_base    (cfg_col_base),
    .cfg_clear       (cfg_clear),
    .seed_valid      (tile_seed_valid[1]),
    .seed_ready      (tile_seed_ready[1]),
    .seed_node       (tile_seed_node),
    .seed_batch      (tile_seed_batch),
    .seed_last       (tile_seed_last),
    .seed_close      (tile_seed_close),
    .batch_ready     (tile_batch_ready[1]),
    .rec_valid       (tile_rec_valid[1]),
    .rec_data        (tile_rec_data[1]),
    .rec_ready       (tile_rec_ready[1]),
    .mem_arvalid     (tile_arvalid[1]),
    .mem_arready     (tile_arready[1]),
    .mem_araddr      (tile_araddr[1]),
    .mem_arlen       (),
    .mem_rvalid      (tile_rvalid[1]),
    .mem_rready      (tile_rready[1]),
    .mem_rdata       (tile_rdata[1]),
    .mem_rresp       (tile_rresp[1]),
    .mem_rlast       (tile_rlast[1]),
    .idle            (tile_idle[1]),
    .resp_error      (tile_resp_error[1]),
    .bist_start      (bist_start),
    .bist_busy       (tile_bist_busy[1]),
    .bist_done       (tile_bist_done[1]),
    .bist_pass       (tile_bist_pass[1])
  );

  ns_tile u_tile2 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out        (tile_scan_out[2]),
    .cfg_enable      (cfg_enable),
    .cfg_f1          (cfg_f1),
    .cfg_f2          (cfg_f2),
    .cfg_batch_max   (cfg_batch_max),
    .cfg_seed        (cfg_seed),
    .cfg_rowptr_base (cfg_rowptr_base),
    .cfg_col_base    (cfg_col_base),
    .cfg_clear       (cfg_clear),
    .seed_valid      (tile_seed_valid[2]),
    .seed_ready      (tile_seed_ready[2]),
    .seed_node       (tile_seed_node),
    .seed_batch      (tile_seed_batch),
    .seed_last       (tile_seed_last),
    .seed_close      (tile_seed_close),
    .batch_ready     (tile_batch_ready[2]),
    .rec_valid       (tile_rec_valid[2]),
    .rec_data        (tile_rec_data[2]),
    .rec_ready       (tile_rec_ready[2]),
    .mem_arvalid     (tile_arvalid[2]),
    .mem_arready     (tile_arready[2]),
    .mem_araddr      (tile_araddr[2]),
    .mem_arlen       (),
    .mem_rvalid      (tile_rvalid[2]),
    .mem_rready      (tile_rready[2]),
    .mem_rdata       (tile_rdata[2]),
    .mem_rresp       (tile_rresp[2]),
    .mem_rlast       (tile_rlast[2]),
    .idle            (tile_idle[2]),
    .resp_error      (tile_resp_error[2]),
    .bist_start      (bist_start),
    .bist_busy       (tile_bist_busy[2]),
    .bist_done       (tile_bist_done[2]),
    .bist_pass       (tile_bist_pass[2])
  );

  ns_tile u_tile3 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out        (tile_scan_out[3]),
    .cfg_enable      (cfg_enable),
    .cfg_f1          (cfg_f1),
    .cfg_f2          (cfg_f2),
    .cfg_batch_max   (cfg_batch_max),
    .cfg_seed        (cfg_seed),
    .cfg_rowptr_base (cfg_rowptr_base),
    .cfg_col_base    (cfg_col_base),
    .cfg_clear       (cfg_clear),
    .seed_valid      (tile_seed_valid[3]),
    .seed_ready      (tile_seed_ready[3]),
    .seed_node       (tile_seed_node),
    .seed_batch      (tile_seed_batch),
    .seed_last       (tile_seed_last),
    .seed_close      (tile_seed_close),
    .batch_ready     (tile_batch_ready[3]),
    .rec_valid       (tile_rec_valid[3]),
    .rec_data        (tile_rec_data[3]),
    .rec_ready       (tile_rec_ready[3]),
    .mem_arvalid     (tile_arvalid[3]),
    .mem_arready     (tile_arready[3]),
    .mem_araddr      (tile_araddr[3]),
    .mem_arlen       (),
    .mem_rvalid      (tile_rvalid[3]),
    .mem_rready      (tile_rready[3]),
    .mem_rdata       (tile_rdata[3]),
    .mem_rresp       (tile_rresp[3]),
    .mem_rlast       (tile_rlast[3]),
    .idle            (tile_idle[3]),
    .resp_error      (tile_resp_error[3]),
    .bist_start      (bist_start),
    .bist_busy       (tile_bist_busy[3]),
    .bist_done       (tile_bist_done[3]),
    .bist_pass       (tile_bist_pass[3])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------
`ifndef SYNTHESIS
  // Checks are armed only after the reset has been seen low in seven cycles,
  // because before that the flops of the reset pipeline and the tiles may
  // hold any value. The count is longer than that pipeline.
  logic [2:0] reset_seen_q;
  logic       checks_on;

  initial reset_seen_q = 3'd0;

  always @(posedge clk) begin
    if (!tile_rst_n && reset_seen_q != 3'd7) begin
      reset_seen_q <= reset_seen_q + 3'd1;
    end
  end

  assign checks_on = reset_seen_q == 3'd7 && tile_rst_n;

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert ((r_valid_q & ~tile_rready) == '0)
        else $error("read beat passed to a tile that was not ready");
    end
  end
`endif

  // -------------------------------------------------------------------------
  // Scan
  // -------------------------------------------------------------------------
  // The spine's own chains are stitched after placement.
  assign scan_out = {{(CLK_CHAINS + PCLK_CHAINS){1'b0}}, tile_scan_out};

endmodule
