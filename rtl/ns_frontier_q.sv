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

  logic [ADDR_W-1:0]        write_ptr_q;
  logic [ADDR_W-1:0]        read_ptr_q;
  logic [ADDR_W:0]          mem_count_q;
  logic                     read_q;
  logic [1:0][WIDTH-1:0]    head_q;
  logic [1:0]               head_count_q;

  logic                     write;
  logic                     pop;

  function automatic logic [ADDR_W-1:0] next_ptr(input logic [ADDR_W-1:0] ptr);
    next_ptr = (ptr == ADDR_W'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // -------------------------------------------------------------------------
  // Memory side
  // -------------------------------------------------------------------------
  // A read is started only when the head buffer is sure to have room for its
  // data, so the regfile output never needs to hold a word.
  assign wr_ready  = mem_count_q != (ADDR_W + 1)'(DEPTH);
  assign write     = wr_valid && wr_ready;
  assign pop       = rd_pop && rd_valid;
  assign mem_ren   = mem_count_q != '0
                  && (3'(head_count_q) + 3'(read_q) - 3'(pop)) <= 3'd1;
  assign mem_wen   = write;
  assign mem_waddr = write_ptr_q;
  assign mem_wdata = wr_data;
  assign mem_raddr = read_ptr_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      mem_count_q <= '0;
      read_q      <= 1'b0;
    end else begin
      if (write) begin
        write_ptr_q <= next_ptr(write_ptr_q);
      end
      if (mem_ren) begin
        read_ptr_q <= next_ptr(read_ptr_q);
      end
      mem_count_q <= mem_count_q + (ADDR_W + 1)'(write) - (ADDR_W + 1)'(mem_ren);
      read_q      <= mem_ren;
    end
  end

  // -------------------------------------------------------------------------
  // Head buffer
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head_q       <= '0;
      head_count_q <= '0;
    end else begin
      case ({pop, read_q})
        2'b01: begin
          head_q[head_count_q[0]] <= mem_rdata;
          head_count_q            <= head_count_q + 2'd1;
        end
        2'b10: begin
          head_q[0]    <= head_q[1];
          head_count_q <= head_count_q - 2'd1;
        end
        2'b11: begin
          if (head_count_q == 2'd2) begin
            head_q[0] <= head_q[1];
            head_q[1] <= mem_rdata;
          end else begin
            head_q[0] <= mem_rdata;
          end
        end
        default: ;
      endcase
    end
  end

  assign rd_valid = head_count_q != '0;
  assign rd_data  = head_q[0];
  assign count    = mem_count_q + (ADDR_W + 1)'(head_count_q) + (ADDR_W + 1)'(read_q);

endmodule
