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
  input  logic [1:0]                 out_ctx,
  output logic                       out_room,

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

  // Queued records carry their context in reserved bit 42, cleared on the way out
  localparam int CTX_BIT    = 42;
  localparam int SPILL      = 8;
  localparam int QUEUE      = 64;
  // Dedup can still deliver ten records after out_room falls
  localparam int IN_FLIGHT  = 10;

  // -------------------------------------------------------------------------
  // Spill buffer ahead of the hop-2 queue
  // -------------------------------------------------------------------------
  // The regfile takes one write a cycle while dedup can hand over two, so
  // spilled records wait here first.
  logic [SPILL-1:0][RECORD_W-1:0] spill_q;
  logic [2:0]                     spill_write_q;
  logic [2:0]                     spill_read_q;
  logic [3:0]                     spill_count_q;
  logic [1:0]                     spill_push;
  logic [1:0][RECORD_W-1:0]       spill_data;
  logic                           spill_pop;
  logic [3:0]                     spill_count_d;

  // -------------------------------------------------------------------------
  // Routing
  // -------------------------------------------------------------------------
  logic [CONTEXTS-1:0][6:0]       queued_q;
  logic                           load;
  logic [1:0]                     slot_valid;
  logic [1:0][RECORD_W-1:0]       slot_data;
  logic [RECORD_W-1:0]            head_record;

  always_comb begin
    int slot;
    logic [CONTEXTS-1:0] held_back;

    load        = !rec_valid[0] || rec_ready;
    head_record = h2_rd_data;
    head_record[CTX_BIT] = 1'b0;

    slot_valid = '0;
    slot_data  = '0;
    spill_push = '0;
    spill_data = '0;
    h2_rd_pop  = 1'b0;
    held_back  = '0;
    slot = 0;

    if (load && h2_rd_valid) begin
      slot_valid[0] = 1'b1;
      slot_data[0]  = head_record;
      h2_rd_pop     = 1'b1;
      slot = 1;
    end

    for (int i = 0; i < 2; i++) begin
      if (out_valid[i]) begin
        if (load && slot < 2 && queued_q[out_ctx[i]] == '0 && !held_back[out_ctx[i]]) begin
          slot_valid[slot] = 1'b1;
          slot_data[slot]  = out_rec[i];
          slot = slot + 1;
        end else begin
          spill_push[i] = 1'b1;
          spill_data[i] = out_rec[i];
          spill_data[i][CTX_BIT] = out_ctx[i];
          held_back[out_ctx[i]] = 1'b1;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Output slots
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= '0;
      rec_data  <= '0;
    end else if (load) begin
      rec_valid <= slot_valid;
      rec_data  <= slot_data;
    end
  end

  // -------------------------------------------------------------------------
  // Spill buffer
  // -------------------------------------------------------------------------
  logic [RECORD_W-1:0] spill_head;

  assign spill_head    = spill_q[spill_read_q];
  assign spill_pop     = spill_count_q != '0 && h2_count < 7'(QUEUE);
  assign h2_wr_valid   = spill_pop;
  assign h2_wr_data    = spill_head;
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
    case (spill_push)
      2'b01: spill_q[spill_write_q] <= spill_data[0];
      2'b10: spill_q[spill_write_q] <= spill_data[1];
      2'b11: begin
        spill_q[spill_write_q]        <= spill_data[0];
        spill_q[spill_write_q + 3'd1] <= spill_data[1];
      end
      default: ;
    endcase
  end

  // -------------------------------------------------------------------------
  // Per-context queue counts and room
  // -------------------------------------------------------------------------
  logic [7:0] queue_total;

  assign queue_total = 8'(h2_count) + 8'(spill_count_d);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_q <= '0;
      out_room <= 1'b0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        queued_q[c] <= queued_q[c]
                     + 7'(spill_push[0] && out_ctx[0] == 1'(c))
                     + 7'(spill_push[1] && out_ctx[1] == 1'(c))
                     - 7'(h2_rd_pop && h2_rd_data[CTX_BIT] == 1'(c));
      end
      out_room <= spill_count_d <= 4'd2 && queue_total <= 8'(QUEUE - IN_FLIGHT - 2);
    end
  end

  assign idle = !(rec_valid != '0 || spill_count_q != '0 || h2_count != '0);

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n)
    spill_count_q <= 4'(SPILL));
`endif

endmodule
