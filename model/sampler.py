#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# sampler.py: reference model of sampling, dedup and records
# -----------------------------------------------------------------------------

import random
from collections import Counter

MASK32 = 0xFFFFFFFF
KEY_ZERO = 0x9E3779B9

# -----------------------------------------------------------------------------
# Configuration
# -----------------------------------------------------------------------------

MAX_FANOUT = 16
MAX_BATCH_NODES = 256
MAX_SEEDS = 4


def fanout_refused(f1, f2):
    if not 1 <= f1 <= MAX_FANOUT:
        return True
    if not 1 <= f2 <= MAX_FANOUT:
        return True
    return 1 + f1 + f1 * f2 > MAX_BATCH_NODES


def batch_max(f1, f2):
    return min(MAX_SEEDS, MAX_BATCH_NODES // (1 + f1 + f1 * f2))


class Config:
    def __init__(self, f1, f2, seed, rowptr_base, col_base):
        if fanout_refused(f1, f2):
            raise ValueError(f"fanout f1={f1} f2={f2} is refused")
        self.f1 = f1
        self.f2 = f2
        self.seed = seed & MASK32
        self.rowptr_base = rowptr_base
        self.col_base = col_base
        self.batch_max = batch_max(f1, f2)

    def fanout(self, hop):
        return self.f1 if hop == 1 else self.f2


# -----------------------------------------------------------------------------
# Random stream and Floyd selection
# -----------------------------------------------------------------------------

def xs(x):
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x


def expansion_key(node, seed, hop, batch):
    key = (node ^ seed ^ ((hop & 0x3) << 30) ^ ((batch & 0x3FF) << 20)) & MASK32
    if key == 0:
        key = KEY_ZERO
    return key


def floyd(degree, fanout, key):
    if degree <= fanout:
        return list(range(degree))

    picks = []
    state = xs(xs(key))
    for i in range(fanout):
        state = xs(state)
        j = degree - fanout + i
        t = ((state >> 8) * (j + 1)) >> 24
        picks.append(j if t in picks else t)
    return picks


def expansion_picks(node, degree, fanout, batch, hop, seed):
    return floyd(degree, fanout, expansion_key(node, seed, hop, batch))


# -----------------------------------------------------------------------------
# Dedup hash
# -----------------------------------------------------------------------------

def dedup_hash(node):
    return (node ^ (node >> 9) ^ (node >> 18) ^ (node >> 27)) & 0x1FF


def dedup_bank(node):
    return dedup_hash(node) >> 8


# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------

KIND_NULL = 0
KIND_SEED = 1
KIND_HOP1 = 2
KIND_HOP2 = 3
KIND_END = 4

KIND_NAMES = {KIND_NULL: "null", KIND_SEED: "seed", KIND_HOP1: "hop1",
              KIND_HOP2: "hop2", KIND_END: "end"}

COUNT_MAX = 0xFFFF
COLLISION_MAX = 0xFFF


def make_record(kind, first, expanded, frontier, parent, batch, node):
    return ((kind & 0x7) << 61
            | (first & 1) << 60
            | (expanded & 1) << 59
            | (frontier & 0x3F) << 53
            | (parent & 0x3F) << 47
            | (batch & 0x3FF) << 32
            | (node & MASK32))


def make_end_record(batch, count, collisions, error):
    tail = (min(count, COUNT_MAX)
            | min(collisions, COLLISION_MAX) << 16
            | (error & 1) << 31)
    return make_record(KIND_END, 0, 0, 0, 0, batch, tail)


def record_fields(word):
    fields = {
        "kind":     (word >> 61) & 0x7,
        "first":    (word >> 60) & 1,
        "expanded": (word >> 59) & 1,
        "frontier": (word >> 53) & 0x3F,
        "parent":   (word >> 47) & 0x3F,
        "reserved": (word >> 42) & 0x1F,
        "batch":    (word >> 32) & 0x3FF,
        "node":     word & MASK32,
    }
    if fields["kind"] == KIND_END:
        fields["count"] = word & 0xFFFF
        fields["collisions"] = (word >> 16) & 0xFFF
        fields["tail_zero"] = (word >> 28) & 0x7
        fields["error"] = (word >> 31) & 1
    return fields


def record_text(word):
    f = record_fields(word)
    name = KIND_NAMES.get(f["kind"], "bad")
    if f["kind"] == KIND_END:
        return (f"{word:016x} end   batch {f['batch']:4d} count {f['count']} "
                f"collisions {f['collisions']} error {f['error']}")
    return (f"{word:016x} {name:5s} batch {f['batch']:4d} node {f['node']:08x} "
            f"first {f['first']} expanded {f['expanded']} "
            f"frontier {f['frontier']:2d} parent {f['parent']:2d}")


# -----------------------------------------------------------------------------
# Dedup table
# -----------------------------------------------------------------------------

class Outcome:
    def __init__(self, first, stored, collision, expanded):
        self.first = first
        self.stored = stored
        self.collision = collision
        self.expanded = expanded

    def text(self):
        return (f"first {int(self.first)} stored {int(self.stored)} "
                f"collision {int(self.collision)} expanded {int(self.expanded)}")


class DedupTable:
    """Batch contexts over one 512-entry table (the tile holds two)."""

    def __init__(self, contexts=2):
        self.bitmap = [[False] * 512 for _ in range(contexts)]
        self.node = [0] * 512
        self.hop1_seen = [False] * 512

    def probe(self, ctx, node, kind):
        h = dedup_hash(node)
        hop1 = kind == KIND_HOP1

        # empty entry: store without a read
        owners = [c for c, bitmap in enumerate(self.bitmap) if bitmap[h]]
        if not owners:
            self.bitmap[ctx][h] = True
            self.node[h] = node
            self.hop1_seen[h] = hop1
            return Outcome(True, True, False, hop1)

        # entry of the other context: not read
        if owners != [ctx]:
            return Outcome(True, False, True, hop1)

        # own entry holding another node
        if self.node[h] != node:
            return Outcome(True, False, True, hop1)

        # duplicate
        expanded = False
        if hop1 and not self.hop1_seen[h]:
            self.hop1_seen[h] = True
            expanded = True
        return Outcome(False, False, False, expanded)

    def clear(self, ctx):
        self.bitmap[ctx] = [False] * 512

    def occupy(self, ctx, entries):
        for h in entries:
            self.bitmap[ctx][h] = True


class BatchRecords:
    """Turns one batch's dedup outcomes, in order of issue, into records."""

    def __init__(self, batch):
        self.batch = batch
        self.records = []
        self.frontier = 0
        self.collisions = 0
        self.error = False

    def add(self, kind, node, parent, outcome):
        if outcome.collision:
            self.collisions += 1

        frontier = 0
        if kind == KIND_SEED:
            expanded = 1
        elif kind == KIND_HOP1 and outcome.expanded:
            expanded = 1
            frontier = self.frontier
            self.frontier += 1
        else:
            expanded = 0

        word = make_record(kind, int(outcome.first), expanded, frontier,
                           parent, self.batch, node)
        self.records.append(word)
        return frontier if kind == KIND_HOP1 and outcome.expanded else None

    def close(self):
        word = make_end_record(self.batch, len(self.records), self.collisions,
                               int(self.error))
        self.records.append(word)
        return self.records


# -----------------------------------------------------------------------------
# Expansion through graph memory
# -----------------------------------------------------------------------------

def beat_address(address):
    return address & ~0x1F


def expand(memory, config, node, hop, batch, bad_beats=frozenset()):
    """Picks of one expansion: (neighbors, error) with failed reads applied.

    memory has read64(address) and read32(address). A row-pointer read that
    fails gives degree 0 and no cache fill, so every lookup of that node fails
    the same way. A neighbor beat that fails drops the picks it holds.
    """
    rowptr_address = config.rowptr_base + 8 * node
    if beat_address(rowptr_address) in bad_beats:
        return [], True

    word = memory.read64(rowptr_address)
    edge = word & ((1 << 40) - 1)
    degree = word >> 40
    offsets = expansion_picks(node, degree, config.fanout(hop), batch, hop,
                              config.seed)

    neighbors = []
    error = False
    for offset in offsets:
        address = config.col_base + 4 * (edge + offset)
        if beat_address(address) in bad_beats:
            error = True
            continue
        neighbors.append(memory.read32(address))
    return neighbors, error


# -----------------------------------------------------------------------------
# Records of one batch for a given probe order
# -----------------------------------------------------------------------------

def batch_records(memory, config, batch, seeds, order=None, other_entries=(),
                  bad_beats=frozenset()):
    """Records of one batch, end-of-batch record last.

    Probes form streams: the seed tokens (in seed order) and one stream per
    expansion (picks in pick order). A seed's picks are ready once its token
    has issued, a hop-1 node's picks once its expanding probe has issued.
    order = None issues the oldest ready stream first. A random.Random issues
    from a random ready stream, as the two gather FIFOs and the lanes may.
    other_entries are the hash entries that the other context holds.
    """
    table = DedupTable()
    table.occupy(1, other_entries)
    result = BatchRecords(batch)
    streams = [[(KIND_SEED, seed, position) for position, seed in enumerate(seeds)]]

    def add_stream(node, hop, parent):
        neighbors, error = expand(memory, config, node, hop, batch, bad_beats)
        if error:
            result.error = True
        kind = KIND_HOP1 if hop == 1 else KIND_HOP2
        if neighbors:
            streams.append([(kind, neighbor, parent) for neighbor in neighbors])

    while streams:
        index = 0 if order is None else order.randrange(len(streams))
        kind, node, parent = streams[index].pop(0)
        if not streams[index]:
            streams.pop(index)

        outcome = table.probe(0, node, kind)
        frontier = result.add(kind, node, parent, outcome)
        if kind == KIND_SEED:
            add_stream(node, 1, parent)
        elif frontier is not None:
            add_stream(node, 2, frontier)

    return result.close()


# -----------------------------------------------------------------------------
# Bench rules, comparison up to renaming
# -----------------------------------------------------------------------------

def check_batch(records, memory, config, batch, seeds, bad_beats=frozenset()):
    """Problems found in one batch's records, given in tile output order."""
    problems = []
    if not records:
        return ["no records"]

    # end of batch
    *body, last = records
    end = record_fields(last)
    if end["kind"] != KIND_END:
        problems.append("last record is not end of batch")
    if end["batch"] != batch & 0x3FF:
        problems.append("end of batch carries another batch number")
    if end["kind"] == KIND_END:
        if end["count"] != min(len(body), COUNT_MAX):
            problems.append(f"record count {end['count']} against {len(body)}")
        if end["tail_zero"] or end["first"] or end["expanded"] or end["frontier"] or end["parent"]:
            problems.append("end of batch has nonzero fields")

    # fields of every record
    fields = [record_fields(word) for word in body]
    for position, f in enumerate(fields):
        if f["kind"] not in (KIND_SEED, KIND_HOP1, KIND_HOP2):
            problems.append(f"record {position}: kind {f['kind']}")
        if f["batch"] != batch & 0x3FF:
            problems.append(f"record {position}: batch {f['batch']}")
        if f["reserved"]:
            problems.append(f"record {position}: reserved bits set")

    # seeds
    seed_records = Counter((f["node"], f["parent"]) for f in fields if f["kind"] == KIND_SEED)
    if seed_records != Counter((seed, position) for position, seed in enumerate(seeds)):
        problems.append("seed records differ from the batch's seeds")
    for f in fields:
        if f["kind"] == KIND_SEED and (f["expanded"] != 1 or f["frontier"] != 0):
            problems.append(f"seed {f['node']:08x}: expanded or frontier wrong")

    # expansions
    error = False
    seen_seeds = set()
    hop1_found = Counter()
    hop1_expected = Counter()
    for position, seed in enumerate(seeds):
        neighbors, failed = expand(memory, config, seed, 1, batch, bad_beats)
        error |= failed
        hop1_expected.update((node, position) for node in neighbors)

    frontier_node = {}
    hop2_found = {}
    for position, f in enumerate(fields):
        kind = f["kind"]
        if kind == KIND_SEED:
            seen_seeds.add(f["parent"])
        elif kind == KIND_HOP1:
            hop1_found[(f["node"], f["parent"])] += 1
            if f["parent"] not in seen_seeds:
                problems.append(f"record {position}: hop 1 ahead of its seed")
            if f["expanded"]:
                if f["frontier"] != len(frontier_node):
                    problems.append(f"record {position}: frontier {f['frontier']} out of order")
                frontier_node[len(frontier_node)] = f["node"]
                hop2_found[len(frontier_node) - 1] = Counter()
            elif f["frontier"]:
                problems.append(f"record {position}: frontier on an unexpanded node")
        elif kind == KIND_HOP2:
            if f["parent"] not in hop2_found:
                problems.append(f"record {position}: hop 2 parent {f['parent']} unresolved")
            else:
                hop2_found[f["parent"]][f["node"]] += 1
            if f["expanded"] or f["frontier"]:
                problems.append(f"record {position}: hop 2 marked expanded")

    if hop1_found != hop1_expected:
        problems.append("hop-1 records differ from the seeds' picks")

    for index, node in frontier_node.items():
        neighbors, failed = expand(memory, config, node, 2, batch, bad_beats)
        error |= failed
        if hop2_found[index] != Counter(neighbors):
            problems.append(f"hop-2 records of frontier {index} differ from its picks")

    if end["kind"] == KIND_END and end["error"] != int(error):
        problems.append(f"error flag {end['error']} against {int(error)}")

    # first and expanded bits, replayed per node
    problems += _check_first_bits(fields, end)
    return problems


def _check_first_bits(fields, end):
    problems = []
    history = {}
    for position, f in enumerate(fields):
        node = f["node"]
        kind = f["kind"]
        state = history.setdefault(node, {"ones": 0, "last_first_kind": None,
                                          "stored_kind": None,
                                          "hop1_after_store": False})

        # first-seen records precede every duplicate of a node
        if f["first"]:
            if state["stored_kind"] is not None:
                problems.append(f"record {position}: first-seen after a duplicate")
            state["ones"] += 1
            state["last_first_kind"] = kind
            if kind == KIND_HOP1 and not f["expanded"]:
                problems.append(f"record {position}: first-seen hop 1 not expanded")
            continue

        if state["ones"] == 0:
            problems.append(f"record {position}: duplicate without a first-seen record")
            continue
        if state["stored_kind"] is None:
            state["stored_kind"] = state["last_first_kind"]
            state["hop1_after_store"] = state["stored_kind"] == KIND_HOP1

        # a duplicate hop 1 expands once, and only after a seed or hop-2 store
        if kind == KIND_HOP1:
            expected = 0 if state["hop1_after_store"] else 1
            state["hop1_after_store"] = True
            if f["expanded"] != expected:
                problems.append(f"record {position}: duplicate hop 1 expanded {f['expanded']}")

    # collision count bounds
    low = sum(s["ones"] - 1 for s in history.values())
    high = sum(s["ones"] - (1 if s["stored_kind"] is not None else 0)
               for s in history.values())
    if end["kind"] == KIND_END:
        collisions = end["collisions"]
        if not min(low, COLLISION_MAX) <= collisions <= min(high, COLLISION_MAX):
            problems.append(f"collision count {collisions} outside {low}..{high}")
    return problems


def canonical(records, seeds):
    """Seed and hop-1 multiset, and hop-2 picks per expanded node.

    A node expanded twice after a collision repeats its picks, so the hop-2
    part keeps one expansion per node.
    """
    fields = [record_fields(word) for word in records]
    frontier_node = {f["frontier"]: f["node"] for f in fields
                     if f["kind"] == KIND_HOP1 and f["expanded"]}
    upper = Counter()
    hop2 = {}
    for f in fields:
        if f["kind"] == KIND_SEED:
            upper[(KIND_SEED, f["node"], f["node"])] += 1
        elif f["kind"] == KIND_HOP1:
            upper[(KIND_HOP1, f["node"], seeds[f["parent"]])] += 1
        elif f["kind"] == KIND_HOP2:
            key = (frontier_node.get(f["parent"]), f["parent"])
            hop2.setdefault(key, Counter())[f["node"]] += 1

    lower = {}
    for (node, _), picks in sorted(hop2.items(), key=lambda item: item[0][1]):
        lower.setdefault(node, picks)
    return upper, lower


# -----------------------------------------------------------------------------
# Self check
# -----------------------------------------------------------------------------

def main():
    from graph import BenchGraph, ROWPTR_BASE, COL_BASE

    graph = BenchGraph()
    config = Config(10, 5, 0x1234ABCD, ROWPTR_BASE, COL_BASE)
    rng = random.Random(7)
    failures = 0
    for batch in range(200):
        seeds = [rng.randrange(graph.nodes) for _ in range(config.batch_max)]
        fifo = batch_records(graph, config, batch, seeds)
        mixed = batch_records(graph, config, batch, seeds, order=random.Random(batch))
        for records in (fifo, mixed):
            problems = check_batch(records, graph, config, batch, seeds)
            if problems:
                failures += 1
                print(f"batch {batch}: {problems[:3]}")
        if canonical(fifo, seeds) != canonical(mixed, seeds):
            print(f"batch {batch}: orders give different multisets")
    print(f"200 batches, two probe orders each, {failures} failing")
    return 1 if failures else 0


if __name__ == "__main__":
    raise SystemExit(main())
