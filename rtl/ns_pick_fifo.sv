// ---------------------------------------------------------------------------
// ns_pick_fifo.sv: two-in two-out flop FIFO for pick items
// ---------------------------------------------------------------------------
module ns_pick_fifo
  import ns_pkg::*;
#(
  parameter int DEPTH      = 64,
  parameter bit SEEDS_ONLY = 1'b0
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

  // Entries alternate between two half-size banks, so the two refill reads
  // and the two write slots always fall in different banks and each needs
  // only a half-depth mux.
  localparam int HALF    = (DEPTH - 2) / 2;
  localparam int HALF_W  = $clog2(HALF);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // -------------------------------------------------------------------------
  // Stored forms
  // -------------------------------------------------------------------------
  // The hop is 1 or 2, last_use (picks) shares a bit with error (markers),
  // and a marker always ends its node.
  typedef struct packed {
    logic               marker;
    logic               node_end;
    logic [1:0]         slot;
    logic               hop2;
    logic [INDEX_W-1:0] parent;
    logic [ROW_W-1:0]   row;
    logic [2:0]         word;
    logic               flag;
  } entry_t;

  function automatic entry_t pack(input pick_t pick);
    pack.marker   = pick.marker;
    pack.node_end = pick.marker || pick.node_end;
    pack.slot     = pick.slot;
    pack.hop2     = pick.hop[1];
    pack.parent   = pick.parent;
    pack.row      = pick.row;
    pack.word     = pick.word;
    pack.flag     = pick.marker ? pick.error : pick.last_use;
  endfunction

  function automatic pick_t unpack(input entry_t entry);
    unpack.marker   = entry.marker;
    unpack.node_end = entry.node_end;
    unpack.slot     = entry.slot;
    unpack.hop      = {entry.hop2, !entry.hop2};
    unpack.parent   = entry.parent;
    unpack.row      = entry.row;
    unpack.word     = entry.word;
    unpack.last_use = !entry.marker && entry.flag;
    unpack.error    = entry.marker && entry.flag;
  endfunction

  // A FIFO that only takes the items of seeds (hop 1, parent = seed
  // position) stores two parent bits and no hop. The other FIFO stores no
  // marker bit: a hop-1 pick never has a parent above 3, so a marker is kept
  // as hop 1 with the top parent bit set, and its other fields are unused.
  localparam int SEED_W   = $clog2(MAX_SEEDS);
  localparam int STORED_W = SEEDS_ONLY ? $bits(entry_t) - 1 - (INDEX_W - SEED_W) : $bits(entry_t) - 1;

  typedef logic [STORED_W-1:0] stored_t;

  entry_t [1:0]             write_entry;
  stored_t [1:0]            write_stored;
  stored_t [1:0]            read_stored;
  entry_t [1:0]             read_entry;

  for (genvar l = 0; l < 2; l++) begin : g_form
    assign write_entry[l] = pack(wr_item[l]);
    if (SEEDS_ONLY) begin : g_seeds
      assign write_stored[l] = {write_entry[l].marker, write_entry[l].node_end, write_entry[l].slot,
                                write_entry[l].parent[SEED_W-1:0], write_entry[l].row, write_entry[l].word,
                                write_entry[l].flag};
      always_comb begin
        {read_entry[l].marker, read_entry[l].node_end, read_entry[l].slot, read_entry[l].parent[SEED_W-1:0],
         read_entry[l].row, read_entry[l].word, read_entry[l].flag} = read_stored[l];
        read_entry[l].parent[INDEX_W-1:SEED_W] = '0;
        read_entry[l].hop2 = 1'b0;
      end
    end else begin : g_all
      always_comb begin
        logic               hop2;
        logic [INDEX_W-1:0] parent;
        hop2   = write_entry[l].hop2 && !write_entry[l].marker;
        parent = write_entry[l].parent;
        if (write_entry[l].marker) begin
          parent[INDEX_W-1] = 1'b1;
        end
        write_stored[l] = {write_entry[l].node_end, write_entry[l].slot, hop2, parent, write_entry[l].row,
                           write_entry[l].word, write_entry[l].flag};
      end
      always_comb begin
        {read_entry[l].node_end, read_entry[l].slot, read_entry[l].hop2, read_entry[l].parent,
         read_entry[l].row, read_entry[l].word, read_entry[l].flag} = read_stored[l];
        read_entry[l].marker = !read_entry[l].hop2 && read_entry[l].parent[INDEX_W-1];
      end
    end
  end

  stored_t [1:0][HALF-1:0]  bank_q;
  logic [1:0][HALF_W-1:0]   write_index_q;
  logic [1:0][HALF_W-1:0]   read_index_q;
  logic                     write_bank_q;
  logic                     read_bank_q;
  logic [COUNT_W-1:0]       count_q;
  logic [COUNT_W-1:0]       stored_q;
  stored_t [1:0]            head_q;
  logic [1:0]               head_count_q;

  logic [1:0]               write_count;
  logic [1:0]               bank_write;
  stored_t [1:0]            bank_data;

  function automatic logic [HALF_W-1:0] next_index(input logic [HALF_W-1:0] index);
    next_index = (index == HALF_W'(HALF - 1)) ? '0 : index + 1'b1;
  endfunction

  // -------------------------------------------------------------------------
  // Write side
  // -------------------------------------------------------------------------
  // Steer the lanes to the banks first, so each entry sees one data source
  always_comb begin
    stored_t first;
    first       = wr_valid[0] ? write_stored[0] : write_stored[1];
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
        bank_data[k]  = write_stored[1];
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= '0;
      write_bank_q  <= 1'b0;
    end else if (write_count == 2'd2) begin
      write_index_q[0] <= next_index(write_index_q[0]);
      write_index_q[1] <= next_index(write_index_q[1]);
    end else if (write_count == 2'd1) begin
      write_index_q[write_bank_q] <= next_index(write_index_q[write_bank_q]);
      write_bank_q                <= !write_bank_q;
    end
  end

  // -------------------------------------------------------------------------
  // Heads
  // -------------------------------------------------------------------------
  // The two oldest entries wait in registers and are refilled from the banks
  // in the cycle they leave, so the pick decision starts from flops. The
  // banks hold the other DEPTH - 2 entries.
  stored_t [1:0]            bank_out;
  stored_t                  next_first;
  stored_t                  next_second;
  logic [1:0]               left;
  logic [1:0]               refill;

  assign bank_out[0] = bank_q[0][read_index_q[0]];
  assign bank_out[1] = bank_q[1][read_index_q[1]];
  assign next_first  = read_bank_q ? bank_out[1] : bank_out[0];
  assign next_second = read_bank_q ? bank_out[0] : bank_out[1];

  // Counts are formed for every number of leaving entries ahead of the
  // decision, which then only selects one.
  logic [2:0][COUNT_W-1:0]  stored_sum;
  logic [2:0][COUNT_W-1:0]  count_sum;
  logic [COUNT_W-1:0]       stored_next;
  logic [COUNT_W-1:0]       count_next;
  logic [COUNT_W-1:0]       free_next;
  logic [6:0]               free_limited;

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      stored_sum[n] = stored_q + COUNT_W'(write_count) - COUNT_W'(n);
      count_sum[n]  = count_q + COUNT_W'(write_count) - COUNT_W'(n);
    end
    case (refill)
      2'd2:    stored_next = stored_sum[2];
      2'd1:    stored_next = stored_sum[1];
      default: stored_next = stored_sum[0];
    endcase
    case (pop_count)
      2'd2:    count_next = count_sum[2];
      2'd1:    count_next = count_sum[1];
      default: count_next = count_sum[0];
    endcase
  end

  always_comb begin
    left = head_count_q - pop_count;
    case (left)
      2'd0:    refill = (stored_q >= COUNT_W'(2)) ? 2'd2 : 2'(stored_q);
      2'd1:    refill = 2'(stored_q != '0);
      default: refill = 2'd0;
    endcase
  end

  // Free space counts this cycle's pops only a cycle later, which keeps the
  // pick decision off the path to fetch. It saturates at 127 to keep the
  // port seven bits wide, at no cost because fetch writes at most two
  // entries a cycle.
  assign free_next = COUNT_W'(DEPTH) - count_q - COUNT_W'(write_count);

  if (COUNT_W > 7) begin : g_saturate
    assign free_limited = (free_next[COUNT_W-1:7] != '0) ? 7'd127 : free_next[6:0];
  end else begin : g_exact
    assign free_limited = 7'(free_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index_q <= '0;
      read_bank_q  <= 1'b0;
      head_count_q <= '0;
      stored_q     <= '0;
      count_q      <= '0;
      free         <= (DEPTH > 127) ? 7'd127 : 7'(DEPTH);
    end else begin
      if (refill == 2'd2) begin
        read_index_q[0] <= next_index(read_index_q[0]);
        read_index_q[1] <= next_index(read_index_q[1]);
      end else if (refill == 2'd1) begin
        read_index_q[read_bank_q] <= next_index(read_index_q[read_bank_q]);
        read_bank_q               <= !read_bank_q;
      end
      head_count_q <= left + refill;
      stored_q     <= stored_next;
      count_q      <= count_next;
      free         <= free_limited;
    end
  end

  // Heads beyond the count are never read, so they have no reset
  always_ff @(posedge clk) begin
    if (left == 2'd0) begin
      head_q[0] <= next_first;
      head_q[1] <= next_second;
    end else if (left == 2'd1) begin
      if (pop_count == 2'd1) begin
        head_q[0] <= head_q[1];
      end
      head_q[1] <= next_first;
    end
  end

  assign read_stored  = head_q;
  assign head_valid   = {head_count_q == 2'd2, head_count_q != '0};
  assign head_item[0] = unpack(read_entry[0]);
  assign head_item[1] = unpack(read_entry[1]);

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

  assert property (@(posedge clk) disable iff (!checks_on)
    7'(write_count) <= free && pop_count <= head_count_q);

  for (genvar l = 0; l < 2; l++) begin : g_form_check
    assert property (@(posedge clk) disable iff (!checks_on)
      wr_valid[l] && !wr_item[l].marker && wr_item[l].hop == 2'd1 |-> wr_item[l].parent < INDEX_W'(MAX_SEEDS));
  end

  for (genvar l = 0; l < 2; l++) begin : g_seed_check
    assert property (@(posedge clk) disable iff (!checks_on)
      SEEDS_ONLY && wr_valid[l] |-> !write_entry[l].hop2 && write_entry[l].parent < INDEX_W'(MAX_SEEDS));
  end
`endif

endmodule
