// ---------------------------------------------------------------------------
// ns_rec_out.sv: tile record output with hop-2 queue spill
// ---------------------------------------------------------------------------
module ns_rec_out
  import ns_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [1:0]                 out_valid,
  input  logic [1:0][RECORD_W-1:0]   out_rec,
  input  logic [1:0][1:0]            out_ctx,
  output logic                       out_room,
  output logic                       out_room_next,

  output logic                       h2_wr_valid,
  output logic [RECORD_W-1:0]        h2_wr_data,
  input  logic                       h2_rd_valid,
  input  logic [RECORD_W-1:0]        h2_rd_data,
  output logic                       h2_rd_pop,
  input  logic [6:0]                 h2_count,

  output logic [1:0]                 rec_valid,
  output logic [2*RECORD_W-1:0]      rec_data,
  input  logic                       rec_ready,

  output logic                       idle
);

  // Queued records carry their context in reserved bits 43:42, cleared on the way out
  localparam int CTX_LOW    = 42;
  localparam int CTX_HIGH   = 43;
  localparam int SPILL      = 8;
  localparam int QUEUE      = 64;
  // Dedup can still deliver ten records after out_room falls
  localparam int IN_FLIGHT  = 10;
  // Bits 46:44 are reserved zeros and are not held in the spill buffer
  localparam int HELD_W     = RECORD_W - 3;

  function automatic logic [RECORD_W-1:0] queue_form(input logic [HELD_W-1:0] held);
    queue_form = {held[HELD_W-1:CTX_HIGH+1], 3'd0, held[CTX_HIGH:0]};
  endfunction

  // -------------------------------------------------------------------------
  // Routing
  // -------------------------------------------------------------------------
  // A record goes straight out only while its context has nothing queued and
  // no older record of its context is spilled in this cycle.
  logic [CONTEXTS-1:0]            queue_empty_q;
  logic                           load;
  logic                           take_head;
  logic [1:0]                     direct;
  logic [1:0]                     spill_push;
  logic [1:0]                     slot_valid;
  logic [1:0][RECORD_W-1:0]       slot_data;
  logic [RECORD_W-1:0]            head_record;
  logic [1:0]                     head_ctx;

  always_comb begin
    head_ctx                      = h2_rd_data[CTX_HIGH:CTX_LOW];
    head_record                   = h2_rd_data;
    head_record[CTX_HIGH:CTX_LOW] = 2'd0;

    load      = !rec_valid[0] || rec_ready;
    take_head = load && h2_rd_valid;
    direct[0] = load && out_valid[0] && queue_empty_q[out_ctx[0]];
    direct[1] = load && out_valid[1] && queue_empty_q[out_ctx[1]]
             && !(take_head && direct[0])
             && !(out_valid[0] && !direct[0] && out_ctx[0] == out_ctx[1]);

    spill_push = out_valid & ~direct;
    h2_rd_pop  = take_head;

    slot_valid[0] = take_head || direct[0] || direct[1];
    slot_valid[1] = (take_head && (direct[0] || direct[1])) || (direct[0] && direct[1]);
    slot_data[0]  = take_head ? head_record : (direct[0] ? out_rec[0] : out_rec[1]);
    slot_data[1]  = (take_head && direct[0]) ? out_rec[0] : out_rec[1];
  end

  // -------------------------------------------------------------------------
  // Output slots
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= '0;
    end else if (load) begin
      rec_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rec_data <= slot_data;
    end
  end

  // -------------------------------------------------------------------------
  // Spill buffer
  // -------------------------------------------------------------------------
  // The regfile takes one write a cycle while dedup can hand over two, so
  // spilled records wait here first.
  logic [SPILL-1:0][HELD_W-1:0]   spill_q;
  logic [2:0]                     spill_write_q;
  logic [2:0]                     spill_read_q;
  logic [3:0]                     spill_count_q;
  logic                           spill_pop;
  logic [3:0]                     spill_count_d;
  logic [HELD_W-1:0]              spill_first;
  logic [HELD_W-1:0]              spill_second;

  logic [1:0][HELD_W-1:0]         spill_form;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      spill_form[i] = {out_rec[i][RECORD_W-1:47], out_ctx[i], out_rec[i][CTX_LOW-1:0]};
    end
  end

  assign spill_first   = spill_push[0] ? spill_form[0] : spill_form[1];
  assign spill_second  = spill_form[1];
  assign spill_count_d = spill_count_q + 4'(spill_push[0]) + 4'(spill_push[1]) - 4'(spill_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_write_q <= '0;
      spill_read_q  <= '0;
      spill_count_q <= '0;
    end else begin
      spill_write_q <= spill_write_q + 3'(spill_push[0]) + 3'(spill_push[1]);
      spill_read_q  <= spill_read_q + 3'(spill_pop);
      spill_count_q <= spill_count_d;
    end
  end

  // Storage is qualified by the pointers and needs no reset
  always_ff @(posedge clk) begin
    for (int e = 0; e < SPILL; e++) begin
      if (spill_push != '0 && spill_write_q == 3'(e)) begin
        spill_q[e] <= spill_first;
      end else if (spill_push == 2'b11 && spill_write_q + 3'd1 == 3'(e)) begin
        spill_q[e] <= spill_second;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Queue write register
  // -------------------------------------------------------------------------
  // The head of the spill buffer is registered before the regfile pins. A
  // word moves on only while the queue is sure to have room for it. It is
  // held inverted, so the inverting flop outputs drive the pins directly.
  logic                           h2_write_q;
  logic [HELD_W-1:0]              h2_held_n;

  assign spill_pop = spill_count_q != '0 && 8'(h2_count) + 8'(h2_write_q) < 8'(QUEUE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h2_write_q <= 1'b0;
    end else begin
      h2_write_q <= spill_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (spill_pop) begin
      h2_held_n <= ~spill_q[spill_read_q];
    end
  end

  assign h2_wr_valid = h2_write_q;
  assign h2_wr_data  = queue_form(~h2_held_n);

  // -------------------------------------------------------------------------
  // Per-context queue counts and room
  // -------------------------------------------------------------------------
  logic [CONTEXTS-1:0][6:0] queued_q;
  logic [7:0]               queue_total;

  assign queue_total   = 8'(h2_count) + 8'(h2_write_q) + 8'(spill_pop) + 8'(spill_count_d);
  assign out_room_next = spill_count_d <= 4'd2 && queue_total <= 8'(QUEUE - IN_FLIGHT - 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_q      <= '0;
      queue_empty_q <= '1;
      out_room      <= 1'b0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        logic [6:0] queued;
        queued = queued_q[c]
               + 7'(spill_push[0] && out_ctx[0] == 2'(c))
               + 7'(spill_push[1] && out_ctx[1] == 2'(c))
               - 7'(take_head && head_ctx == 2'(c));
        queued_q[c]      <= queued;
        queue_empty_q[c] <= queued == '0;
      end
      out_room <= out_room_next;
    end
  end

  assign idle = !(rec_valid != '0 || spill_count_q != '0 || h2_write_q || h2_count != '0);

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

  assert property (@(posedge clk) disable iff (!checks_on)
    spill_count_q <= 4'(SPILL));
`endif

endmodule
