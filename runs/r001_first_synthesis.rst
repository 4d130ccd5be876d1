.. ---------------------------------------------------------------------------
.. r001_first_synthesis.rst: first synthesis of the tile
.. ---------------------------------------------------------------------------

=====================================
R001 First synthesis of ``ns_tile``
=====================================

The first synthesis of the full tile (LANES = 4, slow corner, LVT and RVT,
1,111 ps) ran on commit 5c93427. It gave 67,778 cells and 14,213 registers,
and its estimate missed the clock by 1,172 ps.

.. code-block:: text

   cells 67778
   registers 14213
   worst slack -1172.3241
   Endpoint g_lane[0].u_lane.product_low[35]$_DFFE_PP_/D, slack -1172.3241
   Startpoint g_lane[0].u_lane.half$_SDFFE_PP0P_/CLK, rising edge of clk

The worst path ran from the lane's product select through the 24 x 12
product into ``product_low``, a ripple chain of full adders about 2.2 ns
long. Because one path missed the clock by far, synthesis relaxed the whole
clock and built every adder of the tile as a ripple chain, so that other
units (fetch, read master, row-pointer cache, dedup) missed as well.

The fix was in the RTL. The lane's product became an explicit two-stage
adder tree with a prefix carry network, the fetch merge and free-row search
were registered, and the row-pointer base add moved behind a flop (commit
66cfafb). The back end's SRAM pins and FIFO heads were moved onto flops
(commit b6c6159).

.. table:: Table 1. Tile synthesis before and after the timing fixes

   ===========  ========  =========  ==============
   Commit       Cells     Registers  Estimate slack
   ===========  ========  =========  ==============
   5c93427      67,778    14,213     -1,172 ps
   66cfafb      66,941    14,032     +5 ps
   ===========  ========  =========  ==============
