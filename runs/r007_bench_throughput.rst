.. ---------------------------------------------------------------------------
.. r007_bench_throughput.rst: bench throughput against the goal
.. ---------------------------------------------------------------------------

=========================================
R007 Bench throughput against the goal
=========================================

The bench's workload run measures sampled neighbors per 1,000 cycles over
its sustained window; the goal is at least 5,000. With three contexts and
LANES = 3 (commit a35b0b3) it read 3,967, although the tile model predicted
about 5,800 for four tiles.

.. code-block:: text

   fail run/test=workload: BENCH FAIL, after: 26604000 ERROR sustained rate
   3967 samples per 1000 cycles, below 5000

Counters in a copy of the tile showed where the RTL departed from the model.
The largest cause was the row-pointer cache: a miss waited until every older
pending lookup of the same index had left, about 31 cycles each time, and
stopped every lookup behind it (5,536 cycles in 20,000). The cache also took
one miss every two cycles because its single tag port served both the tag
read and the fill, and sent at most one lookup every two cycles to the
lanes. Each lane spent two warm-up cycles per node before its first pick.
Dedup paired two items only with two free window entries, so two issued
together in only 26% of cycles, and a seed token took a gather cycle alone.
The memory path's latency matched the model, and the dealer never limited
the rate.

The fixes in commit 69432c3: a later miss on a busy index fills a spare
entry (the index with bit 7 inverted) instead of waiting, a miss's tag write
waits in a holding register, the cache sends one lookup a cycle, the read
master takes a new miss as the held one issues, the lanes start without
warm-up, dedup pairs with one free entry when the oldest surely issues and
its window grows from four to six, and a seed token shares its cycle with a
pick. They add 173 flops, and the tile still meets 1,111 ps in synthesis
(57,697 cells against 57,908).

.. table:: Table 1. Workload figure by step (Verilator, seed 1)

   =========================================  =========
   Step                                       Figure
   =========================================  =========
   commit a35b0b3                             3,967
   miss taken as the held one issues          4,004
   tag holding register, full-rate output     4,055
   no lane warm-up                            4,169
   dedup pairs with one free entry            4,328
   spare entry for a busy index               5,159
   window of six                              5,428
   seed token with a pick (commit 69432c3)    5,493
   =========================================  =========

Over seeds 2 to 6 the figure is 5,368 to 5,479, and the four-state simulator
reads 5,323, because it draws the bench's random stream in another order.
All eleven bench runs pass at both levels through the sign-off command. The
AR channel is now 84% busy, so the margin left by the memory port is small.
