// ---------------------------------------------------------------------------
// ns_reset_ctrl.sv: reset synchronizers and the reset pipeline
// ---------------------------------------------------------------------------
module ns_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       presetn,
  input  logic       scan_mode,

  output logic [5:0] port_enable,
  output logic       core_rst_sync_n,
  output logic       spine_rst_n,
  output logic       tile_rst_n,
  output logic       core_up,
  output logic       apb_rst_n
);

  // -------------------------------------------------------------------------
  // clk domain
  // -------------------------------------------------------------------------
  logic       rst_sync_n;
  logic [1:0] pipe_q;
  logic       up_q;

  ns_reset_sync u_clk_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (rst_sync_n)
  );

  // The spine leaves reset one cycle after the synchronizer and the tiles
  // one cycle after the spine.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pipe_q <= '0;
    end else begin
      pipe_q <= {pipe_q[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!pipe_q[0]) begin
      up_q <= 1'b0;
    end else begin
      up_q <= pipe_q[1];
    end
  end

  // The handshake outputs are gated with the asynchronously asserted output of
  // a synchronizer of their own, so they drop as rst_n falls even with clk
  // stopped. One synchronizer stands at each port group (seed, sample and the
  // four memory ports), because a single one could not reach every edge of the
  // die within the output budgets. A gate may release a cycle apart from the
  // core, while the edge registers behind it are still in reset.
  for (genvar group = 0; group < 6; group++) begin : g_port
    ns_reset_sync u_port_reset_sync (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_mode  (scan_mode),
      .sync_rst_n (port_enable[group])
    );
  end

  assign core_rst_sync_n = rst_sync_n;
  assign spine_rst_n = pipe_q[0];
  assign tile_rst_n  = pipe_q[1];
  assign core_up     = up_q;

  // -------------------------------------------------------------------------
  // pclk domain
  // -------------------------------------------------------------------------
  ns_reset_sync u_pclk_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .sync_rst_n (apb_rst_n)
  );

endmodule
