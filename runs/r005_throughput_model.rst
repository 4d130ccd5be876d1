.. ---------------------------------------------------------------------------
.. r005_throughput_model.rst: throughput model against the plan
.. ---------------------------------------------------------------------------

=====================================
R005 Throughput model of one tile
=====================================

The cycle model of one tile (``model/throughput.py``) ran on the bench graph
with fanouts 10 then 5, four seeds a batch, memory answering 40 cycles after
the AR handshake and one beat per cycle. At the first sizes it gave 0.96
sampled neighbors per cycle per tile, well short of the 1.4 that the
specification asks for before the RTL.

.. code-block:: text

   LANES 4: 0.962 samples per cycle per tile
     context hold, cycles             349
     cache full, node waiting         0.459
     gather stalls: row not valid     0.373

What bound, in order: the row-pointer pending FIFO (16 entries held about 50
cycles each), node-end markers taking a sixth of the slots, the active pick
FIFO (64 entries), fetch waiting for the AR grant, and two contexts. With
every queue relieved, two contexts still held a batch about 245 cycles, which
caps a tile near 1.4.

The microarchitecture was changed in two steps. The first carried the node
end on a node's last pick, grew the pending FIFO to 32 entries and the
active pick FIFO to 128, and added an 8-entry beat request queue to the read
master (commit 17c9c4e). The second added a third dedup context and a fourth
batch slot, with the hop-1 queue kept at 64 entries.

.. table:: Table 1. Model figures, samples per cycle per tile (seeds 1 and 7, 400 batches)

   ======================================  ===============  ===============
   Configuration                           LANES 3          LANES 4
   ======================================  ===============  ===============
   first sizes                             0.959            0.965
   node end on pick, queues grown          1.357            1.371 to 1.382
   and a third context                     1.444 to 1.467   1.448 to 1.473
   ======================================  ===============  ===============

Every model run checked all of its batches against the bench's rules, with
none failing. LANES = 3 meets 1.4 with three contexts, and is the value
nearest the planned size, so LANES is set to 3.
