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
  logic [DEPTH-1:0]              pend_moved;
  logic [DEPTH-1:0]              pend_runahead;
  logic [DEPTH-1:0]              pend_live;
  logic [DEPTH_W-1:0]            pend_head;
  logic [DEPTH_W-1:0]            pend_tail;
  logic [DEPTH_W-1:0]            pend_read;

  logic [DEPTH-1:0]              fill_errors;
  logic [DEPTH_W-1:0]            fill_head;
  logic [DEPTH_W-1:0]            fill_tail;
  logic [COUNT_W-1:0]            fill_count;

  logic                          data_held;
  logic                          held_error;
  logic                          out_valid;

  // -------------------------------------------------------------------------
  // Decision
  // -------------------------------------------------------------------------
  // A fill written to an entry that an older pending lookup has yet to read
  // would overwrite its word, and a hit behind a miss of its entry could read
  // the word before the fill. Such a lookup is sent to memory as a miss whose
  // word goes to the entry with index bit 7 flipped, the spare entry, if no
  // pending lookup uses that one: the spare entry is invalidated, and the
  // lookup leaves the tags alone. Only if both are in use does it wait.
  logic [7:0]            decide_index;
  logic [7:0]            spare_index;
  logic                  decide_miss;
  logic [DEPTH-1:0][7:0] pend_index;
  logic [DEPTH-1:0]      same_index;
  logic [DEPTH-1:0]      same_spare;
  logic                  conflict;
  logic                  spare_busy;
  logic                  pend_full;
  logic                  tag_read;
  logic                  resolve;
  logic                  resolve_miss;
  logic                  resolve_moved;
  logic                  tag_write;
  logic                  hold_valid;
  logic [7:0]            hold_index;
  logic [23:0]           hold_tag;
  logic                  hold_free;

  assign decide_index = decide_node[7:0];
  assign spare_index  = {!decide_node[7], decide_node[6:0]};
  assign decide_miss  = !(decide_equal && decide_entry_valid);
  assign pend_full    = &pend_live;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      pend_index[e] = {pend_node[e][7] ^ pend_moved[e], pend_node[e][6:0]};
      same_index[e] = pend_live[e] && pend_index[e] == decide_index && (pend_miss[e] || decide_miss);
      same_spare[e] = pend_live[e] && pend_index[e] == spare_index;
    end
  end

  assign conflict   = |same_index;
  assign spare_busy = |same_spare;
  assign req_ready  = !read_valid || !decide_valid;
  assign tag_read   = req_valid && req_ready;

  // The tag of a miss waits in a holding register for a cycle without a
  // lookup read, so a miss resolves while the lookups behind it read tags.
  assign tag_write     = hold_valid && !tag_read;
  assign hold_free     = !hold_valid || tag_write;
  assign resolve       = decide_valid && !pend_full
                      && (conflict ? !spare_busy && miss_ready
                                   : !decide_miss || (miss_ready && hold_free));
  assign resolve_miss  = resolve && !conflict && decide_miss;
  assign resolve_moved = resolve && conflict;

  assign miss_valid = resolve_miss || resolve_moved;
  assign miss_addr  = cfg_rowptr_base[ADDR_W-1:5] + 35'(decide_node[NODE_W-1:2]);
  assign miss_index = conflict ? spare_index : decide_index;

  assign tag_ce    = tag_read || tag_write;
  assign tag_we    = tag_write;
  assign tag_addr  = tag_write ? hold_index : req_node[7:0];
  assign tag_wdata = {8'd0, hold_tag};

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_valid <= 1'b0;
    else if (resolve_miss)
      hold_valid <= 1'b1;
    else if (tag_write)
      hold_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (resolve_miss) begin
      hold_index <= decide_index;
      hold_tag   <= decide_node[NODE_W-1:8];
    end
  end

  // -------------------------------------------------------------------------
  // Tag read and decide registers
  // -------------------------------------------------------------------------
  // A miss resolved after the read makes the compare of a younger lookup of
  // the same index stale, so that compare is dropped and the lookup misses.
  // A tag still in the holding register at the read is compared from there.
  logic read_move;
  logic equal_now;
  logic read_held;
  logic read_held_equal;
  logic entry_clear;
  logic valid_now;
  logic valid_kept;

  assign read_move = read_valid && (!decide_valid || resolve);
  assign equal_now = (read_fresh ? (read_held ? read_held_equal : tag_rdata[23:0] == read_node[NODE_W-1:8])
                                 : read_equal)
                  && !(resolve_miss && decide_index == read_node[7:0]);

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
                    && (entry_valid[read_node[7:0]] || (resolve_miss && decide_index == read_node[7:0]))
                    && !(resolve_moved && spare_index == read_node[7:0])
                    && !(fill_valid && fill_error && fill_index == read_node[7:0]);
  assign valid_kept  = !entry_clear && decide_entry_valid
                    && !(fill_valid && fill_error && fill_index == decide_index);

  always_ff @(posedge clk) begin
    decide_entry_valid <= read_move ? valid_now : valid_kept;
  end

  always_ff @(posedge clk) begin
    read_fresh      <= tag_read;
    read_equal      <= equal_now;
    if (resolve_miss && decide_index == req_node[7:0]) begin
      read_held       <= 1'b1;
      read_held_equal <= decide_node[NODE_W-1:8] == req_node[NODE_W-1:8];
    end else begin
      read_held       <= hold_valid && hold_index == req_node[7:0];
      read_held_equal <= hold_tag == req_node[NODE_W-1:8];
    end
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
      if (resolve_miss)
        entry_valid[decide_index] <= 1'b1;
      if (resolve_moved)
        entry_valid[spare_index] <= 1'b0;
      if (fill_valid && fill_error)
        entry_valid[fill_index] <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Pending FIFO
  // -------------------------------------------------------------------------
  // The data SRAM keeps its output while it is not read, so the word of the
  // head waits there (data_held) and the next entry, at pend_read, can be
  // read in the cycle the head moves to the output register. A lookup stays
  // in the FIFO until it reaches the output register.
  logic read_ready;
  logic data_read;
  logic out_fire;
  logic out_load;

  assign read_ready = pend_live[pend_read] && (!pend_miss[pend_read] || fill_count != '0);
  assign out_fire   = out_valid && |lk_ready;
  assign out_load   = data_held && (!out_valid || out_fire);
  assign data_read  = read_ready && !fill_valid && (!data_held || out_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_live <= '0;
      pend_head <= '0;
      pend_tail <= '0;
      pend_read <= '0;
      data_held <= 1'b0;
    end else begin
      if (data_read)
        data_held <= 1'b1;
      else if (out_load)
        data_held <= 1'b0;
      if (data_read)
        pend_read <= pend_read + DEPTH_W'(1);
      if (resolve) begin
        pend_live[pend_tail] <= 1'b1;
        pend_tail            <= pend_tail + DEPTH_W'(1);
      end
      if (out_load) begin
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
      pend_miss[pend_tail]     <= decide_miss || conflict;
      pend_moved[pend_tail]    <= conflict;
      pend_runahead[pend_tail] <= decide_runahead;
    end
  end

  // -------------------------------------------------------------------------
  // Fills
  // -------------------------------------------------------------------------
  // Fills return in miss order, so a count and a row of error bits match
  // them to the pending misses. A miss takes its fill when its data is read.
  logic fill_take;

  assign fill_take = data_read && pend_miss[pend_read];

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

  always_ff @(posedge clk) begin
    if (data_read)
      held_error <= fill_take && fill_errors[fill_head];
  end

  assign data_ce    = (fill_valid && !fill_error) || data_read;
  assign data_we    = fill_valid;
  assign data_addr  = fill_valid ? fill_index : pend_index[pend_read];
  assign data_wdata = fill_data[64*fill_index[1:0] +: 64];

  // -------------------------------------------------------------------------
  // Output to the lanes
  // -------------------------------------------------------------------------
  logic        lk_hop2;
  logic [34:0] lk_edge;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (out_load)
      out_valid <= 1'b1;
    else if (out_fire)
      out_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      lk_node     <= pend_node[pend_head];
      lk_slot     <= pend_slot[pend_head];
      lk_hop2     <= pend_hop2[pend_head];
      lk_parent   <= pend_parent[pend_head];
      lk_edge     <= data_rdata[37:3];
      lk_edge_low <= data_rdata[2:0];
      lk_degree   <= held_error ? '0 : data_rdata[63:40];
      lk_error    <= held_error;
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

  assign idle = !read_valid && !decide_valid && !hold_valid && !(|pend_live) && !data_held && !out_valid;

endmodule
