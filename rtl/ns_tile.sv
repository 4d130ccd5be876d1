// ---------------------------------------------------------------------------
// ns_tile.sv: sampler tile partition with port registers
// ---------------------------------------------------------------------------
module ns_tile
  import ns_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Scan chains are stitched after placement, so scan_in and scan_mode have
  // no load in RTL and scan_out is tied low.
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    scan_mode,
  input  logic [TILE_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0]  scan_out,

  input  logic                    cfg_enable,
  input  logic [4:0]              cfg_f1,
  input  logic [4:0]              cfg_f2,
  input  logic [2:0]              cfg_batch_max,
  input  logic [31:0]             cfg_seed,
  input  logic [ADDR_W-1:0]       cfg_rowptr_base,
  input  logic [ADDR_W-1:0]       cfg_col_base,
  input  logic                    cfg_clear,

  input  logic                    seed_valid,
  output logic                    seed_ready,
  input  logic [NODE_W-1:0]       seed_node,
  input  logic [BATCH_W-1:0]      seed_batch,
  input  logic                    seed_last,
  input  logic                    seed_close,
  output logic                    batch_ready,

  output logic [1:0]              rec_valid,
  output logic [2*RECORD_W-1:0]   rec_data,
  input  logic                    rec_ready,

  output logic                    mem_arvalid,
  input  logic                    mem_arready,
  output logic [ADDR_W-1:0]       mem_araddr,
  output logic [7:0]              mem_arlen,
  input  logic                    mem_rvalid,
  output logic                    mem_rready,
  input  logic [BEAT_W-1:0]       mem_rdata,
  input  logic [1:0]              mem_rresp,
  input  logic                    mem_rlast,

  output logic                    idle,
  output logic                    resp_error,

  input  logic                    bist_start,
  output logic                    bist_busy,
  output logic                    bist_done,
  output logic [MACROS-1:0]       bist_pass
);

  // -------------------------------------------------------------------------
  // Reset and configuration registers
  // -------------------------------------------------------------------------
  logic                core_rst_n;
  logic                cfg_enable_q;
  logic [4:0]          cfg_f1_q;
  logic [4:0]          cfg_f2_q;
  logic [2:0]          cfg_batch_max_q;
  logic [31:0]         cfg_seed_q;
  logic [ADDR_W-1:0]   cfg_rowptr_base_q;
  logic [ADDR_W-1:0]   cfg_col_base_q;
  logic                cfg_clear_q;
  logic                bist_start_q;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_enable_q      <= 1'b0;
      cfg_f1_q          <= 5'd0;
      cfg_f2_q          <= 5'd0;
      cfg_batch_max_q   <= 3'd0;
      cfg_seed_q        <= 32'd0;
      cfg_rowptr_base_q <= '0;
      cfg_col_base_q    <= '0;
      cfg_clear_q       <= 1'b0;
      bist_start_q      <= 1'b0;
    end else begin
      cfg_enable_q      <= cfg_enable;
      cfg_f1_q          <= cfg_f1;
      cfg_f2_q          <= cfg_f2;
      cfg_batch_max_q   <= cfg_batch_max;
      cfg_seed_q        <= cfg_seed;
      cfg_rowptr_base_q <= cfg_rowptr_base;
      cfg_col_base_q    <= cfg_col_base;
      cfg_clear_q       <= cfg_clear;
      bist_start_q      <= bist_start;
    end
  end

  assign scan_out = '0;

  // -------------------------------------------------------------------------
  // Seed port
  // -------------------------------------------------------------------------
  // The skids' look-ahead ready outputs have no use at the tile ports.
  /* verilator lint_off PINCONNECTEMPTY */
  localparam int SEED_W = NODE_W + BATCH_W + 2;

  logic              ws_seed_valid;
  logic              ws_seed_ready;
  logic [SEED_W-1:0] ws_seed_data;
  logic              seed_skid_empty;

  ns_skid #(
    .WIDTH (SEED_W)
  ) u_seed_skid (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .hold          (!cfg_enable_q),
    .in_valid      (seed_valid),
    .in_ready      (seed_ready),
    .in_ready_next (),
    .in_data       ({seed_node, seed_batch, seed_last, seed_close}),
    .out_valid     (ws_seed_valid),
    .out_ready     (ws_seed_ready),
    .out_data      (ws_seed_data),
    .empty         (seed_skid_empty)
  );

  // -------------------------------------------------------------------------
  // Record port
  // -------------------------------------------------------------------------
  localparam int REC_W = 2 * RECORD_W + 1;

  logic [1:0]            ro_rec_valid;
  logic [2*RECORD_W-1:0] ro_rec_data;
  logic                  ro_rec_ready;
  logic                  rec_out_valid;
  logic [REC_W-1:0]      rec_out_data;
  logic                  rec_skid_empty;

  ns_skid #(
    .WIDTH (REC_W)
  ) u_rec_skid (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .hold          (1'b0),
    .in_valid      (ro_rec_valid[0]),
    .in_ready      (ro_rec_ready),
    .in_ready_next (),
    .in_data       ({ro_rec_valid[1], ro_rec_data}),
    .out_valid     (rec_out_valid),
    .out_ready     (rec_ready),
    .out_data      (rec_out_data),
    .empty         (rec_skid_empty)
  );

  assign rec_valid = {rec_out_valid && rec_out_data[REC_W-1], rec_out_valid};
  assign rec_data  = rec_out_data[2*RECORD_W-1:0];

  // -------------------------------------------------------------------------
  // Memory read port
  // -------------------------------------------------------------------------
  localparam int AR_W = ADDR_W + 8;

  logic              axi_arvalid;
  logic              axi_arready;
  logic [ADDR_W-1:0] axi_araddr;
  logic [7:0]        axi_arlen;
  logic [AR_W-1:0]   ar_out_data;
  logic              ar_skid_empty;

  ns_skid #(
    .WIDTH (AR_W)
  ) u_ar_skid (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .hold          (1'b0),
    .in_valid      (axi_arvalid),
    .in_ready      (axi_arready),
    .in_ready_next (),
    .in_data       ({axi_arlen, axi_araddr}),
    .out_valid     (mem_arvalid),
    .out_ready     (mem_arready),
    .out_data      (ar_out_data),
    .empty         (ar_skid_empty)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign mem_arlen  = ar_out_data[AR_W-1:ADDR_W];
  assign mem_araddr = ar_out_data[ADDR_W-1:0];

  // R beats pass through one plain register. The read unit never lowers
  // RREADY after reset, so no skid entry is needed. The beat is held
  // inverted, so the flops' inverting outputs give the true data.
  logic              r_valid_q;
  logic [BEAT_W-1:0] r_data_n;
  logic [1:0]        r_resp_q;
  logic              r_last_q;
  logic              axi_rready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      r_valid_q <= 1'b0;
      r_data_n  <= '1;
      r_resp_q  <= 2'd0;
      r_last_q  <= 1'b0;
    end else begin
      r_valid_q <= mem_rvalid && axi_rready;
      r_data_n  <= ~mem_rdata;
      r_resp_q  <= mem_rresp;
      r_last_q  <= mem_rlast;
    end
  end

  assign mem_rready = axi_rready;

  // -------------------------------------------------------------------------
  // Work scheduler
  // -------------------------------------------------------------------------
  logic                              ws_batch_ready;
  logic                              h1_valid;
  logic [63:0]                       h1_data;
  logic                              h1_pop;
  logic                              req_valid;
  logic                              req_ready;
  logic [NODE_W-1:0]                 req_node;
  logic [1:0]                        req_slot;
  logic [1:0]                        req_hop;
  logic [INDEX_W-1:0]                req_parent;
  logic                              sp_valid;
  logic                              sp_ready;
  logic [NODE_W-1:0]                 sp_node;
  logic [1:0]                        sp_slot;
  logic [1:0]                        sp_pos;
  logic [SLOTS-1:0][1:0]             slot_state;
  logic [SLOTS-1:0][1:0]             slot_ctx;
  logic [SLOTS-1:0]                  slot_pick_ok;
  logic [SLOTS-1:0][BATCH_W-1:0]     slot_batch;
  logic                              req_runahead;
  logic [1:0]                        ra_node_done;
  logic [CONTEXTS-1:0]               ctx_valid;
  logic [CONTEXTS-1:0][1:0]          ctx_slot;
  logic [CONTEXTS-1:0][BATCH_W-1:0]  ctx_batch;
  logic [CONTEXTS-1:0]               ctx_closed;
  logic [CONTEXTS-1:0][2:0]          ctx_seed_count;
  logic                              ctx_done;
  logic [1:0]                        ctx_done_id;
  logic                              ws_idle;

  ns_work_sched u_work_sched (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_f1         (cfg_f1_q),
    .cfg_batch_max  (cfg_batch_max_q),
    .seed_valid     (ws_seed_valid),
    .seed_ready     (ws_seed_ready),
    .seed_node      (ws_seed_data[SEED_W-1 -: NODE_W]),
    .seed_batch     (ws_seed_data[2 +: BATCH_W]),
    .seed_last      (ws_seed_data[1]),
    .seed_close     (ws_seed_data[0]),
    .batch_ready    (ws_batch_ready),
    .h1_valid       (h1_valid),
    .h1_entry       (hop1_t'(h1_data)),
    .h1_pop         (h1_pop),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_node       (req_node),
    .req_slot       (req_slot),
    .req_hop        (req_hop),
    .req_parent     (req_parent),
    .req_runahead   (req_runahead),
    .ra_node_done   (ra_node_done),
    .sp_valid       (sp_valid),
    .sp_ready       (sp_ready),
    .sp_node        (sp_node),
    .sp_slot        (sp_slot),
    .sp_pos         (sp_pos),
    .slot_state     (slot_state),
    .slot_ctx       (slot_ctx),
    .slot_pick_ok   (slot_pick_ok),
    .slot_batch     (slot_batch),
    .ctx_valid      (ctx_valid),
    .ctx_slot       (ctx_slot),
    .ctx_batch      (ctx_batch),
    .ctx_closed     (ctx_closed),
    .ctx_seed_count (ctx_seed_count),
    .ctx_done       (ctx_done),
    .ctx_done_id    (ctx_done_id),
    .idle           (ws_idle)
  );

  // -------------------------------------------------------------------------
  // Row-pointer cache
  // -------------------------------------------------------------------------
  logic [LANES-1:0]     lk_valid;
  logic [LANES-1:0]     lk_ready;
  logic [NODE_W-1:0]    lk_node;
  logic [1:0]           lk_slot;
  logic [1:0]           lk_hop;
  logic [INDEX_W-1:0]   lk_parent;
  logic                 lk_runahead;
  logic [34:0]          lk_base;
  logic [2:0]           lk_edge_low;
  logic [DEGREE_W-1:0]  lk_degree;
  logic                 lk_error;
  logic                 miss_valid;
  logic                 miss_ready;
  logic [34:0]          miss_addr;
  logic [7:0]           miss_index;
  logic                 fill_valid;
  logic [7:0]           fill_index;
  logic                 fill_error;
  logic [BEAT_W-1:0]    fill_data;
  logic                 rowptr_data_ce;
  logic                 rowptr_data_we;
  logic [7:0]           rowptr_data_addr;
  logic [63:0]          rowptr_data_wdata;
  logic [63:0]          rowptr_data_rdata;
  logic                 rowptr_tag_ce;
  logic                 rowptr_tag_we;
  logic [7:0]           rowptr_tag_addr;
  logic [31:0]          rowptr_tag_wdata;
  logic [31:0]          rowptr_tag_rdata;
  logic                 cache_idle;
  logic                 bist_clear;

  ns_rowptr_cache #(
    .LANES (LANES)
  ) u_rowptr_cache (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_rowptr_base (cfg_rowptr_base_q),
    .cfg_col_base    (cfg_col_base_q),
    .cfg_clear       (cfg_clear_q),
    .bist_clear      (bist_clear),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_node        (req_node),
    .req_slot        (req_slot),
    .req_hop         (req_hop),
    .req_parent      (req_parent),
    .req_runahead    (req_runahead),
    .lk_valid        (lk_valid),
    .lk_ready        (lk_ready),
    .lk_node         (lk_node),
    .lk_slot         (lk_slot),
    .lk_hop          (lk_hop),
    .lk_parent       (lk_parent),
    .lk_runahead     (lk_runahead),
    .lk_base         (lk_base),
    .lk_edge_low     (lk_edge_low),
    .lk_degree       (lk_degree),
    .lk_error        (lk_error),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_addr       (miss_addr),
    .miss_index      (miss_index),
    .fill_valid      (fill_valid),
    .fill_index      (fill_index),
    .fill_error      (fill_error),
    .fill_data       (fill_data),
    .data_ce         (rowptr_data_ce),
    .data_we         (rowptr_data_we),
    .data_addr       (rowptr_data_addr),
    .data_wdata      (rowptr_data_wdata),
    .data_rdata      (rowptr_data_rdata),
    .tag_ce          (rowptr_tag_ce),
    .tag_we          (rowptr_tag_we),
    .tag_addr        (rowptr_tag_addr),
    .tag_wdata       (rowptr_tag_wdata),
    .tag_rdata       (rowptr_tag_rdata),
    .idle            (cache_idle)
  );

  // -------------------------------------------------------------------------
  // Lanes
  // -------------------------------------------------------------------------
  logic [LANES-1:0]                em_valid;
  logic [LANES-1:0]                em_ready;
  logic [LANES-1:0]                em_marker;
  logic [LANES-1:0]                em_node_end;
  logic [LANES-1:0]                em_error;
  logic [LANES-1:0]                em_first;
  logic [LANES-1:0]                em_last;
  logic [LANES-1:0]                em_runahead;
  logic [LANES-1:0][1:0]           em_slot;
  logic [LANES-1:0][1:0]           em_hop;
  logic [LANES-1:0][INDEX_W-1:0]   em_parent;
  logic [LANES-1:0][34:0]          em_base;
  logic [LANES-1:0][DEGREE_W:0]    em_offset;
  logic [LANES-1:0][3:0]           em_index;
  logic [LANES-1:0][3:0]           em_leader;
  logic [LANES-1:0]                lane_idle;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ns_lane u_lane (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .cfg_f1      (cfg_f1_q),
      .cfg_f2      (cfg_f2_q),
      .cfg_seed    (cfg_seed_q),
      .slot_batch  (slot_batch),
      .in_valid    (lk_valid[l]),
      .in_ready    (lk_ready[l]),
      .in_node     (lk_node),
      .in_slot     (lk_slot),
      .in_hop      (lk_hop),
      .in_parent   (lk_parent),
      .in_runahead (lk_runahead),
      .in_base     (lk_base),
      .in_edge_low (lk_edge_low),
      .in_degree   (lk_degree),
      .in_error    (lk_error),
      .em_valid    (em_valid[l]),
      .em_ready    (em_ready[l]),
      .em_marker   (em_marker[l]),
      .em_slot     (em_slot[l]),
      .em_hop      (em_hop[l]),
      .em_parent   (em_parent[l]),
      .em_runahead (em_runahead[l]),
      .em_error    (em_error[l]),
      .em_base     (em_base[l]),
      .em_offset   (em_offset[l]),
      .em_index    (em_index[l]),
      .em_leader   (em_leader[l]),
      .em_node_end (em_node_end[l]),
      .em_first    (em_first[l]),
      .em_last     (em_last[l]),
      .idle        (lane_idle[l])
    );
  end

  // -------------------------------------------------------------------------
  // Fetch
  // -------------------------------------------------------------------------
  logic                    beat_valid;
  logic                    beat_ready;
  logic [34:0]             beat_base;
  logic [21:0]             beat_offset;
  logic [ROW_W-1:0]        beat_row;
  logic                    row_fill_valid;
  logic [ROW_W-1:0]        row_fill_row;
  logic                    row_fill_error;
  logic [3:0]              pf_wen;
  logic [3:0][ROW_W-1:0]   pf_waddr;
  logic [3:0][63:0]        pf_wdata;
  logic [3:0]              pf_ren;
  logic [3:0][ROW_W-1:0]   pf_raddr;
  logic [3:0][63:0]        pf_rdata;
  logic [1:0]              act_wr_valid;
  pick_t [1:0]             act_wr_item;
  logic [6:0]              act_free;
  logic [1:0]              ra_wr_valid;
  pick_t [1:0]             ra_wr_item;
  logic [6:0]              ra_free;
  logic [ROWS-1:0]         row_valid;
  logic [ROWS-1:0]         row_error;
  logic [1:0]              free_valid;
  logic [1:0][ROW_W-1:0]   free_row;
  logic                    fetch_idle;

  ns_fetch #(
    .LANES (LANES)
  ) u_fetch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .slot_state     (slot_state),
    .em_valid       (em_valid),
    .em_ready       (em_ready),
    .em_marker      (em_marker),
    .em_error       (em_error),
    .em_first       (em_first),
    .em_last        (em_last),
    .em_slot        (em_slot),
    .em_hop         (em_hop),
    .em_parent      (em_parent),
    .em_runahead    (em_runahead),
    .em_base        (em_base),
    .em_offset      (em_offset),
    .em_index       (em_index),
    .em_leader      (em_leader),
    .em_node_end    (em_node_end),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_base      (beat_base),
    .beat_offset    (beat_offset),
    .beat_row       (beat_row),
    .row_fill_valid (row_fill_valid),
    .row_fill_row   (row_fill_row),
    .row_fill_error (row_fill_error),
    .fill_data      (fill_data),
    .pf_wen         (pf_wen),
    .pf_waddr       (pf_waddr),
    .pf_wdata       (pf_wdata),
    .act_wr_valid   (act_wr_valid),
    .act_wr_item    (act_wr_item),
    .act_free       (act_free),
    .ra_wr_valid    (ra_wr_valid),
    .ra_wr_item     (ra_wr_item),
    .ra_free        (ra_free),
    .ra_node_done   (ra_node_done),
    .row_valid      (row_valid),
    .row_error      (row_error),
    .free_valid     (free_valid),
    .free_row       (free_row),
    .idle           (fetch_idle)
  );

  // -------------------------------------------------------------------------
  // Memory read unit
  // -------------------------------------------------------------------------
  logic axi_resp_error;
  logic axi_idle;

  ns_axi_rd u_axi_rd (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_addr      (miss_addr),
    .miss_index     (miss_index),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_base      (beat_base),
    .beat_offset    (beat_offset),
    .beat_row       (beat_row),
    .mem_arvalid    (axi_arvalid),
    .mem_arready    (axi_arready),
    .mem_araddr     (axi_araddr),
    .mem_arlen      (axi_arlen),
    .mem_rvalid     (r_valid_q),
    .mem_rready     (axi_rready),
    .mem_rdata      (~r_data_n),
    .mem_rresp      (r_resp_q),
    .mem_rlast      (r_last_q),
    .fill_valid     (fill_valid),
    .fill_index     (fill_index),
    .fill_error     (fill_error),
    .row_fill_valid (row_fill_valid),
    .row_fill_row   (row_fill_row),
    .row_fill_error (row_fill_error),
    .fill_data      (fill_data),
    .resp_error     (axi_resp_error),
    .idle           (axi_idle)
  );

  // -------------------------------------------------------------------------
  // Gather
  // -------------------------------------------------------------------------
  logic [1:0]           probe_valid;
  probe_t [1:0]         probe_item;
  logic [1:0]           probe_end;
  logic                 probe_ready;
  logic [CONTEXTS-1:0]  pick_error;
  logic                 gather_idle;

  ns_gather u_gather (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .act_wr_valid (act_wr_valid),
    .act_wr_item  (act_wr_item),
    .act_free     (act_free),
    .ra_wr_valid  (ra_wr_valid),
    .ra_wr_item   (ra_wr_item),
    .ra_free      (ra_free),
    .row_valid    (row_valid),
    .row_error    (row_error),
    .free_valid   (free_valid),
    .free_row     (free_row),
    .pf_ren       (pf_ren),
    .pf_raddr     (pf_raddr),
    .pf_rdata     (pf_rdata),
    .sp_valid     (sp_valid),
    .sp_ready     (sp_ready),
    .sp_node      (sp_node),
    .sp_slot      (sp_slot),
    .sp_pos       (sp_pos),
    .slot_ctx     (slot_ctx),
    .slot_pick_ok (slot_pick_ok),
    .probe_valid  (probe_valid),
    .probe_item   (probe_item),
    .probe_end    (probe_end),
    .probe_ready  (probe_ready),
    .pick_error   (pick_error),
    .idle         (gather_idle)
  );

  // -------------------------------------------------------------------------
  // Dedup
  // -------------------------------------------------------------------------
  logic                     hq_wr_valid;
  hop1_t                    hq_wr_data;
  logic [1:0]               out_valid;
  logic [1:0][RECORD_W-1:0] out_rec;
  logic [1:0][1:0]          out_ctx;
  logic                     out_room;
  logic                     out_room_next;
  logic [1:0]               hash_ce;
  logic [1:0]               hash_we;
  logic [1:0][7:0]          hash_addr;
  logic [1:0][33:0]         hash_wdata;
  logic [1:0][33:0]         hash_rdata;
  logic                     dedup_idle;

  ns_dedup u_dedup (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .clear          (bist_clear),
    .probe_valid    (probe_valid),
    .probe_item     (probe_item),
    .probe_end      (probe_end),
    .probe_ready    (probe_ready),
    .pick_error     (pick_error),
    .ctx_valid      (ctx_valid),
    .ctx_slot       (ctx_slot),
    .ctx_batch      (ctx_batch),
    .ctx_closed     (ctx_closed),
    .ctx_seed_count (ctx_seed_count),
    .ctx_done       (ctx_done),
    .ctx_done_id    (ctx_done_id),
    .hq_wr_valid    (hq_wr_valid),
    .hq_wr_data     (hq_wr_data),
    .out_valid      (out_valid),
    .out_rec        (out_rec),
    .out_ctx        (out_ctx),
    .out_room       (out_room),
    .out_room_next  (out_room_next),
    .ram_ce         (hash_ce),
    .ram_we         (hash_we),
    .ram_addr       (hash_addr),
    .ram_wdata      (hash_wdata),
    .ram_rdata      (hash_rdata),
    .idle           (dedup_idle)
  );

  // -------------------------------------------------------------------------
  // Hop-1 and hop-2 queues
  // -------------------------------------------------------------------------
  logic              hop1_wr_ready;
  logic [6:0]        hop1_count;
  logic              hop1_mem_wen;
  logic [5:0]        hop1_mem_waddr;
  logic [63:0]       hop1_mem_wdata;
  logic              hop1_mem_ren;
  logic [5:0]        hop1_mem_raddr;
  logic [63:0]       hop1_mem_rdata;

  ns_frontier_q #(
    .DEPTH (64),
    .WIDTH (64)
  ) u_hop1_q (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .clear     (bist_clear),
    .wr_valid  (hq_wr_valid),
    .wr_data   (hq_wr_data),
    .wr_ready  (hop1_wr_ready),
    .rd_valid  (h1_valid),
    .rd_data   (h1_data),
    .rd_pop    (h1_pop),
    .count     (hop1_count),
    .mem_wen   (hop1_mem_wen),
    .mem_waddr (hop1_mem_waddr),
    .mem_wdata (hop1_mem_wdata),
    .mem_ren   (hop1_mem_ren),
    .mem_raddr (hop1_mem_raddr),
    .mem_rdata (hop1_mem_rdata)
  );

  logic                h2_wr_valid;
  logic [RECORD_W-1:0] h2_wr_data;
  logic                h2_wr_ready;
  logic                h2_rd_valid;
  logic [RECORD_W-1:0] h2_rd_data;
  logic                h2_rd_pop;
  logic [6:0]          h2_count;
  logic                hop2_mem_wen;
  logic [5:0]          hop2_mem_waddr;
  logic [63:0]         hop2_mem_wdata;
  logic                hop2_mem_ren;
  logic [5:0]          hop2_mem_raddr;
  logic [63:0]         hop2_mem_rdata;

  ns_frontier_q #(
    .DEPTH (64),
    .WIDTH (RECORD_W)
  ) u_hop2_q (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .clear     (bist_clear),
    .wr_valid  (h2_wr_valid),
    .wr_data   (h2_wr_data),
    .wr_ready  (h2_wr_ready),
    .rd_valid  (h2_rd_valid),
    .rd_data   (h2_rd_data),
    .rd_pop    (h2_rd_pop),
    .count     (h2_count),
    .mem_wen   (hop2_mem_wen),
    .mem_waddr (hop2_mem_waddr),
    .mem_wdata (hop2_mem_wdata),
    .mem_ren   (hop2_mem_ren),
    .mem_raddr (hop2_mem_raddr),
    .mem_rdata (hop2_mem_rdata)
  );

  // -------------------------------------------------------------------------
  // Record output
  // -------------------------------------------------------------------------
  logic rec_out_idle;

  ns_rec_out u_rec_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .out_valid   (out_valid),
    .out_rec     (out_rec),
    .out_ctx     (out_ctx),
    .out_room    (out_room),
    .out_room_next (out_room_next),
    .h2_wr_valid (h2_wr_valid),
    .h2_wr_data  (h2_wr_data),
    .h2_rd_valid (h2_rd_valid),
    .h2_rd_data  (h2_rd_data),
    .h2_rd_pop   (h2_rd_pop),
    .h2_count    (h2_count),
    .rec_valid   (ro_rec_valid),
    .rec_data    (ro_rec_data),
    .rec_ready   (ro_rec_ready),
    .idle        (rec_out_idle)
  );

  // -------------------------------------------------------------------------
  // Memory BIST
  // -------------------------------------------------------------------------
  logic                     mbist_busy;
  logic                     mbist_done;
  logic [MACROS-1:0]        mbist_pass;
  logic                     test_active;
  logic [MACROS-1:0]        test_ce;
  logic                     test_we;
  logic [7:0]               test_addr;
  logic                     test_even;
  logic                     test_odd;
  logic [MACROS-1:0][63:0]  test_rdata;

  ns_mbist u_mbist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .start       (bist_start_q),
    .busy        (mbist_busy),
    .done        (mbist_done),
    .pass        (mbist_pass),
    .clear       (bist_clear),
    .test_active (test_active),
    .test_ce     (test_ce),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_even   (test_even),
    .test_odd    (test_odd),
    .test_rdata  (test_rdata)
  );

  // -------------------------------------------------------------------------
  // SRAMs
  // -------------------------------------------------------------------------
  ns_ram_256x64 u_rowptr_data (
    .clk         (clk),
    .scan_en     (scan_en),
    .bist_active (test_active),
    .ce          (rowptr_data_ce),
    .we          (rowptr_data_we),
    .addr        (rowptr_data_addr),
    .wdata       (rowptr_data_wdata),
    .rdata       (rowptr_data_rdata),
    .bist_ce     (test_ce[0]),
    .bist_we     (test_we),
    .bist_addr   (test_addr),
    .bist_wdata  ({32{test_odd, test_even}})
  );

  ns_ram_256x32 u_rowptr_tag (
    .clk         (clk),
    .scan_en     (scan_en),
    .bist_active (test_active),
    .ce          (rowptr_tag_ce),
    .we          (rowptr_tag_we),
    .addr        (rowptr_tag_addr),
    .wdata       (rowptr_tag_wdata),
    .rdata       (rowptr_tag_rdata),
    .bist_ce     (test_ce[1]),
    .bist_we     (test_we),
    .bist_addr   (test_addr),
    .bist_wdata  ({16{test_odd, test_even}})
  );

  ns_ram_256x34 u_hash_bank0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .bist_active (test_active),
    .ce          (hash_ce[0]),
    .we          (hash_we[0]),
    .addr        (hash_addr[0]),
    .wdata       (hash_wdata[0]),
    .rdata       (hash_rdata[0]),
    .bist_ce     (test_ce[2]),
    .bist_we     (test_we),
    .bist_addr   (test_addr),
    .bist_wdata  ({17{test_odd, test_even}})
  );

  ns_ram_256x34 u_hash_bank1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .bist_active (test_active),
    .ce          (hash_ce[1]),
    .we          (hash_we[1]),
    .addr        (hash_addr[1]),
    .wdata       (hash_wdata[1]),
    .rdata       (hash_rdata[1]),
    .bist_ce     (test_ce[3]),
    .bist_we     (test_we),
    .bist_addr   (test_addr),
    .bist_wdata  ({17{test_odd, test_even}})
  );

  ns_regfile_128x64 u_prefetch0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .bist_active (test_active),
    .wen         (pf_wen[0]),
    .waddr       (pf_waddr[0]),
    .wdata       (pf_wdata[0]),
    .ren         (pf_ren[0]),
    .raddr       (pf_raddr[0]),
    .rdata       (pf_rdata[0]),
    .bist_ce     (test_ce[4]),
    .bist_we     (test_we),
    .bist_addr   (test_addr[6:0]),
    .bist_wdata  ({32{test_odd, test_even}})
  );

  ns_regfile_128x64 u_prefetch1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .bist_active (test_active),
    .wen         (pf_wen[1]),
    .waddr       (pf_waddr[1]),
    .wdata       (pf_wdata[1]),
    .ren         (pf_ren[1]),
    .raddr       (pf_raddr[1]),
    .rdata       (pf_rdata[1]),
    .bist_ce     (test_ce[5]),
    .bist_we     (test_we),
    .bist_addr   (test_addr[6:0]),
    .bist_wdata  ({32{test_odd, test_even}})
  );

  ns_regfile_128x64 u_prefetch2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .bist_active (test_active),
    .wen         (pf_wen[2]),
    .waddr       (pf_waddr[2]),
    .wdata       (pf_wdata[2]),
    .ren         (pf_ren[2]),
    .raddr       (pf_raddr[2]),
    .rdata       (pf_rdata[2]),
    .bist_ce     (test_ce[6]),
    .bist_we     (test_we),
    .bist_addr   (test_addr[6:0]),
    .bist_wdata  ({32{test_odd, test_even}})
  );

  ns_regfile_128x64 u_prefetch3 (
    .clk         (clk),
    .scan_en     (scan_en),
    .bist_active (test_active),
    .wen         (pf_wen[3]),
    .waddr       (pf_waddr[3]),
    .wdata       (pf_wdata[3]),
    .ren         (pf_ren[3]),
    .raddr       (pf_raddr[3]),
    .rdata       (pf_rdata[3]),
    .bist_ce     (test_ce[7]),
    .bist_we     (test_we),
    .bist_addr   (test_addr[6:0]),
    .bist_wdata  ({32{test_odd, test_even}})
  );

  ns_regfile_64x64 u_hop1_mem (
    .clk         (clk),
    .scan_en     (scan_en),
    .bist_active (test_active),
    .wen         (hop1_mem_wen),
    .waddr       (hop1_mem_waddr),
    .wdata       (hop1_mem_wdata),
    .ren         (hop1_mem_ren),
    .raddr       (hop1_mem_raddr),
    .rdata       (hop1_mem_rdata),
    .bist_ce     (test_ce[8]),
    .bist_we     (test_we),
    .bist_addr   (test_addr[5:0]),
    .bist_wdata  ({32{test_odd, test_even}})
  );

  ns_regfile_64x64 u_hop2_mem (
    .clk         (clk),
    .scan_en     (scan_en),
    .bist_active (test_active),
    .wen         (hop2_mem_wen),
    .waddr       (hop2_mem_waddr),
    .wdata       (hop2_mem_wdata),
    .ren         (hop2_mem_ren),
    .raddr       (hop2_mem_raddr),
    .rdata       (hop2_mem_rdata),
    .bist_ce     (test_ce[9]),
    .bist_we     (test_we),
    .bist_addr   (test_addr[5:0]),
    .bist_wdata  ({32{test_odd, test_even}})
  );

  assign test_rdata[0] = rowptr_data_rdata;
  assign test_rdata[1] = {32'd0, rowptr_tag_rdata};
  assign test_rdata[2] = {30'd0, hash_rdata[0]};
  assign test_rdata[3] = {30'd0, hash_rdata[1]};
  assign test_rdata[4] = pf_rdata[0];
  assign test_rdata[5] = pf_rdata[1];
  assign test_rdata[6] = pf_rdata[2];
  assign test_rdata[7] = pf_rdata[3];
  assign test_rdata[8] = hop1_mem_rdata;
  assign test_rdata[9] = hop2_mem_rdata;

  // -------------------------------------------------------------------------
  // Status outputs
  // -------------------------------------------------------------------------
  // batch_ready falls with every seed taken at the port and stays low while
  // the seed waits in the skid and for one cycle after it moves on, because
  // the scheduler's own batch_ready lags its slot state by one cycle. The
  // dealer therefore never sees a slot that a seed in flight has claimed.
  logic              units_idle;
  logic              seed_moved_q;
  logic              batch_ready_q;
  logic              idle_q;
  logic              resp_error_q;
  logic              bist_busy_q;
  logic              bist_done_q;
  logic [MACROS-1:0] bist_pass_q;

  assign units_idle = ws_idle && cache_idle && (&lane_idle) && fetch_idle && axi_idle
                   && gather_idle && dedup_idle && rec_out_idle
                   && (hop1_count == 7'd0) && (h2_count == 7'd0)
                   && seed_skid_empty && rec_skid_empty && ar_skid_empty && !r_valid_q
                   && !mbist_busy;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      seed_moved_q  <= 1'b0;
      batch_ready_q <= 1'b0;
      idle_q        <= 1'b0;
      resp_error_q  <= 1'b0;
      bist_busy_q   <= 1'b0;
      bist_done_q   <= 1'b0;
      bist_pass_q   <= '0;
    end else begin
      seed_moved_q  <= ws_seed_valid && ws_seed_ready;
      batch_ready_q <= ws_batch_ready && seed_skid_empty && !seed_moved_q && !(seed_valid && seed_ready);
      idle_q        <= units_idle;
      resp_error_q  <= axi_resp_error;
      bist_busy_q   <= mbist_busy;
      bist_done_q   <= mbist_done;
      bist_pass_q   <= mbist_pass;
    end
  end

  assign batch_ready = batch_ready_q;
  assign idle        = idle_q;
  assign resp_error  = resp_error_q;
  assign bist_busy   = bist_busy_q;
  assign bist_done   = bist_done_q;
  assign bist_pass   = bist_pass_q;

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------
`ifndef SYNTHESIS
  // Checks are armed only after the reset has been seen low in seven cycles,
  // because before that the flops of the reset pipeline may hold any value.
  logic [2:0] reset_seen_q;
  logic       checks_on;

  initial reset_seen_q = 3'd0;

  always @(posedge clk) begin
    if (!core_rst_n && reset_seen_q != 3'd7) begin
      reset_seen_q <= reset_seen_q + 3'd1;
    end
  end

  assign checks_on = reset_seen_q == 3'd7 && core_rst_n;

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(hq_wr_valid && !hop1_wr_ready))
        else $error("hop-1 queue written while full");
      assert (!(h2_wr_valid && !h2_wr_ready))
        else $error("hop-2 queue written while full");
      assert (!(r_valid_q && !axi_rready))
        else $error("read beat arrived while the read unit was not ready");
    end
  end
`endif

endmodule
