// ---------------------------------------------------------------------------
// ns_lane.sv: Floyd neighbor selection, one pick per cycle
// ---------------------------------------------------------------------------
module ns_lane
  import ns_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [4:0]                      cfg_f1,
  input  logic [4:0]                      cfg_f2,
  input  logic [31:0]                     cfg_seed,
  input  logic [SLOTS-1:0][BATCH_W-1:0]   slot_batch,

  input  logic                            in_valid,
  output logic                            in_ready,
  input  logic [NODE_W-1:0]               in_node,
  input  logic [1:0]                      in_slot,
  input  logic [1:0]                      in_hop,
  input  logic [INDEX_W-1:0]              in_parent,
  input  logic [34:0]                     in_base,
  input  logic [2:0]                      in_edge_low,
  input  logic [DEGREE_W-1:0]             in_degree,
  input  logic                            in_error,
  input  logic                            in_runahead,

  output logic                            em_valid,
  input  logic                            em_ready,
  output logic                            em_marker,
  output logic                            em_node_end,
  output logic [1:0]                      em_slot,
  output logic [1:0]                      em_hop,
  output logic [INDEX_W-1:0]              em_parent,
  output logic                            em_error,
  output logic                            em_runahead,
  output logic [34:0]                     em_base,
  output logic [DEGREE_W:0]               em_offset,
  output logic [3:0]                      em_index,
  output logic [3:0]                      em_leader,
  output logic                            em_first,
  output logic                            em_last,

  output logic                            idle
);

  // -------------------------------------------------------------------------
  // Sizes and helpers
  // -------------------------------------------------------------------------
  localparam int HELD      = MAX_FANOUT;
  localparam int OFFSET_W  = DEGREE_W + 1;
  localparam int PRODUCT_W = 2 * DEGREE_W;
  localparam int SUM_W     = PRODUCT_W + 1;
  localparam int ROWS_IN   = 27;
  localparam int LEVELS_M  = 5;
  localparam int LEVELS_C  = 2;
  localparam int PREFIX    = 6;

  localparam logic [31:0] ZERO_KEY = 32'h9E37_79B9;

  typedef logic [ROWS_IN-1:0][SUM_W-1:0] rows_t;

  // one level of full adders: rows 3g .. 3g+2 become rows 2g and 2g+1
  function automatic rows_t compress(input rows_t rows);
    rows_t out;
    out = '0;
    for (int g = 0; g < ROWS_IN / 3; g++) begin
      out[2*g]   = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
      out[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2])
                   | (rows[3*g+1] & rows[3*g+2])) << 1;
    end
    return out;
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  // -------------------------------------------------------------------------
  // Node under selection
  // -------------------------------------------------------------------------
  logic                  node_valid;
  logic [1:0]            node_slot_n;
  logic [1:0]            node_hop_n;
  logic [INDEX_W-1:0]    node_parent_n;
  logic                  node_error_n;
  logic                  node_runahead_n;
  logic [34:0]           node_base_n;
  logic [2:0]            node_edge_low;
  logic [4:0]            node_count;
  logic                  node_direct;
  logic [4:0]            issued;

  logic [31:0]           random;
  logic [DEGREE_W-1:0]   j_plus_one;
  logic [OFFSET_W-1:0]   offset_j;

  logic                  mul_valid;
  logic                  mul_last;
  logic [46:0]           partial_0;
  logic [38:6]           partial_1;
  logic [46:15]          partial_2;
  logic [47:22]          partial_3;

  logic                  cmp_valid;
  logic                  cmp_last;
  logic [OFFSET_W-1:0]   offset_t;

  // -------------------------------------------------------------------------
  // Held set and emission
  // -------------------------------------------------------------------------
  logic [HELD-1:0][OFFSET_W-1:0] held_offset;
  logic [HELD-1:0][3:0]          held_leader;
  logic [HELD-1:0]               held_last;
  logic [3:0]                    held_count;
  logic [HELD-1:0]               top_beat;

  logic                          out_valid;
  logic [1:0]                    out_slot;
  logic [1:0]                    out_hop;
  logic [INDEX_W-1:0]            out_parent;
  logic                          out_error;
  logic                          out_runahead;
  logic [34:0]                   out_base;
  logic [4:0]                    out_count;
  logic [4:0]                    out_position;
  logic                          out_marker;
  logic                          out_final;

  // -------------------------------------------------------------------------
  // Handshakes
  // -------------------------------------------------------------------------
  logic finish;
  logic entry_free;
  logic accept;
  logic issue;
  logic insert;
  logic emit;

  assign finish   = node_valid && !out_valid && (node_count == 5'd0 || (cmp_valid && cmp_last));
  assign in_ready = !node_valid || finish;
  assign accept   = in_valid && in_ready;
  assign insert   = cmp_valid && (!cmp_last || !out_valid);
  assign emit     = out_valid && em_ready;

  // The held set of the emitting node is read out from entry 0 up while the
  // next node fills it from entry 0 up, so a pick is issued only once the
  // entry it will be written to is emitted, at the latest in this cycle.
  assign entry_free  = !out_valid || out_position > issued || out_marker
                    || (out_position == issued && em_ready);
  assign issue       = node_valid && issued != node_count && entry_free;

  // -------------------------------------------------------------------------
  // Key, fanout and first j
  // -------------------------------------------------------------------------
  logic [BATCH_W-1:0]  key_batch;
  logic [31:0]         key_raw;
  logic [31:0]         key;
  logic [4:0]          fanout;
  logic                direct;
  logic [4:0]          count;
  logic [DEGREE_W-1:0] degree_minus_count;

  always_comb begin
    key_batch = slot_batch[0];
    for (int s = 1; s < SLOTS; s++)
      if (in_slot == 2'(s))
        key_batch = slot_batch[s];
  end

  assign key_raw = in_node ^ cfg_seed ^ {in_hop, key_batch, 20'd0};
  assign key     = (key_raw == 32'd0) ? ZERO_KEY : key_raw;

  assign fanout             = (in_hop == 2'd1) ? cfg_f1 : cfg_f2;
  assign direct             = in_degree <= DEGREE_W'(fanout);
  assign count              = direct ? in_degree[4:0] : fanout;
  assign degree_minus_count = direct ? '0 : in_degree - DEGREE_W'(fanout);

  // j + 1 of the first pick, and its offset with the edge's word
  logic [DEGREE_W-1:0] first_j_plus_one;
  logic [OFFSET_W-1:0] first_offset_j;

  assign first_j_plus_one = degree_minus_count + DEGREE_W'(1);
  assign first_offset_j   = OFFSET_W'(degree_minus_count) + OFFSET_W'(in_edge_low);

  // -------------------------------------------------------------------------
  // Node register and random stream
  // -------------------------------------------------------------------------
  // The key is shifted three times at the accept, so the first pick can be
  // issued in the next cycle with w_0 in the register. The fields that are
  // only passed on to the output register are held inverted, so the
  // inverting flop outputs feed it without inverters.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
      issued     <= 5'd0;
    end else if (accept) begin
      node_valid <= 1'b1;
      issued     <= 5'd0;
    end else begin
      if (finish)
        node_valid <= 1'b0;
      if (issue)
        issued <= issued + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      node_slot_n     <= ~in_slot;
      node_hop_n      <= ~in_hop;
      node_parent_n   <= ~in_parent;
      node_error_n    <= !in_error;
      node_runahead_n <= !in_runahead;
      node_base_n     <= ~in_base;
      node_edge_low   <= in_edge_low;
      node_count      <= count;
      node_direct     <= direct;
      random          <= xorshift(xorshift(xorshift(key)));
      j_plus_one      <= first_j_plus_one;
    end else if (issue) begin
      random     <= xorshift(random);
      j_plus_one <= j_plus_one + DEGREE_W'(1);
    end
  end

  // -------------------------------------------------------------------------
  // Product pipeline
  // -------------------------------------------------------------------------
  // r (j + 1) + edge[2:0] 2^24 is summed as 25 rows by a tree of full adders
  // written out as gates: five levels down to four rows in the first stage,
  // two more levels and a prefix carry network in the second. Bits 48:24 of
  // the sum are t + edge[2:0], the held-set value of the pick.
  rows_t product_rows;

  always_comb begin
    product_rows = '0;
    for (int k = 0; k < DEGREE_W; k++)
      product_rows[k] = j_plus_one[k] ? SUM_W'(random[31:8]) << k : '0;
    product_rows[DEGREE_W] = SUM_W'(node_edge_low) << 24;
    for (int level = 0; level < LEVELS_M; level++)
      product_rows = compress(product_rows);
  end

  // Bits outside these ranges are always 0 after five levels.
  always_ff @(posedge clk) begin
    partial_0 <= product_rows[0][46:0];
    partial_1 <= product_rows[1][38:6];
    partial_2 <= product_rows[2][46:15];
    partial_3 <= product_rows[3][47:22];
  end

  // last two levels
  rows_t sum_rows;

  always_comb begin
    sum_rows    = '0;
    sum_rows[0] = SUM_W'(partial_0);
    sum_rows[1] = SUM_W'({partial_1, 6'd0});
    sum_rows[2] = SUM_W'({partial_2, 15'd0});
    sum_rows[3] = SUM_W'({partial_3, 22'd0});
    for (int level = 0; level < LEVELS_C; level++)
      sum_rows = compress(sum_rows);
  end

  // Sklansky carries: after level l, bit i covers i down to the start of its
  // block of 2^(l+1) bits.
  logic [SUM_W-1:0]    generate_bit;
  logic [SUM_W-1:0]    propagate_bit;
  logic [SUM_W-1:0]    carry_group;
  logic [SUM_W-1:0]    propagate_group;
  logic [OFFSET_W-1:0] offset_next;

  assign generate_bit  = sum_rows[0] & sum_rows[1];
  assign propagate_bit = sum_rows[0] ^ sum_rows[1];

  always_comb begin
    carry_group     = generate_bit;
    propagate_group = propagate_bit;
    for (int level = 0; level < PREFIX; level++) begin
      for (int i = 0; i < SUM_W; i++) begin
        if (i[level]) begin
          carry_group[i]     = carry_group[i]
                             | (propagate_group[i] & carry_group[((i >> level) << level) - 1]);
          propagate_group[i] = propagate_group[i] & propagate_group[((i >> level) << level) - 1];
        end
      end
    end
  end

  assign offset_next = propagate_bit[SUM_W-1:24] ^ carry_group[SUM_W-2:23];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
      cmp_valid <= 1'b0;
    end else begin
      mul_valid <= issue;
      if (insert || !cmp_valid)
        cmp_valid <= mul_valid;
    end
  end

  always_ff @(posedge clk) begin
    mul_last <= issued == node_count - 5'd1;
    if (insert || !cmp_valid) begin
      cmp_last <= mul_last;
      offset_t <= offset_next;
    end
  end

  // -------------------------------------------------------------------------
  // Compare and insert
  // -------------------------------------------------------------------------
  logic [HELD-1:0]               held;
  logic [HELD-1:0]               same_beat_t;
  logic [HELD-1:0]               same_offset_t;
  logic                          duplicate;
  logic [OFFSET_W-1:0]           new_offset;
  logic [HELD-1:0]               same_beat;
  logic [3:0]                    leader;
  logic                          new_in_top;
  logic [HELD-1:0][OFFSET_W-1:0] next_offset;
  logic [HELD-1:0][3:0]          next_leader;
  logic [HELD-1:0]               next_last;

  always_comb begin
    for (int e = 0; e < HELD; e++) begin
      held[e]          = 4'(e) < held_count;
      same_beat_t[e]   = held[e] && held_offset[e][OFFSET_W-1:3] == offset_t[OFFSET_W-1:3];
      same_offset_t[e] = same_beat_t[e] && held_offset[e][2:0] == offset_t[2:0];
    end
  end

  // A node of degree at most the fanout forces the duplicate path, which
  // then inserts j = i.
  assign duplicate  = node_direct || (|same_offset_t);
  assign new_offset = duplicate ? offset_j : offset_t;
  assign same_beat  = duplicate ? top_beat : same_beat_t;
  assign new_in_top = duplicate || offset_t[OFFSET_W-1:3] == offset_j[OFFSET_W-1:3];

  always_comb begin
    leader = held_count;
    for (int e = HELD - 1; e >= 0; e--)
      if (same_beat[e])
        leader = 4'(e);
  end

  always_comb begin
    next_offset = held_offset;
    next_leader = held_leader;
    next_last   = held_last & ~same_beat;
    next_offset[held_count] = new_offset;
    next_leader[held_count] = leader;
    next_last[held_count]   = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      held_offset <= next_offset;
      held_leader <= next_leader;
      held_last   <= next_last;
    end
  end

  // top_beat marks held entries in the beat of j. Every held value is below
  // e + j, so the mask only grows until j enters a new beat, where it empties.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= 4'd0;
      top_beat   <= '0;
    end else if (accept || finish) begin
      held_count <= 4'd0;
      top_beat   <= '0;
    end else if (insert) begin
      held_count <= held_count + 4'd1;
      if (offset_j[2:0] == 3'd7)
        top_beat <= '0;
      else
        top_beat <= top_beat | (HELD'(new_in_top) << held_count);
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      offset_j <= first_offset_j;
    else if (insert)
      offset_j <= offset_j + OFFSET_W'(1);
  end

  // -------------------------------------------------------------------------
  // Emission
  // -------------------------------------------------------------------------
  // The last pick carries the node end. Only a node without picks sends a
  // marker, as its single item.
  logic [3:0] out_leader;

  // The leader of the entry on the outputs is read a cycle ahead, because
  // the merge decides on it. Entry 0 always leads its own beat.
  always_ff @(posedge clk) begin
    if (finish)
      out_leader <= 4'd0;
    else if (emit && !out_marker)
      out_leader <= held_leader[out_position[3:0] + 4'd1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_position <= 5'd0;
    end else if (finish) begin
      out_valid    <= 1'b1;
      out_position <= 5'd0;
    end else if (emit) begin
      if (out_final)
        out_valid <= 1'b0;
      else
        out_position <= out_position + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      out_marker <= node_count == 5'd0;
      out_final  <= node_count <= 5'd1;
    end else if (emit) begin
      out_final  <= out_position + 5'd2 == out_count;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      out_slot     <= ~node_slot_n;
      out_hop      <= ~node_hop_n;
      out_parent   <= ~node_parent_n;
      out_error    <= !node_error_n;
      out_runahead <= !node_runahead_n;
      out_base     <= ~node_base_n;
      out_count    <= node_count;
    end
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------
  assign em_valid    = out_valid;
  assign em_marker   = out_marker;
  assign em_node_end = out_final;
  assign em_slot     = out_slot;
  assign em_hop      = out_hop;
  assign em_parent   = out_parent;
  assign em_error    = out_error && out_marker;
  assign em_runahead = out_runahead;
  assign em_base     = out_base;
  assign em_offset   = held_offset[out_position[3:0]];
  assign em_index    = out_position[3:0];
  assign em_leader   = out_leader;
  assign em_first    = out_leader == out_position[3:0];
  assign em_last     = held_last[out_position[3:0]];

  assign idle = !node_valid && !out_valid;

endmodule
