#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# throughput.py: cycle model of one tile on the bench graph
# -----------------------------------------------------------------------------

import argparse
import time
from collections import deque

from graph import BenchGraph, NODES, ROWPTR_BASE, COL_BASE
from sampler import (Config, DedupTable, BatchRecords, KIND_SEED, KIND_HOP1,
                     KIND_HOP2, dedup_bank, expansion_picks, check_batch, xs)

# -----------------------------------------------------------------------------
# Latencies in clk cycles
# -----------------------------------------------------------------------------

MEMORY_LATENCY = 40    # AR handshake to R beat at the memory port
AR_STAGES      = 3     # read unit, tile port and spine edge registers
R_STAGES       = 3     # spine edge and tile port registers, then the write
DEALER_STAGES  = 4     # batch_ready out, dealer, spine edge, tile port
LOOKUP_STAGES  = 2     # tag and data read, then compare
FILL_STAGES    = 1
PRODUCT_STAGES = 2
GATHER_STAGES  = 2     # prefetch read, word select
DEDUP_STAGES   = 3
HOP1_STAGES    = 2     # hop-1 queue write to head data at the scheduler
DONE_STAGES    = 1
BEAT_READY     = AR_STAGES + MEMORY_LATENCY + R_STAGES

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------

CONTEXTS       = 2
CACHE_PENDING  = 16
ROWS           = 128
RUNAHEAD_ROWS  = 64
TAGS           = 64
ACTIVE_FIFO    = 64
RUNAHEAD_FIFO  = 72
HOP1_QUEUE     = 64
WINDOW         = 4
FETCH_WIDTH    = 2
GATHER_WIDTH   = 2
DEDUP_WIDTH    = 2
OUTPUT_WIDTH   = 2

RUNAHEAD = 1
ACTIVE = 2
NEVER = 1 << 62


# -----------------------------------------------------------------------------
# Work items
# -----------------------------------------------------------------------------

class Batch:
    def __init__(self, number, slot, now):
        self.number = number
        self.slot = slot
        self.state = RUNAHEAD
        self.ctx = None
        self.seeds = []
        self.closed = False
        self.to_cache = 0
        self.tokens_taken = 0
        self.tokens_out = 0
        self.pending = 0
        self.in_flight = 0
        self.popped = 0
        self.rows = 0
        self.records = BatchRecords(number)
        self.arrived = now
        self.activated = None
        self.finished = None


class Lookup:
    __slots__ = ("batch", "node", "hop", "parent", "entered", "ready", "checked")

    def __init__(self, batch, node, hop, parent, entered):
        self.batch = batch
        self.node = node
        self.hop = hop
        self.parent = parent
        self.entered = entered
        self.ready = None
        self.checked = False


class Item:
    __slots__ = ("batch", "kind", "node", "parent", "marker", "beat", "bank",
                 "first_use", "last_use", "node_end", "row", "visible")

    def __init__(self, batch, kind, node, parent, marker=False):
        self.batch = batch
        self.kind = kind
        self.node = node
        self.parent = parent
        self.marker = marker
        self.beat = None
        self.bank = None
        self.first_use = False
        self.node_end = marker
        self.last_use = False
        self.row = None
        self.visible = 0


class Lane:
    def __init__(self):
        self.floyd = None
        self.floyd_done = 0
        self.emit = deque()
        self.rows = {}


# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------

