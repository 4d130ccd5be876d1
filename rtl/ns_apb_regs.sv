// ---------------------------------------------------------------------------
// ns_apb_regs.sv: APB register file and staging registers
// ---------------------------------------------------------------------------
module ns_apb_regs (
  input  logic        pclk,
  input  logic        presetn,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        stage_enable,
  output logic [4:0]  stage_f1,
  output logic [4:0]  stage_f2,
  output logic [31:0] stage_seed,
  output logic [39:5] stage_rowptr_base,
  output logic [39:5] stage_col_base,
  output logic        stage_apply,
  output logic        stage_bist,

  output logic        request_set,
  input  logic        request_pending,
  input  logic        core_reset,

  output logic        read_start,
  output logic [3:0]  read_index,
  output logic        read_abort,
  input  logic        read_done,
  input  logic [31:0] read_value
);

  // -------------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------------
  localparam logic [31:0] ID_VALUE = 32'h4E53_0001;

  localparam logic [3:0] REG_ID          = 4'd0;
  localparam logic [3:0] REG_CTRL        = 4'd1;
  localparam logic [3:0] REG_FANOUT      = 4'd2;
  localparam logic [3:0] REG_SEED        = 4'd3;
  localparam logic [3:0] REG_ROWPTR_LO   = 4'd4;
  localparam logic [3:0] REG_ROWPTR_HI   = 4'd5;
  localparam logic [3:0] REG_COL_LO      = 4'd6;
  localparam logic [3:0] REG_COL_HI      = 4'd7;
  localparam logic [3:0] REG_STATUS      = 4'd8;
  localparam logic [3:0] REG_RESP_ERRORS = 4'd13;

  // -------------------------------------------------------------------------
  // Decode of the setup phase
  // -------------------------------------------------------------------------
  // Every decision is taken at the end of the setup phase, so that PREADY can
  // leave a flop and still give writes and ID reads no wait state. A setup
  // phase that fell while this side was still in reset is taken up in the
  // access phase instead, because the reset synchronizer releases two pclk
  // cycles after presetn and the transfer must still complete.
  logic       setup;
  logic       read_waiting_q;
  logic       pready_q;
  logic       mapped;
  logic [3:0] index;
  logic       staging;
  logic       command;
  logic [4:0] f1;
  logic [4:0] f2;
  logic [9:0] nodes_per_seed;
  logic       fanout_bad;
  logic       write_error;
  logic       write_accept;

  assign setup  = psel && (!penable || !(pready_q || read_waiting_q));
  assign index  = paddr[5:2];
  assign mapped = paddr[11:6] == '0 && paddr[1:0] == 2'b00 && index <= REG_RESP_ERRORS;

  assign staging = index >= REG_CTRL && index <= REG_COL_HI;
  assign command = index == REG_CTRL && (pwdata[1] || pwdata[2]);

  assign f1             = pwdata[4:0];
  assign f2             = pwdata[12:8];
  assign nodes_per_seed = 10'd1 + 10'(f1) + 10'(f1) * 10'(f2);
  assign fanout_bad     = f1 == 5'd0 || f1 > 5'd16 || f2 == 5'd0 || f2 > 5'd16
                          || nodes_per_seed > 10'd256;

  always_comb begin
    write_error = 1'b0;
    if (!mapped || !staging) begin
      write_error = 1'b1;
    end else if (request_pending) begin
      write_error = 1'b1;
    end else if (index == REG_FANOUT && fanout_bad) begin
      write_error = 1'b1;
    end else if (command && core_reset) begin
      write_error = 1'b1;
    end
  end

  assign write_accept = setup && pwrite && !write_error;

  // -------------------------------------------------------------------------
  // Staging registers
  // -------------------------------------------------------------------------
  // These have no reset, because a presetn must not change what the core may
  // still be about to capture. Software writes them before its first apply.
  always_ff @(posedge pclk) begin
    if (write_accept) begin
      case (index)
        REG_CTRL: begin
          stage_enable <= pwdata[0];
          if (command) begin
            stage_apply <= pwdata[1];
            stage_bist  <= pwdata[2];
          end
        end
        REG_FANOUT: begin
          stage_f1 <= f1;
          stage_f2 <= f2;
        end
        REG_SEED:      stage_seed               <= pwdata;
        REG_ROWPTR_LO: stage_rowptr_base[31:5]  <= pwdata[31:5];
        REG_ROWPTR_HI: stage_rowptr_base[39:32] <= pwdata[7:0];
        REG_COL_LO:    stage_col_base[31:5]     <= pwdata[31:5];
        REG_COL_HI:    stage_col_base[39:32]    <= pwdata[7:0];
        default: ;
      endcase
    end
  end

  assign request_set = write_accept && command;

  // -------------------------------------------------------------------------
  // Transfer completion
  // -------------------------------------------------------------------------
  logic        local_read;
  logic        core_read;
  logic        status_read;
  logic [3:0]  read_index_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  assign local_read  = setup && !pwrite && mapped && index == REG_ID;
  assign status_read = setup && !pwrite && mapped && index == REG_STATUS;
  assign core_read   = setup && !pwrite && mapped && index != REG_ID;

  // STATUS stays readable while the core is in reset, with only its pclk bits
  assign read_start = core_read && !core_reset;
  assign read_abort = read_waiting_q && core_reset;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      read_waiting_q <= 1'b0;
      read_index_q   <= '0;
      pready_q       <= 1'b0;
      pslverr_q      <= 1'b0;
      prdata_q       <= '0;
    end else begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;

      if (setup && pwrite) begin
        pready_q  <= 1'b1;
        pslverr_q <= write_error;
        prdata_q  <= '0;
      end else if (setup && (!mapped || local_read)) begin
        pready_q  <= 1'b1;
        pslverr_q <= !mapped;
        prdata_q  <= mapped ? ID_VALUE : 32'd0;
      end else if (status_read && core_reset) begin
        pready_q  <= 1'b1;
        prdata_q  <= {24'd0, 1'b0, 1'b1, 5'd0, request_pending};
      end else if (core_read && core_reset) begin
        pready_q  <= 1'b1;
        pslverr_q <= 1'b1;
        prdata_q  <= '0;
      end else if (read_start) begin
        read_waiting_q <= 1'b1;
        read_index_q   <= index;
      end else if (read_abort) begin
        read_waiting_q <= 1'b0;
        pready_q       <= 1'b1;
        pslverr_q      <= 1'b1;
        prdata_q       <= '0;
      end else if (read_waiting_q && read_done) begin
        read_waiting_q <= 1'b0;
        pready_q       <= 1'b1;
        prdata_q       <= read_value;
        if (read_index_q == REG_STATUS) begin
          prdata_q[0] <= request_pending;
        end
      end
    end
  end

  assign read_index = index;
  assign prdata     = prdata_q;
  assign pready     = pready_q;
  assign pslverr    = pslverr_q;

endmodule
