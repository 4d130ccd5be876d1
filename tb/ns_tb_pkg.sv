// ---------------------------------------------------------------------------
// ns_tb_pkg.sv: bench graph, memory contents and sampling reference
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
package ns_tb_pkg;

  // -------------------------------------------------------------------------
  // Address map of the bench memory
  // -------------------------------------------------------------------------
  localparam logic [39:0] GRAPH_ROWPTR_BASE  = 40'h10_0000_0000;
  localparam logic [39:0] GRAPH_COL_BASE     = 40'h20_0000_0000;
  localparam logic [39:0] SYNTH_ROWPTR_BASE  = 40'h30_0000_0000;
  localparam logic [39:0] CUSTOM_COL_BASE    = 40'h40_0000_0000;
  localparam int          NODES              = 65536;
  localparam logic [31:0] GRAPH_STATE        = 32'h2545F491;
  localparam logic [31:0] GOLDEN             = 32'h9E3779B9;

  // -------------------------------------------------------------------------
  // Register addresses
  // -------------------------------------------------------------------------
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_FANOUT       = 12'h008;
  localparam logic [11:0] REG_SEED         = 12'h00C;
  localparam logic [11:0] REG_ROWPTR_LO    = 12'h010;
  localparam logic [11:0] REG_ROWPTR_HI    = 12'h014;
  localparam logic [11:0] REG_COL_LO       = 12'h018;
  localparam logic [11:0] REG_COL_HI       = 12'h01C;
  localparam logic [11:0] REG_STATUS       = 12'h020;
  localparam logic [11:0] REG_BIST_PASS_LO = 12'h024;
  localparam logic [11:0] REG_BIST_PASS_HI = 12'h028;
  localparam logic [11:0] REG_BIST_CYCLES  = 12'h02C;
  localparam logic [11:0] REG_BATCHES      = 12'h030;
  localparam logic [11:0] REG_RESP_ERRORS  = 12'h034;
  localparam logic [31:0] ID_VALUE         = 32'h4E53_0001;

  localparam int STATUS_APPLY_PENDING = 0;
  localparam int STATUS_ENABLED       = 1;
  localparam int STATUS_BUSY          = 2;
  localparam int STATUS_BIST_RUNNING  = 3;
  localparam int STATUS_BIST_DONE     = 4;
  localparam int STATUS_BIST_PASS     = 5;
  localparam int STATUS_CORE_RESET    = 6;
  localparam int STATUS_CONFIGURED    = 7;

  // -------------------------------------------------------------------------
  // Record fields
  // -------------------------------------------------------------------------
  localparam logic [2:0] KIND_NULL = 3'd0;
  localparam logic [2:0] KIND_SEED = 3'd1;
  localparam logic [2:0] KIND_HOP1 = 3'd2;
  localparam logic [2:0] KIND_HOP2 = 3'd3;
  localparam logic [2:0] KIND_EOB  = 3'd4;

  function automatic logic [2:0]  rec_kind(logic [63:0] r);     return r[63:61]; endfunction
  function automatic logic        rec_first(logic [63:0] r);    return r[60];    endfunction
  function automatic logic        rec_expanded(logic [63:0] r); return r[59];    endfunction
  function automatic logic [5:0]  rec_frontier(logic [63:0] r); return r[58:53]; endfunction
  function automatic logic [5:0]  rec_parent(logic [63:0] r);   return r[52:47]; endfunction
  function automatic logic [4:0]  rec_reserved(logic [63:0] r); return r[46:42]; endfunction
  function automatic logic [9:0]  rec_batch(logic [63:0] r);    return r[41:32]; endfunction
  function automatic logic [31:0] rec_node(logic [63:0] r);     return r[31:0];  endfunction

  // -------------------------------------------------------------------------
  // Configuration
  // -------------------------------------------------------------------------
  typedef struct packed {
    logic        enable;
    logic [4:0]  f1;
    logic [4:0]  f2;
    logic [31:0] seed;
    logic [39:0] rowptr_base;
    logic [39:0] col_base;
  } config_t;

  function automatic config_t default_config();
    config_t c;
    c             = '0;
    c.f1          = 5'd1;
    c.f2          = 5'd1;
    return c;
  endfunction

  function automatic int batch_seeds(config_t c);
    int nodes;
    int s;
    nodes = 1 + int'(c.f1) + int'(c.f1) * int'(c.f2);
    s     = 256 / nodes;
    return (s > 4) ? 4 : s;
  endfunction

  // -------------------------------------------------------------------------
  // Xorshift and neighbor hash
  // -------------------------------------------------------------------------
  function automatic logic [31:0] xs(logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [8:0] entry_of(logic [31:0] node);
    return node[8:0] ^ node[17:9] ^ node[26:18] ^ {4'b0, node[31:27]};
  endfunction

  function automatic logic [31:0] hashed_neighbor(logic [39:0] edge_index);
    logic [31:0] x;
    x = edge_index[31:0] + GOLDEN;
    x = xs(xs(xs(x)));
    return x & 32'h0000_FFFF;
  endfunction

  // -------------------------------------------------------------------------
  // Random streams of the bench processes
  // -------------------------------------------------------------------------
  // Every process that draws has a state of its own, so that the order in which a simulator runs
  // the processes of one edge cannot change what any of them draws.
  function automatic int bench_seed();
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    return seed;
  endfunction

  // FNV-1a of the process name, mixed with the run's seed
  function automatic logic [31:0] stream_start(string name);
    logic [31:0] state;
    state = 32'h811C_9DC5;
    for (int k = 0; k < name.len(); k++)
      state = (state ^ 32'(name[k])) * 32'h0100_0193;
    state = state ^ (32'(bench_seed()) * GOLDEN);
    if (state == 32'b0)
      state = GOLDEN;
    return xs(xs(state));
  endfunction

  function automatic logic [31:0] next_word(ref logic [31:0] state);
    state = xs(state);
    return state;
  endfunction

  function automatic int next_below(ref logic [31:0] state, input int limit);
    return int'(next_word(state) % 32'(limit));
  endfunction

  // -------------------------------------------------------------------------
  // Bench graph
  // -------------------------------------------------------------------------
  int unsigned     graph_degree[NODES];
  longint unsigned graph_edge[NODES];
  longint unsigned graph_edges;

  // Overrides of the synthetic row-pointer table and the custom neighbor array
  logic [63:0] synth_rowptr[int unsigned];
  logic [31:0] custom_neighbor[longint unsigned];

  // Beats whose first read on each port gets an error response
  bit          failing_beats[longint unsigned];

  // Degree of node n: min(2048, 2^43 / (2^41 - 511 u)), u the (n + 1)-th xorshift word
  function automatic void build_graph();
    logic [31:0]     state;
    longint unsigned edge_index;
    longint unsigned degree;
    state      = GRAPH_STATE;
    edge_index = 0;
    for (int n = 0; n < NODES; n++) begin
      state           = xs(state);
      degree          = (64'd1 << 43) / ((64'd1 << 41) - 64'd511 * longint'(state));
      degree          = (degree > 2048) ? 2048 : degree;
      graph_degree[n] = int'(degree);
      graph_edge[n]   = edge_index;
      edge_index      = edge_index + degree;
    end
    graph_edges = edge_index;
  endfunction

  // Synthetic table: degree from node[4:0], 0..23 then 64 << (c - 24)
  function automatic logic [63:0] synth_default(int unsigned n);
    int unsigned     c;
    longint unsigned degree;
    longint unsigned edge_index;
    c          = n & 31;
    degree     = (c < 24) ? longint'(c) : (longint'(64) << (c - 24));
    edge_index = longint'(n) * 8192;
    return {degree[23:0], edge_index[39:0]};
  endfunction

  // -------------------------------------------------------------------------
  // Memory contents
  // -------------------------------------------------------------------------
  function automatic logic [63:0] rowptr_word(logic [39:0] address);
    longint unsigned n;
    case (address[39:36])
      4'h1: begin
        n = (address - GRAPH_ROWPTR_BASE) >> 3;
        if (n < NODES)
          return {graph_degree[n][23:0], graph_edge[n][39:0]};
        return '0;
      end
      4'h3: begin
        n = (address - SYNTH_ROWPTR_BASE) >> 3;
        if (n >= NODES)
          return '0;
        if (synth_rowptr.exists(int'(n)))
          return synth_rowptr[int'(n)];
        return synth_default(int'(n));
      end
      default: return '0;
    endcase
  endfunction

  function automatic logic [31:0] neighbor_word(logic [39:0] address);
    longint unsigned e;
    case (address[39:36])
      4'h2: begin
        e = (address - GRAPH_COL_BASE) >> 2;
        return hashed_neighbor(e[39:0]);
      end
      4'h4: begin
        e = (address - CUSTOM_COL_BASE) >> 2;
        if (custom_neighbor.exists(e))
          return custom_neighbor[e];
        return hashed_neighbor(e[39:0]);
      end
      default: return '0;
    endcase
  endfunction

  function automatic logic [255:0] memory_beat(logic [39:0] address);
    logic [255:0] beat;
    logic [39:0]  base;
    base = {address[39:5], 5'b0};
    beat = '0;
    case (base[39:36])
      4'h1, 4'h3:
        for (int w = 0; w < 4; w++)
          beat[64*w +: 64] = rowptr_word(base + 40'(8 * w));
      4'h2, 4'h4:
        for (int w = 0; w < 8; w++)
          beat[32*w +: 32] = neighbor_word(base + 40'(4 * w));
      default: beat = '0;
    endcase
    return beat;
  endfunction

  // -------------------------------------------------------------------------
  // Sampling reference: Floyd picks of one expansion
  // -------------------------------------------------------------------------
  function automatic void expansion_offsets(input logic [31:0] node, input int hop, input logic [9:0] batch,
                                            input int fanout, input logic [31:0] cfg_seed,
                                            input longint unsigned degree, ref longint unsigned offsets[$]);
    logic [31:0]     key;
    logic [31:0]     state;
    logic [31:0]     word;
    longint unsigned j;
    longint unsigned t;
    bit              held;
    offsets.delete();
    if (degree == 0)
      return;
    if (degree <= longint'(fanout)) begin
      for (longint unsigned k = 0; k < degree; k++)
        offsets.push_back(k);
      return;
    end
    key = node ^ cfg_seed ^ {hop[1:0], batch, 20'b0};
    if (key == 32'b0)
      key = GOLDEN;
    state = xs(xs(key));
    for (int i = 0; i < fanout; i++) begin
      word  = xs(state);
      state = word;
      j     = degree - longint'(fanout) + longint'(i);
      t     = (longint'(word[31:8]) * (j + 1)) >> 24;
      held  = 1'b0;
      foreach (offsets[k])
        if (offsets[k] == t)
          held = 1'b1;
      offsets.push_back(held ? j : t);
    end
  endfunction

  function automatic void expansion(input logic [31:0] node, input int hop, input logic [9:0] batch,
                                    input config_t c, ref logic [31:0] picks[$]);
    logic [63:0]     pointer;
    longint unsigned degree;
    longint unsigned edge_index;
    longint unsigned offsets[$];
    int              fanout;
    picks.delete();
    fanout     = (hop == 1) ? int'(c.f1) : int'(c.f2);
    pointer    = rowptr_word(c.rowptr_base + {5'b0, node, 3'b0});
    degree     = longint'(pointer[63:40]);
    edge_index = longint'(pointer[39:0]);
    expansion_offsets(node, hop, batch, fanout, c.seed, degree, offsets);
    foreach (offsets[k])
      picks.push_back(neighbor_word(c.col_base + 40'((edge_index + offsets[k]) * 4)));
  endfunction

endpackage
