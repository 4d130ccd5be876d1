.. ---------------------------------------------------------------------------
.. r028_release.rst: release run of release 1.3, both speed grades
.. ---------------------------------------------------------------------------

=========================================================================
R028 release 1.3: one layout per level, signed off at 900 MHz and 1 GHz
=========================================================================

The release run cloned commit 5687e31 into a new folder, placed the lock beside it, linked an empty
``build/`` and ran, from 13:11 on 2026-12-27, ``make signoff`` (both levels to GDS, the four
configurations with ``--record`` and every own check at both grades), then ``make handoff``, ``make
drc-wall`` and the tile's two ``signoff run --release`` side by side, and then the tops' two
``--release`` runs one after another, each with its own ``--out``. The layouts are byte for byte
those of R027's scratch clone (the tile's of R024 and R026), as the flow runs at a fixed 8 threads.
The first ``--release`` run of ``ns_tile_1g`` was stopped by the kernel for lack of memory and was
run again (section 8). ``make handoff`` failed on a fault of the project's hand-off script, which
was fixed in commit 436bc91 and run again at that commit on a copy of the release build (section 7).

.. table:: Table 1. Verdicts of the release (commit 5687e31)

   ==================  ==========================================  =============================================================
   Configuration       ``make signoff``                            ``--release``
   ==================  ==========================================  =============================================================
   ``ns_tile``         SIGNOFF PASS: 28 passed, 6 N/A              SIGNOFF PASS, 29 passed; record 16 of 16
   ``ns_tile_1g``      SIGNOFF OPEN: 27 passed; open: goals        SIGNOFF FAIL, 28 passed; failed: goals; record 17 of 17
   ``maragheh_ns``     SIGNOFF OPEN: 28 passed; open: drc          SIGNOFF FAIL, 29 passed; failed: drc; record 17 of 17
   ``maragheh_ns_1g``  SIGNOFF OPEN: 27 passed; open: drc, levels  SIGNOFF FAIL, 28 passed; failed: drc, levels; record 17 of 17
   ==================  ==========================================  =============================================================

Every locked limit is met at both grades. ``ns_tile_1g`` is open on release 1.3's port skew goal
(16.8 ps against 12.4 ps, pending), both tops on the two 'tool:' drc rows, and ``maragheh_ns_1g``
also on levels, because the 1 GHz tile run it reads is OPEN. A release run allows no open row.

``make signoff`` took 2 h 24 min (13:11:13 to 15:35:42). Its summary gives each step's time:

.. table:: Table 2. Steps of make signoff (build/signoff/summary.txt)

   ==========================  =======  ======  =================================================
   Step                        Verdict  Time    Beside
   ==========================  =======  ======  =================================================
   layout-tile                 pass     258 s   --
   layout-top                  pass     412 s   the tiles' runs, the tile's netlist checks
   sign-off ns_tile            pass     1330 s  the top's layout
   sign-off ns_tile_1g         pass     1450 s  the tile's netlist checks
   gates-scan-tile             pass     7 s
   gates-reset-tile            pass     2 s
   sign-off maragheh_ns        pass     2059 s  the tile's timing checks, the top's netlist checks
   sign-off maragheh_ns_1g     pass     1699 s
   gates-scan-top              pass     10 s
   gates-reset-top             pass     5 s
   gates-bist                  pass     132 s
   sta-tile-timing             pass     533 s
   sta-sram-pins               pass     99 s
   sta-tile-clocks             pass     723 s
   sta-top-timing              pass     827 s   alone, 6 sessions at a time
   sta-top-clocks              pass     1017 s  alone
   check-targets               FAIL     23 s    alone
   check-sram-drc              pass     5 s     alone
   ==========================  =======  ======  =================================================

A step passes when its command exits 0, so an OPEN run counts as passed there; Table 1 gives the
verdicts.

1 What changed since release 1.2
================================

The RTL is release 1.2's (no RTL change; the specification's section 9.7). The layout changes:

