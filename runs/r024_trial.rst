.. ---------------------------------------------------------------------------
.. r024_trial.rst: first whole sign-off of the 1 GHz layouts
.. ---------------------------------------------------------------------------

===================================================
R024 and R026 trial sign-off of the 1 GHz layouts
===================================================

``make signoff`` ran on a clean clone of commit 7eb8165, the first state of main that holds every
layout change of the 1 GHz grade, with the lock beside it and an empty ``build/`` (R024). Both
levels were laid out in 6 minutes, and the four configurations ran in turn. It was stopped at
09:30, during the last configuration, after three faults had shown. The clone was then brought to
commit 5af67d6, whose changes touch neither the flow nor its inputs, so that make rebuilt nothing,
and the runs that the faults had spoiled were made again one at a time, with the own checks beside
them (R026). Table 1 gives the verdicts.

.. table:: Table 1. Verdicts of the trial

   ====================  =====================================================  ==================================
   Configuration         Verdict                                                Run
   ====================  =====================================================  ==================================
   ``ns_tile``           SIGNOFF PASS, 28 passed                                R024
   ``ns_tile_1g``        SIGNOFF OPEN, 27 passed, open: goals (port skew)       R026 (R024: FAIL, power)
   ``maragheh_ns``       SIGNOFF OPEN, 28 passed, open: drc                                               R026 (R024: FAIL, levels)
   ``maragheh_ns_1g``    SIGNOFF OPEN, 27 passed, open: drc, levels                                                R026 (R024: ERROR, disk full)
   ====================  =====================================================  ==================================

1 Faults found
==============

* **Workload period at 1 GHz.** Sign-off runs the bench at design.json's first clock, 1.111 ns,
  and its power check at 1 GHz failed: "the workload test=workload runs clk at 1.112 ns, and the
  mode func signs it off at 1 ns". IR drop and the logic-power goal then had no power to read. The
  1 GHz configurations now pass the workload run ``+period_ns=1.0`` (commit 4be15ce); the bench
  takes the first of the two periods it is given. In R026 the tile's power check passed.
* **Tile run read by the 900 MHz top.** The 900 MHz top's levels check, which finds the tile's
  run under ``build/signoff``, read ``ns_tile_1g/report.json``, the newer run, and failed on its
  verdict. With no passing tile run to read, the top's power left out the tiles (12.8 mW, macros
  0 mW) and its IR drop came to 0.365%. The top's macro entry now names the 900 MHz tile run
  (commit bd9b519).
* **Disk full.** A side job filled the disk for a few minutes at about 09:25. The 1 GHz top's
  power, ir and mutants checks stopped with "No space left on device", and its layout and
  parasitics folders were left empty.

2 Figures
=========

Table 2 gives the figures of the 1 GHz layouts against release 1.2's (R018). Sign-off figures
are those of R024 for ``ns_tile`` and of R026 for the rest; power by group is from ``make
measure``.

