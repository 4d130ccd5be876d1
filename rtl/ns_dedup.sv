// ---------------------------------------------------------------------------
// ns_dedup.sv: per-batch hash deduplication of sampled nodes
// ---------------------------------------------------------------------------
module ns_dedup
  import ns_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,

  input  logic [1:0]                   probe_valid,
  input  probe_t [1:0]                 probe_item,
  input  logic [1:0]                   probe_end,
  output logic                         probe_ready,
  input  logic [CONTEXTS-1:0]          pick_error,

  input  logic [CONTEXTS-1:0]          ctx_valid,
  input  logic [CONTEXTS-1:0][1:0]     ctx_slot,
  input  logic [CONTEXTS-1:0][BATCH_W-1:0] ctx_batch,
  input  logic [CONTEXTS-1:0]          ctx_closed,
  input  logic [CONTEXTS-1:0][2:0]     ctx_seed_count,
  output logic                         ctx_done,
  output logic [1:0]                   ctx_done_id,

  output logic                         hq_wr_valid,
  output hop1_t                        hq_wr_data,

  output logic [1:0]                   out_valid,
  output logic [1:0][RECORD_W-1:0]     out_rec,
  output logic [1:0][1:0]              out_ctx,
  input  logic                         out_room,
  input  logic                         out_room_next,

  output logic [1:0]                   ram_ce,
  output logic [1:0]                   ram_we,
  output logic [1:0][7:0]              ram_addr,
  output logic [1:0][33:0]             ram_wdata,
  input  logic [1:0][33:0]             ram_rdata,

  output logic                         idle
);

  localparam int WINDOW  = 6;
  localparam int ENTRIES = 256;

  // -------------------------------------------------------------------------
  // Pairing window
  // -------------------------------------------------------------------------
  logic [WINDOW-1:0]        win_valid_q;
  probe_t [WINDOW-1:0]      win_item_n;
  probe_t [WINDOW-1:0]      win_item_q;
  logic [WINDOW-1:0]        win_end_q;
  logic [WINDOW-1:0][8:0]   win_hash_q;

  logic [WINDOW-1:0]        win_probe;
  logic [WINDOW-1:0]        win_marker;
  logic [WINDOW-1:0]        win_seed;
  logic [WINDOW-1:0]        win_hop1;
  logic [WINDOW-1:0]        win_bank;

  assign win_item_q = ~win_item_n;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      win_marker[i] = win_item_q[i].kind == PROBE_MARKER;
      win_probe[i]  = !win_marker[i];
      win_seed[i]   = win_item_q[i].kind == PROBE_SEED;
      win_hop1[i]   = win_item_q[i].kind == PROBE_HOP1;
      win_bank[i]   = win_hash_q[i][8];
    end
  end

  function automatic logic [8:0] node_hash(input logic [NODE_W-1:0] node);
    node_hash = node[8:0] ^ node[17:9] ^ node[26:18] ^ {4'b0, node[31:27]};
  endfunction

  // -------------------------------------------------------------------------
  // Batch end detection
  // -------------------------------------------------------------------------
  logic [CONTEXTS-1:0][6:0]  pending_q;
  logic [CONTEXTS-1:0][2:0]  seeds_out_q;
  logic [CONTEXTS-1:0][3:0]  inflight_q;
  logic [CONTEXTS-1:0]       done_hold_q;
  logic [CONTEXTS-1:0]       done_ready_q;

  // -------------------------------------------------------------------------
  // Issue selection
  // -------------------------------------------------------------------------
  // The oldest item always issues. A younger item joins it when it needs the
  // other bank (or no bank) and passes no seed token, and a node end (marker
  // or last pick) passes no item at all, so pending counts stay ordered. At
  // most one hop-1 probe issues per cycle because the hop-1 queue takes one
  // write a cycle.
  logic                     issue_a;
  logic                     issue_b;
  logic [2:0]               pick_b;
  logic                     issue_eob;
  logic [1:0]               eob_ctx;
  logic [WINDOW-1:1]        b_ok;

  always_comb begin
    for (int k = 1; k < WINDOW; k++) begin
      b_ok[k] = win_valid_q[k]
             && !(win_probe[0] && win_probe[k] && win_bank[0] == win_bank[k])
             && !(win_hop1[0] && win_hop1[k]);
      for (int j = 1; j < k; j++) begin
        if (win_seed[j] || win_end_q[k]) begin
          b_ok[k] = 1'b0;
        end
      end
    end
  end

  assign issue_eob = out_room && (done_ready_q != '0);
  assign eob_ctx   = done_ready_q[0] ? 2'd0 : (done_ready_q[1] ? 2'd1 : 2'd2);
  assign issue_a   = out_room && win_valid_q[0];
  assign issue_b   = issue_a && !issue_eob && (b_ok != '0);

  always_comb begin
    pick_b = 3'd1;
    for (int k = WINDOW - 1; k >= 1; k--)
      if (b_ok[k]) pick_b = 3'(k);
  end

  // -------------------------------------------------------------------------
  // Window update
  // -------------------------------------------------------------------------
  logic [WINDOW-1:0]        win_keep;
  logic [WINDOW-1:0]        win_valid_d;
  probe_t [WINDOW-1:0]      win_item_d;
  logic [WINDOW-1:0]        win_end_d;
  logic [WINDOW-1:0][8:0]   win_hash_d;
  logic [2:0]               win_count_d;
  logic [1:0]               arrive;

  assign arrive = probe_ready ? probe_valid : 2'b00;

  always_comb begin
    int n;
    for (int j = 0; j < WINDOW; j++) begin
      win_keep[j] = win_valid_q[j]
                 && !(issue_a && j == 0)
                 && !(issue_b && j == int'(pick_b));
    end

    win_valid_d = '0;
    win_item_d  = win_item_n;
    win_end_d   = win_end_q;
    win_hash_d  = win_hash_q;
    n = 0;
    for (int j = 0; j < WINDOW; j++) begin
      if (win_keep[j]) begin
        win_valid_d[n] = 1'b1;
        win_item_d[n]  = win_item_n[j];
        win_end_d[n]   = win_end_q[j];
        win_hash_d[n]  = win_hash_q[j];
        n = n + 1;
      end
    end
    for (int l = 0; l < 2; l++) begin
      if (arrive[l] && n < WINDOW) begin
        win_valid_d[n] = 1'b1;
        win_item_d[n]  = ~probe_item[l];
        win_end_d[n]   = probe_end[l];
        win_hash_d[n]  = node_hash(probe_item[l].node);
        n = n + 1;
      end
    end
    win_count_d = 3'(n);
  end

  // The window entries keep their reset although the valid bits qualify them.
  // The library flops have an inverted output only, and the reset gate takes
  // up the inverter, so this window is smaller with the reset than without.
  // Items are held inverted for the same reason.
  // A pair may arrive in the next cycle if two entries are free, or if one is
  // free and out_room will let the oldest item issue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid_q <= '0;
      win_item_n  <= '1;
      win_end_q   <= '0;
      win_hash_q  <= '0;
      probe_ready <= 1'b0;
    end else begin
      win_valid_q <= win_valid_d;
      win_item_n  <= win_item_d;
      win_end_q   <= win_end_d;
      win_hash_q  <= win_hash_d;
      probe_ready <= win_count_d <= 3'(WINDOW - 2)
                  || (win_count_d == 3'(WINDOW - 1) && out_room_next);
    end
  end

  // -------------------------------------------------------------------------
  // Stage 1: issue register, lanes by bank
  // -------------------------------------------------------------------------
  // Probes travel in the lane of their bank; markers and end-of-batch items
  // take whichever lane is left. older_q names the lane of the older item.
  typedef struct packed {
    logic               valid;
    logic               eob;
    probe_t             item;
    logic               node_end;
    logic [7:0]         index;
  } lane_t;

  lane_t [1:0]              s1_q;
  logic                     s1_older_q;
  lane_t [1:0]              s1_d;
  lane_t                    older;
  lane_t                    younger;
  logic                     s1_older_d;

  probe_t                   item_a;
  probe_t                   item_b;
  logic                     lane_a;
  logic                     probe_b;

  assign item_a  = win_item_q[0];
  assign item_b  = win_item_q[pick_b];
  assign probe_b = issue_b && win_probe[pick_b];

  always_comb begin
    if (win_valid_q[0] && win_probe[0]) begin
      lane_a = win_bank[0];
    end else if (probe_b) begin
      lane_a = !win_bank[pick_b];
    end else begin
      lane_a = 1'b0;
    end

    s1_older_d = lane_a;

    older.valid     = issue_a;
    older.eob       = 1'b0;
    older.item      = item_a;
    older.node_end  = win_end_q[0];
    older.index     = win_hash_q[0][7:0];

    younger.valid    = issue_b || issue_eob;
    younger.eob      = issue_eob;
    younger.item     = item_b;
    younger.node_end = win_end_q[pick_b];
    younger.index    = win_hash_q[pick_b][7:0];
    if (issue_eob) begin
      younger.item.ctx = eob_ctx;
    end

    // Both lanes are written whole: a write through the lane index reads the
    // other lane back, which netlist tools take for a combinational loop.
    s1_d[0] = lane_a ? younger : older;
    s1_d[1] = lane_a ? older : younger;
  end

  // Only the valid and end-of-batch bits of a stage are reset
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      s1_q[b].item     <= s1_d[b].item;
      s1_q[b].node_end <= s1_d[b].node_end;
      s1_q[b].index    <= s1_d[b].index;
    end
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        s1_q[b].valid <= 1'b0;
        s1_q[b].eob   <= 1'b0;
      end
      s1_older_q <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        s1_q[b].valid <= s1_d[b].valid;
        s1_q[b].eob   <= s1_d[b].eob;
      end
      s1_older_q <= s1_older_d;
    end
  end

  // -------------------------------------------------------------------------
  // Occupancy bitmaps and stage 1 lookup
  // -------------------------------------------------------------------------
  // An entry set in any other context's bitmap is a collision and needs no
  // read. The RAM word of an entry is trusted only while its bit is set.
  logic [CONTEXTS-1:0][1:0][ENTRIES-1:0] vacant_q;
  logic [1:0]               s1_probe;
  logic [1:0][CONTEXTS-1:0] s1_bit;
  logic [1:0][CONTEXTS-1:0] s1_mine;
  logic [1:0][ENTRIES-1:0][CONTEXTS-1:0] s1_set;
  logic [1:0]               s1_own;
  logic [1:0]               s1_other;
  logic [1:0]               s1_store;
  logic [1:0]               s1_read;
  logic                     clear_ctx_valid;
  logic [1:0]               clear_ctx;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      s1_probe[b]  = s1_q[b].valid && !s1_q[b].eob && s1_q[b].item.kind != PROBE_MARKER;
      for (int e = 0; e < ENTRIES; e++) begin
        for (int c = 0; c < CONTEXTS; c++) begin
          s1_set[b][e][c] = !vacant_q[c][b][e];
        end
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        s1_mine[b][c] = s1_q[b].item.ctx == 2'(c);
      end
      s1_bit[b]    = s1_set[b][s1_q[b].index];
      s1_own[b]    = (s1_bit[b] & s1_mine[b]) != '0;
      s1_other[b]  = (s1_bit[b] & ~s1_mine[b]) != '0;
      s1_store[b]  = s1_probe[b] && !s1_own[b] && !s1_other[b];
      s1_read[b]   = s1_probe[b] && s1_own[b];
    end
  end

  // The bitmaps are held as vacant bits, the complement, and written as one
  // next-state term a bit, because synthesis maps that to fewer cells than
  // the set and clear form.
  logic [CONTEXTS-1:0]      bitmap_keep;
  logic [CONTEXTS-1:0][1:0] bitmap_fill;
  logic [CONTEXTS-1:0][1:0][ENTRIES-1:0] vacant_d;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      bitmap_keep[c] = rst_n && !clear && !(clear_ctx_valid && clear_ctx == 2'(c));
      for (int b = 0; b < 2; b++) begin
        bitmap_fill[c][b] = bitmap_keep[c] && s1_store[b] && s1_mine[b][c];
        for (int e = 0; e < ENTRIES; e++) begin
          vacant_d[c][b][e] = !((bitmap_keep[c] && !vacant_q[c][b][e])
                             || (bitmap_fill[c][b] && s1_q[b].index == 8'(e)));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    vacant_q <= vacant_d;
  end

  // -------------------------------------------------------------------------
  // Stage 2: hash RAM access
  // -------------------------------------------------------------------------
  // The stage is held inverted, so the inverting flop outputs drive the RAM
  // pins and stage 3 without inverters.
  lane_t [1:0]              s2_n;
  lane_t [1:0]              s2_q;
  logic                     s2_older_q;
  logic [1:0]               s2_store_q;
  logic [1:0]               s2_read_q;
  logic [1:0]               s2_other_q;

  assign s2_q = ~s2_n;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      s2_n[b].item     <= ~s1_q[b].item;
      s2_n[b].node_end <= !s1_q[b].node_end;
      s2_n[b].index    <= ~s1_q[b].index;
    end
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        s2_n[b].valid <= 1'b1;
        s2_n[b].eob   <= 1'b1;
      end
      s2_older_q <= 1'b0;
      s2_store_q <= '0;
      s2_read_q  <= '0;
      s2_other_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        s2_n[b].valid <= !s1_q[b].valid;
        s2_n[b].eob   <= !s1_q[b].eob;
      end
      s2_older_q <= s1_older_q;
      s2_store_q <= s1_store;
      s2_read_q  <= s1_read;
      s2_other_q <= s1_probe & s1_other & ~s1_own;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ram_ce[b]    = s2_store_q[b] || s2_read_q[b];
      ram_we[b]    = s2_store_q[b];
      ram_addr[b]  = s2_q[b].index;
      ram_wdata[b] = {s2_q[b].item.ctx, s2_q[b].item.node};
    end
  end

  // -------------------------------------------------------------------------
  // Stage 3: compare, hop-1 flags, record build
  // -------------------------------------------------------------------------
  // Only the compare, the flag and the record fields follow the RAM output in
  // this stage. The batch counters take the outcome one cycle later.
  lane_t [1:0]              s3_q;
  logic                     s3_older_q;
  logic [1:0]               s3_store_q;
  logic [1:0]               s3_read_q;
  logic [1:0]               s3_other_q;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      s3_q[b].item     <= s2_q[b].item;
      s3_q[b].node_end <= s2_q[b].node_end;
      s3_q[b].index    <= s2_q[b].index;
    end
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        s3_q[b].valid <= 1'b0;
        s3_q[b].eob   <= 1'b0;
      end
      s3_older_q <= 1'b0;
      s3_store_q <= '0;
      s3_read_q  <= '0;
      s3_other_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        s3_q[b].valid <= s2_q[b].valid;
        s3_q[b].eob   <= s2_q[b].eob;
      end
      s3_older_q <= s2_older_q;
      s3_store_q <= s2_store_q;
      s3_read_q  <= s2_read_q;
      s3_other_q <= s2_other_q;
    end
  end

  // A batch of a valid configuration holds at most 256 records, so nine bits
  // count records and collisions and the 16-bit and 12-bit fields never
  // saturate.
  logic [1:0][ENTRIES-1:0]  flag_n;
  logic [CONTEXTS-1:0][INDEX_W-1:0] frontier_q;
  logic [CONTEXTS-1:0][8:0] record_count_q;
  logic [CONTEXTS-1:0][8:0] collision_count_q;
  logic [CONTEXTS-1:0]      error_q;

  logic [1:0]               s3_probe;
  logic [1:0]               s3_marker;
  logic [1:0]               s3_seed;
  logic [1:0]               s3_hop1;
  logic [1:0]               s3_flag;
  logic [1:0]               s3_match;
  logic [1:0]               s3_dup;
  logic [1:0]               s3_collide;
  logic [1:0]               s3_expand;
  logic [1:0]               s3_has_record;
  logic [1:0]               s3_flag_write;
  logic [1:0][RECORD_W-1:0] s3_record;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [1:0]         kind;
      logic [1:0]         ctx;
      logic [INDEX_W-1:0] parent;
      logic [NODE_W-1:0]  node;
      logic [BATCH_W-1:0] batch;
      logic [INDEX_W-1:0] frontier;
      kind   = s3_q[b].item.kind;
      ctx    = s3_q[b].item.ctx;
      parent = s3_q[b].item.parent;
      node   = s3_q[b].item.node;
      batch  = ctx_batch[ctx];

      s3_probe[b]   = s3_q[b].valid && !s3_q[b].eob && kind != PROBE_MARKER;
      s3_marker[b]  = s3_q[b].valid && !s3_q[b].eob && kind == PROBE_MARKER;
      s3_seed[b]    = s3_probe[b] && kind == PROBE_SEED;
      s3_hop1[b]    = s3_probe[b] && kind == PROBE_HOP1;
      s3_flag[b]    = !flag_n[b][s3_q[b].index];
      s3_match[b]   = ram_rdata[b] == {ctx, node};
      s3_dup[b]     = s3_read_q[b] && s3_match[b];
      s3_collide[b] = s3_other_q[b] || (s3_read_q[b] && !s3_match[b]);
      s3_expand[b]  = s3_hop1[b] && !(s3_dup[b] && s3_flag[b]);
      s3_flag_write[b] = s3_store_q[b] || (s3_dup[b] && s3_hop1[b]);
      s3_has_record[b] = s3_probe[b] || (s3_q[b].valid && s3_q[b].eob);
      frontier = s3_expand[b] ? frontier_q[ctx] : '0;

      case (kind)
        PROBE_SEED: s3_record[b] = make_record(KIND_SEED, !s3_dup[b], 1'b1, '0,
                                               parent, batch, node);
        PROBE_HOP1: s3_record[b] = make_record(KIND_HOP1, !s3_dup[b], s3_expand[b], frontier,
                                               parent, batch, node);
        default:    s3_record[b] = make_record(KIND_HOP2, !s3_dup[b], 1'b0, '0,
                                               parent, batch, node);
      endcase
      if (s3_q[b].eob) begin
        s3_record[b] = {KIND_EOB, 2'b00, {2 * INDEX_W{1'b0}}, 5'd0, batch,
                        error_q[ctx], 3'b000, 3'b000, collision_count_q[ctx],
                        7'd0, record_count_q[ctx]};
      end
    end
  end

  // Flags are read and written only in this stage, so a probe sees the flag
  // of any earlier probe of the same entry however close behind it follows.
  // They are held inverted to save the inverters behind the flop outputs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_n <= '1;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (s3_flag_write[b]) begin
          flag_n[b][s3_q[b].index] <= !s3_hop1[b];
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Per-context batch counters
  // -------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0] ctx;
    logic probe;
    logic marker;
    logic node_end;
    logic seed;
    logic expand;
    logic collide;
  } outcome_t;

  logic [1:0]               s3_eob;
  outcome_t [1:0]           s4_q;
  logic [CONTEXTS-1:0]      eob_of;
  logic [CONTEXTS-1:0]      expand_of;

  assign s3_eob = {s3_q[1].valid && s3_q[1].eob, s3_q[0].valid && s3_q[0].eob};

  // At most one lane holds an end of batch and at most one an expansion
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      eob_of[c]    = (s3_eob[0] && s3_q[0].item.ctx == 2'(c)) || (s3_eob[1] && s3_q[1].item.ctx == 2'(c));
      expand_of[c] = (s3_expand[0] && s3_q[0].item.ctx == 2'(c)) || (s3_expand[1] && s3_q[1].item.ctx == 2'(c));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        s4_q[b].ctx      <= s3_q[b].item.ctx;
        s4_q[b].probe    <= s3_probe[b];
        s4_q[b].marker   <= s3_marker[b];
        s4_q[b].node_end <= (s3_probe[b] || s3_marker[b]) && s3_q[b].node_end;
        s4_q[b].seed     <= s3_seed[b];
        s4_q[b].expand   <= s3_expand[b];
        s4_q[b].collide  <= s3_probe[b] && s3_collide[b];
      end
    end
  end

  // The frontier index is needed by the very next expansion, so it counts in
  // stage 3. At most one hop-1 probe is in the stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frontier_q <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (eob_of[c]) begin
          frontier_q[c] <= '0;
        end else if (expand_of[c]) begin
          frontier_q[c] <= frontier_q[c] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q         <= '0;
      seeds_out_q       <= '0;
      inflight_q        <= '0;
      done_hold_q       <= '0;
      done_ready_q      <= '0;
      record_count_q    <= '0;
      collision_count_q <= '0;
      error_q           <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        logic [1:0] arrived;
        logic [1:0] retired;
        logic [1:0] opened;
        logic [1:0] closed;
        logic [1:0] seeds;
        logic [1:0] records;
        logic [1:0] collisions;
        logic       eob_here;
        logic       erred;
        logic       seed_arrived;
        arrived      = '0;
        retired      = '0;
        opened       = '0;
        closed       = '0;
        seeds        = '0;
        records      = '0;
        collisions   = '0;
        erred        = pick_error[c];
        seed_arrived = 1'b0;
        eob_here     = eob_of[c];

        for (int l = 0; l < 2; l++) begin
          if (arrive[l] && probe_item[l].ctx == 2'(c)) begin
            arrived = arrived + 2'd1;
            erred   = erred || probe_item[l].error;
            seed_arrived = seed_arrived || probe_item[l].kind == PROBE_SEED;
          end
        end
        for (int b = 0; b < 2; b++) begin
          if (s4_q[b].ctx == 2'(c)) begin
            retired    = retired    + 2'(s4_q[b].probe || s4_q[b].marker);
            opened     = opened     + 2'(s4_q[b].seed || s4_q[b].expand);
            closed     = closed     + 2'(s4_q[b].node_end);
            seeds      = seeds      + 2'(s4_q[b].seed);
            records    = records    + 2'(s4_q[b].probe);
            collisions = collisions + 2'(s4_q[b].collide);
          end
        end

        inflight_q[c] <= inflight_q[c] + 4'(arrived) - 4'(retired);
        if (eob_here) begin
          pending_q[c]         <= '0;
          seeds_out_q[c]       <= '0;
          record_count_q[c]    <= '0;
          collision_count_q[c] <= '0;
          error_q[c]           <= 1'b0;
        end else begin
          pending_q[c]         <= pending_q[c] + 7'(opened) - 7'(closed);
          seeds_out_q[c]       <= seeds_out_q[c] + 3'(seeds);
          record_count_q[c]    <= record_count_q[c] + 9'(records);
          collision_count_q[c] <= collision_count_q[c] + 9'(collisions);
          error_q[c]           <= error_q[c] || erred;
        end

        // A new batch can take the context only after it is released, so the
        // finished batch is never detected twice.
        if (issue_eob && eob_ctx == 2'(c)) begin
          done_hold_q[c] <= 1'b1;
        end else if (!ctx_valid[c] || seed_arrived) begin
          done_hold_q[c] <= 1'b0;
        end

        done_ready_q[c] <= ctx_valid[c] && ctx_closed[c] && !done_hold_q[c]
                        && !(issue_eob && eob_ctx == 2'(c))
                        && seeds_out_q[c] == ctx_seed_count[c]
                        && pending_q[c] == '0 && inflight_q[c] == '0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stage 4: outputs
  // -------------------------------------------------------------------------
  // The reserved bits of a hop-1 entry are constant zero and get no register.
  logic                     first_lane;
  logic                     second_lane;
  logic                     p4_eob_q;
  logic [1:0]               p4_eob_ctx_q;
  logic [1:0]                     hq_slot_q;
  logic [INDEX_W-1:0]             hq_frontier_q;
  logic [1:0]                     hq_ctx_q;
  logic [NODE_W-1:0]              hq_node_q;

  assign first_lane  = s3_older_q;
  assign second_lane = !s3_older_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= '0;
      hq_wr_valid <= 1'b0;
      p4_eob_q    <= 1'b0;
    end else begin
      if (s3_has_record[first_lane]) begin
        out_valid <= {s3_has_record[second_lane], 1'b1};
      end else begin
        out_valid <= {1'b0, s3_has_record[second_lane]};
      end
      hq_wr_valid <= s3_expand != '0;
      p4_eob_q    <= s3_eob != '0;
    end
  end

  // Output data is qualified by the valid bits and needs no reset
  always_ff @(posedge clk) begin
    logic lane_zero;
    logic lane_hop1;
    lane_zero = s3_has_record[first_lane] ? first_lane : second_lane;
    lane_hop1 = s3_hop1[1];

    out_rec[0]     <= s3_record[lane_zero];
    out_ctx[0]     <= s3_q[lane_zero].item.ctx;
    out_rec[1]     <= s3_record[second_lane];
    out_ctx[1]     <= s3_q[second_lane].item.ctx;

    hq_slot_q      <= ctx_slot[s3_q[lane_hop1].item.ctx];
    hq_frontier_q  <= frontier_q[s3_q[lane_hop1].item.ctx];
    hq_ctx_q       <= s3_q[lane_hop1].item.ctx;
    hq_node_q      <= s3_q[lane_hop1].item.node;

    p4_eob_ctx_q   <= s3_q[s3_eob[1]].item.ctx;
  end

  always_comb begin
    hq_wr_data          = '0;
    hq_wr_data.slot     = hq_slot_q;
    hq_wr_data.frontier = hq_frontier_q;
    hq_wr_data.ctx      = hq_ctx_q;
    hq_wr_data.node     = hq_node_q;
  end

  assign ctx_done        = p4_eob_q;
  assign ctx_done_id     = p4_eob_ctx_q;
  assign clear_ctx_valid = p4_eob_q;
  assign clear_ctx       = p4_eob_ctx_q;

  assign idle = !(win_valid_q != '0 || s1_q[0].valid || s1_q[1].valid
             || s2_q[0].valid || s2_q[1].valid || s3_q[0].valid || s3_q[1].valid
             || out_valid != '0 || s4_q[0].probe || s4_q[0].marker || s4_q[1].probe || s4_q[1].marker);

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
    if (!rst_n && reset_seen_q != 3'd7) begin
      reset_seen_q <= reset_seen_q + 3'd1;
    end
  end

  assign checks_on = reset_seen_q == 3'd7 && rst_n;

  logic [2:0][1:0]              issued_probe;
  logic [2:0][1:0][NODE_W-1:0]  issued_node;
  logic [2:0][1:0][2:0]         issued_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_probe <= '0;
      issued_node  <= '0;
      issued_kind  <= '0;
    end else begin
      issued_probe <= {issued_probe[1:0], s1_probe};
      issued_node  <= {issued_node[1:0], s1_q[1].item.node, s1_q[0].item.node};
      issued_kind  <= {issued_kind[1:0], 3'(s1_q[1].item.kind) + 3'd1, 3'(s1_q[0].item.kind) + 3'd1};
    end
  end

  // Every probe issued into stage 1 leaves as a record exactly three cycles later
  for (genvar b = 0; b < 2; b++) begin : g_result_check
    assert property (@(posedge clk) disable iff (!checks_on)
      issued_probe[2][b] |->
        (out_valid[0] && out_rec[0][NODE_W-1:0] == issued_node[2][b] && out_rec[0][63:61] == issued_kind[2][b])
     || (out_valid[1] && out_rec[1][NODE_W-1:0] == issued_node[2][b] && out_rec[1][63:61] == issued_kind[2][b]));
  end

  assert property (@(posedge clk) disable iff (!checks_on)
    !(s3_hop1[0] && s3_hop1[1]));

  assert property (@(posedge clk) disable iff (!checks_on)
    probe_ready |-> $countones(win_valid_q) <= WINDOW - 2 || ($countones(win_valid_q) == WINDOW - 1 && out_room));
`endif

endmodule
