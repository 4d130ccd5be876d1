// ---------------------------------------------------------------------------
// ns_rowptr_cache.sv: direct-mapped row-pointer cache, in-order lookups
// ---------------------------------------------------------------------------
module ns_rowptr_cache
  import ns_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  // Bases are beat aligned, so bits [4:0] are not read.
  input  logic [ADDR_W-1:0]       cfg_rowptr_base,
  input  logic [ADDR_W-1:0]       cfg_col_base,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    cfg_clear,
  input  logic                    bist_clear,

  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [NODE_W-1:0]       req_node,
  input  logic [1:0]              req_slot,
  input  logic [1:0]              req_hop,
  input  logic [INDEX_W-1:0]      req_parent,
  input  logic                    req_runahead,

  output logic [LANES-1:0]        lk_valid,
  input  logic [LANES-1:0]        lk_ready,
  output logic [NODE_W-1:0]       lk_node,
  output logic [1:0]              lk_slot,
  output logic [1:0]              lk_hop,
  output logic [INDEX_W-1:0]      lk_parent,
  output logic [34:0]             lk_base,
  output logic [2:0]              lk_edge_low,
  output logic [DEGREE_W-1:0]     lk_degree,
  output logic                    lk_error,
  output logic                    lk_runahead,

  output logic                    miss_valid,
  input  logic                    miss_ready,
  output logic [34:0]             miss_addr,
  output logic [7:0]              miss_index,

  input  logic                    fill_valid,
  input  logic [7:0]              fill_index,
  input  logic                    fill_error,
  input  logic [BEAT_W-1:0]       fill_data,

  output logic                    data_ce,
  output logic                    data_we,
  output logic [7:0]              data_addr,
  output logic [63:0]             data_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  // Edge bits [39:38] fall outside the 40-bit beat address.
  input  logic [63:0]             data_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                    tag_ce,
  output logic                    tag_we,
  output logic [7:0]              tag_addr,
  output logic [31:0]             tag_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  // Tag bits [31:24] are written 0 and never compared.
  input  logic [31:0]             tag_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                    idle
);

  localparam int DEPTH   = 32;
  localparam int DEPTH_W = $clog2(DEPTH);
  localparam int COUNT_W = DEPTH_W + 1;

  // -------------------------------------------------------------------------
  // Valid bits
  // -------------------------------------------------------------------------
  logic [255:0] entry_valid;

  // -------------------------------------------------------------------------
  // Tag read stage
  // -------------------------------------------------------------------------
  logic                 read_valid;
  logic                 read_fresh;
  logic                 read_equal;
  logic [NODE_W-1:0]    read_node;
  logic [1:0]           read_slot;
  logic                 read_hop2;
  logic [INDEX_W-1:0]   read_parent;
  logic                 read_runahead;

  // -------------------------------------------------------------------------
  // Decide stage
  // -------------------------------------------------------------------------
  logic                 decide_valid;
  logic                 decide_equal;
  logic                 decide_entry_valid;
  logic [NODE_W-1:0]    decide_node;
  logic [1:0]           decide_slot;
  logic                 decide_hop2;
  logic [INDEX_W-1:0]   decide_parent;
  logic                 decide_runahead;

  // -------------------------------------------------------------------------
  // Pending lookups
  // -------------------------------------------------------------------------
  logic [DEPTH-1:0][NODE_W-1:0]  pend_node;
  logic [DEPTH-1:0][1:0]         pend_slot;
  logic [DEPTH-1:0]              pend_hop2;
  logic [DEPTH-1:0][INDEX_W-1:0] pend_parent;
  logic [DEPTH-1:0]              pend_miss;
  logic [DEPTH-1:0]              pend_runahead;
  logic [DEPTH-1:0]              pend_live;
  logic [DEPTH_W-1:0]            pend_head;
  logic [DEPTH_W-1:0]            pend_tail;

  logic [DEPTH-1:0]              fill_errors;
  logic [DEPTH_W-1:0]            fill_head;
  logic [DEPTH_W-1:0]            fill_tail;
  logic [COUNT_W-1:0]            fill_count;

  logic                          data_pending;
  logic                          out_valid;

  // -------------------------------------------------------------------------
  // Decision
  // -------------------------------------------------------------------------
  // A lookup waits while an older pending lookup of the same index could still
  // change that entry: any older one if this is a miss, an older miss if this
  // is a hit. A miss is not resolved in a cycle that reads the tags, so the
  // single tag port never has to choose.
  logic [7:0]       decide_index;
  logic             decide_miss;
  logic [DEPTH-1:0] same_index;
  logic             conflict;
  logic             pend_full;
  logic             tag_read;
  logic             resolve;
  logic             tag_write;

  assign decide_index = decide_node[7:0];
  assign decide_miss  = !(decide_equal && decide_entry_valid);
  assign pend_full    = &pend_live;

  always_comb begin
    for (int e = 0; e < DEPTH; e++)
      same_index[e] = pend_live[e] && pend_node[e][7:0] == decide_index && (pend_miss[e] || decide_miss);
  end

  assign conflict  = |same_index;
  assign req_ready = !read_valid || !decide_valid;
  assign tag_read  = req_valid && req_ready;
  assign resolve   = decide_valid && !conflict && !pend_full
                  && (!decide_miss || (miss_ready && !tag_read));
  assign tag_write = resolve && decide_miss;

  assign miss_valid = tag_write;
  assign miss_addr  = cfg_rowptr_base[ADDR_W-1:5] + 35'(decide_node[NODE_W-1:2]);
  assign miss_index = decide_index;

  assign tag_ce    = tag_read || tag_write;
  assign tag_we    = tag_write;
  assign tag_addr  = tag_write ? decide_index : req_node[7:0];
  assign tag_wdata = {8'd0, decide_node[NODE_W-1:8]};

  // -------------------------------------------------------------------------
  // Tag read and decide registers
  // -------------------------------------------------------------------------
  // A tag written by a miss makes the compare of a younger lookup of the same
  // index stale, so that compare is dropped and the lookup misses.
  logic read_move;
  logic equal_now;
  logic entry_clear;
  logic valid_now;
  logic valid_kept;

  assign read_move = read_valid && (!decide_valid || resolve);
  assign equal_now = (read_fresh ? tag_rdata[23:0] == read_node[NODE_W-1:8] : read_equal)
                  && !(tag_write && decide_index == read_node[7:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      if (tag_read)
        read_valid <= 1'b1;
      else if (read_move)
        read_valid <= 1'b0;
      if (read_move)
        decide_valid <= 1'b1;
      else if (resolve)
        decide_valid <= 1'b0;
    end
  end

  // decide_entry_valid follows entry_valid[decide_index], so the decision
  // does not wait for a read of all 256 valid bits.
  assign entry_clear = cfg_clear || bist_clear;
  assign valid_now   = !entry_clear
                    && (entry_valid[read_node[7:0]] || (tag_write && decide_index == read_node[7:0]))
                    && !(fill_valid && fill_error && fill_index == read_node[7:0]);
  assign valid_kept  = !entry_clear && decide_entry_valid
                    && !(fill_valid && fill_error && fill_index == decide_index);

  always_ff @(posedge clk) begin
    decide_entry_valid <= read_move ? valid_now : valid_kept;
  end

  always_ff @(posedge clk) begin
    read_fresh <= tag_read;
    read_equal <= equal_now;
    if (tag_read) begin
      read_node     <= req_node;
      read_slot     <= req_slot;
      read_hop2     <= req_hop == 2'd2;
      read_parent   <= req_parent;
      read_runahead <= req_runahead;
    end
    if (read_move) begin
      decide_equal    <= equal_now;
      decide_node     <= read_node;
      decide_slot     <= read_slot;
      decide_hop2     <= read_hop2;
      decide_parent   <= read_parent;
      decide_runahead <= read_runahead;
    end
  end

  // -------------------------------------------------------------------------
  // Valid bits
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || entry_clear)
      entry_valid <= '0;
    else begin
      if (tag_write)
        entry_valid[decide_index] <= 1'b1;
      if (fill_valid && fill_error)
        entry_valid[fill_index] <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Pending FIFO
  // -------------------------------------------------------------------------
  logic head_ready;
  logic data_read;
  logic out_fire;

  assign head_ready = pend_live[pend_head] && (!pend_miss[pend_head] || fill_count != '0);
  assign out_fire   = out_valid && |lk_ready;
  assign data_read  = head_ready && !fill_valid && !data_pending && (!out_valid || out_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_live    <= '0;
      pend_head    <= '0;
      pend_tail    <= '0;
      data_pending <= 1'b0;
    end else begin
      data_pending <= data_read;
      if (resolve) begin
        pend_live[pend_tail] <= 1'b1;
        pend_tail            <= pend_tail + DEPTH_W'(1);
      end
      if (data_pending) begin
        pend_live[pend_head] <= 1'b0;
        pend_head            <= pend_head + DEPTH_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resolve) begin
      pend_node[pend_tail]     <= decide_node;
      pend_slot[pend_tail]     <= decide_slot;
      pend_hop2[pend_tail]     <= decide_hop2;
      pend_parent[pend_tail]   <= decide_parent;
      pend_miss[pend_tail]     <= decide_miss;
      pend_runahead[pend_tail] <= decide_runahead;
    end
  end

  // -------------------------------------------------------------------------
  // Fills
  // -------------------------------------------------------------------------
  // Fills return in miss order, so a count and a row of error bits match
  // them to the pending misses.
  logic fill_take;

  assign fill_take = data_pending && pend_miss[pend_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_head  <= '0;
      fill_tail  <= '0;
      fill_count <= '0;
    end else begin
      if (fill_valid)
        fill_tail <= fill_tail + DEPTH_W'(1);
      if (fill_take)
        fill_head <= fill_head + DEPTH_W'(1);
      fill_count <= fill_count + COUNT_W'(fill_valid) - COUNT_W'(fill_take);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid)
      fill_errors[fill_tail] <= fill_error;
  end

  assign data_ce    = (fill_valid && !fill_error) || data_read;
  assign data_we    = fill_valid;
  assign data_addr  = fill_valid ? fill_index : pend_node[pend_head][7:0];
  assign data_wdata = fill_data[64*fill_index[1:0] +: 64];

  // -------------------------------------------------------------------------
  // Output to the lanes
  // -------------------------------------------------------------------------
  logic        out_error;
  logic        lk_hop2;
  logic [34:0] lk_edge;

  assign out_error = fill_take && fill_errors[fill_head];

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (data_pending)
      out_valid <= 1'b1;
    else if (out_fire)
      out_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (data_pending) begin
      lk_node     <= pend_node[pend_head];
      lk_slot     <= pend_slot[pend_head];
      lk_hop2     <= pend_hop2[pend_head];
      lk_parent   <= pend_parent[pend_head];
      lk_edge     <= data_rdata[37:3];
      lk_edge_low <= data_rdata[2:0];
      lk_degree   <= out_error ? '0 : data_rdata[63:40];
      lk_error    <= out_error;
      lk_runahead <= pend_runahead[pend_head];
    end
  end

  // The column base is added behind the output register, as the SRAM read
  // leaves no time for the sum before it. The base is static while any
  // lookup is in flight.
  assign lk_base = cfg_col_base[ADDR_W-1:5] + lk_edge;
  assign lk_hop  = lk_hop2 ? 2'd2 : 2'd1;

  always_comb begin
    lk_valid = '0;
    for (int l = LANES - 1; l >= 0; l--)
      if (lk_ready[l])
        lk_valid = LANES'(out_valid) << l;
  end

  assign idle = !read_valid && !decide_valid && !(|pend_live) && !data_pending && !out_valid;

endmodule
