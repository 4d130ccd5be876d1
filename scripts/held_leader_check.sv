// ---------------------------------------------------------------------------
// held_leader_check.sv: formal check of a lane's held leader bits
// ---------------------------------------------------------------------------
module ns_lane_leader_check #(
  parameter int ENTRY = 0,
  parameter int BIT   = 2
) (
  input logic             clk,
  input logic             rst_n,
  input logic             node_valid,
  input logic [4:0]       node_count,
  input logic [4:0]       issued,
  input logic             mul_valid,
  input logic             mul_last,
  input logic             cmp_valid,
  input logic             cmp_last,
  input logic [3:0]       held_count,
  input logic [15:0]      top_beat,
  input logic             out_valid,
  input logic             out_marker,
  input logic [4:0]       out_position,
  input logic             finish,
  input logic             emit,
  input logic [15:0][3:0] held_leader
);

  logic       started    = 1'b0;
  logic       reset_seen = 1'b0;
  logic [5:0] in_flight;

  // Reset first
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_comb
    if (!started)
      assume (!rst_n);

  assign in_flight = 6'(held_count) + 6'(mul_valid) + 6'(cmp_valid);

  always_comb begin
    if (reset_seen) begin
      // Bit read by the emission
      // The emission is the only reader of held_leader outside its own hold
      // path, so a register bit held at 0 changes no output exactly when
      // this assertion holds.
      if (!finish && emit && !out_marker && out_position[3:0] + 4'd1 == 4'(ENTRY))
        assert (!held_leader[ENTRY][BIT]);

      // Picks in flight
      if (node_valid) begin
        assert (node_count <= 5'd16);
        assert (issued <= node_count);
        assert (in_flight == 6'(issued));
      end else begin
        assert (!mul_valid && !cmp_valid && held_count == 4'd0);
      end
      if (mul_valid)
        assert (mul_last == (issued == node_count));
      if (cmp_valid)
        assert (cmp_last == (5'(held_count) + 5'd1 == node_count));

      // Beat mask within the held entries
      assert ((top_beat >> held_count) == 16'd0);

      // Entry 0 before its first pick
      // held_leader has no reset, so entry 0 may hold a 1 from power-up
      // until the first pick after the reset writes it.
      if (ENTRY == 0 && held_leader[0][BIT])
        assert (held_count == 4'd0 && !(out_valid && !out_marker));
    end
  end

endmodule

`ifndef LEADER_ENTRY
  `define LEADER_ENTRY 0
`endif
`ifndef LEADER_BIT
  `define LEADER_BIT 2
`endif

bind ns_lane ns_lane_leader_check #(.ENTRY(`LEADER_ENTRY), .BIT(`LEADER_BIT)) u_leader_check (.*);
