// ---------------------------------------------------------------------------
// ns_cfg_cdc.sv: configuration request crossing from pclk to clk
// ---------------------------------------------------------------------------
module ns_cfg_cdc (
  input  logic pclk,
  input  logic presetn,
  input  logic request_set,
  output logic request_pending,

  input  logic clk,
  input  logic rst_n,
  output logic request,
  input  logic ack
);

  // -------------------------------------------------------------------------
  // pclk side
  // -------------------------------------------------------------------------
  // The acknowledge synchronizer is left out of presetn and keeps sampling,
  // so after a presetn the request counts as pending for exactly as long as
  // the core still holds its acknowledge.
  logic request_q;
  logic ack_sync;

  ns_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      request_q <= 1'b0;
    end else if (request_set) begin
      request_q <= 1'b1;
    end else if (ack_sync) begin
      request_q <= 1'b0;
    end
  end

  assign request_pending = request_q || ack_sync;

  // -------------------------------------------------------------------------
  // clk side
  // -------------------------------------------------------------------------
  ns_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_q),
    .sync_out (request)
  );

endmodule
