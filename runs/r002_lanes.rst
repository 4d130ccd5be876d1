.. ---------------------------------------------------------------------------
.. r002_lanes.rst: tile size against LANES
.. ---------------------------------------------------------------------------

==============================
R002 Tile size against LANES
==============================

The tile was synthesized at LANES = 3, 4 and 5 on commit daa847d, with the
spine synthesized alone and the tiles as black boxes. Table 1 gives the
counts against the planned 26,000 cells per tile and 14,000 in the spine.

.. table:: Table 1. Cells per tile and in the spine

   ===============  ========  =========  ===================  =========
   Level            Cells     Registers  Area with SRAMs      Planned
   ===============  ========  =========  ===================  =========
   ns_tile, 3       60,986    13,224     11,873 um2           26,000
   ns_tile, 4       66,014    14,128     12,558 um2           26,000
   ns_tile, 5       70,341    15,033     13,246 um2           26,000
   spine            21,763    5,235      --                   14,000
   ===============  ========  =========  ===================  =========

Each lane costs about 4,700 cells, so no value of LANES brings the tile near
26,000 cells; LANES = 3 comes nearest. The tile is more than twice the plan
because its storage is in flops: the pick FIFOs, the row-pointer pending
FIFO, the dedup bitmaps and hop-1 flags, the tag FIFO and the port
registers. ASAP7's flops have only an inverted output, so with register
polarity kept for the equivalence checks most stored bits cost a flop, an
inverter and an enable multiplexer. Clock gating removes the multiplexer and
was turned on in the next synthesis runs.

The throughput model (R005) meets 1.4 samples per cycle per tile at LANES = 3
once the tile has a third dedup context, so LANES is set to 3, the value
nearest the planned size. The locked ceiling of 52,000 cells per tile, with
the 1.5 margin of the size check, is the bound that the tile must hold.
