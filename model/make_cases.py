#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_cases.py: writes the directed cases in tests/cases
# -----------------------------------------------------------------------------

import os
import random

from graph import BenchGraph, NODES, ROWPTR_BASE, COL_BASE
from sampler import (Config, DedupTable, KIND_SEED, KIND_HOP1, KIND_HOP2,
                     batch_max, batch_records, dedup_hash, expansion_key,
                     expansion_picks, fanout_refused, record_text)

HEADER = "# written by model/make_cases.py, regenerate instead of editing"
CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
FANOUTS = (1, 2, 5, 10, 16)
CONFIG_SEED = 0x1234ABCD


def write(name, lines):
    path = os.path.join(CASE_DIR, name)
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        for line in lines:
            handle.write(line + "\n")
    print(f"wrote tests/cases/{name} ({len(lines)} lines)")


# -----------------------------------------------------------------------------
# Floyd expansions
# -----------------------------------------------------------------------------

def expansion_line(node, degree, fanout, batch, hop, seed):
    picks = expansion_picks(node, degree, fanout, batch, hop, seed)
    fields = [node, degree, fanout, batch, hop, seed, len(picks)] + picks
    return " ".join(f"{value:x}" for value in fields)


EXPANSION_COLUMNS = [
    "# hex columns: node degree fanout batch hop seed count, then the picks",
    "# (offsets into the node's neighbor list) in pick order",
]


def degree_edges():
    lines = list(EXPANSION_COLUMNS)
    rng = random.Random(11)
    for fanout in FANOUTS:
        degrees = sorted({0, 1, fanout - 1, fanout, fanout + 1, 2047, (1 << 24) - 1})
        for degree in degrees:
            for hop in (1, 2):
                node = rng.getrandbits(32)
                batch = rng.getrandbits(10)
                lines.append(expansion_line(node, degree, fanout, batch, hop, CONFIG_SEED))

    # key of zero takes the fixed substitute
    for fanout in (5, 16):
        for hop in (1, 2):
            batch = rng.getrandbits(10)
            node = CONFIG_SEED ^ (hop << 30) ^ (batch << 20)
            assert expansion_key(node, CONFIG_SEED, hop, batch) == 0x9E3779B9
            lines.append(expansion_line(node, 100, fanout, batch, hop, CONFIG_SEED))
    return lines


def expansion_list():
    lines = list(EXPANSION_COLUMNS)
    rng = random.Random(12)
    for _ in range(512):
        fanout = rng.randint(1, 16)
        choice = rng.random()
        if choice < 0.3:
            degree = rng.randint(0, fanout + 2)
        elif choice < 0.9:
            degree = rng.randint(fanout + 1, 3000)
        else:
            degree = rng.randint(3000, (1 << 24) - 1)
        lines.append(expansion_line(rng.getrandbits(32), degree, fanout,
                                    rng.getrandbits(10), rng.randint(1, 2),
                                    rng.getrandbits(32)))
    return lines


# -----------------------------------------------------------------------------
# Dedup sequences
# -----------------------------------------------------------------------------

KIND_CODE = {KIND_SEED: "seed", KIND_HOP1: "hop1", KIND_HOP2: "hop2"}


class DedupScript:
    def __init__(self):
        self.table = DedupTable()
        self.lines = [
            "# case NAME starts a sequence on an empty table (both bitmaps clear)",
            "# probe CTX KIND NODE(hex) -> first stored collision expanded",
            "# clear CTX: the batch of CTX finished and its bitmap cleared",
            "# probes issue one after another in the order listed",
        ]

    def case(self, name):
        self.table = DedupTable()
        self.lines.append(f"case {name}")

    def probe(self, ctx, kind, node):
        outcome = self.table.probe(ctx, node, kind)
        self.lines.append(f"probe {ctx} {KIND_CODE[kind]} {node:08x} -> "
                          f"{int(outcome.first)} {int(outcome.stored)} "
                          f"{int(outcome.collision)} {int(outcome.expanded)}")

    def clear(self, ctx):
        self.table.clear(ctx)
        self.lines.append(f"clear {ctx}")


def same_entry(node):
    """Another node on the same hash entry (bits 0 and 9 cancel)."""
    return node ^ 0x201


