// ---------------------------------------------------------------------------
// ns_sync.sv: two-flop synchronizer for level signals
// ---------------------------------------------------------------------------
module ns_sync #(
  parameter int          WIDTH       = 1,
  parameter logic        RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] meta_q;
  logic [WIDTH-1:0] sync_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_q <= {WIDTH{RESET_VALUE}};
      sync_q <= {WIDTH{RESET_VALUE}};
    end else begin
      meta_q <= async_in;
      sync_q <= meta_q;
    end
  end

  assign sync_out = sync_q;

endmodule