* **Stacked SRAMs one row step apart** (a111532, R021), which cleared the tile's 3 tracks of
  global-route overflow at 1 GHz. The tile's outline moved from 210.384 x 119.88 um to 211.68 x
  119.88 um and the spine from 43.63 to 41.04 um, inside the die of 468.72 x 334.8 um.
* **Port buffers restored at the tree's finish** (2966714, fee5585, 7eb8165, R022), with
  ``scan_en`` and ``scan_mode`` excepted.
* **Tile delay buffers sized to the spine's mean** (bbab5b0, R027).
* **Constraints and flow at 1 GHz**: the flow and the views read the 1 GHz constraints, which
  ``scripts/grade_sdc.py`` writes from the 900 MHz ones (be076e6, 11e3322, 9e322d2).
* **make signoff** in four steps with the own checks beside the runs (ad866f6), and the drc-wall
  draws side by side (5687e31).

2 Release 1.3 against release 1.2
=================================

Release 1.2's figures are R018's. Release 1.3's come from this run: the sign-off reports, the own
checks' reports in ``build/sta``, ``make measure`` on the release clone (``MEASURE_GRADE`` at its
default, the 1 GHz runs, and empty for the 900 MHz runs), the threshold voltages counted from the
final DEFs by cell name (the cells that check-targets counts), and the layout logs.

.. table:: Table 3. Worst slack per mode at SS and FF (ps)

   ===========================  ===================  =================  ================
   Level, mode                  1.2, 900 MHz (R018)  1.3, 900 MHz       1.3, 1 GHz
   ===========================  ===================  =================  ================
   tile setup SS func / bist    +39.1                +38.9              +5.6
   tile setup SS shift          +2,705.8             +2,705.6           +2,705.6
   tile setup FF func / bist    --                   +148.5             +115.2
   tile hold SS, every mode     --                   +22.0              +22.0
   tile hold FF, every mode     +10.1                +9.9               +9.9
   top setup SS func / bist     +72.4                +124.8             +13.8
   top setup SS shift           +216.9               +276.0             +276.0
   top setup FF func / bist     --                   +319.4             +208.4
   top hold SS, every mode      --                   +46.1              +46.1
   top hold FF, every mode      +9.0                 +16.4              +16.4
   flat setup SS func / bist    +46.5                +117.9             +6.9
   flat setup SS shift          --                   +276.0             +276.0
   flat setup FF func / bist    --                   +322.5             +211.5
   flat hold SS / FF            -- / +3.6            +40.9 / +11.4      +40.9 / +11.4
   tile alone, own session, SS  --                   +39.2, hold +10.3  +5.9, hold +10.3
   worst SRAM pin, func SS      102.7                237.2              126.2
   ===========================  ===================  =================  ================

The tile and top rows are the sign-off runs'; the flat rows and the tile's own session are
``make sta-top`` and ``make sta-tile`` (OpenSTA, both netlists with each copy's parasitics). The
worst 1 GHz paths: in the tile ``mem_arready`` into a clock gate's enable (``clockgate$_62/ENA``,
a port path inside its 30% share); flat, ``mem1_rdata[149]`` into the spine's read register
``r_data_q[408]``. The worst SRAM pin is ``u_hash_bank0.u_macro/rd_out[11]`` at both grades. The
top's 900 MHz setup rises by 52 ps over release 1.2, because the layout closes 1,000 ps; its flat
hold rises from +3.6 to +11.4 ps.

.. table:: Table 4. Threshold-voltage shares of the placed standard cells

   ======================  ====================  ========================
   Level                   Release 1.2 (R018)    Release 1.3 (R028)
   ======================  ====================  ========================
   tile: RVT / LVT / SLVT  89.7% / 8.6% / 1.7%   84.4% / 10.2% / 5.4%
   top: RVT / LVT / SLVT   72.9% / 20.9% / 6.1%  73.6% / 21.2% / 5.2%
   die: SLVT               2.2%                  5.3% (14,851 of 278,278)
   ======================  ====================  ========================

