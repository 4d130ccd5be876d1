.. ---------------------------------------------------------------------------
.. r015_release.rst: release 1.1, the top's pin ECO and the bench streams
.. ---------------------------------------------------------------------------

=====================================================================
R015 Release 1.1: sample pins on the notch wall, one stream a process
=====================================================================

This run is the release of Maragheh-NS 1.1. One clean clone of commit
9ee2ea9, with the lock beside it and an empty ``build/``, ran in order:

1. ``make signoff``: both levels of release 1.0 rebuilt to GDS, the ECO
   applied to the top and its views written, the tile's whole sign-off, then
   the top ECO's (``signoff/maragheh_ns_eco.toml``, each with ``--record``),
   then the 12 own checks;
2. ``make drc-wall`` and ``make handoff``, side by side;
3. ``signoff run signoff/ns_tile.toml --release --out
   build/signoff/ns_tile.release``, then the same for
   ``maragheh_ns_eco`` with ``--out build/signoff/maragheh_ns_eco.release``.

Release 1.1 changes two things. The top's 515 sample stream pins move 72 nm
onto the notch wall by a metal-only ECO of release 1.0's routed top, and
every process of the bench draws from its own random stream. The rebuilt
release 1.0 top is release 1.0's: its DEF and both final netlists are
byte-for-byte those of R014. Table 1 gives the verdicts.

.. table:: Table 1. Verdicts of the release (commit 9ee2ea9)

   ================================  =================================================  ====================
   Step                              Result                                             Verdict
   ================================  =================================================  ====================
   ``make signoff``: layout          both levels and the ECO from an empty ``build/``   pass
   ``make signoff``: ``ns_tile``     28 checks passed, 6 not applicable                 SIGNOFF PASS
   ``make signoff``: top ECO         29 checks passed; drc open on two 'tool:' rows     SIGNOFF OPEN
   ``make signoff``: own checks      12 checks, all passed (``summary.txt``)            pass
   ``make drc-wall``                 top drc at ``--seed 2``; windows along the wall    pass; exit 0
   ``make handoff``                  42 files of two levels, 18 SDC files re-read       pass; exit 0
   ``--release``, ``ns_tile``        29 checks passed (the record compared 16 of 16)    SIGNOFF PASS
   ``--release``, top ECO            30 checks passed; drc failed on the 'tool:' rows   SIGNOFF FAIL
   ================================  =================================================  ====================

``make signoff`` took 1 h 59 min (14:23 to 16:22); the layout of both
levels with the ECO took about 7 minutes of it. ``make drc-wall`` took
30 min and ``make handoff`` 41 min, side by side. The tile's ``--release``
took 29 min and the top's 38 min, one after the other once both had ended.
The top's release ran alone, because in R014 a top release that started
beside other runs was stopped for memory.

1 The ECO
=========

1.1 Cause and fix
-----------------

The floorplan models the notch of the polygonal die as an obstruction on
every layer. The router takes it for metal of another net as wide as the
notch, so it keeps wires 72 nm from the wall, the spacing of M4 and M6 to
wide metal. Release 1.0 therefore placed the sample pins 72 nm short of the
wall (R011, R013). With the pins on the wall and that model, the router
counts one short and one end-of-line marker on each pin:

.. code-block:: text

   eco: 515 sample pin shapes moved onto the wall at x = 362.880 um, layers M4 M6, from y = 280.512 to 329.880 um
   Violations left: 258 Lef58SpacingEndOfLine on M4, 258 Short on M4, 257 Lef58SpacingEndOfLine on M6,
        257 Short on M6, 15 DeadEnd.

Nothing is drawn in the notch. In the pin band it holds only the
feature-gather engine's wires, which land on these same pins. The ECO
(``eco/maragheh_ns/pins_on_wall.tcl``) therefore cuts the obstruction on
M4 and M6 into three pieces: below the pin band, above it, and east of it
from 72 nm past the wall. Every other layer, and the rest of the wall,
keep the model of release 1.0, so the block's other metal still keeps
72 nm from the wall. Each pin moves 72 nm east with its layer, size, track
and order. The router then extends each sample net's wire to its pin's new
end and counts no marker:

.. code-block:: text

   eco: notch on M4 M6 cut into 6 pieces, clear of the wall by 0.072 um in the pin band
   [INFO DRT-0199]   Number of violations = 0.

The 15 dead ends of the first count are the old wire ends that the moved
pins no longer covered; the router's extension mended them. In the ECO's
GDS the only metal within 72 nm of the wall, above the notch floor, is the
515 pins on M4 and M6. The stage takes under a minute: the ECO session,
then the stock flow's final report and GDS merge on the flow variant
``eco``.

