.. ---------------------------------------------------------------------------
.. r018_release.rst: release 1.2, power and area recovery
.. ---------------------------------------------------------------------------

====================================================================
R018 Release 1.2: power and area recovery, sample pins from the plan
====================================================================

This run is the release of Maragheh-NS 1.2. One clean clone of commit
cbf6fc5, with the lock beside it and an empty ``build/``, ran in order:

1. ``make signoff``: both levels to GDS and the top's views, the tile's whole
   sign-off, then the top's (each with ``--record``), then the 12 own checks;
2. ``make handoff``, ``make drc-wall`` and ``signoff run signoff/ns_tile.toml
   --release --out build/signoff/ns_tile.release``, side by side;
3. ``signoff run signoff/maragheh_ns.toml --release --out
   build/signoff/maragheh_ns.release``, alone.

A first start of the same run was stopped after its layout, because the
clone's lock was not beside it and the tile's lock check read N/A; the run
was started again from an empty ``build/`` with the lock in place. Table 1
gives the verdicts.

.. table:: Table 1. Verdicts of the release (commit cbf6fc5)

   ==================================  ====================================================  ====================
   Step                                Result                                                Verdict
   ==================================  ====================================================  ====================
   ``make signoff``: layout            both levels to GDS and the top's views                pass
   ``make signoff``: ``ns_tile``       27 checks passed; goals open (2 missed goals)         SIGNOFF OPEN
   ``make signoff``: ``maragheh_ns``   27 checks passed; drc open ('tool:'), levels open     SIGNOFF OPEN
   ``make signoff``: own checks        11 of 12 passed; check-targets failed (overflow)      fail, a listed miss
   ``make handoff``                    42 files of two levels, 18 SDC files re-read          pass; exit 0
   ``make drc-wall``                   top drc at ``--seed 2``; windows along the wall       fail (see 6)
   ``--release``, ``ns_tile``          28 checks passed; goals failed (the record 16/16)     SIGNOFF FAIL
   ``--release``, ``maragheh_ns``      28 checks passed; drc, levels failed (record 17/17)   SIGNOFF FAIL
   ==================================  ====================================================  ====================

``make signoff`` took 1 h 34 min (02:21 to 03:55); the layout of both
levels took about 6 minutes of it. ``make handoff``, ``make drc-wall`` and
the tile's ``--release`` ran side by side from 03:55 (ending at 04:39,
04:31 and 04:27). The top's ``--release`` ran alone from 04:39 to 05:08 (29 min).

1 What changed since release 1.1
================================

Release 1.1 (commit 9ee2ea9, run R015) met every target of the requirements
with cost that a production block would not carry. Run R016 measured that
cost on release 1.1's own layouts, the specification's sections 9.5, 9.6,
10.3, 10.4, 11 and 12.1 give the plan, and the design review's section 3
holds its findings. The changes, each at its cause:

* **Clock trees from the register paths between the levels.** LVT tree
  buffers, clock gates sized before the tree, SRAM clocks led up the tree,
  scan chains walked again in the tree's order, and a trunk of its own from
  the top's clock pin to each tile's clock pin, whose root is delayed until
  the tiles' registers meet the spine's mean arrival. The hold buffers that
  release 1.1 spent on late-clocked port registers and on the memory
  read-data inputs mostly go with the deep tree.
* **Registers without polarity inverters.** Ten register groups store a
  complement in the RTL (specification 9.5, Table 16a), and synthesis runs
  at high effort.
* **Clock gates of up to 32 registers** (specification 9.6, since R017).
  Left to cost and drive, synthesis gave each gate at most 6 registers, and
  the tile held 2,257 gates whose clock pins toggle on every cycle. With up
  to 32, it holds 631. This is the largest single saving of the release:
  the tile's clock network fell from 8.11 mW (R017) to 5.22 mW.
  The change came after the design review and was not part of what it read.
