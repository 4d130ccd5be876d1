.. ---------------------------------------------------------------------------
.. r034_signoff.rst: make signoff of release 1.3's repairs from an empty build
.. ---------------------------------------------------------------------------

=====================================================================
R034: ``make signoff`` of release 1.3's repairs from an empty build
=====================================================================

R033 ran sign-off on the layouts of release 1.3's repairs (R029 to R032) in a clone whose ``build/``
had been copied from the working copy, and its GDS lacked the cell library (Run R032 and R033,
section 4). R034 is ``make signoff`` on a clean clone of commit ca3765e with an empty ``build/``:
synthesis, both layouts, the tops' views, the four configurations' runs with ``--record`` and every
own check, from 16:13 to 19:06 (2 h 53 min) on the machine alone. The flow runs at a fixed 8 threads. After it,
``make handoff`` and ``make drc-wall`` ran in the same clone (sections 4 and 5).

1 Layouts
=========

Both levels were built again from synthesis. The final databases (``6_final.odb``) and netlists
(``6_final.v``) of both levels are byte for byte those of R033, whose tile is R031's and whose top is
R032's layout 3. The timing, power and layout figures of R034 are therefore R033's; the GDS of both
levels was merged afresh.

2 Verdicts
==========

.. table:: Table 1. Verdicts of R034 (commit ca3765e, ``make signoff --record``)

   ==================  ==============================================================
   Configuration       Verdict
   ==================  ==============================================================
   ``ns_tile``         SIGNOFF PASS, 28 passed
   ``ns_tile_1g``      SIGNOFF OPEN, 27 passed; open: goals (port skew 17.4 ps)
   ``maragheh_ns``     SIGNOFF OPEN, 28 passed; open: drc
   ``maragheh_ns_1g``  SIGNOFF OPEN, 27 passed; open: drc, levels
   ==================  ==============================================================

The runs' last lines, as ``make signoff`` printed them::

    SIGNOFF PASS ns_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ns_tile_1g (not signed off): 27 passed; open: goals; not applicable: frozen,
        antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN maragheh_ns (not signed off): 28 passed; open: drc; not applicable: frozen,
        antenna, rebuilt, faults, record
    SIGNOFF OPEN maragheh_ns_1g (not signed off): 27 passed; open: drc, levels; not applicable:
        frozen, antenna, rebuilt, faults, record

The 900 MHz tile is signed off. Every open item is a pending row:

* ``ns_tile_1g``'s goal ``port_skew_ns``: 0.017432 ns against release 1.3's 0.0124 ns (its locked
  limit is 55.5 ps).
* The tops' drc: the two 'tool:' rows, tried again with the sign-off command 1.6d, gave the same
  markers as R031: 578 of M4.W.3 and 16 of M4.S.2 in the default draw, all on SRAM supply bars
  inside the tiles (``make check-sram-drc``). The checks ``gds/wires`` and ``gds/cells`` passed
  (0 missing, 0 differing), and no other rule gave a marker beyond a stock block's.
* ``maragheh_ns_1g``'s levels, which reads ``ns_tile_1g``'s OPEN verdict.

lvs passed at both levels. ``maragheh_ns_1g``'s goals passed::

    clock_latency_ns  0.40577 (at most 0.4138)
    port_skew_ns      0.010904 (at most 0.0148)

``--record`` wrote ``runs/signoff.csv`` with the same figures as R033's.

3 Figures
=========

