.. ---------------------------------------------------------------------------
.. r020_1g_layouts.rst: first layouts against the 1 GHz constraints
.. ---------------------------------------------------------------------------

==============================================
R020 to R023 first layouts of the 1 GHz grade
==============================================

Release 1.3 lays each level out once, against the 1 GHz constraints, and signs the same databases
off at both grades. These runs took the unchanged RTL through synthesis and layout at 1,000 ps and
read the results with ``signoff run --only timing`` at 1 GHz and the project's own timing scripts.
Each run built both levels from the tile's synthesis on at 8 threads, in 4 to 11 minutes. The
layout changes that they led to are on main in commits a111532, 2966714, fee5585 and the commit
that adds the corner keep-out.

1 R020, the flow at 1 GHz
=========================

Commit 9e322d2 points synthesis, the flow and the timing views at the generated 1 GHz
constraints and changes nothing else. Synthesis at 1,000 ps gave 53,952 tile cells (52,662 at
900 MHz), and the outline script derived the tile from 10,169.4 um2 of cells with flops at their
scan twins' size (10,126.0 um2 in R018), so the tile grew from 210.384 to 211.248 um wide and the
spine narrowed to 41.90 um. The die stayed 468.72 x 334.8 um.

.. table:: Table 1. R020 against release 1.2's layouts read at 1 GHz (R019)

   ===================================  ===================  ===================
   Figure                               R019 (R018 layout)   R020
   ===================================  ===================  ===================
   tile setup, func SS, sign-off        -64.5 ps             -5.6 ps (4 ends)
   tile hold, FF                        +10.1 ps             +9.8 ps
   worst SRAM pin, func SS              -8.3 ps against 55   106.6 ps
   top setup, func SS, sign-off         -38.6 ps             all 63 slack items met
   tile global-route overflow           0                    3 tracks on 3 edges
   top global-route overflow            1 track              0
   top electrical check                 passed               port_buffers failed
   SLVT, tile / top                     1,034 / --           2,820 / 1,888 cells
   ===================================  ===================  ===================

The layout at 1 GHz closed every class of R019 without an RTL change. Placement, sizing and the
SRAM clock leads took the dedup probe, the Floyd products and the fetch and gather paths to
positive slack, with SLVT at 4.6% of the tile's cells. Three faults were left:

* **Tile overflow.** Global routing ended 3 tracks over the reserve on 3 gcell edges in and over
  the 0.96 um gap between the stacked prefetch banks (x 110 to 116 um, y 42 to 46 um). The wires
  that cross the prefetch column from its channel to the register files and the logic strip run
  there, on M6 over the banks and through the gap.
* **Tile input paths.** Four ``mem_rdata`` inputs missed setup by up to 5.6 ps. Each passes three
  hold buffers (26 ps each at SS) that the flow added, while sign-off's fast corner read 45 ps of
  hold slack on the same path. The flow's own timing read +4.4 ps there.
* **Top port buffer.** ``sample_tready`` drove an OR2 beside its buffer, and sign-off's electrical
  check failed on the port.

2 R021, stacked SRAMs one row step apart
========================================

``TILE_STACK_GAP_UM`` = 2.16 puts one more row step between the two macros of a stacked column, in
the placement and in the outline's column height. The tile then ended global routing with no
overflow, and the outline came to 211.68 x 119.88 um with a 41.04 um spine. The tile passed every
slack item at 1 GHz: setup +5.6 ps at SS (``mem_arready`` into a clock gate's enable), hold
+9.9 ps at FF. The ``mem_rdata`` paths of R020 no longer limit.

Two trials on the same tile changed nothing and were not kept. A routed repair aimed 15 ps above
zero moved the flow's setup from 3.03 to 3.04 ps and stopped ("repair_timing fell short of the
target"). Setup repair with no buffer removal at the top left ``sample_tready`` driving the same
OR2 beside its buffer, so the port check failed again, and ended global routing 2 tracks over on
2 edges, with 4,351 um2 of cells against R020's 4,162 um2.

3 R022, port buffers restored
=============================

The port's OR2 was a load that setup repair before the tree split from the buffer's. The common
tree finish now gives every input's loads other than buffers and inverters a buffer of their own
(``PORT_BUFFER_CELL``) and keeps every port cell as it is from then on. ``scan_en`` and
``scan_mode``, which every mode holds by case analysis and which sign-off's port check left alone
in R020, are left out: the first form of the rule buffered a ``scan_en`` branch in the tile and
stopped on the top's ``scan_mode``, whose loads include the kept reset bypass cells. With them left
out the tile came out equal to R021's, byte for byte, and the top needed no restored buffer on
this placement (``sample_tready`` drove its buffer alone).

The top still ended global routing 1 track over on 1 edge, at x 255.9 um, y 270.8 um, just above
u_tile3's north-west corner. A read of the saved gcell grid showed every horizontal track of M2,
M4 and M6 in use in the column of gcells at x 255.5 to 256.5 um from 1 to 16 um above the tile,
and about two thirds in use 10 um either side and above y = 280 um. The record and sample wires
come up the spine and turn east there to the packer and the notch wall, and the top has no
horizontal layer over a tile. R018's one track of overflow was at the same corner.

4 R023, a keep-out at the corner
================================

A soft placement blockage of 12.96 x 16.2 um, from 4.32 um west to 8.64 um east of u_tile3's
north-west corner and up to 16.2 um above the tile, kept the packer's cells out of the corner where
the wires turn (a hard blockage failed legalization, since the rows' end and tap cells under it are
fixed). The corner then had free tracks on every layer, the band just above the keep-out filled
instead, and global routing still ended 1 track over on 1 edge, now in the spine at x 253.1 um,
y 55.9 um, beside u_tile2's memory pins. In the spine's 44 um band 5 to 6% of the M2, M4, M6 and
M7 gcells and 11 to 12% of the M3 and M5 gcells were full. The overflow moved rather than went, so
the keep-out was not kept; the target stays missed, with its attempts in the pending list.

The spine is what the two tiles leave of the die's width, 41.04 um against release 1.2's 43.63 um,
since the 1 GHz tile is derived from 0.4% more cell area and its stacked columns block 2.16 um more.

5 Not checked
=============

R021 to R023 were read at 1 GHz only, and by ``--only timing`` and the flow's reports, not by
a whole sign-off. Power, IR drop, DRC and the 900 MHz grade were first read in the whole sign-off
R024.
