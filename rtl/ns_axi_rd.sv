// ---------------------------------------------------------------------------
// ns_axi_rd.sv: memory read port with in-order response steering
// ---------------------------------------------------------------------------
module ns_axi_rd
  import ns_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 miss_valid,
  output logic                 miss_ready,
  input  logic [34:0]          miss_addr,
  input  logic [7:0]           miss_index,

  input  logic                 beat_valid,
  output logic                 beat_ready,
  input  logic [34:0]          beat_base,
  input  logic [21:0]          beat_offset,
  input  logic [ROW_W-1:0]     beat_row,

  output logic                 mem_arvalid,
  input  logic                 mem_arready,
  output logic [ADDR_W-1:0]    mem_araddr,
  output logic [7:0]           mem_arlen,
  input  logic                 mem_rvalid,
  output logic                 mem_rready,
  input  logic [BEAT_W-1:0]    mem_rdata,
  input  logic [1:0]           mem_rresp,
  input  logic                 mem_rlast,

  output logic                 fill_valid,
  output logic [7:0]           fill_index,
  output logic                 fill_error,
  output logic                 row_fill_valid,
  output logic [ROW_W-1:0]     row_fill_row,
  output logic                 row_fill_error,
  output logic [BEAT_W-1:0]    fill_data,

  output logic                 resp_error,
  output logic                 idle
);

  localparam int TAGS       = 64;
  localparam int BEATS      = 8;
  localparam int BEAT_PTR_W = $clog2(BEATS);
  localparam int BEAT_CNT_W = BEAT_PTR_W + 1;

  // -------------------------------------------------------------------------
  // Request holding registers
  // -------------------------------------------------------------------------
  logic                        miss_held;
  logic [34:0]                 miss_held_addr;
  logic [7:0]                  miss_held_index;

  logic [BEATS-1:0][34:0]      beat_held_base;
  logic [BEATS-1:0][21:0]      beat_held_offset;
  logic [BEATS-1:0][ROW_W-1:0] beat_held_row;
  logic [BEAT_PTR_W-1:0]       beat_head;
  logic [BEAT_PTR_W-1:0]       beat_tail;
  logic [BEAT_CNT_W-1:0]       beat_count;

  // -------------------------------------------------------------------------
  // Address channel and tag FIFO
  // -------------------------------------------------------------------------
  logic                  ar_valid;
  logic [34:0]           ar_addr;
  logic                  skid_valid;
  logic [34:0]           skid_addr;

  logic [TAGS-1:0][8:0]  tags;
  logic [5:0]            tag_head;
  logic [5:0]            tag_tail;
  logic [6:0]            tag_count;

  // -------------------------------------------------------------------------
  // Arbiter
  // -------------------------------------------------------------------------
  // Cache misses go first. A request is taken when the skid slot is free, so
  // the tag FIFO is written independently of ARREADY. Neighbor beats wait in
  // a queue, so fetch never waits for the address channel.
  logic        issue;
  logic        issue_miss;
  logic [34:0] issue_addr;
  logic [8:0]  issue_tag;
  logic        ar_pop;
  logic        tag_pop;

  assign miss_ready = !miss_held || (!skid_valid && tag_count != 7'(TAGS));
  assign beat_ready = !beat_count[BEAT_CNT_W-1];

  assign issue      = !skid_valid && tag_count != 7'(TAGS) && (miss_held || beat_count != '0);
  assign issue_miss = miss_held;
  assign issue_addr = issue_miss ? miss_held_addr
                                 : beat_held_base[beat_head] + 35'(beat_held_offset[beat_head]);
  assign issue_tag  = issue_miss ? {1'b1, miss_held_index} : {2'b00, beat_held_row[beat_head]};

  assign ar_pop  = ar_valid && mem_arready;
  assign tag_pop = mem_rvalid && mem_rready && tag_count != 7'd0;

  // -------------------------------------------------------------------------
  // Request registers
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_held  <= 1'b0;
      beat_head  <= '0;
      beat_tail  <= '0;
      beat_count <= '0;
    end else begin
      if (miss_valid && miss_ready)
        miss_held <= 1'b1;
      else if (issue && issue_miss)
        miss_held <= 1'b0;

      if (beat_valid && beat_ready)
        beat_tail <= beat_tail + BEAT_PTR_W'(1);
      if (issue && !issue_miss)
        beat_head <= beat_head + BEAT_PTR_W'(1);
      beat_count <= beat_count + BEAT_CNT_W'(beat_valid && beat_ready)
                  - BEAT_CNT_W'(issue && !issue_miss);
    end
  end

  always_ff @(posedge clk) begin
    if (miss_valid && miss_ready) begin
      miss_held_addr  <= miss_addr;
      miss_held_index <= miss_index;
    end
    if (beat_valid && beat_ready) begin
      beat_held_base[beat_tail]   <= beat_base;
      beat_held_offset[beat_tail] <= beat_offset;
      beat_held_row[beat_tail]    <= beat_row;
    end
  end

  // -------------------------------------------------------------------------
  // AR output and skid
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!ar_valid || ar_pop) begin
      ar_valid   <= skid_valid || issue;
      skid_valid <= 1'b0;
    end else if (issue) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!ar_valid || ar_pop)
      ar_addr <= skid_valid ? skid_addr : issue_addr;
    if (issue)
      skid_addr <= issue_addr;
  end

  assign mem_arvalid = ar_valid;
  assign mem_araddr  = {ar_addr, 5'd0};
  assign mem_arlen   = 8'd0;

  // -------------------------------------------------------------------------
  // Tag FIFO
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_head  <= 6'd0;
      tag_tail  <= 6'd0;
      tag_count <= 7'd0;
    end else begin
      if (issue)
        tag_tail <= tag_tail + 6'd1;
      if (tag_pop)
        tag_head <= tag_head + 6'd1;
      tag_count <= tag_count + 7'(issue) - 7'(tag_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      tags[tag_tail] <= issue_tag;
  end

  // -------------------------------------------------------------------------
  // Read data steering
  // -------------------------------------------------------------------------
  logic [8:0] head_tag;
  logic       beat_error;

  assign head_tag   = tags[tag_head];
  assign beat_error = mem_rresp != 2'b00 || !mem_rlast;

  assign fill_valid     = tag_pop && head_tag[8];
  assign fill_index     = head_tag[7:0];
  assign fill_error     = beat_error;
  assign row_fill_valid = tag_pop && !head_tag[8];
  assign row_fill_row   = head_tag[ROW_W-1:0];
  assign row_fill_error = beat_error;
  assign fill_data      = mem_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_rready <= 1'b0;
      resp_error <= 1'b0;
    end else begin
      mem_rready <= 1'b1;
      resp_error <= mem_rvalid && mem_rready && beat_error;
    end
  end

  assign idle = tag_count == 7'd0 && !miss_held && beat_count == '0 && !ar_valid && !skid_valid;

endmodule
