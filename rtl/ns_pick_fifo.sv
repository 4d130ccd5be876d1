// ---------------------------------------------------------------------------
// ns_pick_fifo.sv: two-in two-out flop FIFO for pick items
// ---------------------------------------------------------------------------
module ns_pick_fifo
  import ns_pkg::*;
#(
  parameter int DEPTH = 64
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [1:0]    wr_valid,
  input  pick_t [1:0]   wr_item,
  output logic [6:0]    free,

  output logic [1:0]    head_valid,
  output pick_t [1:0]   head_item,
  input  logic [1:0]    pop_count
);

  // Entries alternate between two half-size banks, so the two heads and the
  // two write slots always fall in different banks and each needs only a
  // half-depth mux.
  localparam int HALF   = DEPTH / 2;
  localparam int HALF_W = $clog2(HALF);

  // Stored form drops two bits: the hop is 1 or 2, and last_use (picks)
  // shares a bit with error (markers).
  typedef struct packed {
    logic               marker;
    logic [1:0]         slot;
    logic               hop2;
    logic [INDEX_W-1:0] parent;
    logic [ROW_W-1:0]   row;
    logic [2:0]         word;
    logic               flag;
  } entry_t;

  function automatic entry_t pack(input pick_t pick);
    pack.marker = pick.marker;
    pack.slot   = pick.slot;
    pack.hop2   = pick.hop[1];
    pack.parent = pick.parent;
    pack.row    = pick.row;
    pack.word   = pick.word;
    pack.flag   = pick.marker ? pick.error : pick.last_use;
  endfunction

  function automatic pick_t unpack(input entry_t entry);
    unpack.marker   = entry.marker;
    unpack.slot     = entry.slot;
    unpack.hop      = {entry.hop2, !entry.hop2};
    unpack.parent   = entry.parent;
    unpack.row      = entry.row;
    unpack.word     = entry.word;
    unpack.last_use = !entry.marker && entry.flag;
    unpack.error    = entry.marker && entry.flag;
  endfunction

  entry_t [1:0][HALF-1:0]   bank_q;
  logic [1:0][HALF_W-1:0]   write_index_q;
  logic [1:0][HALF_W-1:0]   read_index_q;
  logic                     write_bank_q;
  logic                     read_bank_q;
  logic [6:0]               count_q;

  logic [1:0]               write_count;
  logic [1:0]               bank_write;
  entry_t [1:0]             bank_data;
  logic [6:0]               count_d;

  function automatic logic [HALF_W-1:0] next_index(input logic [HALF_W-1:0] index);
    next_index = (index == HALF_W'(HALF - 1)) ? '0 : index + 1'b1;
  endfunction

  // -------------------------------------------------------------------------
  // Write side
  // -------------------------------------------------------------------------
  // Steer the lanes to the banks first, so each entry sees one data source
  always_comb begin
    entry_t first;
    first       = pack(wr_valid[0] ? wr_item[0] : wr_item[1]);
    write_count = 2'(wr_valid[0]) + 2'(wr_valid[1]);
    bank_write  = '0;
    bank_data   = '0;
    for (int k = 0; k < 2; k++) begin
      if (write_count != '0 && write_bank_q == 1'(k)) begin
        bank_write[k] = 1'b1;
        bank_data[k]  = first;
      end
      if (write_count == 2'd2 && write_bank_q != 1'(k)) begin
        bank_write[k] = 1'b1;
        bank_data[k]  = pack(wr_item[1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (bank_write[k]) begin
        bank_q[k][write_index_q[k]] <= bank_data[k];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Pointers
  // -------------------------------------------------------------------------
  assign count_d = count_q + 7'(write_count) - 7'(pop_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q  <= '0;
      write_bank_q  <= 1'b0;
      read_bank_q   <= 1'b0;
      count_q       <= '0;
      free          <= 7'(DEPTH);
    end else begin
      if (write_count == 2'd2) begin
        write_index_q[0] <= next_index(write_index_q[0]);
        write_index_q[1] <= next_index(write_index_q[1]);
      end else if (write_count == 2'd1) begin
        write_index_q[write_bank_q] <= next_index(write_index_q[write_bank_q]);
        write_bank_q                <= !write_bank_q;
      end

      if (pop_count == 2'd2) begin
        read_index_q[0] <= next_index(read_index_q[0]);
        read_index_q[1] <= next_index(read_index_q[1]);
      end else if (pop_count == 2'd1) begin
        read_index_q[read_bank_q] <= next_index(read_index_q[read_bank_q]);
        read_bank_q               <= !read_bank_q;
      end

      count_q <= count_d;
      free    <= 7'(DEPTH) - count_d;
    end
  end

  // -------------------------------------------------------------------------
  // Heads
  // -------------------------------------------------------------------------
  pick_t [1:0] bank_head;

  assign bank_head[0] = unpack(bank_q[0][read_index_q[0]]);
  assign bank_head[1] = unpack(bank_q[1][read_index_q[1]]);
  assign head_valid   = {count_q >= 7'd2, count_q != '0};
  assign head_item[0] = read_bank_q ? bank_head[1] : bank_head[0];
  assign head_item[1] = read_bank_q ? bank_head[0] : bank_head[1];

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n)
    7'(write_count) <= free && 7'(pop_count) <= count_q);
`endif

endmodule
