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

  input  logic [SLOTS-1:0]         slot_ctx,
  input  logic [SLOTS-1:0]         slot_pick_ok,

  output logic [1:0]               probe_valid,
  output probe_t [1:0]             probe_item,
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

  ns_pick_fifo #(.DEPTH(64)) u_active (
    .clk        (clk),
    .rst_n      (rst_n),
    .wr_valid   (act_wr_valid),
    .wr_item    (act_wr_item),
    .free       (act_free),
    .head_valid (act_head_valid),
    .head_item  (act_head),
    .pop_count  (act_pop)
  );

  ns_pick_fifo #(.DEPTH(72)) u_runahead (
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
  function automatic logic pick_ready(input logic marker, input logic [ROW_W-1:0] row);
    pick_ready = marker || row_valid[row] || row_error[row];
  endfunction

  function automatic logic pick_drop(input logic marker, input logic [ROW_W-1:0] row);
    pick_drop = !marker && row_error[row];
  endfunction

  // Two picks share a cycle when they read different banks or the same word
  function automatic logic pick_pair(input pick_t [1:0] head);
    pick_pair = head[0].marker || head[1].marker
             || pick_drop(head[0].marker, head[0].row) || pick_drop(head[1].marker, head[1].row)
             || head[0].word[2:1] != head[1].word[2:1] || head[0].row == head[1].row;
  endfunction

  logic [1:0]   act_ok;
  logic [1:0]   ra_ok;
  logic         use_ra;
  logic         token;
  logic [1:0]   take;
  pick_t [1:0]  chosen;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      act_ok[i] = act_head_valid[i] && slot_pick_ok[act_head[i].slot] && pick_ready(act_head[i].marker, act_head[i].row);
      ra_ok[i]  = ra_head_valid[i] && slot_pick_ok[ra_head[i].slot] && pick_ready(ra_head[i].marker, ra_head[i].row);
    end
    act_ok[1] = act_ok[1] && act_ok[0] && pick_pair(act_head);
    ra_ok[1]  = ra_ok[1] && ra_ok[0] && pick_pair(ra_head);

    token  = sp_valid && !stall;
    use_ra = ra_ok[0];
    chosen = use_ra ? ra_head : act_head;
    take   = (token || stall) ? 2'b00 : (use_ra ? ra_ok : act_ok);
    act_pop = use_ra ? 2'd0 : 2'(take[0]) + 2'(take[1]);
    ra_pop  = use_ra ? 2'(take[0]) + 2'(take[1]) : 2'd0;
  end

  // -------------------------------------------------------------------------
  // Stage B: prefetch read request
  // -------------------------------------------------------------------------
  typedef struct packed {
    logic               valid;
    logic [1:0]         kind;
    logic               ctx;
    logic [INDEX_W-1:0] parent;
    logic               error;
    logic [1:0]         bank;
    logic               half;
  } lane_t;

  lane_t [1:0]          lane_d;
  lane_t [1:0]          b_q;
  lane_t [1:0]          c_q;
  logic [NODE_W-1:0]    b_node_q;
  logic [NODE_W-1:0]    c_node_q;
  logic [3:0]           read_d;
  logic [3:0][ROW_W-1:0] raddr_d;
  logic [3:0]           read_q;
  logic [3:0][ROW_W-1:0] raddr_q;
  logic [1:0]           free_d;
  logic [1:0][ROW_W-1:0] free_row_d;
  logic [CONTEXTS-1:0]  error_d;

  always_comb begin
    int n;
    lane_d     = '0;
    read_d     = '0;
    raddr_d    = raddr_q;
    free_d     = '0;
    free_row_d = '0;
    error_d    = '0;
    n = 0;

    if (token) begin
      lane_d[0].valid  = 1'b1;
      lane_d[0].kind   = PROBE_SEED;
      lane_d[0].ctx    = slot_ctx[sp_slot];
      lane_d[0].parent = INDEX_W'(sp_pos);
    end

    for (int i = 0; i < 2; i++) begin
      pick_t pick;
      logic  ctx;
      pick = chosen[i];
      ctx  = slot_ctx[pick.slot];
      if (take[i]) begin
        free_d[i]     = !pick.marker && pick.last_use;
        free_row_d[i] = pick.row;
        if (pick_drop(pick.marker, pick.row)) begin
          error_d[ctx] = 1'b1;
        end else begin
          lane_d[n].valid  = 1'b1;
          lane_d[n].kind   = pick.marker ? PROBE_MARKER : (pick.hop == 2'd1 ? PROBE_HOP1 : PROBE_HOP2);
          lane_d[n].ctx    = ctx;
          lane_d[n].parent = pick.parent;
          lane_d[n].error  = pick.marker && pick.error;
          lane_d[n].bank   = pick.word[2:1];
          lane_d[n].half   = pick.word[0];
          if (!pick.marker) begin
            read_d[pick.word[2:1]]  = 1'b1;
            raddr_d[pick.word[2:1]] = pick.row;
          end
          n = n + 1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_q        <= '0;
      b_node_q   <= '0;
      read_q     <= '0;
      raddr_q    <= '0;
      free_valid <= '0;
      free_row   <= '0;
      pick_error <= '0;
    end else begin
      if (!stall) begin
        b_q      <= lane_d;
        b_node_q <= sp_node;
        read_q   <= read_d;
        raddr_q  <= raddr_d;
      end
      free_valid <= free_d;
      free_row   <= free_row_d;
      pick_error <= error_d;
    end
  end

  assign pf_ren   = stall ? 4'b0000 : read_q;
  assign pf_raddr = raddr_q;

  // -------------------------------------------------------------------------
  // Stage C: read data, stage O: output pair
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_q         <= '0;
      c_node_q    <= '0;
      probe_valid <= '0;
      probe_item  <= '0;
    end else if (!stall) begin
      c_q      <= b_q;
      c_node_q <= b_node_q;
      for (int l = 0; l < 2; l++) begin
        logic [63:0] word;
        word = pf_rdata[c_q[l].bank];
        probe_valid[l]       <= c_q[l].valid;
        probe_item[l].kind   <= c_q[l].kind;
        probe_item[l].ctx    <= c_q[l].ctx;
        probe_item[l].parent <= c_q[l].parent;
        probe_item[l].error  <= c_q[l].error;
        if (c_q[l].kind == PROBE_SEED) begin
          probe_item[l].node <= c_node_q;
        end else if (c_q[l].kind == PROBE_MARKER) begin
          probe_item[l].node <= '0;
        end else begin
          probe_item[l].node <= c_q[l].half ? word[63:32] : word[31:0];
        end
      end
    end
  end

  assign idle = !(act_head_valid[0] || ra_head_valid[0] || b_q[0].valid || c_q[0].valid
             || probe_valid[0]);

endmodule
