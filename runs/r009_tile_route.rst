.. ---------------------------------------------------------------------------
.. r009_tile_route.rst: tile from placement to routed layout and GDS
.. ---------------------------------------------------------------------------

=================================================
R009 Tile clock tree, routing and timing sign-off
=================================================

The tile was taken from its placement through the clock tree, global and
detailed routing, filler cells and the GDS with ``make tile-final``, first
on the netlist of commit 69432c3 and then, when commit 9cd6ca2 changed dedup
and the record packer, on that one (LANES = 3), with the flow changes this
record describes. The timing views for the top come from the routed tile.
The sign-off checks slack, electrical and clocks ran on each routed DEF.

The first global route, on the SRAM columns of R008, overflowed by 274
tracks. Most of the overflow lay over the prefetch columns and in the strip
under the macros: the banks stood in two columns facing apart, so the read
data of banks 0 and 1 crossed both columns to reach gather, and over the
macros only M6 runs horizontally. The columns now stand in pairs by unit
(row-pointer cache, dedup banks, prefetch banks), each pair facing one
channel, with the queues facing the main logic. The outline and the pins
are unchanged. A placement density of 0.58 in place of 0.62 spread the
channel logic into the rows above the short columns. Table 1 compares the
arrangements on the netlist of R008.

.. table:: Table 1. SRAM columns and density at global route

   ======================================  ===========  ==============  ==========
   Columns and density                     First route  After repair    WNS (ps)
   ======================================  ===========  ==============  ==========
   R008 columns, 0.62                      44,322       274             +11.4
   prefetch banks paired, 0.62             26,693       90              +3.1
   every unit paired, 0.62                 16,109       9               -18.5
   every unit paired, 0.60                 17,204       11              -19.9
   every unit paired, 0.58                 13,745       10              +36.4
   every unit paired, 0.55                 16,591       9               +26.4
   ======================================  ===========  ==============  ==========

Overflow is in tracks over the adjusted capacity of the gcell edges. The
tracks left after repair are all single tracks in gcells cut by a macro's
pin edge, each with free tracks of its full capacity. At 0.62 and 0.60 a
clock gate whose enable comes from the port ``mem_arready`` missed, since the
gate is clocked about 90 ps ahead of the registers that the port budget
counts from.

Four faults were found and mended on the way. The SRAMs' clock pins (25 fF
each) were first hung on copies of the nearest leaf buffer, which left their
slew at 100 to 150 ps at the slow corner; each macro now has a ``BUFx24`` of
its own, fed from the input net of the nearest leaf, and no two macros share
that net. Detailed routing ended with a short in every run: the lowest pin
of a west-facing register file, 24 nm from the macro's own supply bar, was
reached from below through a via whose M4 patch crossed the bar.

.. code-block:: text

   violation type: Short
       srcs: net:_016826_ net:VSS
       bbox = (110.6400, 2.2080) - (110.6650, 2.2320) on Layer M4

Neither another router seed nor vias inside the pins changed it. The
columns now stand 2.16 um (eight rows) above the core's south edge, which
leaves a routing strip under them with no rows, and detailed routing closed
with no violation.

On the netlist of 9cd6ca2, sign-off found two hold misses in BIST mode at
the fast corner (-6.4 ps, ``u_mbist.test_ce[5]`` to the write enable of
prefetch bank 1) and two ports with no buffer (``cfg_seed[0]`` and
``cfg_seed[14]``). The flow's SDC holds the collars in functional position,
so the BIST engine's paths into the SRAMs had no hold repair, and repair at
global route had folded the ports' inverters into AND gates. After the tree
the layout now lifts the case analysis of ``u_mbist.active_q`` and times both
positions, and the cells at the ports are kept as they are.

The figures of the final run follow. The flow's own stage figures are
taken over both corners at once; the rows of Table 2 come from one corner
a session with the functional SDC read again, and the sign-off row from the
sign-off command's own extraction.

.. table:: Table 2. Final run by stage and corner (commit 9cd6ca2)

   =====================  ============  ============  ============  ============
   Stage                  Setup SS      Hold SS       Setup FF      Hold FF
   =====================  ============  ============  ============  ============
   tree, after repair     +12.4         +18.2         +140.9        +10.0
   global route           +17.8         +21.5         +148.1        +10.4
   routed (flow SPEF)     +40.3         +15.3         +158.8        +9.5
   sign-off, func         +39.2         +19.5         +156.9        +8.5
   =====================  ============  ============  ============  ============

Slacks are in ps, and TNS is 0 at every stage. At sign-off the typical
corner gave +114.2 ps of setup and +14.9 ps of hold, BIST mode the same as
the functional one, and shift mode 2.71 ns of setup. The clocks check read a
mean latency of 372 ps, 55 ps of skew, 41 ps of port skew and a clock slew
of 27 ps at the typical corner. The tree has 3,172 buffers, a latency of 393
to 413 ps and 20 ps of skew at the slow corner; repair added 2,604 hold
buffers after the tree and 1,394 at global route. The build on 69432c3 had
passed its slack, electrical and clocks checks with +16.1 ps of setup and
+3.3 ps of hold (BIST mode, fast corner).

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 19244 tracks on 7451 gcell edges
   [INFO GRT-9010] 15 gcell edges exceed the adjusted capacity by 15 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Global routing left 15 single tracks over the adjusted capacity, at macro
pin edges and over the prefetch column; detailed routing ended with no
violation and no antenna fault. From the synthesized netlist the flow took
3 min 42 s on 8 threads: 28 s for the tree, 14 s for global routing, 43 s
for detailed routing, 17 s for the GDS merge and about 15 s for the three
views. The sign-off checks took 48 min, most of it in the clocks check.

The router warns that the pins on the spine-facing edge come within the
spacing of a block that abuts there; no tile abuts on that edge. The tile
outline stays at 214.272 x 123.12 um, as in R008. The checks drc, lvs,
antenna, ir and the others were not run on this layout.
