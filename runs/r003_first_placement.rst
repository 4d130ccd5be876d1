.. ---------------------------------------------------------------------------
.. r003_first_placement.rst: first placement of the tile and the top
.. ---------------------------------------------------------------------------

================================================
R003 and R004 First placement of both levels
================================================

The tile and then the top were placed on commit daa847d, from the first
synthesis with LANES = 4. Slack is at the slow corner in functional mode with
5% OCV, the 10% SRAM derate and 33 ps of setup uncertainty, with ideal clocks
and placement-estimated wires.

.. table:: Table 1. Placed figures

   =============  ===================  ==========  ========  =======  ========
   Level          Die (um)             WNS (ps)    TNS (ns)  Hold     SLVT
   =============  ===================  ==========  ========  =======  ========
   ns_tile        210.82 x 120.96      -320.75     -53.0     +43.5    4.8%
   maragheh_ns    475.2 x 334.8        -16.6       -0.085    +55.7    4.3%
   =============  ===================  ==========  ========  =======  ========

The tile's worst path ran from the row-pointer data SRAM (240 ps after the
derate) through a ripple-carry add into ``u_rowptr_cache.lk_base``. Failing
endpoints by unit were the row-pointer cache (-321 ps, 16 endpoints), fetch
(-174 ps, 200), the lanes (-151 ps, 46), the read master (-122 ps, 9) and
gather (-61 ps, 7). All of them came from the relaxed synthesis of R001:
the adders had been built as ripple chains. The base add was moved behind a
flop and the lane product rebuilt (commit 66cfafb).

At the top all failing paths ran from the tiles' record outputs into the
packer's ready registers. The tile views came from the placed tile, and
still included the clock port's driver.

The tile outline followed from the macro columns and the measured cell area
at 54% of the free core; the top's die (a 118.8 x 66.96 um notch, tiles 8.64
um apart in a column) followed from that tile.
