// ---------------------------------------------------------------------------
// ns_tb_checker.sv: per-batch record checks against the reference
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
module ns_tb_checker (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         seed_tvalid,
  input  logic         seed_tready,
  input  logic [63:0]  seed_tdata,
  input  logic         seed_tlast,

  input  logic         sample_tvalid,
  input  logic         sample_tready,
  input  logic [511:0] sample_tdata,
  input  logic         sample_tlast,

  input  logic [3:0]   mem_arvalid,
  input  logic [3:0]   mem_arready,
  input  logic [159:0] mem_araddr
);
  import ns_tb_pkg::*;

  // Batches closer than this many beats may have shared a tile's dedup contexts
  localparam int OVERLAP_BEATS = 128;
  localparam int MESSAGE_LIMIT = 12;

  // -------------------------------------------------------------------------
  // Counters read by the tests
  // -------------------------------------------------------------------------
  int     failures;
  int     drain_requests;
  int     drain_served;
  longint beats;
  longint sample_records;
  longint batches_checked;
  longint batches_with_error;
  longint strict_nodes;
  longint tiles_known;
  int     eob_since_reset;
  int     accepted_seeds;
  int     completed_seeds;
  int     epoch;

  // -------------------------------------------------------------------------
  // Configuration versions
  // -------------------------------------------------------------------------
  config_t versions[$];
  int      applied_version;
  int      staged_version;
  int      close_allowance;

  // -------------------------------------------------------------------------
  // Open and finished batches
  // -------------------------------------------------------------------------
  bit          open_active[1024];
  longint      open_first_beat[1024];
  int          open_epoch[1024];
  int          open_version_low[1024];
  int          open_version_high[1024];
  logic [63:0] open_records[1024][$];
  longint      open_first_cycle[1024];
  int          open_list[$];
  int          open_count;

  int          done_batch[$];
  longint      done_first_cycle[$];
  longint      done_eob_cycle[$];
  int          done_tile[$];
  int          done_epoch[$];
  longint      done_first_beat[$];
  longint      done_eob_beat[$];
  int          done_version_low[$];
  int          done_version_high[$];
  int          done_start[$];
  int          done_length[$];
  bit          done_loose[$];
  logic [63:0] store[$];
  int          pending[$];

  // -------------------------------------------------------------------------
  // Memory reads per port, to tell which tile ran a batch
  // -------------------------------------------------------------------------
  // Read cycles by {port, beat address}
  longint      read_cycles[longint unsigned][$];
  longint      cycle;

  // -------------------------------------------------------------------------
  // Seed order across batches
  // -------------------------------------------------------------------------
  logic [32:0] seed_log[$];
  int          sequence_next;
  bit          sequence_ready[1024];
  logic [31:0] sequence_seeds[1024][$];
  int          sequence_limit[1024];

  // -------------------------------------------------------------------------
  // Directed expectations, by batch number
  // -------------------------------------------------------------------------
  string       expected_firsts[int];
  int          expected_collisions[int];
  int          expected_first_total[int];

  // -------------------------------------------------------------------------
  // Sample stream stability
  // -------------------------------------------------------------------------
  logic         stalled;
  logic [511:0] stalled_data;
  logic         stalled_last;

  // Outputs mean nothing before the first reset has acted
  bit           armed;

  always @(posedge rst_n)
    armed = 1'b1;

  initial begin
    failures           = 0;
    cycle              = 0;
    drain_requests     = 0;
    drain_served       = 0;
    beats              = 0;
    sample_records     = 0;
    batches_checked    = 0;
    batches_with_error = 0;
    strict_nodes       = 0;
    tiles_known        = 0;
    eob_since_reset    = 0;
    accepted_seeds     = 0;
    completed_seeds    = 0;
    epoch              = 0;
    open_count         = 0;
    sequence_next      = 0;
    close_allowance    = 0;
    stalled            = 1'b0;
    armed              = 1'b0;
    for (int b = 0; b < 1024; b++) begin
      open_active[b]    = 1'b0;
      sequence_ready[b] = 1'b0;
    end
    versions.push_back(default_config());
    applied_version = 0;
    staged_version  = 0;
  end

  function automatic void fail(string text);
    failures++;
    if (failures <= 40)
      $display("%0t ERROR checker: %s", $time, text);
  endfunction

  // -------------------------------------------------------------------------
  // Test interface
  // -------------------------------------------------------------------------
  function automatic void request_config(config_t c);
    versions.push_back(c);
    staged_version = versions.size() - 1;
    close_allowance++;
  endfunction

  function automatic void config_applied();
    applied_version = staged_version;
  endfunction

  function automatic void config_known(config_t c);
    versions.push_back(c);
    staged_version  = versions.size() - 1;
    applied_version = staged_version;
  endfunction

  function automatic void close_request();
    close_allowance++;
  endfunction

  // A first_total of -1 leaves the number of first-seen records unchecked
  function automatic void expect_batch(int batch, string firsts, int collisions, int first_total = -1);
    expected_firsts[batch]      = firsts;
    expected_collisions[batch]  = collisions;
    expected_first_total[batch] = first_total;
  endfunction

  function automatic bit quiet();
    return open_count == 0 && completed_seeds == accepted_seeds;
  endfunction

  // -------------------------------------------------------------------------
  // Multiset helpers
  // -------------------------------------------------------------------------
  function automatic string node_list(logic [31:0] nodes[$]);
    string text;
    text = "";
    foreach (nodes[k])
      text = {text, $sformatf(" %0h", nodes[k])};
    return text;
  endfunction

  // Exact: same multiset. Otherwise every received node must be among the expected ones.
  function automatic bit multiset_match(logic [31:0] expected[$], logic [31:0] received[$], bit exact);
    logic [31:0] left[$];
    int          found;
    left = expected;
    foreach (received[k]) begin
      found = -1;
      foreach (left[m])
        if (found < 0 && left[m] == received[k])
          found = m;
      if (found < 0)
        return 1'b0;
      left.delete(found);
    end
    return !exact || left.size() == 0;
  endfunction

  // -------------------------------------------------------------------------
  // Tile of a batch: the port that read the beats of its seeds' picks
  // -------------------------------------------------------------------------
  function automatic int tile_of(int s, config_t c);
    logic [63:0]     r;
    logic [63:0]     pointer;
    logic [39:0]     address;
    longint unsigned offsets[$];
    longint unsigned key;
    longint          times[$];
    int              votes[4];
    int              beats_needed;
    int              best;
    bit              hit;
    votes        = '{0, 0, 0, 0};
    beats_needed = 0;
    for (int k = done_start[s]; k < done_start[s] + done_length[s]; k++) begin
      r = store[k];
      if (rec_kind(r) != KIND_SEED)
        continue;
      pointer = rowptr_word(c.rowptr_base + {5'b0, rec_node(r), 3'b0});
      expansion_offsets(rec_node(r), 1, done_batch[s][9:0], int'(c.f1), c.seed, longint'(pointer[63:40]), offsets);
      foreach (offsets[m]) begin
        address = c.col_base + 40'((longint'(pointer[39:0]) + offsets[m]) * 4);
        address[4:0] = 5'b0;
        beats_needed++;
        for (int p = 0; p < 4; p++) begin
          key = {22'b0, 2'(p), address};
          hit = 1'b0;
          if (read_cycles.exists(key)) begin
            times = read_cycles[key];
            foreach (times[n])
              if (times[n] >= done_first_cycle[s] - 5000 && times[n] <= done_eob_cycle[s])
                hit = 1'b1;
          end
          if (hit)
            votes[p]++;
        end
      end
    end
    best = 0;
    for (int p = 1; p < 4; p++)
      if (votes[p] > votes[best])
        best = p;
    if (beats_needed == 0 || votes[best] * 2 <= beats_needed)
      return -1;
    for (int p = 0; p < 4; p++)
      if (p != best && votes[p] * 2 > beats_needed)
        return -1;
    return best;
  endfunction

  // -------------------------------------------------------------------------
  // Entries used by batches that may have shared a tile with batch s
  // -------------------------------------------------------------------------
  function automatic logic [511:0] neighbor_entries(int s);
    logic [511:0] used;
    used = '0;
    foreach (done_batch[t]) begin
      if (t == s || done_epoch[t] != done_epoch[s])
        continue;
      if (done_tile[s] >= 0 && done_tile[t] >= 0 && done_tile[s] != done_tile[t])
        continue;
      if (done_first_beat[t] > done_eob_beat[s] + OVERLAP_BEATS)
        continue;
      if (done_eob_beat[t] + OVERLAP_BEATS < done_first_beat[s])
        continue;
      for (int k = done_start[t]; k < done_start[t] + done_length[t]; k++)
        if (rec_kind(store[k]) != KIND_EOB)
          used[entry_of(rec_node(store[k]))] = 1'b1;
    end
    foreach (open_list[i]) begin
      if (open_epoch[open_list[i]] != done_epoch[s])
        continue;
      if (open_first_beat[open_list[i]] > done_eob_beat[s] + OVERLAP_BEATS)
        continue;
      for (int k = 0; k < open_records[open_list[i]].size(); k++)
        used[entry_of(rec_node(open_records[open_list[i]][k]))] = 1'b1;
    end
    return used;
  endfunction

  // -------------------------------------------------------------------------
  // One batch against one configuration
  // -------------------------------------------------------------------------
  function automatic int check_batch(int s, config_t c, logic [511:0] others, bit strict, ref string notes[$]);
    logic [9:0]  batch;
    logic [63:0] r;
    logic [63:0] eob;
    logic [31:0] node;
    logic [31:0] seeds[$];
    logic [31:0] frontier_nodes[$];
    logic [31:0] hop1_by_seed[4][$];
    logic [31:0] hop2_by_frontier[64][$];
    logic [31:0] expected[$];
    int          first_count[int unsigned];
    int          hop1_count[int unsigned];
    int          hop1_expanded[int unsigned];
    bit          hop1_first_expanded[int unsigned];
    bit          hop1_duplicate_seen[int unsigned];
    bit          duplicate_seen[int unsigned];
    logic [2:0]  stored_kind[int unsigned];
    int          nodes_with_duplicate;
    int          all_firsts;
    int          entry_firsts[int];
    logic [31:0] entry_owner[int];
    bit          entry_shared[int];
    int          errors;
    int          length;
    int          lower;
    int          upper;
    int          collisions;
    bit          error_flag;
    int          h;
    string       seen_firsts;

    errors               = 0;
    nodes_with_duplicate = 0;
    all_firsts           = 0;
    batch                = done_batch[s][9:0];
    length = done_length[s];
    eob    = store[done_start[s] + length - 1];

    // Record order and fields
    for (int i = 0; i < length - 1; i++) begin
      r    = store[done_start[s] + i];
      node = rec_node(r);
      if (rec_reserved(r) != 0) begin
        errors++;
        notes.push_back($sformatf("record %0d: reserved bits set (%h)", i, r));
      end
      case (rec_kind(r))
        KIND_SEED: begin
          if (rec_parent(r) != 6'(seeds.size()) || !rec_expanded(r) || rec_frontier(r) != 0) begin
            errors++;
            notes.push_back($sformatf("record %0d: seed %h has position %0d, expected %0d, or bad flags", i, node,
                                      rec_parent(r), seeds.size()));
          end
          if (seeds.size() < 4)
            seeds.push_back(node);
        end
        KIND_HOP1: begin
          if (int'(rec_parent(r)) >= seeds.size()) begin
            errors++;
            notes.push_back($sformatf("record %0d: hop-1 %h before its seed %0d", i, node, rec_parent(r)));
          end else begin
            hop1_by_seed[rec_parent(r)].push_back(node);
          end
          if (rec_expanded(r)) begin
            if (int'(rec_frontier(r)) != frontier_nodes.size()) begin
              errors++;
              notes.push_back($sformatf("record %0d: hop-1 %h frontier %0d, expected %0d", i, node,
                                        rec_frontier(r), frontier_nodes.size()));
            end
            frontier_nodes.push_back(node);
          end else if (rec_frontier(r) != 0) begin
            errors++;
            notes.push_back($sformatf("record %0d: hop-1 %h not expanded but frontier %0d", i, node, rec_frontier(r)));
          end
          if (rec_first(r) && !rec_expanded(r)) begin
            errors++;
            notes.push_back($sformatf("record %0d: first-seen hop-1 %h not expanded", i, node));
          end
          if (!rec_first(r) && stored_kind.exists(node) &&
              rec_expanded(r) != (!hop1_duplicate_seen.exists(node) && stored_kind[node] != KIND_HOP1)) begin
            errors++;
            notes.push_back($sformatf("record %0d: duplicate hop-1 %h expanded %0d against its flag", i, node,
                                      rec_expanded(r)));
          end
          if (!rec_first(r))
            hop1_duplicate_seen[node] = 1'b1;
          if (!hop1_count.exists(node)) begin
            hop1_count[node]          = 0;
            hop1_expanded[node]       = 0;
            hop1_first_expanded[node] = rec_expanded(r);
          end
          hop1_count[node]++;
          if (rec_expanded(r))
            hop1_expanded[node]++;
        end
        KIND_HOP2: begin
          if (int'(rec_parent(r)) >= frontier_nodes.size()) begin
            errors++;
            notes.push_back($sformatf("record %0d: hop-2 %h before its parent frontier %0d", i, node, rec_parent(r)));
          end else begin
            hop2_by_frontier[rec_parent(r)].push_back(node);
          end
          if (rec_expanded(r) || rec_frontier(r) != 0) begin
            errors++;
            notes.push_back($sformatf("record %0d: hop-2 %h with expanded or frontier set", i, node));
          end
        end
        default: begin
          errors++;
          notes.push_back($sformatf("record %0d: kind %0d inside the batch", i, rec_kind(r)));
        end
      endcase

      // First-seen marks
      if (!first_count.exists(node))
        first_count[node] = 0;
      if (rec_first(r)) begin
        first_count[node]++;
        all_firsts++;
        if (duplicate_seen.exists(node)) begin
          errors++;
          notes.push_back($sformatf("record %0d: %h first-seen after a duplicate of it", i, node));
        end
        stored_kind[node] = rec_kind(r);
      end else if (first_count[node] == 0) begin
        errors++;
        notes.push_back($sformatf("record %0d: %h marked duplicate before any first-seen record", i, node));
      end else if (!duplicate_seen.exists(node)) begin
        duplicate_seen[node] = 1'b1;
        nodes_with_duplicate++;
      end
      h = int'(entry_of(node));
      if (!entry_firsts.exists(h)) begin
        entry_firsts[h] = 0;
        entry_owner[h]  = node;
        entry_shared[h] = 1'b0;
      end else if (entry_owner[h] != node) begin
        entry_shared[h] = 1'b1;
      end
      if (rec_first(r))
        entry_firsts[h]++;
    end

    // End of batch
    error_flag = eob[31];
    collisions = int'(eob[27:16]);
    if (rec_first(eob) || rec_expanded(eob) || rec_frontier(eob) != 0 || rec_parent(eob) != 0 ||
        rec_reserved(eob) != 0 || eob[30:28] != 0) begin
      errors++;
      notes.push_back($sformatf("end of batch %h has stray fields", eob));
    end
    if (int'(eob[15:0]) != ((length - 1 > 65535) ? 65535 : length - 1)) begin
      errors++;
      notes.push_back($sformatf("end of batch counts %0d records, %0d received", eob[15:0], length - 1));
    end
    if (seeds.size() == 0 || seeds.size() > batch_seeds(c)) begin
      errors++;
      notes.push_back($sformatf("%0d seeds, limit %0d", seeds.size(), batch_seeds(c)));
    end

    // Expansions against the reference
    foreach (seeds[p]) begin
      expansion(seeds[p], 1, batch, c, expected);
      if (!multiset_match(expected, hop1_by_seed[p], !error_flag)) begin
        errors++;
        notes.push_back($sformatf("seed %0d (%h) hop 1: expected%s, received%s", p, seeds[p], node_list(expected),
                                  node_list(hop1_by_seed[p])));
      end
    end
    foreach (frontier_nodes[f]) begin
      expansion(frontier_nodes[f], 2, batch, c, expected);
      if (!multiset_match(expected, hop2_by_frontier[f], !error_flag)) begin
        errors++;
        notes.push_back($sformatf("frontier %0d (%h) hop 2: expected%s, received%s", f, frontier_nodes[f],
                                  node_list(expected), node_list(hop2_by_frontier[f])));
      end
    end

    // Nodes with an entry of their own
    if (strict) begin
      foreach (first_count[n]) begin
        h = int'(entry_of(n));
        if (entry_shared[h] || others[h])
          continue;
        strict_nodes++;
        if (first_count[n] != 1) begin
          errors++;
          notes.push_back($sformatf("node %h has an entry of its own but %0d first-seen records", n, first_count[n]));
        end
        if (hop1_count.exists(n) && (hop1_expanded[n] != 1 || !hop1_first_expanded[n])) begin
          errors++;
          notes.push_back($sformatf("node %h: %0d hop-1 records, %0d expanded, first expanded %0d", n, hop1_count[n],
                                    hop1_expanded[n], hop1_first_expanded[n]));
        end
      end
    end

    // Collision count bounds
    lower = 0;
    upper = 0;
    foreach (entry_firsts[e]) begin
      if (entry_firsts[e] > 1)
        lower += entry_firsts[e] - 1;
      if (entry_shared[e] || others[e] || !strict)
        upper += entry_firsts[e];
    end
    if (upper > all_firsts - nodes_with_duplicate)
      upper = all_firsts - nodes_with_duplicate;
    if (collisions < ((lower > 4095) ? 4095 : lower) || (collisions < 4095 && collisions > upper)) begin
      errors++;
      notes.push_back($sformatf("collision count %0d outside %0d..%0d", collisions, lower, upper));
    end

    // Directed expectations
    if (expected_firsts.exists(int'(batch))) begin
      seen_firsts = "";
      for (int i = 0; i < length - 1; i++) begin
        r = store[done_start[s] + i];
        if (rec_kind(r) == KIND_SEED)
          seen_firsts = {seen_firsts, rec_first(r) ? "1" : "0"};
      end
      if (seen_firsts != expected_firsts[int'(batch)] || collisions != expected_collisions[int'(batch)]) begin
        errors++;
        notes.push_back($sformatf("seed first marks %s with %0d collisions, expected %s with %0d", seen_firsts,
                                  collisions, expected_firsts[int'(batch)], expected_collisions[int'(batch)]));
      end
      if (expected_first_total[int'(batch)] >= 0 && all_firsts != expected_first_total[int'(batch)]) begin
        errors++;
        notes.push_back($sformatf("%0d first-seen records, expected %0d", all_firsts,
                                  expected_first_total[int'(batch)]));
      end
    end
    return errors;
  endfunction

  // -------------------------------------------------------------------------
  // Check a finished batch under each configuration it may have run with
  // -------------------------------------------------------------------------
  function automatic void settle_batch(int s);
    string        notes[$];
    string        first_notes[$];
    logic [511:0] others;
    int           chosen;
    int           low;
    int           high;
    logic [9:0]   batch;
    logic [63:0]  r;

    batch  = done_batch[s][9:0];
    for (int t = 0; t < done_batch.size(); t++)
      if (done_tile[t] == -2 && done_epoch[t] == done_epoch[s]) begin
        done_tile[t] = tile_of(t, versions[done_version_high[t]]);
        if (done_tile[t] >= 0)
          tiles_known++;
      end
    others = neighbor_entries(s);
    low    = done_version_low[s];
    high   = done_version_high[s];
    chosen = -1;
    for (int v = low; v <= high && chosen < 0; v++) begin
      notes.delete();
      if (check_batch(s, versions[v], others, !done_loose[s], notes) == 0)
        chosen = v;
      else if (v == low)
        first_notes = notes;
    end
    batches_checked++;
    if (store[done_start[s] + done_length[s] - 1][31])
      batches_with_error++;
    if (chosen < 0) begin
      fail($sformatf("batch %0d (%0d records) fails its checks:", batch, done_length[s] - 1));
      foreach (first_notes[k])
        if (k < MESSAGE_LIMIT)
          $display("    %s", first_notes[k]);
      chosen = low;
    end
    if (expected_firsts.exists(int'(batch))) begin
      expected_firsts.delete(int'(batch));
      expected_collisions.delete(int'(batch));
      expected_first_total.delete(int'(batch));
    end

    // Hand the seeds to the order check
    sequence_seeds[batch].delete();
    for (int k = done_start[s]; k < done_start[s] + done_length[s]; k++) begin
      r = store[k];
      if (rec_kind(r) == KIND_SEED)
        sequence_seeds[batch].push_back(rec_node(r));
    end
    sequence_limit[batch] = batch_seeds(versions[chosen]);
    sequence_ready[batch] = 1'b1;
  endfunction

  // Seeds leave in batches in the order they were accepted
  function automatic void settle_sequence();
    logic [32:0] sent;
    int          size;
    while (sequence_ready[sequence_next]) begin
      size = sequence_seeds[sequence_next].size();
      for (int k = 0; k < size; k++) begin
        if (seed_log.size() == 0) begin
          fail($sformatf("batch %0d holds seed %h that was never sent", sequence_next,
                         sequence_seeds[sequence_next][k]));
          break;
        end
        sent = seed_log.pop_front();
        if (sent[31:0] != sequence_seeds[sequence_next][k])
          fail($sformatf("batch %0d position %0d holds seed %h, sent %h", sequence_next, k,
                         sequence_seeds[sequence_next][k], sent[31:0]));
        else if (sent[32] && k != size - 1)
          fail($sformatf("batch %0d continues after the TLAST seed %h", sequence_next, sent[31:0]));
        else if (k == size - 1 && !sent[32] && size < sequence_limit[sequence_next]) begin
          if (close_allowance > 0)
            close_allowance--;
          else
            fail($sformatf("batch %0d closed after %0d seeds with no TLAST or request", sequence_next, size));
        end
      end
      if (size > sequence_limit[sequence_next])
        fail($sformatf("batch %0d holds %0d seeds, limit %0d", sequence_next, size, sequence_limit[sequence_next]));
      sequence_ready[sequence_next] = 1'b0;
      sequence_next                 = (sequence_next + 1) % 1024;
    end
  endfunction

  function automatic bit ready_to_settle(int s);
    if (done_epoch[s] != epoch)
      return 1'b1;
    if (beats <= done_eob_beat[s] + OVERLAP_BEATS)
      return 1'b0;
    foreach (open_list[i])
      if (open_epoch[open_list[i]] == epoch && open_first_beat[open_list[i]] <= done_eob_beat[s] + OVERLAP_BEATS)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void settle(bit force_all);
    int keep[$];
    foreach (pending[k]) begin
      if (force_all || ready_to_settle(pending[k]))
        settle_batch(pending[k]);
      else
        keep.push_back(pending[k]);
    end
    pending = keep;
    settle_sequence();
  endfunction

  // Tests ask for the final checks once the design has drained
  always @(posedge clk)
    if (drain_served != drain_requests) begin
      drain_check();
      drain_served = drain_requests;
    end

  function automatic void drain_check();
    settle(1'b1);
    if (open_count != 0)
      fail($sformatf("%0d batches without an end-of-batch record", open_count));
    if (seed_log.size() != 0)
      fail($sformatf("%0d accepted seeds never appeared in a finished batch", seed_log.size()));
    foreach (expected_firsts[b])
      fail($sformatf("batch %0d has an expectation but was never checked after it", b));
  endfunction

  // -------------------------------------------------------------------------
  // Reset: drop what the design drops
  // -------------------------------------------------------------------------
  always @(negedge rst_n)
    if (armed)
      flush();

  function automatic void flush();
    if (open_count != 0)
      foreach (pending[k])
        done_loose[pending[k]] = 1'b1;
    settle(1'b1);
    for (int b = 0; b < 1024; b++) begin
      open_active[b]    = 1'b0;
      sequence_ready[b] = 1'b0;
      open_records[b].delete();
    end
    open_count      = 0;
    open_list.delete();
    seed_log.delete();
    sequence_next   = 0;
    close_allowance = 0;
    accepted_seeds  = 0;
    completed_seeds = 0;
    eob_since_reset = 0;
    epoch++;
    expected_firsts.delete();
    expected_collisions.delete();
    expected_first_total.delete();
    versions.push_back(default_config());
    staged_version  = versions.size() - 1;
    applied_version = staged_version;
    stalled         = 1'b0;
  endfunction

  // -------------------------------------------------------------------------
  // Stream monitors
  // -------------------------------------------------------------------------
  always @(posedge clk) begin
    logic [63:0] r;
    logic [9:0]  b;
    bit          has_eob;
    bit          padding;
    int          serial;
    int          seeds_in_batch;

    cycle++;
    // Only the latest reads of a beat matter, so each list stays short
    for (int p = 0; p < 4; p++)
      if (armed && rst_n && mem_arvalid[p] && mem_arready[p]) begin
        read_cycles[{22'b0, 2'(p), mem_araddr[40*p +: 40]}].push_back(cycle);
        if (read_cycles[{22'b0, 2'(p), mem_araddr[40*p +: 40]}].size() > 4)
          void'(read_cycles[{22'b0, 2'(p), mem_araddr[40*p +: 40]}].pop_front());
      end

    if (armed && rst_n && seed_tvalid && seed_tready) begin
      seed_log.push_back({seed_tlast, seed_tdata[31:0]});
      accepted_seeds++;
    end

    if (armed && rst_n && stalled && (!sample_tvalid || sample_tdata != stalled_data || sample_tlast != stalled_last))
      fail("sample beat dropped or changed while TREADY was low");
    stalled      <= rst_n && sample_tvalid && !sample_tready;
    stalled_data <= sample_tdata;
    stalled_last <= sample_tlast;

    if (armed && rst_n && sample_tvalid && sample_tready) begin
      beats++;
      has_eob = 1'b0;
      padding = 1'b0;
      for (int i = 0; i < 8; i++) begin
        r = sample_tdata[64*i +: 64];
        if (rec_kind(r) == KIND_NULL) begin
          if (r != 64'b0)
            fail($sformatf("null record with bits set: %h", r));
          padding = 1'b1;
          continue;
        end
        if (padding)
          fail($sformatf("beat %0d: record %0d follows a null record", beats, i));
        if (rec_kind(r) > KIND_EOB) begin
          fail($sformatf("record of kind %0d: %h", rec_kind(r), r));
          continue;
        end
        if (rec_kind(r) == KIND_HOP1 || rec_kind(r) == KIND_HOP2)
          sample_records++;
        b = rec_batch(r);
        if (!open_active[b]) begin
          if (rec_kind(r) != KIND_SEED || rec_parent(r) != 0)
            fail($sformatf("batch %0d starts with %h, not with its first seed", b, r));
          open_active[b]       = 1'b1;
          open_first_beat[b]   = beats;
          open_first_cycle[b]  = cycle;
          open_epoch[b]        = epoch;
          open_version_low[b]  = applied_version;
          open_version_high[b] = staged_version;
          open_records[b].delete();
          open_list.push_back(int'(b));
          open_count++;
        end
        open_records[b].push_back(r);
        if (rec_kind(r) == KIND_EOB) begin
          has_eob = 1'b1;
          serial  = done_batch.size();
          done_batch.push_back(int'(b));
          done_epoch.push_back(open_epoch[b]);
          done_first_beat.push_back(open_first_beat[b]);
          done_first_cycle.push_back(open_first_cycle[b]);
          done_eob_cycle.push_back(cycle);
          done_tile.push_back(-2);
          done_eob_beat.push_back(beats);
          done_version_low.push_back(open_version_low[b]);
          done_version_high.push_back(staged_version > open_version_high[b] ? staged_version : open_version_high[b]);
          done_start.push_back(store.size());
          done_length.push_back(open_records[b].size());
          done_loose.push_back(1'b0);
          seeds_in_batch = 0;
          for (int k = 0; k < open_records[b].size(); k++) begin
            store.push_back(open_records[b][k]);
            if (rec_kind(open_records[b][k]) == KIND_SEED)
              seeds_in_batch++;
          end
          pending.push_back(serial);
          open_records[b].delete();
          open_active[b] = 1'b0;
          for (int i = 0; i < open_list.size(); i++)
            if (open_list[i] == int'(b)) begin
              open_list.delete(i);
              break;
            end
          open_count--;
          completed_seeds += seeds_in_batch;
          eob_since_reset++;
          if (open_count == 0 && completed_seeds == accepted_seeds)
            epoch++;
        end
      end
      if (sample_tlast != has_eob)
        fail($sformatf("beat %0d: TLAST %0d with end-of-batch record %0d", beats, sample_tlast, has_eob));
      if (pending.size() > 0)
        settle(1'b0);
    end
  end

endmodule
