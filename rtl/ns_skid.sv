// ---------------------------------------------------------------------------
// ns_skid.sv: two-entry skid buffer for port edge registers
// ---------------------------------------------------------------------------
module ns_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             hold,
  input  logic             in_valid,
  output logic             in_ready,
  output logic             in_ready_next,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             empty
);

  logic             ready_q;
  logic             main_valid_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] main_data_n;
  logic [WIDTH-1:0] skid_data_n;
  logic             in_take;
  logic             main_free;
  logic             skid_valid_next;

  assign in_take   = in_valid && ready_q;
  assign main_free = !main_valid_q || out_ready;

  // Next occupancy
  always_comb begin
    if (main_free) begin
      skid_valid_next = 1'b0;
    end else begin
      skid_valid_next = skid_valid_q || in_take;
    end
  end

  // The ready flop is low in reset and while hold is set, so the port takes
  // no transfer until the logic behind it runs.
  assign in_ready_next = !skid_valid_next && !hold;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q      <= in_ready_next;
      skid_valid_q <= skid_valid_next;
      if (main_free) begin
        main_valid_q <= skid_valid_q || in_take;
      end
    end
  end

  // Data
  // The data flops carry no reset because every consumer qualifies them
  // with the valid flags above. They hold the complement, which the kit's
  // inverting flop outputs turn back into the true value without inverters.
  always_ff @(posedge clk) begin
    if (main_free) begin
      main_data_n <= skid_valid_q ? skid_data_n : ~in_data;
    end
    if (!skid_valid_q) begin
      skid_data_n <= ~in_data;
    end
  end

  assign in_ready  = ready_q;
  assign out_valid = main_valid_q;
  assign out_data  = ~main_data_n;
  assign empty     = !main_valid_q && !skid_valid_q;

endmodule
