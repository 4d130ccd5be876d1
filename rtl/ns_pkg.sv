// ---------------------------------------------------------------------------
// ns_pkg.sv: shared sizes, record kinds and tile item types
// ---------------------------------------------------------------------------
package ns_pkg;

  // -------------------------------------------------------------------------
  // Sizes
  // -------------------------------------------------------------------------
  localparam int NODE_W     = 32;
  localparam int EDGE_W     = 40;
  localparam int DEGREE_W   = 24;
  localparam int BATCH_W    = 10;
  localparam int INDEX_W    = 6;
  localparam int ADDR_W     = 40;
  localparam int BEAT_W     = 256;
  localparam int RECORD_W   = 64;
  localparam int ROWS       = 128;
  localparam int ROW_W      = 7;
  localparam int SLOTS      = 4;
  localparam int CONTEXTS   = 3;
  localparam int MAX_FANOUT = 16;
  localparam int MAX_SEEDS  = 4;
  localparam int MACROS     = 10;

  // -------------------------------------------------------------------------
  // Scan chains
  // -------------------------------------------------------------------------
  // At most 700 flops a chain: 28 chains hold a tile of up to 19,600 flops.
  localparam int TILE_CHAINS  = 28;
  localparam int CLK_CHAINS   = 8;
  localparam int PCLK_CHAINS  = 1;
  localparam int SCAN_CHAINS  = 4 * TILE_CHAINS + CLK_CHAINS + PCLK_CHAINS;

  // -------------------------------------------------------------------------
  // Record kinds
  // -------------------------------------------------------------------------
  localparam logic [2:0] KIND_NULL = 3'd0;
  localparam logic [2:0] KIND_SEED = 3'd1;
  localparam logic [2:0] KIND_HOP1 = 3'd2;
  localparam logic [2:0] KIND_HOP2 = 3'd3;
  localparam logic [2:0] KIND_EOB  = 3'd4;

  // -------------------------------------------------------------------------
  // Batch slot states
  // -------------------------------------------------------------------------
  localparam logic [1:0] SLOT_FREE     = 2'd0;
  localparam logic [1:0] SLOT_RUNAHEAD = 2'd1;
  localparam logic [1:0] SLOT_ACTIVE   = 2'd2;

  // -------------------------------------------------------------------------
  // Pick item, from fetch to gather
  // -------------------------------------------------------------------------
  typedef struct packed {
    logic             marker;
    logic             node_end;
    logic [1:0]       slot;
    logic [1:0]       hop;
    logic [INDEX_W-1:0] parent;
    logic [ROW_W-1:0] row;
    logic [2:0]       word;
    logic             last_use;
    logic             error;
  } pick_t;

  // -------------------------------------------------------------------------
  // Hop-1 queue entry, from dedup to work scheduler
  // -------------------------------------------------------------------------
  typedef struct packed {
    logic [21:0]        reserved;
    logic [1:0]         slot;
    logic [INDEX_W-1:0] frontier;
    logic [1:0]         ctx;
    logic [NODE_W-1:0]  node;
  } hop1_t;

  // -------------------------------------------------------------------------
  // Probe item, from gather to dedup
  // -------------------------------------------------------------------------
  localparam logic [1:0] PROBE_SEED   = 2'd0;
  localparam logic [1:0] PROBE_HOP1   = 2'd1;
  localparam logic [1:0] PROBE_HOP2   = 2'd2;
  localparam logic [1:0] PROBE_MARKER = 2'd3;

  typedef struct packed {
    logic [1:0]         kind;
    logic [1:0]         ctx;
    logic [INDEX_W-1:0] parent;
    logic               error;
    logic [NODE_W-1:0]  node;
  } probe_t;

  // -------------------------------------------------------------------------
  // Record fields
  // -------------------------------------------------------------------------
  function automatic logic [RECORD_W-1:0] make_record(
      input logic [2:0]         kind,
      input logic               first,
      input logic               expanded,
      input logic [INDEX_W-1:0] frontier,
      input logic [INDEX_W-1:0] parent,
      input logic [BATCH_W-1:0] batch,
      input logic [NODE_W-1:0]  node);
    make_record = {kind, first, expanded, frontier, parent, 5'd0, batch, node};
  endfunction

endpackage
