// ---------------------------------------------------------------------------
// ns_frontier_q.sv: FIFO on an external one-read one-write regfile
// ---------------------------------------------------------------------------
module ns_frontier_q #(
  parameter int DEPTH  = 64,
  parameter int WIDTH  = 64,
  parameter int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,

  input  logic              wr_valid,
  input  logic [WIDTH-1:0]  wr_data,
  output logic              wr_ready,

  output logic              rd_valid,
  output logic [WIDTH-1:0]  rd_data,
  input  logic              rd_pop,

  output logic [ADDR_W:0]   count,

  output logic              mem_wen,
  output logic [ADDR_W-1:0] mem_waddr,
  output logic [WIDTH-1:0]  mem_wdata,
  output logic              mem_ren,
  output logic [ADDR_W-1:0] mem_raddr,
  input  logic [WIDTH-1:0]  mem_rdata
);

  localparam int HEAD = 3;

  logic [ADDR_W-1:0]        write_ptr_q;
  logic [ADDR_W-1:0]        read_ptr_q;
  logic [ADDR_W:0]          mem_count_q;
  logic [ADDR_W:0]          count_q;
  logic                     read_q;
  logic [HEAD-1:0][WIDTH-1:0] head_n;
  logic [1:0]               head_count_q;

  logic                     write;
  logic                     pop;

  function automatic logic [ADDR_W-1:0] next_ptr(input logic [ADDR_W-1:0] ptr);
    next_ptr = (ptr == ADDR_W'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // -------------------------------------------------------------------------
  // Memory side
  // -------------------------------------------------------------------------
  // A read starts whenever the head buffer has room for its data even if
  // nothing is popped, so the read enable never waits for the consumer. The
  // third head entry keeps one word a cycle flowing under that rule.
  assign wr_ready  = mem_count_q != (ADDR_W + 1)'(DEPTH);
  assign write     = wr_valid && wr_ready;
  assign pop       = rd_pop && rd_valid;
  assign mem_ren   = mem_count_q != '0 && (3'(head_count_q) + 3'(read_q)) <= 3'(HEAD - 1);
  assign mem_wen   = write;
  assign mem_waddr = write_ptr_q;
  assign mem_wdata = wr_data;
  assign mem_raddr = read_ptr_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      mem_count_q <= '0;
      count_q     <= '0;
      read_q      <= 1'b0;
    end else begin
      if (write) begin
        write_ptr_q <= next_ptr(write_ptr_q);
      end
      if (mem_ren) begin
        read_ptr_q <= next_ptr(read_ptr_q);
      end
      mem_count_q <= mem_count_q + (ADDR_W + 1)'(write) - (ADDR_W + 1)'(mem_ren);
      count_q     <= count_q + (ADDR_W + 1)'(write) - (ADDR_W + 1)'(pop);
      read_q      <= mem_ren;
    end
  end

  // -------------------------------------------------------------------------
  // Head buffer
  // -------------------------------------------------------------------------
  logic [1:0] fill;

  assign fill = head_count_q - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head_count_q <= '0;
    end else begin
      head_count_q <= fill + 2'(read_q);
    end
  end

  // Entries beyond the count are never read, so the buffer has no reset.
  // Words are held inverted, so the inverting flop outputs give true data.
  logic [HEAD-1:0][WIDTH-1:0] head_next;

  assign head_next = {head_n[HEAD-1], head_n[HEAD-1:1]};

  always_ff @(posedge clk) begin
    for (int i = 0; i < HEAD; i++) begin
      if (read_q && fill == 2'(i)) begin
        head_n[i] <= ~mem_rdata;
      end else if (pop) begin
        head_n[i] <= head_next[i];
      end
    end
  end

  assign rd_valid = head_count_q != '0;
  assign rd_data  = ~head_n[0];
  assign count    = count_q;

`ifndef SYNTHESIS
  // Checks are armed only after the reset has been seen low in seven cycles,
  // because before that the flops of the reset pipeline may hold any value.
  logic [2:0] reset_seen_q;
  logic       checks_on;

  initial reset_seen_q = 3'd0;

  always @(posedge clk) begin
    if (!rst_n && reset_seen_q != 3'd7) begin
      reset_seen_q <= reset_seen_q + 3'd1;
    end
  end

  assign checks_on = reset_seen_q == 3'd7 && rst_n;

  assert property (@(posedge clk) disable iff (!checks_on || clear)
    count_q == mem_count_q + (ADDR_W + 1)'(head_count_q) + (ADDR_W + 1)'(read_q));
`endif

endmodule