class Tile:
    def __init__(self, graph, config, lanes, options):
        self.graph = graph
        self.config = config
        self.options = options
        self.now = 0
        self.seed_state = options.seed

        # work scheduler
        self.slots = [None] * (options.contexts + 1)
        self.free_contexts = list(range(options.contexts))
        self.batch_number = 0
        self.incoming = deque()
        self.dealer_busy_until = 0
        self.tokens = deque()

        # row-pointer cache
        self.cache_tag = [None] * 256
        self.cache_pending = deque()
        self.misses = deque()
        self.fills = deque()

        # lanes and fetch
        self.lanes = [Lane() for _ in range(lanes)]
        self.lane_turn = 0
        self.free_rows = list(range(ROWS))
        self.row_ready = [0] * ROWS
        self.row_owner = [None] * ROWS
        self.row_frees = deque()

        # read unit
        self.tags_out = deque()
        self.beat_requests = deque()

        # gather
        self.active_fifo = deque()
        self.runahead_fifo = deque()
        self.gather_pipe = deque()
        self.fifo_turn = 0

        # dedup and output
        self.table = DedupTable(options.contexts)
        self.window = deque()
        self.dedup_pipe = deque()
        self.hop1_queue = deque()
        self.done_events = deque()
        self.records_out = 0
        self.finished = []

        # counters
        self.stats = {name: 0 for name in (
            "ar_rowptr", "ar_beat", "cache_full", "lane_busy", "fetch_items",
            "fetch_no_ar", "fetch_no_row", "fetch_fifo_full", "gather_items",
            "gather_wait_row", "gather_bank", "gather_window_full", "dedup_items",
            "dedup_single_bank", "records", "samples", "wait_context",
            "wait_reserve", "contexts_busy", "hop1_queue_peak",
            "active_fifo_peak", "rows_peak", "cache_pending_sum")}

    # -------------------------------------------------------------------------
    # One clock cycle
    # -------------------------------------------------------------------------

    def step(self):
        self.release_rows()
        self.dedup_results()
        self.finish_batches()
        self.dedup_issue()
        self.gather()
        self.cache_lookup()
        issued = self.read_arbiter_misses()
        issued = self.fetch(ar_taken=issued)
        self.read_arbiter_beats(ar_taken=issued)
        self.lanes_step()
        self.schedule()
        self.dealer()
        self.collect()
        self.now += 1

    # -------------------------------------------------------------------------
    # Seed dealer (spine side, always has seeds)
    # -------------------------------------------------------------------------

    def batch_ready(self):
        if any(slot is not None and slot.state == RUNAHEAD for slot in self.slots):
            return False
        return None in self.slots

    def dealer(self):
        if self.now < self.dealer_busy_until or not self.batch_ready():
            return
        size = self.config.batch_max
        first = self.now + DEALER_STAGES
        for position in range(size):
            self.seed_state = xs(self.seed_state)
            node = self.seed_state % NODES
            self.incoming.append((first + position, node, position == size - 1))
        self.dealer_busy_until = first + size

    # -------------------------------------------------------------------------
    # Work scheduler
    # -------------------------------------------------------------------------

    def reserved(self, batch):
        return self.config.batch_max * self.config.f1

    def schedule(self):
        now = self.now

        # seed arrival
        while self.incoming and self.incoming[0][0] <= now:
            _, node, last = self.incoming.popleft()
            batch = self.open_batch()
            batch.seeds.append(node)
            batch.closed = last
            if batch.state == ACTIVE:
                self.tokens.append((now + 1, batch, len(batch.seeds) - 1))

        # context done
        while self.done_events and self.done_events[0][0] <= now:
            _, batch = self.done_events.popleft()
            self.free_contexts.append(batch.ctx)
            self.slots[batch.slot] = None

        # activation of the run-ahead batch
        runahead = [b for b in self.slots if b is not None and b.state == RUNAHEAD]
        for batch in runahead:
            active = [b for b in self.slots if b is not None and b.state == ACTIVE]
            outstanding = sum(self.reserved(b) - b.popped for b in active)
            avail = self.options.hop1_queue - outstanding
            if not self.free_contexts:
                self.stats["wait_context"] += 1
                continue
            if avail < self.reserved(batch):
                self.stats["wait_reserve"] += 1
                continue
            batch.state = ACTIVE
            batch.ctx = self.free_contexts.pop(0)
            batch.activated = now
            for position in range(len(batch.seeds)):
                self.tokens.append((now + 1, batch, position))

        # one node a cycle to the cache
        if len(self.cache_pending) >= self.options.cache_pending:
            if self.hop1_queue or self.seed_waiting():
                self.stats["cache_full"] += 1
            return
        lookup = None
        if self.hop1_queue and self.hop1_queue[0][0] <= now:
            _, batch, node, frontier = self.hop1_queue.popleft()
            batch.popped += 1
            lookup = Lookup(batch, node, 2, frontier, now + 1)
        else:
            batch = self.seed_waiting()
            if batch is not None:
                position = batch.to_cache
                batch.to_cache += 1
                lookup = Lookup(batch, batch.seeds[position], 1, position, now + 1)
        if lookup is not None:
            self.cache_pending.append(lookup)

    def open_batch(self):
        for batch in self.slots:
            if batch is not None and not batch.closed:
                return batch
        slot = self.slots.index(None)
        batch = Batch(self.batch_number, slot, self.now)
        self.batch_number = (self.batch_number + 1) & 0x3FF
        self.slots[slot] = batch
        return batch

    def seed_waiting(self):
        best = None
        for batch in self.slots:
            if batch is None or batch.to_cache >= len(batch.seeds):
                continue
            if best is None or (batch.state == ACTIVE and best.state != ACTIVE):
                best = batch
        return best

    # -------------------------------------------------------------------------
    # Row-pointer cache and read arbiter
    # -------------------------------------------------------------------------

    def cache_lookup(self):
        now = self.now
        while self.fills and self.fills[0][0] <= now:
            _, node = self.fills.popleft()
            self.cache_tag[node & 0xFF] = node >> 8

        for lookup in self.cache_pending:
            if lookup.checked:
                continue
            if lookup.entered + LOOKUP_STAGES > now:
                break
            lookup.checked = True
            if self.cache_tag[lookup.node & 0xFF] == lookup.node >> 8:
                lookup.ready = now
            else:
                self.misses.append(lookup)

    def read_arbiter_misses(self):
        now = self.now
        while self.tags_out and self.tags_out[0] <= now:
            self.tags_out.popleft()
        if not self.misses or len(self.tags_out) >= TAGS:
            return bool(self.misses)
        lookup = self.misses.popleft()
        self.tags_out.append(now + BEAT_READY)
        self.fills.append((now + BEAT_READY, lookup.node))
        lookup.ready = now + BEAT_READY + FILL_STAGES
        self.stats["ar_rowptr"] += 1
        return True

    # -------------------------------------------------------------------------
    # Lanes
    # -------------------------------------------------------------------------

    def expansion(self, lookup):
        node = lookup.node
        batch = lookup.batch
        hop = lookup.hop
        degree = self.graph.degree[node]
        edge = self.graph.edge[node]
        offsets = expansion_picks(node, degree, self.config.fanout(hop),
                                  batch.number, hop, self.config.seed)

        kind = KIND_HOP1 if hop == 1 else KIND_HOP2
        col_word = self.config.col_base // 4
        items = []
        last_item = {}
        for offset in offsets:
            index = edge + offset
            item = Item(batch, kind, self.graph.neighbor(index), lookup.parent)
            item.beat = (col_word + index) >> 3
            item.bank = (index & 0x7) >> 1
            if item.beat not in last_item:
                item.first_use = True
            last_item[item.beat] = item
            items.append(item)
        for item in last_item.values():
            item.last_use = True
        if items and self.options.end_on_pick:
            items[-1].node_end = True
        else:
            items.append(Item(batch, kind, node, lookup.parent, marker=True))
        return items

    def lanes_step(self):
        now = self.now
        for lane in self.lanes:
            if lane.floyd is not None and lane.floyd_done < now and not lane.emit:
                lane.emit.extend(lane.floyd)
                lane.rows = {}
                lane.floyd = None
            if lane.floyd is not None or lane.emit:
                self.stats["lane_busy"] += 1

        # next looked-up node to a free lane
        if not self.cache_pending:
            return
        head = self.cache_pending[0]
        if head.ready is None or head.ready > now:
            return
        for lane in self.lanes:
            if lane.floyd is None:
                items = self.expansion(head)
                picks = sum(1 for item in items if not item.marker)
                lane.floyd = items
                lane.floyd_done = now + PRODUCT_STAGES + max(picks, 1) - 1
                self.cache_pending.popleft()
                return

    # -------------------------------------------------------------------------
    # Fetch
    # -------------------------------------------------------------------------

    def fetch(self, ar_taken):
        now = self.now
        queued = self.options.beat_queue > 0
        count = len(self.lanes)
        taken = 0
        active_writes = 0
        runahead_writes = 0
        for step in range(count):
            if taken == self.options.fetch_width:
                break
            lane = self.lanes[(self.lane_turn + step) % count]
            if not lane.emit:
                continue
            item = lane.emit[0]
            runahead = item.batch.state == RUNAHEAD

            # gather FIFO room
            if runahead:
                if len(self.runahead_fifo) >= RUNAHEAD_FIFO or runahead_writes == 1:
                    self.stats["fetch_fifo_full"] += 1
                    continue
            elif len(self.active_fifo) >= self.options.active_fifo or active_writes == self.options.fetch_width:
                self.stats["fetch_fifo_full"] += 1
                continue

            # row and beat read for the first use of a beat
            if not item.marker:
                if item.first_use:
                    if queued:
                        if len(self.beat_requests) >= self.options.beat_queue:
                            self.stats["fetch_no_ar"] += 1
                            continue
                    elif ar_taken or len(self.tags_out) >= TAGS:
                        self.stats["fetch_no_ar"] += 1
                        continue
                    if not self.free_rows or (runahead and item.batch.rows >= RUNAHEAD_ROWS):
                        self.stats["fetch_no_row"] += 1
                        continue
                    row = self.free_rows.pop()
                    self.row_owner[row] = item.batch
                    item.batch.rows += 1
                    lane.rows[item.beat] = row
                    if queued:
                        self.row_ready[row] = NEVER
                        self.beat_requests.append(row)
                    else:
                        self.grant_beat(row)
                        ar_taken = True
                item.row = lane.rows[item.beat]

            lane.emit.popleft()
            item.visible = now + 1
            if runahead:
                self.runahead_fifo.append(item)
                runahead_writes += 1
            else:
                self.active_fifo.append(item)
                active_writes += 1
            taken += 1
        self.stats["fetch_items"] += taken
        self.lane_turn = (self.lane_turn + 1) % count
        return ar_taken

    def grant_beat(self, row):
        self.row_ready[row] = self.now + BEAT_READY
        self.tags_out.append(self.now + BEAT_READY)
        self.stats["ar_beat"] += 1

    def read_arbiter_beats(self, ar_taken):
        if ar_taken or not self.beat_requests or len(self.tags_out) >= TAGS:
            return
        self.grant_beat(self.beat_requests.popleft())

    def release_rows(self):
        while self.row_frees and self.row_frees[0][0] <= self.now:
            _, row = self.row_frees.popleft()
            self.row_owner[row].rows -= 1
            self.row_owner[row] = None
            self.free_rows.append(row)

    # -------------------------------------------------------------------------
    # Gather
    # -------------------------------------------------------------------------

    @staticmethod
    def pick_ok(batch):
        return batch.state == ACTIVE and batch.tokens_taken == len(batch.seeds)

    def gather(self):
        now = self.now

        # pipeline into the dedup window
        while self.gather_pipe and self.gather_pipe[0].visible <= now \
                and len(self.window) < WINDOW:
            self.window.append(self.gather_pipe.popleft())

        room = WINDOW + GATHER_WIDTH * GATHER_STAGES - len(self.window) - len(self.gather_pipe)
        budget = min(GATHER_WIDTH, room)
        if budget <= 0:
            self.stats["gather_window_full"] += 1
            return
        taken = []

        # seed probe tokens first
        if self.tokens and self.tokens[0][0] <= now:
            _, batch, position = self.tokens.popleft()
            item = Item(batch, KIND_SEED, batch.seeds[position], position)
            batch.tokens_taken += 1
            taken.append(item)

        # picks and markers, in order per FIFO
        banks = set()
        fifos = (self.active_fifo, self.runahead_fifo)
        if self.fifo_turn:
            fifos = fifos[::-1]
        self.fifo_turn ^= 1
        for fifo in fifos:
            while len(taken) < budget and fifo:
                head = fifo[0]
                if head.visible > now or not self.pick_ok(head.batch):
                    break
                if not head.marker:
                    if self.row_ready[head.row] > now:
                        self.stats["gather_wait_row"] += 1
                        break
                    if head.bank in banks:
                        self.stats["gather_bank"] += 1
                        break
                    banks.add(head.bank)
                    if head.last_use:
                        self.row_frees.append((now + 1, head.row))
                taken.append(fifo.popleft())

        for item in taken:
            item.batch.in_flight += 1
            item.visible = now + GATHER_STAGES
            self.gather_pipe.append(item)
        self.stats["gather_items"] += len(taken)

    # -------------------------------------------------------------------------
    # Dedup
    # -------------------------------------------------------------------------

    def dedup_issue(self):
        now = self.now
        width = DEDUP_WIDTH
        issued = []
        skipped = False
        used_banks = set()
        blocked_banks = set()
        blocked_batches = set()
        for item in self.window:
            if len(issued) == width:
                break
            if item.marker:
                if skipped:
                    break
                issued.append(item)
                continue

            # a seed token that waits holds back its batch's picks
            bank = dedup_bank(item.node)
            if bank in used_banks or bank in blocked_banks or item.batch in blocked_batches:
                blocked_banks.add(bank)
                if item.kind == KIND_SEED:
                    blocked_batches.add(item.batch)
                skipped = True
                continue
            used_banks.add(bank)
            issued.append(item)

        if len(issued) == 1 and len(self.window) > 1 and width == 2:
            self.stats["dedup_single_bank"] += 1
        for item in issued:
            self.window.remove(item)
            outcome = None
            if not item.marker:
                outcome = self.table.probe(item.batch.ctx, item.node, item.kind)
            self.dedup_pipe.append((now + DEDUP_STAGES, item, outcome))
        self.stats["dedup_items"] += len(issued)

    def dedup_results(self):
        now = self.now
        records = 0
        while self.dedup_pipe and self.dedup_pipe[0][0] <= now:
            _, item, outcome = self.dedup_pipe.popleft()
            batch = item.batch
            batch.in_flight -= 1
            if item.node_end:
                batch.pending -= 1
            if item.marker:
                continue
            frontier = batch.records.add(item.kind, item.node, item.parent, outcome)
            records += 1
            if item.kind == KIND_SEED:
                batch.tokens_out += 1
                batch.pending += 1
            else:
                self.stats["samples"] += 1
            if frontier is not None:
                batch.pending += 1
                self.hop1_queue.append((now + HOP1_STAGES, batch, item.node, frontier))
        self.records_out = records
        self.stats["records"] += records
        self.stats["hop1_queue_peak"] = max(self.stats["hop1_queue_peak"], len(self.hop1_queue))
        assert records <= OUTPUT_WIDTH
        assert len(self.hop1_queue) <= self.options.hop1_queue

    def finish_batches(self):
        for batch in self.slots:
            if batch is None or batch.state != ACTIVE or batch.finished is not None:
                continue
            if not batch.closed or batch.tokens_out < len(batch.seeds) or batch.pending or batch.in_flight:
                continue

            # end of batch takes a free output slot
            if self.records_out == OUTPUT_WIDTH:
                continue
            self.records_out += 1
            batch.finished = self.now
            batch.records.close()
            self.table.clear(batch.ctx)
            self.done_events.append((self.now + DONE_STAGES, batch))
            self.finished.append(batch)

    # -------------------------------------------------------------------------
    # Occupancy
    # -------------------------------------------------------------------------

    def collect(self):
        busy = sum(1 for b in self.slots if b is not None and b.state == ACTIVE)
        self.stats["contexts_busy"] += busy
        self.stats["active_fifo_peak"] = max(self.stats["active_fifo_peak"], len(self.active_fifo))
        self.stats["rows_peak"] = max(self.stats["rows_peak"], ROWS - len(self.free_rows))
        self.stats["cache_pending_sum"] += len(self.cache_pending)


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def run(graph, config, lanes, options):
    tile = Tile(graph, config, lanes, options)
    warm = options.warm
    total = warm + options.batches
    start_cycle = None
    start_stats = None
    while len(tile.finished) < total:
        tile.step()
        if start_cycle is None and len(tile.finished) >= warm:
            start_cycle = tile.now
            start_stats = dict(tile.stats)
        if tile.now > 400 * total + 10000:
            raise RuntimeError("tile stopped making progress")

    cycles = tile.now - start_cycle
    delta = {name: tile.stats[name] - start_stats[name] for name in tile.stats}
    for name in ("hop1_queue_peak", "active_fifo_peak", "rows_peak"):
        delta[name] = tile.stats[name]
    batches = tile.finished[warm:]
    return tile, cycles, delta, batches


