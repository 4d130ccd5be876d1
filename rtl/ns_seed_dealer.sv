// ---------------------------------------------------------------------------
// ns_seed_dealer.sv: batch assembly and dealing of seeds to tiles
// ---------------------------------------------------------------------------
module ns_seed_dealer #(
  parameter int TILES   = 4,
  parameter int HOLDOFF = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [2:0]            batch_max,
  input  logic                  close_request,
  output logic                  idle,

  input  logic                  seed_valid,
  output logic                  seed_ready,
  input  logic [31:0]           seed_node,
  input  logic                  seed_last,

  output logic [TILES-1:0]      tile_seed_valid,
  input  logic [TILES-1:0]      tile_seed_ready,
  output logic [31:0]           tile_seed_node,
  output logic [9:0]            tile_seed_batch,
  output logic                  tile_seed_last,
  output logic                  tile_seed_close,
  input  logic [TILES-1:0]      tile_batch_ready
);

  localparam int TILE_W = $clog2(TILES);
  localparam int HOLD_W = $clog2(HOLDOFF + 1);

  // -------------------------------------------------------------------------
  // Tile eligibility
  // -------------------------------------------------------------------------
  // A tile's batch_ready comes from a flop a few cycles behind its slot
  // state, so a tile that has just taken a seed or marker is left out of the
  // choice of a new batch for HOLDOFF cycles.
  logic [TILES-1:0]             batch_ready_q;
  logic [TILES-1:0][HOLD_W-1:0] holdoff_q;
  logic [TILES-1:0]             eligible;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_ready_q <= '0;
      holdoff_q     <= '0;
    end else begin
      batch_ready_q <= tile_batch_ready;
      for (int t = 0; t < TILES; t++) begin
        if (tile_seed_valid[t]) begin
          holdoff_q[t] <= HOLD_W'(HOLDOFF);
        end else if (holdoff_q[t] != '0) begin
          holdoff_q[t] <= holdoff_q[t] - 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      eligible[t] = batch_ready_q[t] && holdoff_q[t] == '0;
    end
  end

  // Round robin choice of the tile for a new batch
  logic [TILE_W-1:0] last_tile_q;
  logic [TILE_W-1:0] chosen;
  logic              chosen_valid;

  always_comb begin
    logic [TILE_W-1:0] t;
    chosen       = last_tile_q;
    chosen_valid = 1'b0;
    for (int i = TILES; i >= 1; i--) begin
      t = TILE_W'((int'(last_tile_q) + i) % TILES);
      if (eligible[t]) begin
        chosen       = t;
        chosen_valid = 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Batch state
  // -------------------------------------------------------------------------
  // The output register is loaded only when empty, so at most one seed leaves
  // every other cycle. The tiles need about one seed per dozen cycles, and
  // this keeps tile_seed_ready out of the load path.
  logic              open_q;
  logic [TILE_W-1:0] tile_q;
  logic [2:0]        count_q;
  logic [9:0]        batch_q;
  logic              out_busy;
  logic              take_seed;
  logic              send_close;
  logic              ends_batch;
  logic [TILE_W-1:0] destination;

  assign out_busy    = tile_seed_valid != '0;
  assign take_seed   = !out_busy && seed_valid && (open_q || chosen_valid);
  assign send_close  = !out_busy && !seed_valid && open_q && close_request;
  assign ends_batch  = send_close || (take_seed && (seed_last || count_q + 3'd1 == batch_max));
  assign destination = open_q ? tile_q : chosen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q      <= 1'b0;
      tile_q      <= '0;
      count_q     <= '0;
      batch_q     <= '0;
      last_tile_q <= TILE_W'(TILES - 1);
    end else begin
      if (take_seed && !open_q) begin
        tile_q      <= chosen;
        last_tile_q <= chosen;
      end
      if (ends_batch) begin
        open_q  <= 1'b0;
        count_q <= '0;
        batch_q <= batch_q + 10'd1;
      end else if (take_seed) begin
        open_q  <= 1'b1;
        count_q <= count_q + 3'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Output register
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_seed_valid <= '0;
    end else if (take_seed || send_close) begin
      tile_seed_valid              <= '0;
      tile_seed_valid[destination] <= 1'b1;
    end else begin
      tile_seed_valid <= tile_seed_valid & ~tile_seed_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_seed_node  <= '0;
      tile_seed_batch <= '0;
      tile_seed_last  <= 1'b0;
      tile_seed_close <= 1'b0;
    end else if (take_seed || send_close) begin
      tile_seed_node  <= send_close ? 32'd0 : seed_node;
      tile_seed_batch <= batch_q;
      tile_seed_last  <= ends_batch;
      tile_seed_close <= send_close;
    end
  end

  assign seed_ready = take_seed;
  assign idle       = !open_q && !out_busy;

endmodule