.. table:: Table 5. Power by group at TT, bench workload (mW)

   ============================  =========  =============  ===========  ==========  ==============  ============
   Group                         Tile, 1.2  Tile, 900 MHz  Tile, 1 GHz  Spine, 1.2  Spine, 900 MHz  Spine, 1 GHz
   ============================  =========  =============  ===========  ==========  ==============  ============
   clock network                 5.218      5.180          5.740        2.407       2.302           2.557
   registers                     8.068      8.063          8.871        4.180       4.199           4.661
   combinational                 3.780      3.748          4.017        5.928       6.366           7.040
   of which hold buffers         0.108      0.092          0.098        0.193       0.214           0.235
   **total outside the SRAMs**   17.066     16.991         18.627       12.515      12.867          14.258
   SRAMs (Liberty and estimate)  61.109     61.114         67.836       --          --              --
   ============================  =========  =============  ===========  ==========  ==============  ============

Over the die, power outside the SRAMs is 4 x 16.991 + 12.867 = 80.83 mW at 900 MHz and 4 x 18.627 +
14.258 = 88.77 mW at 1 GHz, 9.9% above release 1.2's 80.78 mW (target at most 18%, 95.32 mW). The
tile's at 1 GHz is 9.1% above release 1.2's (at most 20.14 mW). The spine's other buffers (13,702
cells, 4.9 and 5.5 mW) are the repair buffers of the long spine wires.

.. table:: Table 6. Cells and area by class, final layouts (cells, um2)

   ===========================  ===============  ===============  ==============  ==============
   Class                        Tile, 1.2        Tile, 1.3        Spine, 1.2      Spine, 1.3
   ===========================  ===============  ===============  ==============  ==============
   registers                    16,569 6,039.9   16,569 6,039.9   4,201 1,531.9   4,201 1,531.9
   clock gates                  631 184.0        631 184.0        107 31.2        107 31.2
   clock buffers and inverters  1,023 172.9      1,079 175.4      308 53.5        285 51.2
   hold buffers                 1,169 99.2       1,118 90.9       1,911 156.5     1,958 169.0
   other buffers                2,664 244.0      2,551 227.9      13,246 1,129.6  13,702 1,175.3
   register polarity inverters  2,780 127.6      3,035 138.3      2,033 91.7      2,120 96.9
   logic                        35,892 4,000.0   36,775 4,002.4   8,975 1,057.3   8,873 1,057.9
   **placed standard cells**    60,728 10,867.6  61,758 10,858.7  30,781 4,051.7  31,246 4,113.5
   ===========================  ===============  ===============  ==============  ==============

Synthesized, the tile has 53,942 cells (release 1.2: 52,652) and 8,961.6 um2 with the flops at their
scan twins' size, and the spine 15,293 cells (15,294). The tile's placed cell area is 0.1% below
release 1.2's (target at most 5% above, 11,411 um2). Hold buffers: 1,118 in the tile (at most 1,286)
and 1,958 at the top (at most 2,102).

.. table:: Table 7. Clock arrival of clk at register clock pins, func mode (ps)

   =====================================  ==========================  ==========================
   Group                                  Release 1.2, SS: mean/skew  Release 1.3, SS: mean/skew
   =====================================  ==========================  ==========================
   spine registers (4,030)                413.8 / 29.7                402.5 / 17.8
   spine registers that talk to a tile    409.4 / 29.7                401.8 / 16.3
   tile registers, four tiles, flat       406.0 / 60.6                408.4 / 46.7
   tile port registers, four tiles, flat  402.9 / 38.0                407.0 / 34.0
   SRAM clock pins, four tiles, flat      390.5 / 105.2               400.7 / 52.5
   tile alone: registers                  256.0 / 41.8                262.2 / 37.8
   tile alone: port registers             252.9 / 19.2                260.8 / 25.2
   =====================================  ==========================  ==========================

