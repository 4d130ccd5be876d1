// ---------------------------------------------------------------------------
// ns_fetch.sv: lane emission merge and prefetch row allocation
// ---------------------------------------------------------------------------
module ns_fetch
  import ns_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [SLOTS-1:0][1:0]               slot_state,

  input  logic [LANES-1:0]                    em_valid,
  output logic [LANES-1:0]                    em_ready,
  input  logic [LANES-1:0]                    em_marker,
  input  logic [LANES-1:0]                    em_node_end,
  input  logic [LANES-1:0]                    em_error,
  input  logic [LANES-1:0]                    em_first,
  input  logic [LANES-1:0]                    em_last,
  input  logic [LANES-1:0]                    em_runahead,
  input  logic [LANES-1:0][1:0]               em_slot,
  input  logic [LANES-1:0][1:0]               em_hop,
  input  logic [LANES-1:0][INDEX_W-1:0]       em_parent,
  input  logic [LANES-1:0][34:0]              em_base,
  input  logic [LANES-1:0][DEGREE_W:0]        em_offset,
  input  logic [LANES-1:0][3:0]               em_index,
  input  logic [LANES-1:0][3:0]               em_leader,

  output logic                                beat_valid,
  input  logic                                beat_ready,
  output logic [34:0]                         beat_base,
  output logic [21:0]                         beat_offset,
  output logic [ROW_W-1:0]                    beat_row,

  input  logic                                row_fill_valid,
  input  logic [ROW_W-1:0]                    row_fill_row,
  input  logic                                row_fill_error,
  input  logic [BEAT_W-1:0]                   fill_data,

  output logic [3:0]                          pf_wen,
  output logic [3:0][ROW_W-1:0]               pf_waddr,
  output logic [3:0][63:0]                    pf_wdata,

  output logic [1:0]                          act_wr_valid,
  output pick_t [1:0]                         act_wr_item,
  input  logic [6:0]                          act_free,
  output logic [1:0]                          ra_wr_valid,
  output pick_t [1:0]                         ra_wr_item,
  input  logic [6:0]                          ra_free,
  output logic [1:0]                          ra_node_done,

  output logic [ROWS-1:0]                     row_valid,
  output logic [ROWS-1:0]                     row_error,
  input  logic [1:0]                          free_valid,
  input  logic [1:0][ROW_W-1:0]               free_row,

  output logic                                idle
);

  localparam int LANE_W = $clog2(LANES);

  // -------------------------------------------------------------------------
  // Row states
  // -------------------------------------------------------------------------
  // Two bits per row (used, filled): 00 free, 10 waiting for data, 11 data
  // valid, 01 response error.
  logic [ROWS-1:0] row_used;
  logic [ROWS-1:0] row_filled;
  logic [6:0]      runahead_rows;

  // -------------------------------------------------------------------------
  // Leader row table
  // -------------------------------------------------------------------------
  logic [LANES-1:0][MAX_FANOUT-1:0][ROW_W-1:0] leader_row;

  // -------------------------------------------------------------------------
  // Free row search
  // -------------------------------------------------------------------------
  // The lowest free row is searched a cycle ahead and held in free_first, so
  // the merge starts from a flop. A second search leaves out the row held
  // now, for the cycle that allocates it. A row that is freed becomes
  // available one cycle later than it could.
  localparam int GROUP   = 8;
  localparam int GROUPS  = ROWS / GROUP;
  localparam int GROUP_W = $clog2(GROUPS);

  function automatic logic [ROW_W:0] lowest(input logic [ROWS-1:0] free);
    logic [GROUPS-1:0]      group_free;
    logic [GROUPS-1:0][2:0] group_first;
    logic [GROUP_W-1:0]     first_group;

    for (int g = 0; g < GROUPS; g++) begin
      group_free[g]  = |free[g*GROUP +: GROUP];
      group_first[g] = 3'd0;
      for (int r = GROUP - 1; r >= 0; r--)
        if (free[g*GROUP + r])
          group_first[g] = 3'(r);
    end
    first_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--)
      if (group_free[g])
        first_group = GROUP_W'(g);
    return {|group_free, first_group, group_first[first_group]};
  endfunction

  logic [ROWS-1:0]  row_free;
  logic [ROWS-1:0]  row_free_other;
  logic [ROW_W:0]   search_any;
  logic [ROW_W:0]   search_other;
  logic             free_found;
  logic [ROW_W-1:0] free_first;
  logic             alloc;

  assign row_free       = ~(row_used | row_filled);
  assign row_free_other = row_free & ~(ROWS'(free_found) << free_first);
  assign search_any     = lowest(row_free);
  assign search_other   = lowest(row_free_other);

  always_ff @(posedge clk) begin
    if (!rst_n)
      free_found <= 1'b0;
    else
      free_found <= alloc ? search_other[ROW_W] : search_any[ROW_W];
  end

  always_ff @(posedge clk) begin
    free_first <= alloc ? search_other[ROW_W-1:0] : search_any[ROW_W-1:0];
  end

  // -------------------------------------------------------------------------
  // Lane classification
  // -------------------------------------------------------------------------
  // A node requested while its batch was run-ahead keeps all its items in
  // the run-ahead FIFO, even if the batch activates meanwhile.
  logic [LANES-1:0] needs_row;
  logic [LANES-1:0] runahead_alloc;
  logic [6:0]       act_space;
  logic [6:0]       ra_space;
  logic             alloc_ok;
  logic             runahead_ok;
  logic             runahead_present;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      needs_row[l]      = !em_marker[l] && em_first[l];
      runahead_alloc[l] = 1'b0;
      for (int s = 0; s < SLOTS; s++)
        if (em_slot[l] == 2'(s) && slot_state[s] == SLOT_RUNAHEAD)
          runahead_alloc[l] = 1'b1;
    end
    runahead_present = 1'b0;
    for (int s = 0; s < SLOTS; s++)
      if (slot_state[s] == SLOT_RUNAHEAD)
        runahead_present = 1'b1;
  end

  // Writes still in the output registers are not yet counted by the FIFOs.
  assign act_space   = act_free - 7'(act_wr_valid[0]) - 7'(act_wr_valid[1]);
  assign ra_space    = ra_free - 7'(ra_wr_valid[0]) - 7'(ra_wr_valid[1]);
  assign alloc_ok    = beat_ready && free_found;
  assign runahead_ok = runahead_rows < 7'd64;

  // -------------------------------------------------------------------------
  // Merge
  // -------------------------------------------------------------------------
  // Up to two lanes are taken per cycle, in round-robin order from turn. The
  // first is the first lane that could go alone, the second the next lane
  // that still fits beside it (FIFO space, one row allocation per cycle).
  logic [LANE_W-1:0]           turn;
  logic [LANES-1:0][LANES-1:0] ahead;
  logic [LANES-1:0]            single_ok;
  logic [LANES-1:0]            pair_space;
  logic [LANES-1:0]            first_take;
  logic                        first_runahead;
  logic                        first_alloc;
  logic [LANES-1:0]            after_first;
  logic [LANES-1:0]            second_ok;
  logic [LANES-1:0]            second_take;
  logic [LANES-1:0]            take;
  logic [LANES-1:0]            alloc_take;
  logic [LANE_W-1:0]           alloc_lane;

  // lane m comes ahead of lane l in this cycle's order
  always_comb begin
    for (int m = 0; m < LANES; m++)
      for (int l = 0; l < LANES; l++)
        ahead[m][l] = (m - int'(turn) + LANES) % LANES < (l - int'(turn) + LANES) % LANES;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      single_ok[l]  = em_valid[l]
                   && (em_runahead[l] ? ra_space != 7'd0 : act_space != 7'd0)
                   && (!needs_row[l] || (alloc_ok && (!runahead_alloc[l] || runahead_ok)));
      pair_space[l] = em_runahead[l] ? ra_space > 7'd1 : act_space > 7'd1;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      first_take[l] = single_ok[l];
      for (int m = 0; m < LANES; m++)
        if (ahead[m][l] && single_ok[m])
          first_take[l] = 1'b0;
    end
  end

  assign first_runahead = |(first_take & em_runahead);
  assign first_alloc    = |(first_take & needs_row);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      after_first[l] = 1'b0;
      for (int m = 0; m < LANES; m++)
        if (ahead[m][l] && first_take[m])
          after_first[l] = 1'b1;
      second_ok[l] = single_ok[l] && after_first[l]
                  && (em_runahead[l] != first_runahead || pair_space[l])
                  && !(needs_row[l] && first_alloc);
    end
    for (int l = 0; l < LANES; l++) begin
      second_take[l] = second_ok[l];
      for (int m = 0; m < LANES; m++)
        if (ahead[m][l] && second_ok[m])
          second_take[l] = 1'b0;
    end
  end

  assign take       = first_take | second_take;
  assign alloc_take = take & needs_row;
  assign alloc      = |alloc_take;
  assign em_ready   = take;

  always_comb begin
    alloc_lane = '0;
    for (int l = 0; l < LANES; l++)
      if (alloc_take[l])
        alloc_lane = LANE_W'(l);
  end

  // -------------------------------------------------------------------------
  // Pick items
  // -------------------------------------------------------------------------
  pick_t [LANES-1:0] item;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      item[l].marker   = em_marker[l];
      item[l].node_end = em_node_end[l];
      item[l].slot     = em_slot[l];
      item[l].hop      = em_hop[l];
      item[l].parent   = em_parent[l];
      item[l].row      = needs_row[l] ? free_first : leader_row[l][em_leader[l]];
      item[l].word     = em_offset[l][2:0];
      item[l].last_use = em_last[l] && !em_marker[l];
      item[l].error    = em_error[l] && em_marker[l];
    end
  end

  // The first taken item of a FIFO goes to its write port 0, a second to 1.
  logic [1:0][LANES-1:0] act_port;
  logic [1:0][LANES-1:0] ra_port;
  logic [1:0]            next_act_valid;
  logic [1:0]            next_ra_valid;
  pick_t                 next_act_item [2];
  pick_t                 next_ra_item [2];

  assign act_port[0] = first_runahead ? second_take & ~em_runahead : first_take;
  assign act_port[1] = first_runahead ? '0 : second_take & ~em_runahead;
  assign ra_port[0]  = first_runahead ? first_take : second_take & em_runahead;
  assign ra_port[1]  = first_runahead ? second_take & em_runahead : '0;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      next_act_valid[i] = |act_port[i];
      next_ra_valid[i]  = |ra_port[i];
      next_act_item[i]  = next_act_valid[i] ? '0 : item[0];
      next_ra_item[i]   = next_ra_valid[i] ? '0 : item[0];
      for (int l = 0; l < LANES; l++) begin
        if (act_port[i][l])
          next_act_item[i] = next_act_item[i] | item[l];
        if (ra_port[i][l])
          next_ra_item[i] = next_ra_item[i] | item[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_wr_valid <= '0;
      ra_wr_valid  <= '0;
      turn         <= '0;
    end else begin
      act_wr_valid <= next_act_valid;
      ra_wr_valid  <= next_ra_valid;
      turn         <= (turn == LANE_W'(LANES - 1)) ? '0 : turn + LANE_W'(1);
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++)
      ra_node_done[i] = ra_wr_valid[i] && ra_wr_item[i].node_end;
  end

  always_ff @(posedge clk) begin
    act_wr_item[0] <= next_act_item[0];
    act_wr_item[1] <= next_act_item[1];
    ra_wr_item[0]  <= next_ra_item[0];
    ra_wr_item[1]  <= next_ra_item[1];
  end

  // -------------------------------------------------------------------------
  // Beat request and leader rows
  // -------------------------------------------------------------------------
  assign beat_valid  = alloc;
  assign beat_base   = em_base[alloc_lane];
  assign beat_offset = em_offset[alloc_lane][DEGREE_W:3];
  assign beat_row    = free_first;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++)
      if (alloc_take[l])
        leader_row[l][em_index[l]] <= free_first;
  end

  // -------------------------------------------------------------------------
  // Row states
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_used   <= '0;
      row_filled <= '0;
    end else begin
      if (alloc)
        row_used[free_first] <= 1'b1;
      if (row_fill_valid) begin
        row_filled[row_fill_row] <= 1'b1;
        row_used[row_fill_row]   <= !row_fill_error;
      end
      for (int k = 0; k < 2; k++) begin
        if (free_valid[k]) begin
          row_used[free_row[k]]   <= 1'b0;
          row_filled[free_row[k]] <= 1'b0;
        end
      end
    end
  end

  assign row_valid = row_filled & row_used;
  assign row_error = row_filled & ~row_used;

  always_ff @(posedge clk) begin
    if (!rst_n)
      runahead_rows <= 7'd0;
    else if (!runahead_present)
      runahead_rows <= 7'd0;
    else if (|(alloc_take & runahead_alloc))
      runahead_rows <= runahead_rows + 7'd1;
  end

  // -------------------------------------------------------------------------
  // Prefetch writes
  // -------------------------------------------------------------------------
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pf_wen[b]   = row_fill_valid;
      pf_waddr[b] = row_fill_row;
      pf_wdata[b] = fill_data[64*b +: 64];
    end
  end

  assign idle = !(|row_used) && !(|row_filled) && act_wr_valid == '0 && ra_wr_valid == '0;

endmodule