* **Outline from the top's arithmetic.** The tile's height is the one that
  gives the smallest die with the widest spine; the die is exactly 1.4:1.
  The die's height bound holds it at 334.8 um, so the narrower tile
  (210.384 um against R017's 217.728 um) widens the spine to 43.63 um.
* **Sample pins on the notch wall from the floorplan,** with the notch
  stepped back 72 nm on M4 and M6 only about each pin, and a scripted stage
  before the top's fill (``flow/maragheh_ns/wall_clear.tcl``) that routes
  again any wire that the router left within 72 nm of the wall. On a trial
  layout of this stop one M4 landing pad of ``sample_tdata[428]`` ended
  71 nm from the wall and failed sign-off's routing check; the stage
  rerouted it in 6 s. On the release layout it found none.
* **Layout settings found on trial layouts of this stop:** the tile's
  SRAM columns stand 6.48 um above the core edge (the corridor under them
  overflowed at 2.16 um once the logic strip narrowed); the tile's repairs
  aim 20% under the slew and load limits, as the top's do; the tile is
  repaired on its extracted wires after routing, as the top is, with
  ``scan_en`` and ``scan_mode`` freed from case analysis during that repair
  (an INVx2 drove 208 um of ``scan_en`` at 426 ps against 320 ps, which no
  repair had seen); the top repairs hold with 20 ps in hand (10 ps left the
  memory read-data inputs 1.2 ps over at FF on a trial layout); and the
  top keeps 5% of M5 to M7 in reserve at global routing in place of 10%.

2 Release 1.2 against release 1.1
=================================

Release 1.1's figures are R016's (measured on release 1.1's layouts) and
R015's (its sign-off runs). Release 1.2's come from this run: the sign-off
reports, ``make measure`` with ``MEASURE_ROOT`` on the release clone
(``scripts/measure_cells.py``, ``measure_power.py`` and
``clock_arrival.tcl``), the own checks and the layout logs.

.. table:: Table 2. Power by group at TT, bench workload (mW)

   ================================  ===========  ===========  ===========  ===========
   Group                             Tile, 1.1    Tile, 1.2    Spine, 1.1   Spine, 1.2
   ================================  ===========  ===========  ===========  ===========
   clock network                     9.350        5.218        3.371        2.407
   registers                         8.046        8.068        4.191        4.180
   combinational                     3.777        3.780        6.251        5.928
   of which hold buffers             0.230        0.108        0.700        0.193
   **total outside the SRAMs**       21.172       17.066       13.813       12.515
   SRAMs (Liberty and estimate)      61.116       61.109       --           --
   ================================  ===========  ===========  ===========  ===========

Over the die, power outside the SRAMs is 4 x 17.066 + 12.515 = 80.779 mW
against 98.501 mW (-18.0%); the tile's is -19.4%. The top's run gives
325.216 mW with its four tiles at their own run's 78.175 mW each.

.. table:: Table 3. Cells and area by class, final layouts (um2)

   ============================  ================  ================  ================  ================
   Class                         Tile, 1.1         Tile, 1.2         Spine, 1.1        Spine, 1.2
   ============================  ================  ================  ================  ================
   registers                     16,569 6,040.6    16,569 6,039.9    4,201 1,531.8     4,201 1,531.9
   clock gates                   2,259 592.9       631 184.0         470 123.3         107 31.2
   clock buffers and inverters   3,001 318.5       1,023 172.9       771 90.1          308 53.5
   hold buffers                  3,711 301.5       1,169 99.2        4,980 421.6       1,911 156.5
   other buffers                 2,536 251.8       2,664 244.0       12,977 1,111.5    13,246 1,129.6
   register polarity inverters   5,154 231.8       2,780 127.6       2,622 118.7       2,033 91.7
   logic                         36,747 4,055.1    35,892 4,000.0    9,263 1,084.5     8,975 1,057.3
   **placed standard cells**     69,977 11,792.2   60,728 10,867.6   35,284 4,481.6    30,781 4,051.7
   ============================  ================  ================  ================  ================

Synthesized, the tile has 52,652 cells (sign-off's count; 52,662 with its
10 SRAMs) and 2,462 register polarity inverters against 57,857 and 5,126,
and the spine 15,294 cells against 16,519.

.. table:: Table 4. Clock arrival of clk at register clock pins, func mode (ps)

   =======================================  ==========================  ==========================
   Group                                    Release 1.1, SS: mean/skew  Release 1.2, SS: mean/skew
   =======================================  ==========================  ==========================
   spine registers (4,030)                  622.2 / 29.9                413.8 / 29.7
   spine registers that talk to a tile      620.1 / 29.7                409.4 / 29.7
   tile registers, four tiles, flat         633.1 / 38.1                406.0 / 60.6
   tile port registers, four tiles, flat    631.1 / 18.2                402.9 / 38.0
   SRAM clock pins, four tiles, flat        658.7 / 49.6                390.5 / 105.2
   tile alone: registers                    368.0 / 32.9                256.0 / 41.8
   tile alone: port registers               366.1 / 13.0                252.9 / 19.2
   =======================================  ==========================  ==========================

At TT the spine's mean is 305.7 ps (448.8 in release 1.1) and the tile's
alone 191.1 ps (266.0). The top's mean arrival at SS, as its sign-off run
reports it, is 413.8 ps against 622.2 ps (-33.5%, bar 466.6 ps), and the
flat tile registers' 406.0 ps against 633.1 ps (-35.9%, bar 474 ps).
Sign-off's port skew, the farthest port register from the mean, is
12.4 ps in the tile and 14.8 ps at the top (release 1.1: 22.9 and 18.4).
Flat, the four tiles' means differ: 414.2, 395.4, 413.4 and 401.1 ps for
``u_tile0`` to ``u_tile3``. The trunks reach the south tiles' clock pins
at 163.1 and 162.4 ps, through two trunk buffers and two delay cells, and
the north tiles' at 142.9 and 145.8 ps, through three trunk buffers and no
delay cell, so the north tiles run 13 to 19 ps ahead of the spine's mean;
the timing of both levels and the flat timing pass with that offset. The
spread within each tile is 41.8 ps, and the SRAMs are clocked ahead of
their tile's registers on purpose (the specification's section 11.3),
which widens the flat skews of Table 4.

.. table:: Table 5. Slack, outline and layout figures

   ==========================================  =======================  =======================
   Figure                                      Release 1.1 (R015)       Release 1.2 (R018)
   ==========================================  =======================  =======================
   tile setup func, shift, bist at SS (ps)     +31.5, --, +31.5         +39.1, +2,705.8, +39.1
   tile hold func, shift, bist at FF (ps)      +8.5 in each             +10.1 in each
   top setup func, shift, bist at SS (ps)      +16.2, +297.8, +16.2     +72.4, +216.9, +72.4
   top hold func, shift, bist at FF (ps)       +9.4 in each             +9.0 in each
   flat, worst setup / hold (ps)               +16.8 / +9.4             +46.5 / +3.6
   SRAM pin slack, worst (ps)                  169.1                    102.7
   static IR drop, tile VDD / VSS              0.700% / 0.917%          0.697% / 0.665%
   static IR drop, top VDD / VSS               1.322% / 1.442%          1.434% / 1.495%
   global-route overflow at end, tile / top    11 / 110 tracks          0 / 1 track
   tile outline                                214.704 x 123.12 um      210.384 x 119.88 um
   die                                         483.84 x 345.6 um        468.72 x 334.8 um
   spine                                       50.11 um                 43.63 um
   wire length, tile / top                     514,074 / 700,820 um     547,851 / 667,960 um
   clock slew at TT, tile / top (sign-off)     32.7 / 30.0 ps           37.4 / 36.4 ps
   tile utilization of the rows                58.5%                    60.3%
   ==========================================  =======================  =======================

Two slack figures fall by more than 10 ps against release 1.1. The top's
shift setup at SS falls from +297.8 to +216.9 ps, still far above 0 with
the 10 ns shift clock. The worst SRAM pin slack falls from 169.1 to
102.7 ps (at ``u_rowptr_data.u_macro/wd_in[18]``): the SRAM clocks are led
up the tree until their read-data outputs need no hold buffers, which the
flow stops where an input pin would keep less than 55 ps of setup
(``MACRO_PIN_SLACK``), so input slack is spent toward that bar by design;
the write data of the row-pointer SRAM, at the tile's west edge, are the
worst. The tile's wire length grows by 6.6% with the subtrees below the
larger clock gates and the routed repair.

3 Targets of release 1.2
========================

.. table:: Table 6. Targets against figures

   =========================================  ====================  ====================  ========
   Target                                     Bar                   Release 1.2           Met
   =========================================  ====================  ====================  ========
   tile cells, synthesized (sign-off goal)    at most 52,000        52,652                no
   tile placed cell area (sign-off goal)      at most 10,848.9 um2  10,867.6 um2          no
   hold buffers, tile / top                   1,855 / 2,490         1,169 / 1,911         yes
   top mean arrival at SS (sign-off goal)     at most 466.6 ps      413.8 ps              yes
   flat tile registers' arrival at SS         at most 474 ps        406.0 ps              yes
   port skew tile / top (sign-off goals)      22.9 / 18.4 ps        12.4 / 14.8 ps        yes
   power outside SRAMs, tile (TT)             at most 19.055 mW     17.066 mW             yes
   power outside SRAMs, die (TT)              at most 88.651 mW     80.779 mW             yes
   tile outline, die (sign-off goals)         smaller               smaller               yes
   global-route overflow, tile / top          none                  0 / 1 track           no (top)
   sample pins on the wall, no ECO            0 nm                  0 nm, all 515         yes
   every limit, both levels and flat          as required           all hold
   workload and BIST equal to release 1.1     5,390 5,356 5,404     the same; 5,129       yes
   =========================================  ====================  ====================  ========

The missed targets stand in ``tb/pending`` with their attempts:

* **Synthesized tile cells.** Four attempts: the synthesis rule that keeps
  polarity (no change), polarity left to synthesis (more cells, and both
  equivalence checks failed), complement registers in the RTL with
  high-effort synthesis (53,694, R017) and clock gates of up to 32
  registers (52,652). Gates of up to 16 or 64 gave more cells (54,442 and
  53,367). What remains is the storage: 16,569 registers and 631 gates.
* **Placed tile cell area**, 19 um2 over the bar (-7.84% of -8%). The
  attempts: the clock-tree, hold and complement-register changes (R017,
  -4.6%), the larger clock gates (-7.8%), and repairs without the 20% slew
  and load margins on a trial layout (10,854.9 um2, -7.95%), which also
  had 7 ps less setup slack, 400 more hold buffers and one edge of
  overflow, so the margins stayed. The scan flops alone take 6,040 um2.
* **Global-route overflow at the top**, one track on one gcell edge just
  above tile 3's north-west corner, where the spine's routes to the
  sample pins turn east (R016 found the same place). The router reports
  free tracks on it, and detailed routing ends with no marker. Attempts:
  10% reserve in place of the kit's 25% (R017), no extra room for
  timing-critical nets, and 5% reserve on M5 to M7 (two edges to one on a
  trial layout). The tile ends global routing with none.

4 Own checks
============

``make signoff`` ran the 12 own checks after the two sign-off runs
(``build/signoff/summary.txt``); 11 passed and check-targets failed on the
top's overflow alone:

::

   pass  layout
   pass  sign-off ns_tile
   pass  sign-off maragheh_ns
   pass  gates-scan-tile
   pass  gates-scan-top
   pass  gates-reset-tile
   pass  gates-reset-top
   pass  gates-bist
   pass  sta-tile-timing
   pass  sta-sram-pins
   pass  sta-tile-clocks
   pass  sta-top-timing
   pass  sta-top-clocks
   FAIL  check-targets
   pass  check-sram-drc

``sign-off`` passes there because SIGNOFF OPEN exits 0; the verdicts are
those of Table 1. The lines of check-targets that decide the targets:

::

   PASS  ns_tile: 1169 hold buffers (at most 1855, half of release 1.1's)
   PASS  maragheh_ns: 1911 hold buffers (at most 2490, half of release 1.1's)
   PASS  ns_tile: 0 tracks of overflow on 0 gcell edges at the end of global routing (none allowed)
   FAIL  maragheh_ns: 1 tracks of overflow on 1 gcell edges at the end of global routing (none allowed)
   PASS  ns_tile: 17.066 mW outside the SRAMs at TT (at most 19.055, release 1.1 21.172)
   PASS  design: 80.780 mW outside the 40 SRAMs at TT (at most 88.651, release 1.1 98.501)
   PASS  maragheh_ns: die 468.720 x 334.800 um, ratio 1.40000 (1.4)
   PASS  maragheh_ns: sample pins from the notch wall at x = 351.540 um in the layout, worst 0 nm
   PASS  maragheh_ns: sample pins from the notch wall at x = 351.540 um in the abstract, worst 0 nm
   PASS  design: static IR drop on VDD, top and tile, 2.130% (at most 3%)
   PASS  design: static IR drop on VSS, top and tile, 2.160% (at most 3%)

Flat timing of the top with its four tiles (OpenSTA, each level's own
parasitics) gave setup +46.5 ps at SS (``u_tile3/u_dedup.probe_ready``)
and hold +3.6 ps at FF (``mem0_rdata[22]`` to ``r_data_q[22]``) in func,
shift and bist; the tile alone +38.9 ps and +10.1 ps. The flat hold falls
5.8 ps against release 1.1's +9.4 ps, at the memory read-data inputs as
before. BIST ran in 5,129 cycles at seeds 1 to 3 on the final netlists,
each of the 40 SRAMs made faulty alone was reported at its own pass bit
and no other, and the workload gave 5,390, 5,356 and 5,404 samples per
1,000 cycles at seeds 1 to 3 on the final netlists, as on the RTL, in the
project's simulator. The sign-off bench (Verilator) gave 5,390 and 5,129
on the RTL at both levels, and its gatesim check passed every bench test
on the synthesized and final netlists from three random starts and from
all ones. All 121 chains shifted, and the four-state reset simulation
passed on both final netlists.

5 Sign-off report lines
=======================

``make signoff``, ``ns_tile``:

::

   OPEN  goals        3 of 5 items passed, 0 s
           fail synth_cells: 52652 (at most 52000) [open: release 1.2 target of 52,000 synthesized cells missed after four attempts ...]
           fail cell_area_um2: 10868 (at most 10849) [open: release 1.2 target of 10,849 um2 placed cell area ...]
   figures: bench_samples_per_kcycle=5390 bench_bist_cycles=5129 synth_cells=52652 die_area_um2=25221 core_area_um2=23813 cell_area_um2=10868 wire_length_um=5.4785e+05 power_mw=78.175 period_ns=1.111 setup_slack_ns=0.039123 hold_slack_ns=0.010132 ...
   SIGNOFF OPEN ns_tile (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff``, ``maragheh_ns``:

::

   OPEN  drc          3 of 5 items passed, 1708 s
           fail rule/M4.S.2: 16 of 'Min. horizontal spacing between M4 : 40nm' at (112.80, 35.53) in maragheh_ns ... [open: tool: ...]
           fail rule/M4.W.3: 612 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (448.01, 153.07) in maragheh_ns ... [open: tool: ...]
   OPEN  levels       0 of 1 items passed, 0 s
           fail ns_tile: .../signoff/ns_tile/report.json says OPEN [open: listed at the block's level]
   PASS  goals        6 of 6 items passed, 0 s
   figures: bench_samples_per_kcycle=5390 bench_bist_cycles=5129 synth_cells=15294 die_area_um2=1.5693e+05 core_area_um2=1.5347e+05 cell_area_um2=4051.7 wire_length_um=6.6796e+05 power_mw=325.22 period_ns=1.111 setup_slack_ns=0.072426 hold_slack_ns=0.009029 ...
   SIGNOFF OPEN maragheh_ns (not signed off): 27 passed; open: drc, levels; not applicable: frozen, antenna, rebuilt, faults, record

The top's mutation check passed its bars (90.0% of all and 95.0% of
control) with survivors 15, 23, 28 and 99, and the tile's (96.7% and
100%) with survivor 22. Rows for 22, 23 and 28 were added to
``tb/pending`` on main after the release; 15 and 99 were listed before.

6 DRC along the notch wall
==========================

The deck runs on a sample of the die's 1,598 windows (320 in each draw).
``make drc-wall`` runs the top's drc again at ``--seed 2`` and then
``scripts/drc_windows.py``, which fails unless every window holding a
sample pin was checked by some draw. In the release run it failed first
on its own reading: it took a window's place from the centre of its
busiest via layer, and at the wall, where the cells end 2.16 um short of
it, that centre fell in the column to the west, so both draws' wall
windows collided with their neighbours and none was found at the wall.
The rule was changed on main after the release (commit 797e7fd): a window
is the cell that the box of all its vias overlaps most, and a sliver cut
by the die's edge belongs to the window across that edge. Run again on the
release's two draws, the check reads:

::

   default: 320 of 1598 windows (47 x 34, 9.973 x 9.847 um), 8 without vias; along the wall: column 35 row 28 (y 275.7 to 285.6 um, sample pins, window166.gds), column 35 row 29 (y 285.6 to 295.4 um, sample pins, window169.gds)
   seed2: 320 of 1598 windows (47 x 34, 9.973 x 9.847 um), 6 without vias; along the wall: column 35 row 30 (y 295.4 to 305.3 um, sample pins, window168.gds), column 35 row 31 (y 305.3 to 315.1 um, sample pins, window173.gds), column 35 row 33 (y 325.0 to 334.8 um, no pins, window232.gds)
   windows holding sample pins: 6; checked by some draw: 4; not checked: column 35 row 27, column 35 row 32
   drc_windows: FAIL

The four wall windows that were checked hold no marker of a judged rule
but the two 'tool:' rules. **The windows of rows 27 and 32 along the wall
(y 265.9 to 275.7 um and 315.1 to 325.0 um) were not checked by any draw.**
A third draw was started beside the top's release run and stopped, so that
the release ran alone; each draw takes about 30 minutes and holds a given
window with a chance of one in five.

7 The release runs
==================

``signoff run signoff/ns_tile.toml --release --out build/signoff/ns_tile.release``:

::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL ns_tile (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/maragheh_ns.toml --release --out build/signoff/maragheh_ns.release``:

::

   FAIL  drc          3 of 5 items passed, 1726 s
           fail rule/M4.S.2: 16 of 'Min. horizontal spacing between M4 : 40nm' at (112.80, 35.53) in maragheh_ns ... [open: tool: ...]
           fail rule/M4.W.3: 612 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (448.01, 153.07) in maragheh_ns ... [open: tool: ...]
   FAIL  levels       0 of 1 items passed, 0 s
           fail ns_tile: .../signoff/ns_tile.release/report.json says FAIL
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL maragheh_ns (not signed off): 28 passed; failed: drc, levels; not applicable: frozen, antenna, rebuilt, faults

A release allows nothing open, so the pending rows that make ``make
signoff``'s verdicts OPEN fail here: the tile on its two goals, the top on
the two 'tool:' rows and on the tile's verdict. Every other check passed
in both release runs.


8 CI
====

``.ci/run`` ran on a clean clone of commit 797e7fd (the release commit's
code with the fixed DRC window check, which CI does not run), alone on the
machine, with an empty HOME, after the release runs had ended. It exited 0
in 17 min 14 s (1,034 s) with all 12 parts passed (``build/ci/summary.txt``).
The mutation check of the top took 1,032 s and sets the time; the layout,
bench, coverage, equivalence, early and floorplan parts ran beside it,
three at a time (``CI_JOBS``).

9 Not run, and noticed
======================

* Not run on the release: DRC of the two wall windows above; the deck's
  other windows beyond the two draws at the top and the one at the tile.
* The first start of this run, at 02:15, was stopped after its layout:
  the clone had no lock beside it, and the tile's lock check read N/A.
  The run started again at 02:21 from an empty ``build/`` with the lock
  in place, and every check of Table 1 comes from that second start.
* The north tiles' registers run 13 to 19 ps ahead of the spine's mean at
  SS (section 2); the tree finish put delay cells only on the south
  tiles' trunks. Timing passes at both levels and flat, so it was left.
* The die stays 468.72 x 334.8 um with the narrower tile, because its
  height bound (the east column under the notch) decides it; the spine
  takes the width (43.63 um).
* The tile's clock buffers rose from 503 (R017) to 1,023 with the subtrees
  below the larger clock gates, and its clock network's power still fell.
* The 'tool:' DRC rows were tried again with the sign-off command 1.6d, as
  the machine's notes ask; the markers are those of earlier releases.
* Top mutants 23 and 28 are argued to change no output, with no proof.



