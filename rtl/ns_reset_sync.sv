// ---------------------------------------------------------------------------
// ns_reset_sync.sv: reset synchronizer, asynchronous assert
// ---------------------------------------------------------------------------
module ns_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic meta_q;
  logic sync_q;

  // Asynchronous reset flops
  // The synchronizers hold the design's only asynchronous-reset flops, which
  // stay off the scan chains. In scan mode the raw pin drives the reset
  // network instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  assign sync_rst_n = scan_mode ? rst_n : sync_q;

endmodule