1.2 Before and after
--------------------

Table 2 compares release 1.0's top (R014) with the ECO (R015). Slack is the
sign-off command's worst over each mode at SS (setup) and FF (hold).

.. table:: Table 2. The top before and after the ECO

   ==================================================  ====================  ====================
   Figure                                              release 1.0 (R014)    release 1.1 (R015)
   ==================================================  ====================  ====================
   sample pins' distance from the wall, DEF and LEF    72 nm, all 515        0 nm, all 515
   router markers against the notch                    0                     0
   router markers, pins on the wall, 1.0 model         1,030                 --
   cells added, removed, resized, moved                --                    0, 0, 0, 0
   nets rerouted                                       --                    515 (the sample nets)
   frozen items unchanged                              --                    12 of 12
   setup, func / shift / bist at SS (ps)               +16.2 / +297.8 /      +16.2 / +297.8 /
                                                       +16.2                 +16.2
   hold, func / shift / bist at FF (ps)                +9.4 / +9.4 / +9.4    +9.4 / +9.4 / +9.4
   output hold of the sample stream, FF (ps)           +61.1                 +61.1
   flat setup and hold (OpenSTA)                       +16.8, +9.4           +16.8, +9.4
   wire length                                         700,784 um            700,820 um
   routing check (opens, shorts, rules)                0, 0, 0               0, 0, 0
   drc markers of judged rules                         1,366 ('tool:' rows)  1,366 ('tool:' rows)
   ==================================================  ====================  ====================

The frozen check compared the ECO's layout with release 1.0's routed top,
``base/6_final.def`` as ``make`` rebuilds it:

.. code-block:: text

   PASS  frozen       12 of 12 items passed
        pass ports: 0 changes          pass logic: 0 changes        pass netlist: 0 changes
        pass placement: 0 changes      pass base_layers: 0 changes  pass clock_tree: 0 changes
        pass pin_order: 0 changes      pass outline: 0 changes      pass layer/V7: 0 changes
        pass layer/M8: 0 changes       pass layer/V8: 0 changes     pass layer/M9: 0 changes
   PASS  goals        8 of 8 items passed
        pass cells_added: 0 (at most 0)      pass cells_removed: 0 (at most 0)
        pass cells_resized: 0 (at most 0)    pass cells_moved: 0 (at most 0)
        pass nets_rerouted: 515 (at most 515)

Pins are left out of the frozen items because the sample pins move, and M1
to M7 with their vias because the sample nets' wires run on them. A
comparison of the two DEF files by the project found only the 515 sample
pins and the 515 sample nets changed, and no cell.

1.3 Sample pins from the wall
-----------------------------

``check-targets`` now measures every sample pin's distance from the notch
wall in the DEF and in the abstract, and fails above 0. On release 1.0's
layout and abstract (R014's build) it failed:

.. code-block:: text

   FAIL  maragheh_ns: sample pins from the notch wall at x = 362.880 um in the layout, worst 72 nm,
         515 off the wall (first sample_tdata[0])
   FAIL  maragheh_ns: sample pins from the notch wall at x = 362.880 um in the abstract, worst 72 nm,
         515 off the wall (first sample_tdata[0])

The two other failures of that run were its IR checks, which found no
sign-off run of the ECO in R014's folder. In this run it passed on the ECO:

.. code-block:: text

   PASS  maragheh_ns: sample pins from the notch wall at x = 362.880 um in the layout, worst 0 nm
   PASS  maragheh_ns: sample pins from the notch wall at x = 362.880 um in the abstract, worst 0 nm

1.4 DRC windows along the wall
------------------------------

The deck runs on 343 of the top's 1,715 windows (49 by 35, 9.874 um
square), and ``--seed`` draws others. The wall lies in column 36, rows 28
to 34, and the sample pins in rows 28 to 33. ``scripts/drc_windows.py``
(``make drc-wall``) places each drawn window by its vias and lists those
along the wall:

.. code-block:: text

   default: 343 of 1715 windows (49 x 35, 9.874 x 9.874 um), 11 without vias; along the wall:
       column 36 row 29 (y 286.4 to 296.2 um, sample pins, window136.gds),
       column 36 row 30 (y 296.2 to 306.1 um, sample pins, window134.gds),
       column 36 row 31 (y 306.1 to 316.0 um, sample pins, window142.gds),
       column 36 row 32 (y 316.0 to 325.9 um, sample pins, window144.gds),
       column 36 row 33 (y 325.9 to 335.7 um, sample pins, window169.gds)
   seed2: 343 of 1715 windows (49 x 35, 9.874 x 9.874 um), 13 without vias; along the wall:
       column 36 row 28 (y 276.5 to 286.4 um, sample pins, window147.gds),
       column 36 row 30 (y 296.2 to 306.1 um, sample pins, window128.gds)
   windows holding sample pins: 6; checked by some draw: 6
   drc_windows: PASS

