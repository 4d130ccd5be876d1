.. ---------------------------------------------------------------------------
.. r010_placement_paired_columns.rst: placement on the paired SRAM columns
.. ---------------------------------------------------------------------------

====================================================================
R010 Placement with paired SRAM columns and port reset synchronizers
====================================================================

Both levels were synthesized and placed from a clean checkout with the tile
floorplan of R009 (SRAM columns paired by unit, density 0.58, tile views
written one corner a session) and the RTL of commit 6b2ec9e. Slack is at
the slow corner in functional mode with 5% OCV, the 10% SRAM derate, 33 ps
of setup uncertainty, ideal clocks and placement-estimated wires.

The first try, on commit baaf55d, placed the tile with no setup miss but
missed the top by 74.8 ps (TNS -262 ps) on the gated handshake outputs:

.. code-block:: text

   Startpoint: u_reset_ctrl.u_clk_reset_sync.sync_q$_DFF_PN0_
   Endpoint: mem2_rready (output port clocked by clk)
                                 597.84   data arrival time
                                 523.00   data required time
                                 -74.84   slack (VIOLATED)

The one rst_n synchronizer fed the DR-9 AND gates of all six port groups,
at the west, south and notch edges, through about 400 um of buffers. In
R008 the placement happened to put it where every port was in reach. Each
port group now has a synchronizer of its own next to its gate (commit
6b2ec9e), asynchronously asserted by rst_n like the core's.

.. table:: Table 1. Placed figures

   =============  ==========  =========  ========  ========  ========  ============
   Level          Synthesis   Registers  Placed    WNS (ps)  TNS (ps)  Hold misses
   =============  ==========  =========  ========  ========  ========  ============
   ns_tile        57,867      16,569     66,400    0.0       0.0       10 (FF)
   maragheh_ns    15,486      4,201      28,031    -4.7      -4.7      0
   =============  ==========  =========  ========  ========  ========  ============

The tile's worst setup path has 52.0 ps to spare. Its ten hold misses are
at the fast corner, which placement now reports beside the slow one, with
ideal clocks; the clock tree stage repairs them (R009). The top's one miss
is the arc from u_tile0's record output into the packer's
ready_q[3]. SLVT cells are 5.0% of the placed tile (3,298 of 66,400).

The tile outline is 214.704 x 123.12 um at 55.2% of its rows. The die stays
475.2 x 334.8 um with the 118.8 x 66.96 um notch; the tiles in a column are
6.48 um apart and the spine between the columns is 41.5 um wide. The target
check passed with no failure, and the pictures in ``doc/images`` come from
this run.