.. table:: Table 2. Release 1.2 against the 1 GHz layouts

   ==========================================  ======================  ======================
   Figure                                      Release 1.2 (R018)      1 GHz layouts (R026)
   ==========================================  ======================  ======================
   tile setup SS, 900 MHz / 1 GHz              +39.1 ps / --           +38.9 / +5.6 ps
   tile hold FF                                +10.1 ps                +9.9 ps
   tile flat timing SS setup, 1 GHz            --                      +5.9 ps (own check)
   worst SRAM pin, func SS, 900 MHz / 1 GHz    102.7 ps / --           237.2 / 126.2 ps
   top setup SS, 900 MHz / 1 GHz               +72.4 ps / --           +127.7 / +16.7 ps
   top hold FF                                 +9.0 ps                 +9.8 ps
   tile cells synthesized / placed             52,652 / 60,728         53,942 / 61,758
   tile placed cell area                       10,868 um2              10,859 um2
   top cells synthesized / placed              15,294 / 30,781         15,293 / 30,640
   hold buffers, tile / top                    1,169 / 1,911           1,118 / 1,875
   tile clock buffers and inverters            1,023                   1,079
   tile power outside the SRAMs, TT, 900 MHz   17.066 mW               16.991 mW
   tile power outside the SRAMs, TT, 1 GHz     --                      18.627 mW
   tile clock network, 900 MHz / 1 GHz         5.218 mW / --           5.180 / 5.740 mW
   die power outside the SRAMs, 900 MHz        80.780 mW               80.737 mW
   die power outside the SRAMs, 1 GHz          --                      88.662 mW
   IR drop tile / top, 900 MHz                 0.697% / 1.495%         0.700% / 1.506%
   IR drop tile / top, 1 GHz                   --                      0.777% / 1.667%
   tile mean clock arrival SS                  256.0 ps                262.2 ps
   top mean clock arrival SS                   413.8 ps                403.0 ps
   port skew tile / top                        12.4 / 14.8 ps          16.8 / 7.8 ps
   tile registers flat SS, south / north (ps)  414, 413 / 395, 401     426, 421 / 410, 408
   global-route overflow tile / top            0 / 1 track             0 / 1 track
   tile outline                                210.384 x 119.88 um     211.68 x 119.88 um
   tile wire length                            547,851 um              545,313 um
   top wire length                             --                      669,415 um
   workload seeds 1 to 3                       5,390, 5,356, 5,404     5,390, 5,356, 5,404
   BIST cycles                                 5,129                   5,129
   ==========================================  ======================  ======================

The tile's setup at 900 MHz is set by its port paths, whose inside share is 30% of the period, so it
loses only 33 ps at 1 GHz; the worst path at both grades is ``mem_arready`` into a clock gate's
enable. The flat clock arrivals show every tile's registers after the spine's mean, the south
tiles by 18 to 23 ps and the north tiles by 5 to 7 ps. The tree finish balances the trunks on
placement-estimated wires, which read the north tiles' 212 um trunks about 19 ps slower than the
routed wires (R018's flat figures) and the south tiles' 91 um trunks about 6 ps slower, so the
south trunks got two delay cells that the routed wires did not need in full. The offset costs flat
timing at 1 GHz: the top's pin budgets count from the flat mean, which the tiles' registers hold
13 ps after the spine's, and the worst flat path, ``mem1_rdata[236]`` into ``r_data_q[495]``, keeps
+1.4 ps (hold +8.8 ps at FF), against +16.7 ps in the top's own sign-off.

Both tops are open on drc alone among their own checks: M4.W.3 with 745 markers and M4.S.2 with
16 in the default draw, the two 'tool:' rows (``make check-sram-drc``: all 1,134 markers of the
project's count lie on the 40 SRAMs). The 1 GHz top is open on levels as well, since the 1 GHz
tile run is OPEN on its port skew goal.

The own checks passed at both grades, but for check-targets: scan shift through the 28 chains of
each level, the reset simulations, BIST (5,129 cycles, each SRAM at its own bit) and the workload
at seeds 1 to 3 on both final netlists, the tile's flat timing (+39.2 and +5.9 ps setup at SS,
+10.3 ps hold at FF), SRAM pin slack (237.2 and 126.2 ps), clock slew, the top flat at 900 MHz
(+112.4 ps setup, +8.8 ps hold) and the top's SRAM DRC markers. check-targets failed at both
grades on the top's one track of global-route overflow, and passed every other target: SLVT at
5.4% of the tile's cells, 8.9% of the top's and 5.8% of the die's, hold buffers, the die and
notch, the sample pins at 0 nm from the wall, the workload at seeds 2 and 3, the die's power
outside the SRAMs at 1 GHz and the IR drop of each grade (1 GHz: tile 0.777%, top 1.667%, both
rails over both grids at most 2.444% against 3%).

CI (``.ci/run`` on a clean clone of 5af67d6, empty HOME) passed all 15 parts in 1,506 s, beside
the top sign-off runs; the top's mutation check took 1,505 s of it.

3 Not run
=========

``make handoff``, ``make drc-wall`` and ``signoff run --release`` were not run on these layouts.
The own checks ran beside the sign-off runs in R026, not after them in ``make signoff``.
