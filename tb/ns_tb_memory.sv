// ---------------------------------------------------------------------------
// ns_tb_memory.sv: AXI4 read slave holding the bench graph
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
module ns_tb_memory #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  input  int           ar_stall_percent,
  input  int           r_stall_percent,
  input  int           error_percent,
  input  logic         freeze
);
  import ns_tb_pkg::*;

  localparam int LATENCY = 40;

  longint      cycle;
  logic [39:0] pending_address[$];
  longint      pending_due[$];
  logic [31:0] random_state;

  int          requests;
  int          beats;
  int          errors_injected;
  int          protocol_errors;

  // Accepted reads by beat address, and the failing beats already failed here
  int          beat_reads[longint unsigned];
  bit          failed_beats[longint unsigned];

  logic        ar_held;
  logic [39:0] ar_held_address;
  logic [7:0]  ar_held_length;

  // Requests before the first reset are answered but not judged
  bit          armed;

  always @(posedge rst_n)
    armed = 1'b1;

  function automatic int percent_draw();
    random_state = xs(random_state);
    return int'(random_state % 100);
  endfunction

  initial begin
    random_state    = stream_start($sformatf("memory %0d", PORT));
    cycle           = 0;
    requests        = 0;
    beats           = 0;
    errors_injected = 0;
    protocol_errors = 0;
    armed           = 1'b0;
    ar_held         = 1'b0;
    arready         = 1'b0;
    rvalid          = 1'b0;
    rdata           = '0;
    rresp           = 2'b00;
    rlast           = 1'b1;
  end

  function automatic int reads_of(logic [39:0] address);
    if (beat_reads.exists(longint'(address)))
      return beat_reads[longint'(address)];
    return 0;
  endfunction

  task automatic protocol_error(string text);
    if (!armed)
      return;
    protocol_errors++;
    $display("%0t ERROR mem%0d %s", $time, PORT, text);
  endtask

  // Slave outputs drop with ARESETn, not at the next edge, and no request survives it
  always @(negedge rst_n) begin
    arready <= 1'b0;
    rvalid  <= 1'b0;
    ar_held <= 1'b0;
    pending_address.delete();
    pending_due.delete();
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      pending_address.delete();
      pending_due.delete();
      arready  <= 1'b0;
      rvalid   <= 1'b0;
      ar_held  <= 1'b0;
    end else begin

      // Request channel
      if (ar_held && !(arvalid && arready) && (!arvalid || araddr != ar_held_address || arlen != ar_held_length))
        protocol_error("ARVALID dropped or request changed while waiting for ARREADY");
      ar_held         <= arvalid && !arready;
      ar_held_address <= araddr;
      ar_held_length  <= arlen;
      if (arvalid && arready) begin
        if (arlen != 8'd0)
          protocol_error($sformatf("ARLEN %0d, expected 0", arlen));
        if (araddr[4:0] != 5'd0)
          protocol_error($sformatf("ARADDR %h not beat aligned", araddr));
        pending_address.push_back(araddr);
        pending_due.push_back(cycle + LATENCY);
        requests++;
        if (beat_reads.exists(longint'(araddr)))
          beat_reads[longint'(araddr)]++;
        else
          beat_reads[longint'(araddr)] = 1;
      end
      arready <= !freeze && (percent_draw() >= ar_stall_percent);

      // Read data channel
      if (!rvalid || rready) begin
        if (rvalid)
          beats++;
        rvalid <= 1'b0;
        if (pending_address.size() > 0 && pending_due[0] <= cycle && !freeze &&
            percent_draw() >= r_stall_percent) begin
          rvalid <= 1'b1;
          rdata  <= memory_beat(pending_address[0]);
          rresp  <= 2'b00;
          rlast  <= 1'b1;
          if (failing_beats.exists(longint'(pending_address[0])) &&
              !failed_beats.exists(longint'(pending_address[0]))) begin
            failed_beats[longint'(pending_address[0])] = 1'b1;
            errors_injected++;
            rresp <= 2'b10;
          end else if (error_percent > 0 && percent_draw() < error_percent) begin
            errors_injected++;
            random_state = xs(random_state);
            rdata <= {8{random_state}};
            if (random_state[0])
              rresp <= 2'b10;
            else
              rlast <= 1'b0;
          end
          void'(pending_address.pop_front());
          void'(pending_due.pop_front());
        end
      end
    end
  end

endmodule