Both draws found only the two 'tool:' rules (M4.W.3 and M4.S.2, 1,348 and
18 in the default draw, 1,144 and 46 in ``--seed 2``), the same counts as
release 1.0's top in the same draws (R013). Row 34 of the wall, which holds
no pin, was not in either draw. The script was seen to fail on release
1.0's third draw alone, which left rows 28, 30 and 33 unchecked.

2 The bench's random streams
============================

Every process of the bench that draws now has a state of its own, started
from a hash of the process's name and ``+seed``. Draws that shared one call
were split, since the simulators evaluate arguments in different orders,
and the bench reads the counters that other processes change at a rising
``clk`` edge at the falling edge. Table 3 gives the workload in both
simulators.

.. table:: Table 3. Workload, samples per 1,000 cycles in clk cycles

   ====  ================  ==========================  ================  ==========================
   Seed  Verilator, RTL    Verilator, final netlists   simulator, RTL    simulator, final netlists
   ====  ================  ==========================  ================  ==========================
   1     5,390 in 24,558   5,390 in 24,558             5,390 in 24,558   5,390 in 24,558
   2     5,356 in 24,549   5,356 in 24,549             5,356 in 24,549   5,356 in 24,549
   3     5,404 in 24,522   5,404 in 24,522             5,404 in 24,522   5,404 in 24,522
   ====  ================  ==========================  ================  ==========================

Release 1.0 read 5,493 in Verilator at seed 1 and 5,323, 5,406 and 5,414 in
the project's simulator at seeds 1 to 3. The simulator's columns come from
``make gates-bist`` in this run, on both ECO netlists and on the RTL at each
seed. Verilator's RTL figures come from the sign-off bench (seed 1) and from
its bench built again with ``+seed=2`` and ``3``. Its netlist figures come
from the sign-off command's gatesim (seed 1, the top's final netlist with
the tile in RTL, and the tile's), and at seeds 2 and 3 from its gatesim bench
run again with ``+seed=N`` and from a build of both final netlists with the
gatesim's options. Those runs read release 1.0's netlists, which are
byte-for-byte the ECO's, and ran before the dedup case was added, which the
workload does not run. All twelve tests of the bench at seed 1 also gave
equal cycle, batch and request counts in both simulators on the RTL.

With the new draws one mutant of the top survived the bench: bit 135 of the
OR into ``u_tile2.u_dedup.bitmap_q`` inverted (context 2, bank 1), which the
old draws had caught by chance. A directed case in the dedup run now sweeps
every entry of both banks in context 2 of each tile, with two one-node
batches per tile held on frozen memory in contexts 0 and 1. It kills that
mutant at seeds 1 to 6, and the unmutated bench passes at the same seeds.
The dedup run grew from about 15,000 to 75,000 cycles. The two survivors of
release 1.0 still survive, and neither changes an output (README).

.. table:: Table 4. Coverage and mutants (R015)

   =========  ===============  ===============  ==========================  =====================
   Level      lines            branches         mutants, all                mutants, control
   =========  ===============  ===============  ==========================  =====================
   tile       99.869%          99.830%          100% (30 of 30)             100% (20 of 20)
   top        99.696%          99.354%          93.3% (28 of 30)            100% (20 of 20)
   =========  ===============  ===============  ==========================  =====================

3 Sign-off figures
==================

The final netlists and parasitics of release 1.0 and 1.1 give the same
timing. Power and drop read the workload's activity, which the new draws
changed a little. Table 5 gives the main figures of ``make signoff``.

.. table:: Table 5. Main figures (R015)

   ====================================  =========================  ==============================
   Figure                                ``ns_tile``                top ECO
   ====================================  =========================  ==============================
   setup, hold (worst, ps)               +31.5, +8.5                +16.2, +9.4
   flat setup, hold (OpenSTA, ps)        --                         +16.8, +9.4
   SRAM pin slack, func SS (ps)          169.1 (56 pin groups)      --
   clock slew at register pins, TT       32.7 ps                    --
   power, bench workload, func, TT       82.29 mW (R014 82.24)      343.0 mW (R014 342.8)
   static IR drop, VDD and VSS           0.700%, 0.917%             1.322%, 1.442% (tiles counted)
   router markers                        0                          0
   DRC markers of judged rules           0                          1,366 (the two 'tool:' rows)
   workload (sign-off bench, seed 1)     5,390                      5,390
   BIST                                  5,129 cycles               5,129 cycles
   ====================================  =========================  ==============================

