// ---------------------------------------------------------------------------
// ns_core_ctrl.sv: core configuration, commands, BIST results and counters
// ---------------------------------------------------------------------------
module ns_core_ctrl #(
  parameter int TILES      = 4,
  parameter int SETTLE     = 8,
  parameter int BIST_LIMIT = 65535
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_up,

  input  logic                  request,
  output logic                  ack,
  input  logic                  stage_apply,
  input  logic                  stage_bist,
  input  logic                  stage_enable,
  input  logic [4:0]            stage_f1,
  input  logic [4:0]            stage_f2,
  input  logic [31:0]           stage_seed,
  input  logic [39:5]           stage_rowptr_base,
  input  logic [39:5]           stage_col_base,

  output logic                  cfg_enable,
  output logic [4:0]            cfg_f1,
  output logic [4:0]            cfg_f2,
  output logic [2:0]            cfg_batch_max,
  output logic [31:0]           cfg_seed,
  output logic [39:0]           cfg_rowptr_base,
  output logic [39:0]           cfg_col_base,
  output logic                  cfg_clear,

  output logic                  seed_hold,
  output logic                  close_request,
  input  logic                  seed_port_ready,
  input  logic                  seed_skid_empty,
  input  logic                  dealer_idle,

  input  logic [TILES-1:0]      tile_idle,
  input  logic                  packer_empty,

  output logic                  bist_start,
  input  logic [TILES-1:0]      tile_bist_busy,
  input  logic [TILES-1:0]      tile_bist_done,
  input  logic [TILES-1:0][9:0] tile_bist_pass,

  input  logic [TILES-1:0]      tile_resp_error,
  input  logic [3:0]            sent_ends,

  input  logic [3:0]            read_index,
  output logic [31:0]           read_value
);

  // -------------------------------------------------------------------------
  // Tile status registers
  // -------------------------------------------------------------------------
  logic [TILES-1:0]      idle_q;
  logic [TILES-1:0]      bist_busy_q;
  logic [TILES-1:0]      bist_done_q;
  logic [TILES-1:0][9:0] bist_pass_in_q;
  logic [TILES-1:0]      resp_error_q;
  logic [3:0]            ends_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q         <= '0;
      bist_busy_q    <= '0;
      bist_done_q    <= '0;
      bist_pass_in_q <= '0;
      resp_error_q   <= '0;
      ends_q         <= '0;
    end else begin
      idle_q         <= tile_idle;
      bist_busy_q    <= tile_bist_busy;
      bist_done_q    <= tile_bist_done;
      bist_pass_in_q <= tile_bist_pass;
      resp_error_q   <= tile_resp_error;
      ends_q         <= sent_ends;
    end
  end

  logic all_idle;
  logic drained;

  assign all_idle = idle_q == '1;
  assign drained  = all_idle && packer_empty;

  // -------------------------------------------------------------------------
  // Command sequence
  // -------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    STOP,
    DRAIN,
    APPLY,
    BIST_START,
    BIST_RUN,
    RELEASE
  } state_t;

  state_t                      state_q;
  logic [$clog2(SETTLE+1)-1:0] settle_q;
  logic                        ack_q;
  logic                        clear_q;
  logic                        bist_start_q;
  logic [TILES-1:0]            bist_seen_q;
  logic [TILES-1:0]            bist_finished;
  logic                        bist_timeout;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      bist_finished[t] = bist_seen_q[t] && bist_done_q[t] && !bist_busy_q[t];
    end
  end

  // -------------------------------------------------------------------------
  // Core copy of the configuration
  // -------------------------------------------------------------------------
  logic        enable_q;
  logic [4:0]  f1_q;
  logic [4:0]  f2_q;
  logic [31:0] seed_q;
  logic [39:5] rowptr_base_q;
  logic [39:5] col_base_q;
  logic        configured_q;
  logic [2:0]  batch_max_q;
  logic [9:0]  nodes_per_seed_q;

  // -------------------------------------------------------------------------
  // BIST results
  // -------------------------------------------------------------------------
  logic [TILES-1:0][9:0] bist_pass_q;
  logic                  bist_done_flag_q;
  logic [15:0]           bist_cycles_q;

  // A tile that never reports done ends the run at BIST_LIMIT cycles with
  // its pass bits cleared, so the command cannot hang.
  assign bist_timeout = bist_cycles_q == 16'(BIST_LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q          <= IDLE;
      settle_q         <= '0;
      ack_q            <= 1'b0;
      clear_q          <= 1'b0;
      bist_start_q     <= 1'b0;
      bist_seen_q      <= '0;
      enable_q         <= 1'b0;
      f1_q             <= 5'd1;
      f2_q             <= 5'd1;
      seed_q           <= '0;
      rowptr_base_q    <= '0;
      col_base_q       <= '0;
      configured_q     <= 1'b0;
      bist_pass_q      <= '0;
      bist_done_flag_q <= 1'b0;
      bist_cycles_q    <= '0;
    end else begin
      clear_q      <= 1'b0;
      bist_start_q <= 1'b0;

      case (state_q)
        IDLE: begin
          if (request && core_up) begin
            ack_q   <= 1'b1;
            state_q <= STOP;
          end
        end

        STOP: begin
          settle_q <= '0;
          if (!seed_port_ready && seed_skid_empty && dealer_idle) begin
            state_q <= DRAIN;
          end
        end

        // A tile that has just taken a seed or marker can still show idle
        // for a few cycles, so idle counts only after SETTLE quiet cycles.
        DRAIN: begin
          if (settle_q != $bits(settle_q)'(SETTLE)) begin
            settle_q <= settle_q + 1'b1;
          end else if (drained) begin
            state_q <= APPLY;
          end
        end

        // A taken request completes even if a presetn has lowered it since.
        // The pclk side keeps refusing staging writes until the acknowledge
        // falls, so the staging data is still the requested one.
        APPLY: begin
          if (stage_apply) begin
            enable_q      <= stage_enable;
            f1_q          <= stage_f1;
            f2_q          <= stage_f2;
            seed_q        <= stage_seed;
            rowptr_base_q <= stage_rowptr_base;
            col_base_q    <= stage_col_base;
            configured_q  <= 1'b1;
            clear_q       <= 1'b1;
          end
          // The results clear as the start state is entered, since STATUS
          // counts that state as running: no read shows BIST_RUNNING beside
          // the previous test's BIST_DONE, BIST_PASS or cycle count.
          if (stage_bist) begin
            bist_done_flag_q <= 1'b0;
            bist_pass_q      <= '0;
            bist_cycles_q    <= '0;
            state_q          <= BIST_START;
          end else begin
            state_q          <= RELEASE;
          end
        end

        BIST_START: begin
          bist_start_q <= 1'b1;
          bist_seen_q  <= '0;
          state_q      <= BIST_RUN;
        end

        BIST_RUN: begin
          bist_cycles_q <= bist_cycles_q + 16'd1;
          bist_seen_q   <= bist_seen_q | bist_busy_q;
          if (bist_finished == '1 || bist_timeout) begin
            for (int t = 0; t < TILES; t++) begin
              bist_pass_q[t] <= bist_finished[t] ? bist_pass_in_q[t] : 10'd0;
            end
            bist_done_flag_q <= 1'b1;
            state_q          <= RELEASE;
          end
        end

        RELEASE: begin
          if (!request) begin
            ack_q   <= 1'b0;
            state_q <= IDLE;
          end
        end

        default: state_q <= IDLE;
      endcase
    end
  end

  // Batch size from the fanouts
  // The product is registered first. The fanouts only change in APPLY, and
  // the dealer takes no seed before the handshake has been closed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nodes_per_seed_q <= 10'd3;
    end else begin
      nodes_per_seed_q <= 10'd1 + 10'(f1_q) + 10'(f1_q) * 10'(f2_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_max_q <= 3'd4;
    end else if (nodes_per_seed_q <= 10'd64) begin
      batch_max_q <= 3'd4;
    end else if (nodes_per_seed_q <= 10'd85) begin
      batch_max_q <= 3'd3;
    end else if (nodes_per_seed_q <= 10'd128) begin
      batch_max_q <= 3'd2;
    end else begin
      batch_max_q <= 3'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Counters
  // -------------------------------------------------------------------------
  // Each counter adds into its low half, and the carry reaches the high half
  // one cycle later. The low half is read through a one-cycle delay, so the
  // two halves always show the same moment.
  logic [15:0] batches_low_q;
  logic [15:0] batches_low_seen_q;
  logic [15:0] batches_high_q;
  logic        batches_carry_q;
  logic [16:0] batches_low_sum;
  logic [2:0]  error_count_q;
  logic [15:0] errors_low_q;
  logic [15:0] errors_low_seen_q;
  logic [15:0] errors_high_q;
  logic        errors_carry_q;
  logic        errors_full_q;
  logic [16:0] errors_low_sum;
  logic [31:0] batches;
  logic [31:0] resp_errors;

  assign batches_low_sum = {1'b0, batches_low_q} + 17'(ends_q);
  assign errors_low_sum  = {1'b0, errors_low_q} + 17'(error_count_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batches_low_q      <= '0;
      batches_low_seen_q <= '0;
      batches_high_q     <= '0;
      batches_carry_q    <= 1'b0;
      error_count_q      <= '0;
      errors_low_q       <= '0;
      errors_low_seen_q  <= '0;
      errors_high_q      <= '0;
      errors_carry_q     <= 1'b0;
      errors_full_q      <= 1'b0;
    end else begin
      batches_low_q      <= batches_low_sum[15:0];
      batches_carry_q    <= batches_low_sum[16];
      batches_low_seen_q <= batches_low_q;
      batches_high_q     <= batches_high_q + 16'(batches_carry_q);

      error_count_q      <= 3'($countones(resp_error_q));
      errors_low_q       <= errors_low_sum[15:0];
      errors_carry_q     <= errors_low_sum[16];
      errors_low_seen_q  <= errors_low_q;
      errors_high_q      <= errors_high_q + 16'(errors_carry_q);
      if (errors_carry_q && errors_high_q == 16'hFFFF) begin
        errors_full_q <= 1'b1;
      end
    end
  end

  assign batches     = {batches_high_q, batches_low_seen_q};
  assign resp_errors = errors_full_q ? 32'hFFFF_FFFF : {errors_high_q, errors_low_seen_q};

  // -------------------------------------------------------------------------
  // Status and register reads
  // -------------------------------------------------------------------------
  logic                busy;
  logic                bist_running;
  logic [7:0]          status;
  logic [10*TILES-1:0] pass_bits;

  assign pass_bits    = bist_pass_q;
  assign busy         = !(drained && dealer_idle);
  assign bist_running = state_q == BIST_START || state_q == BIST_RUN;
  assign status       = {configured_q, 1'b0, bist_done_flag_q && bist_pass_q == '1,
                         bist_done_flag_q, bist_running, busy, enable_q, 1'b0};

  always_comb begin
    case (read_index)
      4'd1:    read_value = {31'd0, enable_q};
      4'd2:    read_value = {19'd0, f2_q, 3'd0, f1_q};
      4'd3:    read_value = seed_q;
      4'd4:    read_value = {rowptr_base_q[31:5], 5'd0};
      4'd5:    read_value = {24'd0, rowptr_base_q[39:32]};
      4'd6:    read_value = {col_base_q[31:5], 5'd0};
      4'd7:    read_value = {24'd0, col_base_q[39:32]};
      4'd8:    read_value = {24'd0, status};
      4'd9:    read_value = pass_bits[31:0];
      4'd10:   read_value = {24'd0, pass_bits[39:32]};
      4'd11:   read_value = {16'd0, bist_cycles_q};
      4'd12:   read_value = batches;
      4'd13:   read_value = resp_errors;
      default: read_value = '0;
    endcase
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------
  assign ack             = ack_q;
  assign cfg_enable      = enable_q;
  assign cfg_f1          = f1_q;
  assign cfg_f2          = f2_q;
  assign cfg_batch_max   = batch_max_q;
  assign cfg_seed        = seed_q;
  assign cfg_rowptr_base = {rowptr_base_q, 5'd0};
  assign cfg_col_base    = {col_base_q, 5'd0};
  assign cfg_clear       = clear_q;
  assign bist_start      = bist_start_q;
  assign seed_hold       = state_q != IDLE || !enable_q || !core_up;
  assign close_request   = state_q == STOP;

endmodule
