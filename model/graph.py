#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# graph.py: bench graph with power-law out-degree
# -----------------------------------------------------------------------------

from sampler import xs, MASK32

NODES = 65536
GRAPH_SEED = 0x2545F491
NEIGHBOR_SALT = 0x9E3779B9
DEGREE_MIN = 4
DEGREE_MAX = 2048
ROWPTR_BASE = 0x10_0000_0000
COL_BASE = 0x20_0000_0000


# -----------------------------------------------------------------------------
# Degree and neighbor rules
# -----------------------------------------------------------------------------

def degree_of(draw):
    """floor(1 / (1/4 - u (1/4 - 1/2048))) with u = draw / 2**32, in integers.

    1/4 - u (1/4 - 1/2048) = (2**41 - 511 draw) / 2**43, so the quotient below
    is exact, where a floating-point evaluation can round across an integer.
    """
    degree = (1 << 43) // ((1 << 41) - 511 * draw)
    return min(degree, DEGREE_MAX)


def neighbor_of(edge):
    return xs(xs(xs((edge + NEIGHBOR_SALT) & MASK32))) & 0xFFFF


# -----------------------------------------------------------------------------
# Graph and its memory image
# -----------------------------------------------------------------------------

class Graph:
    """Row pointers and neighbor ids placed at two bases in read memory."""

    def __init__(self, degrees, neighbor, rowptr_base=ROWPTR_BASE,
                 col_base=COL_BASE):
        self.nodes = len(degrees)
        self.degree = list(degrees)
        self.edge = []
        total = 0
        for degree in self.degree:
            self.edge.append(total)
            total += degree
        self.edges = total
        self.neighbor = neighbor
        self.rowptr_base = rowptr_base
        self.col_base = col_base

    def row_pointer(self, node):
        return self.edge[node] | self.degree[node] << 40

    def read64(self, address):
        offset = address - self.rowptr_base
        if offset < 0 or offset % 8 or offset // 8 >= self.nodes:
            return 0
        return self.row_pointer(offset // 8)

    def read32(self, address):
        offset = address - self.col_base
        if offset < 0 or offset % 4 or offset // 4 >= self.edges:
            return 0
        return self.neighbor(offset // 4)

    def read_beat(self, address):
        """Eight 32-bit words of one 32-byte beat, word 0 first."""
        words = []
        for index in range(8):
            byte = (address & ~0x1F) + 4 * index
            if self.rowptr_base <= byte < self.rowptr_base + 8 * self.nodes:
                word = self.read64(byte & ~0x7)
                words.append((word >> (32 * (index & 1))) & MASK32)
            else:
                words.append(self.read32(byte))
        return words

    def mean_degree(self):
        return self.edges / self.nodes


class BenchGraph(Graph):
    def __init__(self):
        state = GRAPH_SEED
        degrees = []
        for _ in range(NODES):
            state = xs(state)
            degrees.append(degree_of(state))
        super().__init__(degrees, neighbor_of)


class ListGraph(Graph):
    """Small directed graph from adjacency lists, for directed cases."""

    def __init__(self, adjacency, rowptr_base=ROWPTR_BASE, col_base=COL_BASE):
        flat = [node for row in adjacency for node in row]
        super().__init__([len(row) for row in adjacency], flat.__getitem__,
                         rowptr_base, col_base)


# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

def main():
    graph = BenchGraph()
    histogram = {}
    for degree in graph.degree:
        histogram[degree] = histogram.get(degree, 0) + 1

    print(f"nodes        {graph.nodes}")
    print(f"edges        {graph.edges}")
    print(f"mean degree  {graph.mean_degree():.3f}")
    print(f"degree range {min(graph.degree)} to {max(graph.degree)}")
    for degree in (4, 5, 6, 10, 11):
        print(f"degree {degree:<5d} {histogram.get(degree, 0) / graph.nodes:.4f} of nodes")
    print(f"degree > 10  {sum(d > 10 for d in graph.degree) / graph.nodes:.4f} of nodes")
    print(f"degree > 5   {sum(d > 5 for d in graph.degree) / graph.nodes:.4f} of nodes")


if __name__ == "__main__":
    main()
