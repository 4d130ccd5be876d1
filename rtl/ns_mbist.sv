// ---------------------------------------------------------------------------
// ns_mbist.sv: March C- memory BIST for the tile macros
// ---------------------------------------------------------------------------
module ns_mbist
  import ns_pkg::MACROS;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     start,
  output logic                     busy,
  output logic                     done,
  output logic [MACROS-1:0]        pass,
  output logic                     clear,

  output logic                     test_active,
  output logic [MACROS-1:0]        test_ce,
  output logic                     test_we,
  output logic [7:0]               test_addr,
  output logic                     test_even,
  output logic                     test_odd,
  input  logic [MACROS-1:0][63:0]  test_rdata
);

  // -------------------------------------------------------------------------
  // Macro geometry, in macro index order
  // -------------------------------------------------------------------------
  localparam int DEPTH [MACROS] = '{256, 256, 256, 256, 128, 128, 128, 128, 64, 64};
  localparam int WIDTH [MACROS] = '{ 64,  32,  34,  34,  64,  64,  64,  64, 64, 64};

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  // -------------------------------------------------------------------------
  // Sequencer
  // -------------------------------------------------------------------------
  logic       running_q;
  logic       active_q;
  logic       done_q;
  logic       clear_q;
  logic [1:0] drain_q;
  logic       background_q;
  logic [2:0] element_q;
  logic       phase_q;
  logic [7:0] address_q;

  logic       op_write;
  logic       op_value;
  logic       element_end;
  logic       address_end;
  logic       down;
  logic       next_down;

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  always_comb begin
    op_write = 1'b0;
    op_value = 1'b0;
    unique case (element_q)
      3'd0: begin
        op_write = 1'b1;
        op_value = 1'b0;
      end
      3'd1, 3'd3: begin
        op_write = phase_q;
        op_value = phase_q;
      end
      3'd2, 3'd4: begin
        op_write = phase_q;
        op_value = !phase_q;
      end
      default: begin
        op_write = 1'b0;
        op_value = 1'b0;
      end
    endcase
  end

  assign element_end = (element_q == 3'd0) || (element_q == LAST_ELEMENT) || phase_q;
  assign down        = (element_q == 3'd3) || (element_q == 3'd4);
  assign next_down   = (element_q == 3'd2) || (element_q == 3'd3);
  assign address_end = down ? (address_q == 8'd0) : (address_q == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q    <= 1'b0;
      background_q <= 1'b0;
      element_q    <= 3'd0;
      phase_q      <= 1'b0;
      address_q    <= 8'd0;
    end else if (start && !active_q) begin
      running_q    <= 1'b1;
      background_q <= 1'b0;
      element_q    <= 3'd0;
      phase_q      <= 1'b0;
      address_q    <= 8'd0;
    end else if (running_q) begin
      if (!element_end) begin
        phase_q <= 1'b1;
      end else begin
        phase_q <= 1'b0;
        if (!address_end) begin
          address_q <= down ? address_q - 8'd1 : address_q + 8'd1;
        end else begin
          address_q <= next_down ? 8'd255 : 8'd0;
          if (element_q == LAST_ELEMENT) begin
            element_q    <= 3'd0;
            background_q <= 1'b1;
            running_q    <= !background_q;
          end else begin
            element_q <= element_q + 3'd1;
          end
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Run state and drain
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      done_q   <= 1'b0;
      clear_q  <= 1'b0;
      drain_q  <= 2'd0;
    end else begin
      clear_q <= 1'b0;
      if (start && !active_q) begin
        active_q <= 1'b1;
        done_q   <= 1'b0;
        drain_q  <= 2'd0;
      end else if (active_q && !running_q) begin
        if (drain_q == DRAIN_CYCLES) begin
          active_q <= 1'b0;
          done_q   <= 1'b1;
          clear_q  <= 1'b1;
        end else begin
          drain_q <= drain_q + 2'd1;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Issue registers
  // -------------------------------------------------------------------------
  // Data is carried as one bit for even and one for odd bit positions, and the
  // tile replicates the pair to each macro's width. Background 1 is a
  // checkerboard that also inverts on odd addresses.
  logic       issue_even;
  logic       issue_odd;

  assign issue_even = op_value ^ (background_q && !address_q[0]);
  assign issue_odd  = op_value ^ (background_q &&  address_q[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_ce   <= '0;
      test_we   <= 1'b0;
      test_addr <= 8'd0;
      test_even <= 1'b0;
      test_odd  <= 1'b0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        test_ce[m] <= running_q && (32'(address_q) < DEPTH[m]);
      end
      test_we   <= op_write;
      test_addr <= address_q;
      test_even <= issue_even;
      test_odd  <= issue_odd;
    end
  end

  // -------------------------------------------------------------------------
  // Compare
  // -------------------------------------------------------------------------
  logic [MACROS-1:0] check_q;
  logic              expect_even_q;
  logic              expect_odd_q;
  logic [MACROS-1:0] fail_q;
  logic [63:0]       expected;
  logic [MACROS-1:0] mismatch;

  assign expected = {32{expect_odd_q, expect_even_q}};

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      mismatch[m] = check_q[m] && |((test_rdata[m] ^ expected) & ({64{1'b1}} >> (64 - WIDTH[m])));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q       <= '0;
      expect_even_q <= 1'b0;
      expect_odd_q  <= 1'b0;
      fail_q        <= '0;
    end else begin
      check_q       <= test_ce & {MACROS{!test_we}};
      expect_even_q <= test_even;
      expect_odd_q  <= test_odd;
      if (start && !active_q) begin
        fail_q <= '0;
      end else begin
        fail_q <= fail_q | mismatch;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------
  assign busy        = active_q;
  assign done        = done_q;
  assign pass        = ~fail_q;
  assign clear       = clear_q;
  assign test_active = active_q;

endmodule