At TT the spine's mean is 298.7 ps (305.7 in release 1.2) and the tile's alone 191.7 ps (191.1).
The top's mean arrival at SS, as its sign-off runs report it, is 402.5 ps (at most 413.8 ps).
Sign-off's port skew is 16.8 ps in the tile (at most 12.4 ps: missed) and 10.3 ps at the top (at
most 14.8 ps). Flat, the tiles' means are 413.0, 407.8, 408.7 and 404.2 ps for ``u_tile0`` to
``u_tile3``, 1.7 to 10.5 ps after the spine's mean: the south tiles' clock pins are fed through two
trunk buffers and a BUFx4 and a BUFx2 (LVT) delay buffer, the north tiles' through three trunk
buffers and none (R027).

.. table:: Table 8. Outline, layout and supply figures

   ========================================  ====================  ====================
   Figure                                    Release 1.2 (R018)    Release 1.3 (R028)
   ========================================  ====================  ====================
   die                                       468.72 x 334.8 um     468.72 x 334.8 um
   tile outline                              210.384 x 119.88 um   211.68 x 119.88 um
   spine, channels between the tiles         43.63 um, 1.08 um     41.04 um, 1.08 um
   tile utilization (sign-off's figure)      60.3%                 59.9%
   global-route overflow at end, tile / top  0 / 1 track           0 / 2 tracks
   router markers, tile / top                0 / 0                 0 / 0
   wire length, tile / top                   547,851 / 667,960 um  545,313 / 671,913 um
   static IR drop, tile / top, 900 MHz       0.697% / 1.495%       0.700% / 1.506%
   static IR drop, tile / top, 1 GHz         --                    0.777% / 1.667%
   clock slew at TT, tile / top (sign-off)   37.4 / 36.4 ps        36.2 / 44.4 ps
   sample pins from the notch wall           0 nm, 515 pins        0 nm, 515 pins
   workload, seeds 1 to 3                    5,390, 5,356, 5,404   5,390, 5,356, 5,404
   BIST                                      5,129 cycles          5,129 cycles
   ========================================  ====================  ====================

The tile's outline was derived again at 54% by the floorplan's outline step
(``flow/ns_tile/outline.tcl``, the specification's outline section) from the 1 GHz synthesis:
10,169.4 um2 of cells with the flops at their scan twins' size (release 1.2: 10,126 um2), inside the
bound of about 10,600 um2; the log gives a core of 207.36 x 115.56 um and a die of 211.68 x
119.88 um, with the SRAM stack gap of R021. The top's clock slew at
TT rose from 36.4 to 44.4 ps at a reset synchronizer's first stage in the spine
(``u_reset_ctrl.g_port[4].u_port_reset_sync.meta_q``), under the 60 ps bar. The top's global-route
overflow is 2 tracks on 2 edges at x 254 to 257 um and y 257 to 268 um, above ``u_tile3``'s
north-west corner, where the spine's wires turn toward the packer and the notch wall; detailed routing
ends with no marker.

3 Targets of release 1.3
========================

.. table:: Table 9. Targets of release 1.3 against figures

   =================================================  ===============================  ===
   Target                                             Figure (R028)                    Met
   =================================================  ===============================  ===
   1 GHz sign-off: PASS or OPEN on 'tool:' rows only  OPEN also on goals and levels    no
   900 MHz sign-off: PASS or OPEN on 'tool:' rows     tile PASS, top OPEN on 'tool:'   yes
   setup SS, hold FF, every mode, both levels, flat   lowest +5.6 ps setup, +9.9 hold  yes
   SRAM pins at least 55 ps, func SS, 1 GHz           126.2 ps                         yes
   clock slew within its limit at every clock pin     44.4 ps at TT (60)               yes
   BIST within 50,000 cycles, each SRAM its own bit   5,129 cycles, 40 of 40 bits      yes
   SLVT at most 25% at each level and over the die    5.4%, 5.2%, 5.3%                 yes
   IR drop at most 1% tile, 2% top, 1 GHz             0.777%, 1.667%                   yes
   chains of at most 700 flops, equal in every tile   591 or 592, 28 a tile            yes
   workload at least 5,256, 5,223, 5,269              5,390, 5,356, 5,404              yes
   dedup result within three cycles of issue          RTL assertion, unchanged RTL     yes
   die 468.72 x 334.8 um, 515 pins on the wall        as required, 0 nm                yes
   tile at most 218.16 x 119.88 um, spine >= 28 um    211.68 x 119.88, 41.04 um        yes
   channels at most 10 um                             1.08 um                          yes
   power outside SRAMs at 1 GHz: tile, die            18.63 mW, 88.77 mW               yes
   tile placed cell area at most 11,411 um2           10,859 um2                       yes
   hold buffers at most 1,286 tile, 2,102 top         1,118, 1,958                     yes
   no global-route overflow at either level           tile 0, top 2 tracks             no
   top mean arrival at most 413.8 ps                  402.5 ps                         yes
   port skew at most 12.4 ps tile, 14.8 ps top        16.8 ps, 10.3 ps                 no
   tile offset removed at its cause or kept           sized delay buffers (R027)       yes
   =================================================  ===============================  ===

The two targets missed after three attempts each, the tile's port skew (R025) and the top's
overflow (release 1.2's three, R023), stay in ``tb/pending`` with their best figures (16.8 ps in
R024 and here; 1 track in R018, R022 and R026). The 1 GHz sign-off misses its target through the
port skew goal, which the tile's run carries, and the top's levels check, which reads that run.

4 Own checks
============

Every own check passed at both grades except check-targets, which failed on the top's overflow
alone (195 lines passed at the two grades):

* scan shift through all 28 chains of the tile and all 121 of the top (848 cycles);
* the four-state reset simulations of both levels;
* BIST at seeds 1 to 3 on both final netlists (5,129 cycles), 40 single-SRAM fault runs, each
  reported at its own pass bit alone, and the workload at seeds 1 to 3 on the final netlists with the
  same figures as on the RTL;
* flat timing of the tile and the top in func, shift and bist at SS and FF, SRAM pin slack and clock
  slew at SS, TT and FF, at both grades (Table 3);
* ``make check-sram-drc``: every marker of the two 'tool:' rows lies on an SRAM.

5 Sign-off report lines
=======================

The last lines of the four runs of ``make signoff``:

::

   SIGNOFF PASS ns_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ns_tile_1g (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
       rebuilt, levels, faults, record
   SIGNOFF OPEN maragheh_ns (not signed off): 28 passed; open: drc; not applicable: frozen, antenna,
       rebuilt, faults, record
   SIGNOFF OPEN maragheh_ns_1g (not signed off): 27 passed; open: drc, levels; not applicable: frozen,
       antenna, rebuilt, faults, record

The open items:

::

   ns_tile_1g      goal port_skew_ns fail 0.016762 (at most 0.0124)
   maragheh_ns     rule/M4.W.3: 745 of 'M4 vertical width may not be an even integer multiple of its
                   minimum width'; rule/M4.S.2: 16 of 'Min. horizontal spacing between M4 : 40nm'
   maragheh_ns_1g  the same two rules; levels: the tile run it reads is OPEN

The two drc rows were tried again, as the machine's notes ask of every 'tool:' row, with the sign-off
command 1.6d: the markers are those of the trial R026, on the same SRAM supply bars.

6 DRC along the notch wall
==========================

``make drc-wall`` ran the top's drc on seeds 2, 5 and 14 side by side, and
``scripts/drc_windows.py`` passed: the six windows along the notch wall that hold sample pins (column
35, rows 27 to 32) were each checked by some draw. The default draw of the sign-off run checked rows
28 and 29, seed 2 rows 30 and 31 (and row 33, which holds no pin), seed 5 rows 27 to 30, and seed 14
rows 31 and 32. Each draw checked 320 of the die's 1,598 windows and failed only on the two 'tool:'
rules (M4.W.3 and M4.S.2: 1,554 and 78 markers for seed 2, 1,087 and 24 for seed 5, 721 and 34 for
seed 14); the windows that no draw took were not checked.

The three draws side by side, with the tile's release runs and the hand-off beside them, took about
66 minutes and held the machine at a load of about 60 on its 15 cores; during them the kernel's
out-of-memory killer stopped the first ``--release`` run of ``ns_tile_1g`` (section 8).

7 Hand-off
==========

``make handoff`` in the release clone failed (exit 2, 15:35 to 17:14). It wrote the 36 stand-alone
SDC files, one per level, grade, mode and corner, and read each again on the final netlist and
parasitics against its sign-off run. The 18 files of the 900 MHz grade and the 6 shift files of the
1 GHz grade passed: each loaded in OpenSTA with no warning and gave its sign-off run's worst setup
and hold slack within 0.001 ps. The 12 func and bist files of the 1 GHz grade failed. They carried
the 900 MHz clock of 1,111 ps, because ``scripts/handoff_sdc.tcl`` read the level's own constraints
for every grade, so their worst setup lay 33.3 ps (tile) and 111.0 ps (top) above the 1 GHz
sign-off runs'.

Commit 436bc91 makes the script read the grade's file that the Makefile names. ``make -j4
handoff`` was then run at that commit in a second clone, on a copy of the release build (the layouts,
the netlists, the gates folder and the four sign-off runs of ``make signoff``), from 17:40:
it passed (exit 0, 18:11). All 36 files loaded in OpenSTA with no
warning and gave their sign-off runs' worst setup and hold slack to the 0.001 ps that the facts
print; the 1 GHz func and bist files carry the 1,000 ps clock. The hand-off holds 31 files for the
tile and 29 for the top (Maragheh-NS Integration Notes, Table 13). The layouts, netlists and sign-off
runs that it copies are those of the release run.

8 The release runs
==================

.. table:: Table 10. The release runs (``signoff run --release``, each with its own ``--out``)

   ==================  =====  ====  =============================================================
   Configuration       Ended  Exit  Verdict
   ==================  =====  ====  =============================================================
   ``ns_tile``         16:21  0     SIGNOFF PASS, 29 passed; record 16 of 16 figures
   ``ns_tile_1g``      16:31  137   killed by the out-of-memory killer, no verdict
   ``ns_tile_1g``      17:08  1     SIGNOFF FAIL, 28 passed; failed: goals; record 17 of 17
   ``maragheh_ns``     17:32  1     SIGNOFF FAIL, 29 passed; failed: drc; record 17 of 17
   ``maragheh_ns_1g``  17:58  1     SIGNOFF FAIL, 28 passed; failed: drc, levels; record 17 of 17
   ==================  =====  ====  =============================================================

The tile's two runs began at 15:35 beside ``make handoff`` and ``make drc-wall``. The first run of
``ns_tile_1g`` was stopped by the kernel (exit 137): its Python process held 8.1 GB when the three
drc-wall draws, each a DRC of the whole top, had taken most of the machine's 47 GB. It was run again
from 16:51, after drc-wall had ended, beside the hand-off alone, and the tops' two runs followed it
one after another. A release run allows no open row, so each configuration that ``make signoff``
left OPEN fails here on the same items; the record check compared every figure written by ``make
signoff``'s ``--record`` with this run's.

9 CI
====

CI's own run at the stop of commit e0facce (before this run's three commits, which change
``make signoff``, ``make drc-wall`` and the top's tree finish, none of them a CI part) passed on a
clean checkout with an empty HOME in 1,104 s, after the session's runs had ended. The longest part is
the top's mutation check.

10 Not run, and noticed
=======================

* The release notes' 'tool:' rows stay open: the sign-off command does not draw the SRAMs inside the
  tile at the top, so the tops cannot give SIGNOFF PASS.
* The 1 GHz grade is not signed off: its tile is open on the port skew goal and its top on levels
  through it.
* The SRAMs have typical-only timing views and abstract power, so SRAM pin slack, power and IR drop
  are estimates.
* The top's clock slew at TT rose by 8 ps at a reset synchronizer's first stage in the spine; it was
  not traced further.