def check_records(graph, config, tile):
    failures = 0
    for batch in tile.finished:
        problems = check_batch(batch.records.records, graph, config, batch.number, batch.seeds)
        if problems:
            failures += 1
            if failures <= 3:
                print(f"  batch {batch.number}: {problems[:2]}")
    return failures


def report(lanes, options, cycles, stats, batches):
    per_cycle = lambda name: stats[name] / cycles
    hold = sum(b.finished - b.activated for b in batches) / len(batches)
    wait = sum(b.activated - b.arrived for b in batches) / len(batches)
    samples = stats["samples"] / len(batches)
    beats = (stats["ar_rowptr"] + stats["ar_beat"]) / len(batches)

    print(f"LANES {lanes}: {per_cycle('samples'):.3f} samples per cycle per tile")
    rows = [
        ("samples per batch",              f"{samples:.1f}"),
        ("read beats per batch",           f"{beats:.1f} ({stats['ar_rowptr'] / len(batches):.1f} row pointers)"),
        ("AR channel busy",                f"{per_cycle('ar_rowptr') + per_cycle('ar_beat'):.3f}"),
        ("contexts held",                  f"{per_cycle('contexts_busy'):.2f} of {options.contexts}"),
        ("context hold, cycles",           f"{hold:.0f}"),
        ("arrival to activation, cycles",  f"{wait:.0f}"),
        ("run-ahead waits: context",       f"{per_cycle('wait_context'):.3f}"),
        ("run-ahead waits: reservation",   f"{per_cycle('wait_reserve'):.3f}"),
        ("cache pending mean",             f"{per_cycle('cache_pending_sum'):.1f} of {options.cache_pending}"),
        ("cache full, node waiting",       f"{per_cycle('cache_full'):.3f}"),
        ("lanes busy",                     f"{per_cycle('lane_busy'):.2f} of {lanes}"),
        ("fetch items per cycle",          f"{per_cycle('fetch_items'):.2f}"),
        ("fetch stalls: AR taken",         f"{per_cycle('fetch_no_ar'):.3f}"),
        ("fetch stalls: no row",           f"{per_cycle('fetch_no_row'):.3f}"),
        ("fetch stalls: FIFO full",        f"{per_cycle('fetch_fifo_full'):.3f}"),
        ("gather items per cycle",         f"{per_cycle('gather_items'):.2f}"),
        ("gather stalls: row not valid",   f"{per_cycle('gather_wait_row'):.3f}"),
        ("gather stalls: bank",            f"{per_cycle('gather_bank'):.3f}"),
        ("gather stalls: window full",     f"{per_cycle('gather_window_full'):.3f}"),
        ("dedup items per cycle",          f"{per_cycle('dedup_items'):.2f}"),
        ("dedup single issue, bank",       f"{per_cycle('dedup_single_bank'):.3f}"),
        ("records per cycle",              f"{per_cycle('records'):.2f}"),
        ("peak rows, hop-1 queue, FIFO",   f"{stats['rows_peak']}, {stats['hop1_queue_peak']}, {stats['active_fifo_peak']}"),
    ]
    for name, value in rows:
        print(f"  {name:32s} {value}")


