// ---------------------------------------------------------------------------
// ns_gather.sv: pick FIFOs and neighbor reads from the prefetch buffer
// ---------------------------------------------------------------------------
module ns_gather
  import ns_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [1:0]               act_wr_valid,
  input  pick_t [1:0]              act_wr_item,
  output logic [6:0]               act_free,
  input  logic [1:0]               ra_wr_valid,
  input  pick_t [1:0]              ra_wr_item,
  output logic [6:0]               ra_free,

  input  logic [ROWS-1:0]          row_valid,
  input  logic [ROWS-1:0]          row_error,
  output logic [1:0]               free_valid,
  output logic [1:0][ROW_W-1:0]    free_row,

  output logic [3:0]               pf_ren,
  output logic [3:0][ROW_W-1:0]    pf_raddr,
  input  logic [3:0][63:0]         pf_rdata,

  input  logic                     sp_valid,
  output logic                     sp_ready,
  input  logic [NODE_W-1:0]        sp_node,
  input  logic [1:0]               sp_slot,
  input  logic [1:0]               sp_pos,

  input  logic [SLOTS-1:0][1:0]    slot_ctx,
  input  logic [SLOTS-1:0]         slot_pick_ok,

  output logic [1:0]               probe_valid,
  output probe_t [1:0]             probe_item,
  output logic [1:0]               probe_end,
  input  logic                     probe_ready,
  output logic [CONTEXTS-1:0]      pick_error,

  output logic                     idle
);

  // -------------------------------------------------------------------------
  // Pick FIFOs
  // -------------------------------------------------------------------------
  logic [1:0]   act_head_valid;
  pick_t [1:0]  act_head;
  logic [1:0]   act_pop;
  logic [1:0]   ra_head_valid;
  pick_t [1:0]  ra_head;
  logic [1:0]   ra_pop;

  ns_pick_fifo #(.DEPTH(128)) u_active (
    .clk        (clk),
    .rst_n      (rst_n),
    .wr_valid   (act_wr_valid),
    .wr_item    (act_wr_item),
    .free       (act_free),
    .head_valid (act_head_valid),
    .head_item  (act_head),
    .pop_count  (act_pop)
  );

  // Only the items of seeds enter the run-ahead FIFO
  ns_pick_fifo #(
    .DEPTH      (72),
    .SEEDS_ONLY (1'b1)
  ) u_runahead (
    .clk        (clk),
    .rst_n      (rst_n),
    .wr_valid   (ra_wr_valid),
    .wr_item    (ra_wr_item),
    .free       (ra_free),
    .head_valid (ra_head_valid),
    .head_item  (ra_head),
    .pop_count  (ra_pop)
  );

  // -------------------------------------------------------------------------
  // Pipeline hold
  // -------------------------------------------------------------------------
  // Every stage holds while dedup refuses the output pair. The read enables
  // are held low meanwhile, so the prefetch banks keep the data of stage C.
  logic stall;

  assign stall    = probe_valid[0] && !probe_ready;
  assign sp_ready = !stall;

  // -------------------------------------------------------------------------
  // Pick selection
  // -------------------------------------------------------------------------
  // A pick is readable once its row holds data or an error
  typedef struct packed {
    logic       ok;
    logic       drop;
    logic [1:0] ctx;
  } state_t;

  logic [ROWS-1:0]      row_done;

  assign row_done = row_valid | row_error;

  function automatic state_t head_state(input logic valid, input logic marker, input logic [1:0] slot,
                                        input logic [ROW_W-1:0] row);
    head_state.ok   = valid && slot_pick_ok[slot] && (marker || row_done[row]);
    head_state.drop = !marker && row_error[row];
    head_state.ctx  = slot_ctx[slot];
  endfunction

  // Two picks share a cycle when they read different banks or the same word
  function automatic logic pick_pair(input pick_t [1:0] head, input state_t [1:0] state);
    pick_pair = head[0].marker || head[1].marker || state[0].drop || state[1].drop
             || head[0].word[2:1] != head[1].word[2:1] || head[0].row == head[1].row;
  endfunction

  state_t [1:0] act_state;
  state_t [1:0] ra_state;
  logic [1:0]   act_ok;
  logic [1:0]   ra_ok;
  logic         use_ra;
  logic         token;
  logic [1:0]   take;
  pick_t [1:0]  chosen;
  state_t [1:0] chosen_state;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      act_state[i] = head_state(act_head_valid[i], act_head[i].marker, act_head[i].slot, act_head[i].row);
      ra_state[i]  = head_state(ra_head_valid[i], ra_head[i].marker, ra_head[i].slot, ra_head[i].row);
    end
    act_ok[0] = act_state[0].ok;
    act_ok[1] = act_state[1].ok && act_state[0].ok && pick_pair(act_head, act_state);
    ra_ok[0]  = ra_state[0].ok;
    ra_ok[1]  = ra_state[1].ok && ra_state[0].ok && pick_pair(ra_head, ra_state);

    token        = sp_valid && !stall;
    use_ra       = ra_ok[0];
    chosen       = use_ra ? ra_head : act_head;
    chosen_state = use_ra ? ra_state : act_state;
    take         = stall ? 2'b00 : (use_ra ? ra_ok : act_ok) & {!token, 1'b1};
    act_pop      = use_ra ? 2'd0 : 2'(take[0]) + 2'(take[1]);
    ra_pop       = use_ra ? 2'(take[0]) + 2'(take[1]) : 2'd0;
  end

  // -------------------------------------------------------------------------
  // Stage B: prefetch read request
  // -------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0]         kind;
    logic [1:0]         ctx;
    logic [INDEX_W-1:0] parent;
    logic               error;
    logic               node_end;
    logic [1:0]         bank;
    logic               half;
  } lane_t;

  logic [1:0]           lane_valid;
  lane_t [1:0]          lane_d;
  logic [1:0]           b_valid_q;
  lane_t [1:0]          b_q;
  logic [1:0]           c_valid_q;
  lane_t [1:0]          c_q;
  logic [NODE_W-1:0]    b_node_q;
  logic [NODE_W-1:0]    c_node_n;
  probe_t [1:0]         probe_item_n;
  logic [3:0]           read_d;
  logic [3:0][ROW_W-1:0] raddr_d;
  logic [3:0]           read_q;
  logic [3:0][ROW_W-1:0] raddr_q;
  logic [1:0]           free_d;
  logic [1:0]           free_q;
  logic [1:0][ROW_W-1:0] free_row_q;
  logic [CONTEXTS-1:0]  error_d;
  logic [1:0]           keep;
  logic [1:0]           reads;

  // A dropped pick that ends its node goes on as a marker, so dedup still
  // counts the node end. The first lane takes the token, else the first kept
  // item; the second lane takes the next kept item. A token shares its cycle
  // with one pick only, which is of another batch.
  always_comb begin
    lane_t [1:0] pick_lane;

    for (int i = 0; i < 2; i++) begin
      logic no_read;
      no_read               = chosen[i].marker || chosen_state[i].drop;
      pick_lane[i].kind     = no_read ? PROBE_MARKER : (chosen[i].hop == 2'd1 ? PROBE_HOP1 : PROBE_HOP2);
      pick_lane[i].ctx      = chosen_state[i].ctx;
      pick_lane[i].parent   = chosen[i].parent;
      pick_lane[i].error    = chosen[i].marker && chosen[i].error;
      pick_lane[i].node_end = chosen[i].node_end;
      pick_lane[i].bank     = chosen[i].word[2:1];
      pick_lane[i].half     = chosen[i].word[0];
      keep[i]               = take[i] && (!chosen_state[i].drop || chosen[i].node_end);
      reads[i]              = take[i] && !no_read;
      free_d[i]             = take[i] && !chosen[i].marker && chosen[i].last_use;
    end

    lane_valid = '0;
    lane_d     = pick_lane;
    if (token) begin
      lane_valid          = {keep[0], 1'b1};
      lane_d[1]           = pick_lane[0];
      lane_d[0].kind      = PROBE_SEED;
      lane_d[0].ctx       = slot_ctx[sp_slot];
      lane_d[0].parent    = INDEX_W'(sp_pos);
      lane_d[0].error     = 1'b0;
      lane_d[0].node_end  = 1'b0;
    end else if (keep[0]) begin
      lane_valid = {keep[1], 1'b1};
    end else if (keep[1]) begin
      lane_valid[0] = 1'b1;
      lane_d[0]     = pick_lane[1];
    end

    error_d = '0;
    for (int i = 0; i < 2; i++) begin
      if (take[i] && chosen_state[i].drop) begin
        error_d[chosen_state[i].ctx] = 1'b1;
      end
    end

    // Paired picks read different banks, or one word of one row
    for (int k = 0; k < 4; k++) begin
      read_d[k]  = (reads[0] && chosen[0].word[2:1] == 2'(k)) || (reads[1] && chosen[1].word[2:1] == 2'(k));
      raddr_d[k] = (reads[1] && chosen[1].word[2:1] == 2'(k)) ? chosen[1].row : chosen[0].row;
    end
  end

  // A row is freed only once stage B has read it. Freed at the pick, it
  // could be refilled with a new beat while a stall holds the read back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q  <= '0;
      read_q     <= '0;
      free_q     <= '0;
      free_valid <= '0;
      pick_error <= '0;
    end else begin
      if (!stall) begin
        b_valid_q <= lane_valid;
        read_q    <= read_d;
        free_q    <= free_d;
      end
      free_valid <= stall ? 2'b00 : free_q;
      pick_error <= error_d;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      b_q           <= lane_d;
      b_node_q      <= sp_node;
      raddr_q       <= raddr_d;
      free_row_q[0] <= chosen[0].row;
      free_row_q[1] <= chosen[1].row;
    end
    free_row <= free_row_q;
  end

  assign pf_ren   = stall ? 4'b0000 : read_q;
  assign pf_raddr = raddr_q;

  // -------------------------------------------------------------------------
  // Stage C: read data, stage O: output pair
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid_q   <= '0;
      probe_valid <= '0;
    end else if (!stall) begin
      c_valid_q   <= b_valid_q;
      probe_valid <= c_valid_q;
    end
  end

  // The seed node and the output items are held inverted, so that each
  // inverting flop output feeds the next stage in the polarity it needs.
  always_ff @(posedge clk) begin
    if (!stall) begin
      c_q      <= b_q;
      c_node_n <= ~b_node_q;
      for (int l = 0; l < 2; l++) begin
        logic [63:0] word;
        word = pf_rdata[c_q[l].bank];
        probe_item_n[l].kind   <= ~c_q[l].kind;
        probe_item_n[l].ctx    <= ~c_q[l].ctx;
        probe_item_n[l].parent <= ~c_q[l].parent;
        probe_item_n[l].error  <= !c_q[l].error;
        probe_end[l]           <= c_q[l].node_end;
        if (c_q[l].kind == PROBE_SEED) begin
          probe_item_n[l].node <= c_node_n;
        end else if (c_q[l].kind == PROBE_MARKER) begin
          probe_item_n[l].node <= '1;
        end else begin
          probe_item_n[l].node <= ~(c_q[l].half ? word[63:32] : word[31:0]);
        end
      end
    end
  end

  assign probe_item = ~probe_item_n;

  assign idle = !(act_head_valid[0] || ra_head_valid[0] || b_valid_q[0] || c_valid_q[0]
             || probe_valid[0] || free_q != '0);

endmodule
