// ---------------------------------------------------------------------------
// ns_read_cdc.sv: APB read of clk-domain registers by handshake
// ---------------------------------------------------------------------------
module ns_read_cdc (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        start,
  input  logic [3:0]  start_index,
  input  logic        abort,
  output logic        done,
  output logic [31:0] value,

  input  logic        clk,
  input  logic        rst_n,
  output logic [3:0]  core_index,
  input  logic [31:0] core_value
);

  // -------------------------------------------------------------------------
  // pclk side
  // -------------------------------------------------------------------------
  // A new request is raised only once the previous acknowledge has been seen
  // low. The synchronizer is left out of presetn and keeps sampling, so the
  // first request after a presetn also waits for the core side to drop an
  // acknowledge it still holds.
  logic       wanted_q;
  logic       request_q;
  logic [3:0] index_q;
  logic       ack_sync;
  logic       ack_q;

  ns_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (ack_q),
    .sync_out (ack_sync)
  );

  assign done = wanted_q && request_q && ack_sync && !abort;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      wanted_q  <= 1'b0;
      request_q <= 1'b0;
      index_q   <= '0;
    end else if (start) begin
      wanted_q <= 1'b1;
      index_q  <= start_index;
    end else if (abort || done) begin
      wanted_q  <= 1'b0;
      request_q <= 1'b0;
    end else if (wanted_q && !request_q && !ack_sync) begin
      request_q <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // clk side
  // -------------------------------------------------------------------------
  logic        request_sync;
  logic [31:0] hold_q;

  ns_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else if (request_sync && !ack_q) begin
      ack_q <= 1'b1;
    end else if (!request_sync) begin
      ack_q <= 1'b0;
    end
  end

  // The holding register has no reset, because a reset could change it
  // while the pclk side samples it under a raised acknowledge.
  always_ff @(posedge clk) begin
    if (request_sync && !ack_q) begin
      hold_q <= core_value;
    end
  end

  assign core_index = index_q;
  assign value      = hold_q;

endmodule
