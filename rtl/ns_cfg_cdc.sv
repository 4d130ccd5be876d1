// ---------------------------------------------------------------------------
// ns_cfg_cdc.sv: configuration request crossing from pclk to clk
// ---------------------------------------------------------------------------
module ns_cfg_cdc (
  input  logic pclk,
  input  logic presetn,
  input  logic request_set,
  input  logic core_reset,
  output logic request_pending,

  input  logic clk,
  input  logic rst_n,
  output logic request,
  input  logic ack
);

  // -------------------------------------------------------------------------
  // pclk side
  // -------------------------------------------------------------------------
  // The acknowledge synchronizer resets to the busy value, so after a presetn
  // the request stays pending until the core's acknowledge is seen low. A
  // request that the core has taken thus always finishes on stable staging
  // data. A core reset cancels the request instead.
  logic request_q;
  logic ack_sync;

  ns_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      request_q <= 1'b0;
    end else if (request_set) begin
      request_q <= 1'b1;
    end else if (ack_sync || core_reset) begin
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