def dedup_cases():
    script = DedupScript()
    x = 0x0001_2345
    y = same_entry(x)
    z = 0x00AB_CDEF
    assert dedup_hash(x) == dedup_hash(y)
    assert dedup_hash(z) != dedup_hash(x)

    script.case("two_nodes_one_entry_same_context")
    script.probe(0, KIND_HOP1, x)
    script.probe(0, KIND_HOP1, y)
    script.probe(0, KIND_HOP1, x)
    script.probe(0, KIND_HOP1, y)
    script.probe(0, KIND_HOP2, y)

    script.case("two_nodes_one_entry_two_contexts")
    script.probe(0, KIND_HOP1, x)
    script.probe(1, KIND_HOP1, y)
    script.probe(1, KIND_HOP1, x)
    script.probe(0, KIND_HOP1, x)

    script.case("entry_shared_across_end_of_batch")
    script.probe(0, KIND_HOP2, x)
    script.probe(1, KIND_HOP1, y)
    script.clear(0)
    script.probe(1, KIND_HOP1, y)
    script.probe(1, KIND_HOP1, y)
    script.probe(0, KIND_HOP1, x)

    script.case("back_to_back_hop1")
    script.probe(0, KIND_HOP1, x)
    script.probe(0, KIND_HOP1, x)
    script.probe(0, KIND_HOP1, x)

    script.case("back_to_back_hop2_then_hop1")
    script.probe(0, KIND_HOP2, x)
    script.probe(0, KIND_HOP1, x)
    script.probe(0, KIND_HOP1, x)
    script.probe(0, KIND_HOP2, x)

    script.case("back_to_back_seed_then_hop1")
    script.probe(0, KIND_SEED, z)
    script.probe(0, KIND_SEED, z)
    script.probe(0, KIND_HOP1, z)
    script.probe(0, KIND_HOP1, z)

    script.case("back_to_back_both_contexts")
    script.probe(0, KIND_HOP1, x)
    script.probe(1, KIND_HOP1, x)
    script.probe(0, KIND_HOP1, x)
    script.probe(1, KIND_HOP1, x)

    # random traffic over a few entries
    rng = random.Random(13)
    bases = [rng.getrandbits(32) for _ in range(6)]
    nodes = bases + [same_entry(node) for node in bases]
    script.case("random_two_contexts")
    for _ in range(400):
        if rng.random() < 0.03:
            script.clear(rng.randint(0, 1))
            continue
        kind = rng.choice((KIND_SEED, KIND_HOP1, KIND_HOP1, KIND_HOP2, KIND_HOP2))
        script.probe(rng.randint(0, 1), kind, rng.choice(nodes))
    return script.lines


# -----------------------------------------------------------------------------
# Fanout configurations
# -----------------------------------------------------------------------------

def config_cases():
    lines = ["# columns (decimal): f1 f2 refused batch_max (0 when refused)"]
    values = list(range(0, 18)) + [31]
    for f1 in values:
        for f2 in values:
            refused = fanout_refused(f1, f2)
            size = 0 if refused else batch_max(f1, f2)
            lines.append(f"{f1} {f2} {int(refused)} {size}")
    return lines


# -----------------------------------------------------------------------------
# Batches on the bench graph
# -----------------------------------------------------------------------------

def batch_cases(graph):
    lines = [
        "# batch F1 F2 SEED(hex) BATCH SEEDS(hex)...: one batch on the bench graph",
        "# (row pointers at 0x1000000000, neighbors at 0x2000000000), then its",
        "# records with every probe in order of arrival at dedup (seeds first,",
        "# then each expansion's picks in turn). Another arrival order may move",
        "# records, first bits and frontier indices: compare by the bench rules.",
    ]

    def by_degree(low, high, count, rng):
        found = []
        while len(found) < count:
            node = rng.randrange(NODES)
            if low <= graph.degree[node] <= high:
                found.append(node)
        return found

    rng = random.Random(14)
    batches = []
    for f1, f2 in ((10, 5), (1, 1), (16, 1), (1, 16), (15, 16), (4, 12)):
        exact = max(f1, 4)
        seeds = by_degree(4, 4, 1, rng) + by_degree(exact, exact, 1, rng) + by_degree(exact + 1, 2047, 1, rng)
        for seed_node in seeds:
            batches.append((f1, f2, [seed_node]))
    batches.append((10, 5, by_degree(100, 2047, 4, rng)))
    repeated = by_degree(20, 2047, 1, rng)
    batches.append((10, 5, repeated * 2 + by_degree(4, 8, 2, rng)))

    for number, (f1, f2, seeds) in enumerate(batches):
        config = Config(f1, f2, CONFIG_SEED, ROWPTR_BASE, COL_BASE)
        batch = 100 + number
        lines.append(f"batch {f1} {f2} {CONFIG_SEED:08x} {batch} "
                     + " ".join(f"{seed:08x}" for seed in seeds))
        for word in batch_records(graph, config, batch, seeds):
            lines.append(record_text(word))
    return lines


def graph_spots(graph):
    lines = [
        f"# nodes {graph.nodes} edges {graph.edges}",
        "# row NODE ROW_POINTER (hex): edge index in [39:0], degree in [63:40]",
        "# edge EDGE NEIGHBOR (hex)",
    ]
    rows = list(range(16)) + [1000, 32767, 65534, 65535]
    for node in rows:
        lines.append(f"row {node:x} {graph.row_pointer(node):016x}")
    edges = list(range(16)) + [1 << 20, graph.edges - 1]
    for edge in edges:
        lines.append(f"edge {edge:x} {graph.neighbor(edge):x}")
    return lines


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    os.makedirs(CASE_DIR, exist_ok=True)
    graph = BenchGraph()
    write("floyd_degree_edges.txt", degree_edges())
    write("floyd_expansions.txt", expansion_list())
    write("dedup_sequences.txt", dedup_cases())
    write("fanout_config.txt", config_cases())
    write("batch_records.txt", batch_cases(graph))
    write("graph_spots.txt", graph_spots(graph))


if __name__ == "__main__":
    main()