.. table:: Table 2. Figures of R034, 900 MHz / 1 GHz where they differ

   ==========================================  ==================================================
   Figure                                      R034
   ==========================================  ==================================================
   setup SS tile / top / flat, 900 MHz         +37.4 / +135.3 / +134.8 ps
   setup SS tile / top / flat, 1 GHz           +4.1 / +24.3 / +23.8 ps
   hold FF tile / top / flat                   +10.0 / +13.1 / +10.0 ps
   SRAM pin setup slack, func SS               224.5 / 113.5 ps (at least 55 ps)
   top mean clock arrival, SS                  405.8 ps
   port skew tile / top                        17.4 (missed) / 10.9 ps
   clock skew tile / top, SS                   40.0 / 20.7 ps
   clock slew, worst pin of both trees         53.7 ps (SS, a tile's SRAM clock driver); 0 pins over 55 ps
   IR drop tile / top, 900 MHz / 1 GHz         0.700% / 1.507%, 0.777% / 1.669%
   power outside the SRAMs, tile / die, TT     17.09 / 81.57 mW, 18.73 / 89.59 mW
   tile placed cells, area                     61,525, 10,873 um2
   top placed cells, wire length               31,932, 668,606 um
   hold buffers tile / top                     1,161 / 1,865
   global-route overflow tile / top            0 / 1 track
   workload seeds 1 to 3, BIST                 5,390, 5,356, 5,404; 5,129 cycles
   ==========================================  ==================================================

4 Own checks
============

.. table:: Table 3. Steps of ``make signoff`` (``build/signoff/summary.txt``)

   =======  ==========================  =======
   Verdict  Step                        Seconds
   =======  ==========================  =======
   pass     layout-tile                 167
   pass     gates-scan-tile             5
   pass     gates-reset-tile            2
   pass     layout-top                  359
   pass     sign-off ns_tile            1,313
   pass     sign-off ns_tile_1g         1,423
   pass     gates-scan-top              10
   pass     gates-reset-top             5
   pass     gates-bist                  190
   pass     sta-tile-timing             721
   pass     sta-sram-pins               159
   pass     sta-tile-clocks             955
   pass     sign-off maragheh_ns        2,624
   pass     sign-off maragheh_ns_1g     2,384
   pass     sta-top-timing              1,070
   pass     sta-top-clocks              1,366
   FAIL     check-targets               32
   pass     check-sram-drc              6
   =======  ==========================  =======

A sign-off step passes when the run gives a verdict; the verdicts are in Table 1. The own checks:

* Scan shift through all 28 chains of the tile and all 121 of the top (848 cycles each), and the
  four-state reset simulations of both netlists.
* ``gates-bist``: BIST (5,129 cycles) and the workload at seeds 1 to 3 (5,390, 5,356 and 5,404
  samples per 1,000 cycles) on both final netlists.
* Flat timing in every mode at SS and FF at both grades: worst setup +134.8 ps (900 MHz) and
  +23.8 ps (1 GHz) at ``u_tile1/g_lane[1].u_lane.offset_t[23]`` (``u_tile0`` at 900 MHz), worst
  hold +10.0 ps at FF on ``u_tile1/u_rec_out.rec_data[59]``'s scan input.
* SRAM pin slack: 56 pin groups on 10 SRAMs, none under 55 ps; the worst is ``u_rowptr_data``'s
  write data, 224.5 ps at 900 MHz and 113.5 ps at 1 GHz.
* Clock slew at every pin of both trees (84,711 pins flat, 19,905 in the tile) in every mode at SS,
  TT and FF: 0 over 55 ps. The worst is 53.7 ps at SS on ``macro_clock_5/Y`` (a tile's SRAM clock
  driver); the worst register clock pin 49.8 ps (``u_rec_packer.end_q[0]``, SS) and the worst SRAM
  clock pin 43.6 ps.
* ``check-sram-drc``: all 916 markers of the two 'tool:' rules in the default draw's 320 windows
  (896 of M4.W.3 and 20 of M4.S.2, as the script counts them) lie on the 40 SRAMs.
* ``check-targets`` failed at both grades on the top's global-route overflow alone (1 track on 1
  gcell edge, pending); the rest passed, among them SLVT 4.5% of the tile, 8.8% of the top and
  5.0% of the die, hold buffers 1,161 and 1,865, and 18.73 and 89.59 mW outside the SRAMs at TT
  and 1 GHz.

5 Hand-off and the wall's drc
=============================

``make drc-wall`` ran the top's drc on seeds 2, 5 and 14 side by side, with ``make -j4 handoff``
beside it, from 19:08 to 20:26 (exit 0). Each draw checked 320 of the die's 1,598 windows and was
open only on the two 'tool:' rules (M4.W.3 and M4.S.2: 1,333 and 64 markers for seed 2, 1,035 and 24
for seed 5, 669 and 34 for seed 14). ``scripts/drc_windows.py`` passed: the six windows along the
notch wall that hold sample pins (column 35, rows 27 to 32) were each checked by some draw (the
default draw rows 28 and 29, seed 2 rows 30 and 31, seed 5 rows 27 to 29 and 31, seed 14 rows 29,
31 and 32). The windows that no draw took were not checked.

``make -j4 handoff`` ran in the same clone from 19:08 to 20:42 (exit 0), slowed by the three draws
beside it until 20:26. It wrote the 36 stand-alone SDC files, one per level, grade, mode and corner,
and read each again on the final netlist and parasitics against its sign-off run: each loaded in
OpenSTA with no warning and gave its run's worst setup and hold slack to the 0.001 ps that the facts
print (for example ``ns_tile_1g`` func SS: +4.127 and +27.599 ps in both). The hand-off holds 31
files for the tile and 29 for the top, none missing or empty. Its layouts, netlists and parasitics
are those of this run.

6 Not run
=========

* ``signoff run --release``: no configuration can pass it while a pending row stands.
