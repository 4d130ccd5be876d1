// ---------------------------------------------------------------------------
// ns_rec_packer.sv: tile records into 512-bit sample beats
// ---------------------------------------------------------------------------
module ns_rec_packer #(
  parameter int TILES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [TILES-1:0][1:0]   rec_valid,
  input  logic [TILES-1:0][127:0] rec_data,
  output logic [TILES-1:0]        rec_ready,

  output logic                    beat_valid,
  input  logic                    beat_ready,
  input  logic                    beat_ready_next,
  output logic [511:0]            beat_data,
  output logic                    beat_last,

  output logic                    empty
);

  // -------------------------------------------------------------------------
  // Sizes
  // -------------------------------------------------------------------------
  localparam int INPUTS     = 2 * TILES;
  localparam int ROW        = 8;
  localparam int ENTRIES    = 2 * ROW;
  localparam int IDLE_LIMIT = 15;
  localparam int RECORD_W   = ns_pkg::RECORD_W;

  // -------------------------------------------------------------------------
  // Arrivals
  // -------------------------------------------------------------------------
  // Tile records are written straight into the staging rows. The tiles drive
  // them from flops, and rec_ready leaves a flop here.
  logic [TILES-1:0]                ready_q;
  logic [INPUTS-1:0]               in_valid;
  logic [INPUTS-1:0]               in_end;
  logic [INPUTS-1:0][RECORD_W-1:0] in_data;
  logic [INPUTS-1:0][3:0]          rank;
  logic [3:0]                      arrivals;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      for (int s = 0; s < 2; s++) begin
        in_valid[2*t+s] = rec_valid[t][s] && ready_q[t];
        in_data[2*t+s]  = rec_data[t][64*s +: 64];
        in_end[2*t+s]   = in_valid[2*t+s] && in_data[2*t+s][63:61] == ns_pkg::KIND_EOB;
      end
    end
  end

  // Rank of each record among this cycle's arrivals, tile 0 first. A tile
  // sends its second record only with its first.
  always_comb begin
    logic [3:0] sum;
    sum = '0;
    for (int t = 0; t < TILES; t++) begin
      rank[2*t]   = sum;
      rank[2*t+1] = sum + 4'd1;
      sum         = sum + 4'(in_valid[2*t]) + 4'(in_valid[2*t+1]);
    end
    arrivals = sum;
  end

  // -------------------------------------------------------------------------
  // Staging rows
  // -------------------------------------------------------------------------
  // Two rows of eight records. Records fill the head row, then the tail row.
  // Once the head row is complete (full, holding an end-of-batch record, or
  // timed out) it waits for the output buffer and new records go to the tail
  // row. In the cycle the head row leaves, records may spill over into it.
  logic [ENTRIES-1:0][RECORD_W-1:0] entry_q;
  logic [1:0][3:0]                  fill_q;
  logic [1:0]                       end_q;
  logic                             head_q;
  logic                             complete_q;
  logic                             target_q;
  logic [3:0]                       base_q;
  logic [3:0]                       room_q;
  logic                             timeout_q;
  logic [3:0]                       idle_q;

  logic                             pop;
  logic                             target_row;
  logic [3:0]                       target_fill;
  logic [3:0]                       room_in_target;
  logic [4:0]                       total;
  logic                             full;
  logic                             spill;
  logic                             head_waits;
  logic [INPUTS-1:0]                in_target;

  assign pop = complete_q && beat_ready;

  // Completion of the head row, the target row, its free room and the append
  // base (entry after the last record of the target row, wrapping into the
  // other row when it is full) are kept in registers, because the entry
  // selects hang on them. The next state is written in terms of the fill of the target
  // row plus this cycle's records, so that little logic follows the tiles.
  assign target_row     = target_q;
  assign target_fill    = fill_q[target_row];
  assign room_in_target = room_q;
  assign total          = 5'(target_fill) + 5'(arrivals);
  assign full           = total >= 5'(ROW);
  assign spill          = total > 5'(ROW);
  assign head_waits     = complete_q && !pop;

  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      in_target[i] = rank[i] < room_in_target;
    end
  end

  // Next row state
  logic [1:0][3:0] fill_next;
  logic [1:0]      end_next;
  logic            head_next;
  logic            timeout_next;
  logic [3:0]      idle_next;
  logic            target_complete;
  logic            complete_next;
  logic            target_next;
  logic [3:0]      base_next;
  logic [3:0]      room_next;

  // Rows are written whole: a write through the row index reads the other row
  // back, which netlist tools take for a combinational loop.
  logic [3:0] fill_target;
  logic [3:0] fill_other;
  logic       end_target;
  logic       end_other;

  always_comb begin
    fill_target = full ? 4'(ROW) : total[3:0];
    fill_other  = spill ? 4'(total - 5'(ROW)) : (pop ? 4'd0 : fill_q[!target_row]);
    end_target  = end_q[target_row] || |(in_end & in_target);
    end_other   = (end_q[!target_row] && !pop) || |(in_end & ~in_target);

    fill_next[0] = target_row ? fill_other : fill_target;
    fill_next[1] = target_row ? fill_target : fill_other;
    end_next[0]  = target_row ? end_other : end_target;
    end_next[1]  = target_row ? end_target : end_other;
  end

  // Partial beat timeout
  always_comb begin
    timeout_next = timeout_q;
    idle_next    = '0;
    if (pop) begin
      timeout_next = 1'b0;
    end else if (!complete_q && fill_q[head_q] != 4'd0 && arrivals == 4'd0) begin
      if (idle_q == 4'(IDLE_LIMIT)) begin
        timeout_next = 1'b1;
      end else begin
        idle_next = idle_q + 4'd1;
      end
    end
  end

  // The target row is, or after a leaving beat becomes, the head row, unless
  // the head row still waits for the output buffer.
  assign target_complete = full || end_next[target_row] || (!complete_q && timeout_next);
  assign head_next       = head_q ^ pop;
  assign complete_next   = head_waits || target_complete;
  assign target_next     = head_waits ? target_row : target_row ^ target_complete;
  assign base_next       = (!head_waits && target_complete && !full)
                           ? {!target_row, 3'd0}
                           : {target_row ^ total[3], total[2:0]};

  always_comb begin
    if (head_waits) begin
      room_next = full ? 4'd0 : 4'(ROW) - total[3:0];
    end else if (target_complete) begin
      room_next = spill ? 4'(5'(2 * ROW) - total) : 4'(ROW);
    end else begin
      room_next = 4'(ROW) - total[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q     <= '0;
      end_q      <= '0;
      head_q     <= 1'b0;
      complete_q <= 1'b0;
      target_q   <= 1'b0;
      base_q     <= '0;
      room_q     <= 4'(ROW);
      timeout_q  <= 1'b0;
      idle_q     <= '0;
    end else begin
      fill_q     <= fill_next;
      end_q      <= end_next;
      head_q     <= head_next;
      complete_q <= complete_next;
      target_q   <= target_next;
      base_q     <= base_next;
      room_q     <= room_next;
      timeout_q  <= timeout_next;
      idle_q     <= idle_next;
    end
  end

  // Entry writes
  // Each entry compares its distance from the append base, known early from
  // flops, with the record ranks, so only the rank sum follows the tiles.
  logic [ENTRIES-1:0][3:0] offset;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      offset[e] = 4'(e) - base_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int i = 0; i < INPUTS; i++) begin
        if (in_valid[i] && rank[i] == offset[e]) begin
          entry_q[e] <= in_data[i];
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Beat out
  // -------------------------------------------------------------------------
  // Entries past the fill of the head row leave as null records.
  always_comb begin
    for (int j = 0; j < ROW; j++) begin
      if (4'(j) < fill_q[head_q]) begin
        beat_data[64*j +: 64] = entry_q[{head_q, 3'(j)}];
      end else begin
        beat_data[64*j +: 64] = '0;
      end
    end
  end

  assign beat_valid = complete_q;
  assign beat_last  = end_q[head_q];

  // -------------------------------------------------------------------------
  // Tile grants
  // -------------------------------------------------------------------------
  // Records granted now are written at the edge after next, into the rows as
  // they will be after the next edge, and each granted tile can bring two.
  // If the head row is then complete and the output buffer has said it will
  // take it, the records can spill over into the leaving row and every tile
  // is granted. That case is merged last, to keep sample_tready off the
  // arithmetic.
  logic [4:0]               room;
  logic [2:0]               grant_count;
  logic [$clog2(TILES)-1:0] rotate_q;
  logic [TILES-1:0]         grant;

  // Room is what the tail row will have left after the next edge
  always_comb begin
    if (head_waits) begin
      room = 5'(ROW) - total;
    end else if (full) begin
      room = 5'(2 * ROW) - total;
    end else begin
      room = 5'(ROW);
    end
    if (room >= 5'(2 * TILES)) begin
      grant_count = 3'(TILES);
    end else begin
      grant_count = room[3:1];
    end
  end

  // Rotating window of granted tiles
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      grant[t] = 3'((t - int'(rotate_q) + TILES) % TILES) < grant_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q  <= '0;
      rotate_q <= '0;
    end else begin
      ready_q  <= (complete_next && beat_ready_next) ? '1 : grant;
      rotate_q <= rotate_q + 1'b1;
    end
  end

  assign rec_ready = ready_q;
  assign empty     = fill_q == '0;

endmodule