def main():
    parser = argparse.ArgumentParser(description="Cycle model of one tile on the bench graph.")
    parser.add_argument("--lanes", type=int, nargs="+", default=[3, 4, 5])
    parser.add_argument("--batches", type=int, default=300)
    parser.add_argument("--warm", type=int, default=20)
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=0x3C6EF372,
                        help="xorshift state of the seed stream (nonzero)")
    parser.add_argument("--cache-pending", type=int, default=CACHE_PENDING)
    parser.add_argument("--active-fifo", type=int, default=ACTIVE_FIFO)
    parser.add_argument("--beat-queue", type=int, default=0,
                        help="neighbor-beat requests queued ahead of the AR channel (0: fetch waits for the grant)")
    parser.add_argument("--fetch-width", type=int, default=FETCH_WIDTH)
    parser.add_argument("--contexts", type=int, default=CONTEXTS,
                        help="dedup contexts (batch slots are one more)")
    parser.add_argument("--hop1-queue", type=int, default=HOP1_QUEUE)
    parser.add_argument("--end-on-pick", action="store_true",
                        help="node end rides on the last pick, markers only for nodes without picks")
    parser.add_argument("--no-check", action="store_true", help="skip the record check")
    options = parser.parse_args()

    graph = BenchGraph()
    config = Config(10, 5, 0x1234ABCD, ROWPTR_BASE, COL_BASE)
    for lanes in options.lanes:
        begin = time.time()
        tile, cycles, stats, batches = run(graph, config, lanes, options)
        report(lanes, options, cycles, stats, batches)
        if not options.no_check:
            failures = check_records(graph, config, tile)
            print(f"  records of {len(tile.finished)} batches checked, {failures} failing")
        print(f"  {cycles} cycles measured, {time.time() - begin:.1f} s")


if __name__ == "__main__":
    main()
