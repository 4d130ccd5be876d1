// ---------------------------------------------------------------------------
// ns_work_sched.sv: batch slots, contexts and node scheduling
// ---------------------------------------------------------------------------
module ns_work_sched
  import ns_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [4:0]                          cfg_f1,
  input  logic [2:0]                          cfg_batch_max,

  input  logic                                seed_valid,
  output logic                                seed_ready,
  input  logic [NODE_W-1:0]                   seed_node,
  input  logic [BATCH_W-1:0]                  seed_batch,
  input  logic                                seed_last,
  input  logic                                seed_close,
  output logic                                batch_ready,

  input  logic                                h1_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // The reserved bits of the queue entry are not read.
  input  hop1_t                               h1_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                h1_pop,

  output logic                                req_valid,
  input  logic                                req_ready,
  output logic [NODE_W-1:0]                   req_node,
  output logic [1:0]                          req_slot,
  output logic [1:0]                          req_hop,
  output logic [INDEX_W-1:0]                  req_parent,
  output logic                                req_runahead,
  input  logic [1:0]                          ra_node_done,

  output logic                                sp_valid,
  input  logic                                sp_ready,
  output logic [NODE_W-1:0]                   sp_node,
  output logic [1:0]                          sp_slot,
  output logic [1:0]                          sp_pos,

  output logic [SLOTS-1:0][1:0]               slot_state,
  output logic [SLOTS-1:0][1:0]               slot_ctx,
  output logic [SLOTS-1:0]                    slot_pick_ok,
  output logic [SLOTS-1:0][BATCH_W-1:0]       slot_batch,

  output logic [CONTEXTS-1:0]                 ctx_valid,
  output logic [CONTEXTS-1:0][1:0]            ctx_slot,
  output logic [CONTEXTS-1:0][BATCH_W-1:0]    ctx_batch,
  output logic [CONTEXTS-1:0]                 ctx_closed,
  output logic [CONTEXTS-1:0][2:0]            ctx_seed_count,
  input  logic                                ctx_done,
  input  logic [1:0]                          ctx_done_id,

  output logic                                idle
);

  // -------------------------------------------------------------------------
  // Slot and context state
  // -------------------------------------------------------------------------
  logic [SLOTS-1:0][1:0]                      state;
  logic [SLOTS-1:0][1:0]                      slot_context;
  logic [SLOTS-1:0][BATCH_W-1:0]              batch;
  logic [SLOTS-1:0][2:0]                      seed_count;
  logic [SLOTS-1:0]                           closed;
  logic [SLOTS-1:0][2:0]                      tokens_sent;
  logic [SLOTS-1:0][2:0]                      seeds_expanded;
  logic [SLOTS-1:0][MAX_SEEDS-1:0][NODE_W-1:0] seeds;

  logic                                       open_valid;
  logic                                       req_hop2;
  logic [1:0]                                 open_slot;

  logic [2:0]                                 runahead_nodes;
  logic [1:0]                                 runahead_owner;

  logic [CONTEXTS-1:0]                        ctx_busy;
  logic [CONTEXTS-1:0][1:0]                   ctx_owner;
  logic [CONTEXTS-1:0][6:0]                   popped;
  logic [6:0]                                 reservation;

  // -------------------------------------------------------------------------
  // Slot search
  // -------------------------------------------------------------------------
  logic       free_found;
  logic [1:0] free_slot;
  logic       runahead_found;
  logic [1:0] runahead_slot;

  always_comb begin
    free_found     = 1'b0;
    free_slot      = 2'd0;
    runahead_found = 1'b0;
    runahead_slot  = 2'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (state[s] == SLOT_FREE) begin
        free_found = 1'b1;
        free_slot  = 2'(s);
      end
      if (state[s] == SLOT_RUNAHEAD) begin
        runahead_found = 1'b1;
        runahead_slot  = 2'(s);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Activation
  // -------------------------------------------------------------------------
  // The hop-1 queue space still promised to a context is S_max f1 less what
  // has been popped for it, and a batch activates only if its own S_max f1
  // fits beside the promises of every busy context.
  logic [CONTEXTS-1:0][6:0] promised;
  logic [8:0]               promised_total;
  logic                     ctx_free_found;
  logic [1:0]               ctx_free_id;
  logic                     activate;

  always_comb begin
    promised_total = 9'(reservation);
    for (int c = 0; c < CONTEXTS; c++) begin
      promised[c]    = ctx_busy[c] ? reservation - popped[c] : 7'd0;
      promised_total = promised_total + 9'(promised[c]);
    end
  end

  always_comb begin
    ctx_free_found = 1'b0;
    ctx_free_id    = 2'd0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (!ctx_busy[c]) begin
        ctx_free_found = 1'b1;
        ctx_free_id    = 2'(c);
      end
    end
  end

  assign activate = runahead_found && ctx_free_found && promised_total <= 9'd64;

  // -------------------------------------------------------------------------
  // Seed input
  // -------------------------------------------------------------------------
  logic       seed_fire;
  logic [1:0] seed_slot;
  logic       seed_new;

  assign seed_ready = open_valid || (free_found && !runahead_found);
  assign seed_fire  = seed_valid && seed_ready;
  assign seed_slot  = open_valid ? open_slot : free_slot;
  assign seed_new   = seed_fire && !open_valid && !seed_close;

  // -------------------------------------------------------------------------
  // Node requests
  // -------------------------------------------------------------------------
  // Priority: hop-1 queue, seeds of active batches, seeds of the run-ahead
  // batch. A run-ahead batch that activates this cycle waits one cycle, so
  // its seeds are sent as active ones. Run-ahead nodes share one pick FIFO,
  // so a new run-ahead batch starts only when every run-ahead node of an
  // earlier batch has written its node end, which keeps batches apart there.
  logic       req_load;
  logic       active_seed_found;
  logic [1:0] active_seed_slot;
  logic       runahead_seed;
  logic       seed_expand;
  logic [1:0] expand_slot;

  always_comb begin
    active_seed_found = 1'b0;
    active_seed_slot  = 2'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (state[s] == SLOT_ACTIVE && seeds_expanded[s] != seed_count[s]) begin
        active_seed_found = 1'b1;
        active_seed_slot  = 2'(s);
      end
    end
  end

  assign req_load      = !req_valid || req_ready;
  assign runahead_seed = runahead_found && !activate
                      && seeds_expanded[runahead_slot] != seed_count[runahead_slot]
                      && (runahead_nodes == 3'd0 || runahead_owner == runahead_slot);
  assign h1_pop        = req_load && h1_valid;
  assign seed_expand   = req_load && !h1_valid && (active_seed_found || runahead_seed);
  assign expand_slot   = active_seed_found ? active_seed_slot : runahead_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      req_valid <= 1'b0;
    else if (req_load)
      req_valid <= h1_valid || active_seed_found || runahead_seed;
  end

  always_ff @(posedge clk) begin
    if (h1_pop) begin
      req_node     <= h1_entry.node;
      req_slot     <= h1_entry.slot;
      req_hop2     <= 1'b1;
      req_parent   <= h1_entry.frontier;
      req_runahead <= 1'b0;
    end else if (seed_expand) begin
      req_node     <= seeds[expand_slot][seeds_expanded[expand_slot][1:0]];
      req_slot     <= expand_slot;
      req_hop2     <= 1'b0;
      req_parent   <= INDEX_W'(seeds_expanded[expand_slot]);
      req_runahead <= !active_seed_found;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      runahead_nodes <= 3'd0;
      runahead_owner <= 2'd0;
    end else begin
      if (seed_expand && !active_seed_found)
        runahead_owner <= expand_slot;
      runahead_nodes <= runahead_nodes + 3'(seed_expand && !active_seed_found)
                      - 3'(ra_node_done[0]) - 3'(ra_node_done[1]);
    end
  end

  assign req_hop = req_hop2 ? 2'd2 : 2'd1;

  // -------------------------------------------------------------------------
  // Seed probe tokens
  // -------------------------------------------------------------------------
  logic       sp_load;
  logic       token_found;
  logic [1:0] token_slot;

  always_comb begin
    token_found = 1'b0;
    token_slot  = 2'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (state[s] == SLOT_ACTIVE && tokens_sent[s] != seed_count[s]) begin
        token_found = 1'b1;
        token_slot  = 2'(s);
      end
    end
  end

  assign sp_load = (!sp_valid || sp_ready) && token_found;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sp_valid <= 1'b0;
    else if (!sp_valid || sp_ready)
      sp_valid <= token_found;
  end

  always_ff @(posedge clk) begin
    if (sp_load) begin
      sp_node <= seeds[token_slot][tokens_sent[token_slot][1:0]];
      sp_slot <= token_slot;
      sp_pos  <= tokens_sent[token_slot][1:0];
    end
  end

  // -------------------------------------------------------------------------
  // Slot registers
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= '0;
      open_valid <= 1'b0;
      open_slot  <= 2'd0;
    end else begin
      if (seed_fire) begin
        open_valid <= !seed_last;
        open_slot  <= seed_slot;
        if (!open_valid && seed_close)
          open_valid <= 1'b0;
      end

      if (seed_new)
        state[free_slot] <= SLOT_RUNAHEAD;
      if (activate)
        state[runahead_slot] <= SLOT_ACTIVE;
      for (int c = 0; c < CONTEXTS; c++)
        if (ctx_done && ctx_done_id == 2'(c))
          state[ctx_owner[c]] <= SLOT_FREE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_count     <= '0;
      closed         <= '0;
      tokens_sent    <= '0;
      seeds_expanded <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (seed_fire && open_valid && open_slot == 2'(s)) begin
          closed[s] <= seed_last;
          if (!seed_close)
            seed_count[s] <= seed_count[s] + 3'd1;
        end
      end
      if (seed_new) begin
        seed_count[free_slot]     <= 3'd1;
        closed[free_slot]         <= seed_last;
        tokens_sent[free_slot]    <= 3'd0;
        seeds_expanded[free_slot] <= 3'd0;
      end

      if (sp_load)
        tokens_sent[token_slot] <= tokens_sent[token_slot] + 3'd1;

      if (seed_expand)
        seeds_expanded[expand_slot] <= seeds_expanded[expand_slot] + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++)
      if (seed_fire && !seed_close && seed_slot == 2'(s))
        seeds[s][open_valid ? seed_count[s][1:0] : 2'd0] <= seed_node;
  end

  // Batch numbers are read only for slots in use, so they have no reset.
  always_ff @(posedge clk) begin
    if (seed_new)
      batch[free_slot] <= seed_batch;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_context <= '0;
    else if (activate)
      slot_context[runahead_slot] <= ctx_free_id;
  end

  // -------------------------------------------------------------------------
  // Context registers
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_busy    <= '0;
      ctx_owner   <= '0;
      popped      <= '0;
      reservation <= 7'd0;
      batch_ready <= 1'b0;
    end else begin
      reservation <= 7'(cfg_batch_max * cfg_f1);
      batch_ready <= free_found && !runahead_found;

      for (int c = 0; c < CONTEXTS; c++) begin
        if (activate && ctx_free_id == 2'(c)) begin
          ctx_busy[c]  <= 1'b1;
          ctx_owner[c] <= runahead_slot;
          popped[c]    <= 7'd0;
        end
        if (ctx_done && ctx_done_id == 2'(c))
          ctx_busy[c] <= 1'b0;
        if (h1_pop && h1_entry.ctx == 2'(c))
          popped[c] <= popped[c] + 7'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_state[s]    = state[s];
      slot_ctx[s]      = slot_context[s];
      slot_batch[s]    = batch[s];
      slot_pick_ok[s]  = state[s] == SLOT_ACTIVE && tokens_sent[s] == seed_count[s]
                      && !(sp_valid && sp_slot == 2'(s));
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      ctx_valid[c]      = ctx_busy[c];
      ctx_slot[c]       = ctx_owner[c];
      ctx_batch[c]      = batch[0];
      ctx_closed[c]     = closed[0];
      ctx_seed_count[c] = seed_count[0];
      for (int s = 1; s < SLOTS; s++) begin
        if (ctx_owner[c] == 2'(s)) begin
          ctx_batch[c]      = batch[s];
          ctx_closed[c]     = closed[s];
          ctx_seed_count[c] = seed_count[s];
        end
      end
    end
  end

  assign idle = state == '0 && !open_valid && !req_valid && !sp_valid;

endmodule