All 12 own checks passed, on the tile's layout and the ECO's netlist,
parasitics and abstract. The BIST took 5,129 cycles on both final netlists
at seeds 1 to 3, and each of the 40 SRAMs made faulty was reported at its
own pass bit and no other. All 28 chains of the tile and 121 of the top
shifted (848 cycles). The reset simulation knew every control output, the
top's at 302 samples and the tile's at 271. ``check-sram-drc`` found all
1,760 markers of the two 'tool:' rules on the 40 SRAMs (1,740 and 20,
counted over overlapping windows).

The last lines of the runs:

.. code-block:: text

   make signoff, ns_tile:
   SIGNOFF PASS ns_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   make signoff, maragheh_ns_eco:
   OPEN  drc          3 of 5 items passed, 1971 s
        fail rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm' at (112.78, 38.12) ...
        fail rule/M4.W.3: 1348 of 'M4 vertical width may not be an even integer multiple of its
             minimum width' at (392.93, 182.74) ...
   SIGNOFF OPEN maragheh_ns_eco (not signed off): 29 passed; open: drc; not applicable: antenna,
        rebuilt, faults, record

   signoff run signoff/ns_tile.toml --release --out build/signoff/ns_tile.release:
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ns_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/maragheh_ns_eco.toml --release --out build/signoff/maragheh_ns_eco.release:
   FAIL  drc          3 of 5 items passed, 2265 s
        fail rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm' at (112.78, 38.12) ...
        fail rule/M4.W.3: 1348 of 'M4 vertical width may not be an even integer multiple of its
             minimum width' at (392.93, 182.74) ...
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL maragheh_ns_eco (not signed off): 30 passed; failed: drc; not applicable: antenna,
        rebuilt, faults

At a release nothing may stay open, so the two pending rows fail the top's
drc check and its verdict is SIGNOFF FAIL (exit 1). Every other check of the
top passed, the frozen check and the ECO's goals among them.

4 Hand-off views
================

``make handoff`` wrote 22 files for the tile and 20 for the top into
``build/handoff/`` (871 MB), the top's from the ECO: its GDS, final netlist
(the ECO's, byte-for-byte release 1.0's), abstract with the sample pins on
the wall, Liberty at WC, TC and BC, and SPEF of the ECO's sign-off run. No
view was missing or empty. Each of the 18 stand-alone SDC files loaded in
OpenSTA on its level's final netlist and sign-off parasitics with 0
warnings, and gave the sign-off run's worst setup and hold slack within
0.001 ps, as Table 6 shows. The hand-off abstract of the top passed the
sample pins' check too (0 nm from the wall, all 515).

.. table:: Table 6. Hand-off SDC read again (OpenSTA), worst slack in ps

   ==============  ==========  ==========  ==========  ==========  ==========  ==========
   Level, mode     setup SS    setup TT    setup FF    hold SS     hold TT     hold FF
   ==============  ==========  ==========  ==========  ==========  ==========  ==========
   tile, func      31.536      108.613     150.093     26.418      17.225      8.507
   tile, bist      31.536      108.613     150.093     26.418      17.225      8.507
   tile, shift     2698.236    2775.312    2816.793    26.418      17.225      8.507
   top, func       16.193      196.906     271.284     26.138      20.121      9.446
   top, bist       16.193      196.906     271.284     26.138      20.121      9.446
   top, shift      297.817     532.749     661.563     26.138      20.121      9.446
   ==============  ==========  ==========  ==========  ==========  ==========  ==========

5 Pending list at the release
=============================

``signoff/pending`` holds the two 'tool:' rows of release 1.0's top for
the ECO's configuration (``maragheh_ns_eco:drc:rule/M4.W.3`` and
``maragheh_ns_eco:drc:rule/M4.S.2``), and the same two rows of
``maragheh_ns`` for release 1.0's configuration. The ECO added no other
row. The rows were tried again in this run and gave release 1.0's markers.
``make check-sram-drc`` stands in and passed on the ECO's drc run (every
marker of the two rules on one of the 40 SRAMs). The top is not signed off
on these two rules.

6 Not checked and left alone
============================

- The DRC deck checked only the drawn windows: 343 of 1,715 in each of the
  two draws of the top, and the tile's default draw.
- The bench's reset release falls exactly on a rising ``clk`` edge at some
  draws, where the simulators may order the two events differently. The
  seeds run gave equal figures in both.
- The floorplan of release 1.0 still places the sample pins 72 nm short of
  the wall; a new layout of the top needs the ECO again.
- The workload at seeds 2 and 3 in Verilator on the final netlists was run
  on release 1.0's netlists, which are byte-for-byte the ECO's.
