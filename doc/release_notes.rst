==========================
Maragheh-NS Release Notes
==========================

1 Releases
==========

Maragheh-NS is the multi-hop neighbor sampler of a GNN training accelerator, built in ASAP7. The top
level ``maragheh_ns`` holds a spine and four copies of the hardened sampler tile ``ns_tile``. Every
release is one commit. Its release run clones that commit, places the lock beside it, builds both
levels from an empty ``build/`` and signs them off with ``make signoff`` and ``signoff run
--release``. Table 1 lists the releases.

.. table:: Table 1. Releases

   =======  ========  =====  ==================  ======================  ==============================
   Release  Commit    Run    Clock               ``ns_tile``             ``maragheh_ns``
   =======  ========  =====  ==================  ======================  ==============================
   1.0      8bc80e9   R014   900 MHz             SIGNOFF PASS            SIGNOFF OPEN (drc)
   1.1      9ee2ea9   R015   900 MHz             SIGNOFF PASS            SIGNOFF OPEN (drc), as an ECO
   1.2      cbf6fc5   R018   900 MHz             SIGNOFF OPEN (goals)    SIGNOFF OPEN (drc, levels)
   1.3      5687e31   R028   900 MHz and 1 GHz   SIGNOFF PASS; 1 GHz:    SIGNOFF OPEN (drc); 1 GHz:
                                                 OPEN (goals)            OPEN (drc, levels)
   =======  ========  =====  ==================  ======================  ==============================

The verdicts are those of ``make signoff``. A release run with ``--release`` allows no open row, so
every OPEN of Table 1 gave SIGNOFF FAIL there on the same items.

Releases 1.0, 1.1 and 1.2 build from their own commits with the lock of their time, which is the
current lock without the two 1 GHz limits files. The main line does not build them.

2 Release 1.3
=============

Release 1.3 adds a 1 GHz speed grade on the die and pins of release 1.2, so that either grade drops
into the same place. Each level has one layout, laid out against the 1 GHz constraints and signed off
by the configurations of both grades. The 900 MHz grade is judged by ``signoff/ns_tile.toml`` and
``signoff/maragheh_ns.toml``, the 1 GHz grade by ``signoff/ns_tile_1g.toml`` and
``signoff/maragheh_ns_1g.toml``, which include the locked limits of that grade. The functional and
BIST constraints of the 1 GHz grade are those of the 900 MHz grade with the 1,000 ps period. Scan
shift runs at 100 MHz in both grades, and the top's port delays are the neighbors' own, so they do
not change.

Release 1.2's goals were dropped from the 900 MHz configurations. The goals of release 1.3 stand in
the 1 GHz configurations and are set against release 1.2's figures of run R018. The 1 GHz top
configuration carries the two 'tool:' drc rows of the 900 MHz top, because it reads the same layout.

2.1 Changes
-----------

Release 1.3 is commit 5687e31, released by run R028 (the record gives every figure against release
1.2). The RTL is release 1.2's. The layout changes are:

- Two SRAMs stacked in one column stand one row step (2.16 um) further apart, which cleared the
  tile's global-route overflow; the tile is 211.68 x 119.88 um and the spine 41.04 um (R021).
- Input ports whose loads the repairs before the tree left without a buffer get one back when the
  tree is finished, with ``scan_en`` and ``scan_mode`` excepted (R022).
- Each tile's clock delay buffers at the top take the size that brings the tile's registers nearest
  the spine's mean arrival, in place of whole BUFx4 steps (R027). The tiles' registers sit 1.7 to
  10.5 ps after the spine's mean at SS, flat, against 5 to 23 ps in the trial R026, and flat setup at
  1 GHz rose from +1.4 to +6.9 ps.
- ``make signoff`` runs the own checks beside the sign-off runs whose parasitics they do not read,
  and ``make drc-wall`` its three draws side by side.

2.2 Verdicts
------------

.. table:: Table 1a. Verdicts of R028 (commit 5687e31)

   ==================  ==========================================  =============================================================
   Configuration       ``make signoff``                            ``--release``
   ==================  ==========================================  =============================================================
   ``ns_tile``         SIGNOFF PASS, 28 passed                     SIGNOFF PASS, 29 passed; record 16 of 16
   ``ns_tile_1g``      SIGNOFF OPEN, 27 passed; open: goals        SIGNOFF FAIL, 28 passed; failed: goals; record 17 of 17
   ``maragheh_ns``     SIGNOFF OPEN, 28 passed; open: drc          SIGNOFF FAIL, 29 passed; failed: drc; record 17 of 17
   ``maragheh_ns_1g``  SIGNOFF OPEN, 27 passed; open: drc, levels  SIGNOFF FAIL, 28 passed; failed: drc, levels; record 17 of 17
   ==================  ==========================================  =============================================================

The 900 MHz tile is signed off. The 1 GHz tile is open on its port skew goal of release 1.3 (16.8 ps
against 12.4 ps, pending), both tops on the two 'tool:' drc rows (745 and 16 markers), and the 1 GHz
top also on levels, since it reads the 1 GHz tile's OPEN run. Every locked limit is met at both
grades. The own checks passed at both grades but for check-targets, which failed on the top's
2 tracks of global-route overflow (pending). ``make drc-wall`` passed. ``make handoff`` failed in
the release clone: its check found the 1 GHz func and bist stand-alone constraints written with the
900 MHz clock, a fault of ``scripts/handoff_sdc.tcl``. Commit 436bc91 fixes it, and the hand-off made
at that commit from the release build passed with all 36 files; integrators take the hand-off of
436bc91, whose layouts and netlists are those of 5687e31.

2.3 Figures
-----------

.. table:: Table 1b. Release 1.2 against release 1.3

   ==========================================  ========================  ==============================
   Figure                                      Release 1.2 (R018)        Release 1.3 (R028)
   ==========================================  ========================  ==============================
   setup SS tile / top / flat, 900 MHz         +39.1 / +72.4 / +46.5 ps  +38.9 / +124.8 / +117.9 ps
   setup SS tile / top / flat, 1 GHz           --                        +5.6 / +13.8 / +6.9 ps
   hold FF tile / top / flat                   +10.1 / +9.0 / +3.6 ps    +9.9 / +16.4 / +11.4 ps
   worst SRAM pin, func SS, 900 MHz / 1 GHz    102.7 ps / --             237.2 / 126.2 ps
   SLVT share, tile / top / die                -- / -- / 2.2%            5.4% / 5.2% / 5.3%
   power outside the SRAMs, tile / die, TT     17.07 / 80.78 mW          16.99 / 80.83 mW at 900 MHz,
                                                                         18.63 / 88.77 mW at 1 GHz
   IR drop tile / top, 900 MHz / 1 GHz         0.697% / 1.495%           0.700% / 1.506%,
                                                                         0.777% / 1.667%
   tile placed cell area                       10,868 um2                10,859 um2
   hold buffers, tile / top                    1,169 / 1,911             1,118 / 1,958
   top mean clock arrival, SS                  413.8 ps                  402.5 ps
   port skew, tile / top                       12.4 / 14.8 ps            16.8 / 10.3 ps
   global-route overflow, tile / top           0 / 1 track               0 / 2 tracks
   tile outline, spine                         210.384 x 119.88, 43.63   211.68 x 119.88, 41.04 um
   workload, seeds 1 to 3                      5,390, 5,356, 5,404       5,390, 5,356, 5,404
   BIST                                        5,129 cycles              5,129 cycles
   ==========================================  ========================  ==============================

At 1 GHz the bench workload gives the same samples per 1,000 cycles, so samples per second rise by
11.1%.

2.4 Open items
--------------

- The two 'tool:' drc rows at the top (M4.W.3, M4.S.2), tried again with the sign-off command 1.6d in
  R028 with the same markers; ``make check-sram-drc`` finds every marker on an SRAM.
- The tile's port skew goal (16.8 ps against 12.4 ps) and the top's global-route overflow (2 tracks,
  best 1), each missed after three attempts.
- The five mutant survivors and the reset-release row of the bench, as in release 1.2; two survivors
  now have proof outcomes (``tb/pending``).
- The SRAMs have typical-only timing views and abstract power, so SRAM pin slack, power and IR drop
  are estimates.

2.5 Repairs on the main line
----------------------------

The main line repairs three faults of release 1.3 and the top clock arrival that the repairs cost.
Its layouts were built from an empty ``build/`` and went through ``make signoff`` in run R034
(commit ca3765e, on a clean clone; no ``--release`` run):

- STATUS no longer reads BIST_RUNNING beside the previous test's BIST_DONE and BIST_PASS in a test's
  first cycle: the results clear as the request enters the start state (RTL).
- The SRAMs' setup and hold checks are derated to 55 ps in every constraint file and in flat timing.
- Clock slew is held to 55 ps at every pin of both trees at SS, TT and FF in every mode. The tile's
  SRAM clock drivers are LVT BUFx16f, the top's tree aims at 50 ps, and the routed repair aims for
  10 ps of setup in the tile and 15 ps at the top.
- At the top, the spine's last delay buffer is sized to the latest tile, the tile trunks are LVT,
  and leaf clock drivers are sized on the routed wires, so that the mean clock arrival (405.8 ps
  against 413.8 ps) and the port skew (10.9 ps against 14.8 ps) meet release 1.3's goals.

R034 gave ``ns_tile`` SIGNOFF PASS; ``ns_tile_1g`` is OPEN on its port skew goal (17.4 ps against
12.4 ps), ``maragheh_ns`` on the two 'tool:' drc rows (578 and 16 markers) and ``maragheh_ns_1g`` on
both through levels, all pending rows. The own checks passed but check-targets, on the top's 1 track
of global-route overflow (pending). Setup at SS is +37.4 ps in the tile, +135.3 ps at the top and
+134.8 ps flat at 900 MHz, +4.1, +24.3 and +23.8 ps at 1 GHz; hold at FF +10.0, +13.1 and +10.0 ps.
``make handoff`` and ``make drc-wall`` passed on R034's layouts, and integrators take that hand-off. The record of R034 gives every figure.

3 Release 1.2
=============

3.1 Changes
-----------

Release 1.2 is commit cbf6fc5, released by run R018. It keeps release 1.1's function and lowers its
power and area. Run R016 measured the cost of release 1.1 on its own layouts, and release 1.2 made
these changes:

- Clock trees built from the register paths between the levels, with LVT tree buffers, clock gates
  sized before the tree, SRAM clocks led up the tree, scan chains walked again in the tree's order,
  and a trunk from the clock pin to each tile, delayed at its root until the tiles' registers meet the
  spine's mean arrival.
- Clock gates of up to 32 registers in place of at most 6 (Maragheh-NS Specification, section 9.6).
- Ten register groups that store a complement in the RTL, and synthesis at high effort (Maragheh-NS
  Specification, section 9.5).
- An outline derived from the top's arithmetic, with a tile of 210.384 x 119.88 um and a die of
  exactly 1.4:1.
- The 515 sample pins on the notch wall from the floorplan, with no ECO, and a stage before the top's
  fill that routes again any wire left within 72 nm of the wall.
- Repairs on the extracted wires at both levels, and slew and load margins of 20% at both levels.

3.2 Verdicts
------------

Table 2 gives the verdicts of R018.

.. table:: Table 2. Verdicts of release 1.2 (R018)

   ==================================  ===================================================  ====================
   Step                                Result                                               Verdict
   ==================================  ===================================================  ====================
   ``make signoff``, ``ns_tile``       27 checks passed, goals open on 2 missed goals       SIGNOFF OPEN
   ``make signoff``, ``maragheh_ns``   27 checks passed, drc open ('tool:'), levels open    SIGNOFF OPEN
   ``make signoff``, own checks        11 of 12 passed, check-targets failed (overflow)     fail
   ``make handoff``                    42 files of two levels, 18 SDC files read again      pass
   ``make drc-wall``                   4 of 6 wall windows with sample pins checked         fail
   ``--release``, ``ns_tile``          28 checks passed, goals failed, record 16 of 16      SIGNOFF FAIL
   ``--release``, ``maragheh_ns``      28 checks passed, drc and levels failed, record      SIGNOFF FAIL
                                       17 of 17
   ==================================  ===================================================  ====================

Neither level is signed off. The tile fails on its two goals alone, and the top on the two 'tool:'
drc rows and on the tile's verdict. The window check of the release commit placed the wall windows in
the column west of the wall and found none of them. The corrected check (commit 797e7fd) read the
release's two draws as Table 2 gives. ``make signoff`` took 1 h 34 min, and CI took 17 min 14 s on a
clean clone of commit 797e7fd, which is the release's code with the corrected window check.

3.3 Figures
-----------

Table 3 gives the main figures against release 1.1. Release 1.1's power, cells and clock arrival are
run R016's measurements of its layouts, and its slack and drop are from run R015. Power is at TT on the
bench workload.

.. table:: Table 3. Release 1.2 against release 1.1

   ==============================================  ========================  ======================
   Figure                                          Release 1.1 (R015, R016)  Release 1.2 (R018)
   ==============================================  ========================  ======================
   power outside the SRAMs, tile                   21.17 mW                  17.07 mW (-19.4%)
   power outside the SRAMs, die                    98.50 mW                  80.78 mW (-18.0%)
   tile clock network                              9.35 mW                   5.22 mW
   tile cells, synthesized                         57,857                    52,652
   tile placed cell area                           11,792 um2                10,868 um2 (-7.8%)
   spine cells, synthesized                        16,519                    15,294
   hold buffers, tile and top                      3,711 and 4,980           1,169 and 1,911
   top mean clock arrival at SS                    622.2 ps                  413.8 ps (-33.5%)
   port skew, tile and top                         22.9 and 18.4 ps          12.4 and 14.8 ps
   tile outline                                    214.704 x 123.12 um       210.384 x 119.88 um
   die                                             483.84 x 345.6 um         468.72 x 334.8 um
   setup at SS, tile, top and flat                 +31.5, +16.2, +16.8 ps    +39.1, +72.4, +46.5 ps
   hold at FF, tile, top and flat                  +8.5, +9.4, +9.4 ps       +10.1, +9.0, +3.6 ps
   SRAM pin slack, worst                           169.1 ps                  102.7 ps
   static IR drop, tile and top, worse rail        0.917% and 1.442%         0.697% and 1.495%
   global-route overflow at the end, tile and top  11 and 110 tracks         0 and 1 track
   workload at seeds 1 to 3                        5,390, 5,356, 5,404       5,390, 5,356, 5,404
   BIST                                            5,129 cycles              5,129 cycles
   mutants killed, tile and top, all               100% and 93.3%            96.7% and 90.0%
   ==============================================  ========================  ======================

The workload and the BIST gave the same figures on the RTL and on both final netlists (R018).

3.4 Targets
-----------

Table 4 gives the targets of release 1.2 and whether R018 met them. Every limit of the requirements
held at both levels and flat.

.. table:: Table 4. Targets of release 1.2 (R018)

   =====================================  ====================  ====================  ========
   Target                                 Bar                   Release 1.2           Met
   =====================================  ====================  ====================  ========
   tile cells, synthesized                at most 52,000        52,652                no
   tile placed cell area                  at most 10,849 um2    10,868 um2            no
   global-route overflow, tile and top    none                  0 and 1 track         no (top)
   hold buffers, tile and top             1,855 and 2,490       1,169 and 1,911       yes
   top mean clock arrival at SS           at most 466.6 ps      413.8 ps              yes
   port skew, tile and top                22.9 and 18.4 ps      12.4 and 14.8 ps      yes
   power outside the SRAMs, tile and die  19.055 and 88.651 mW  17.066 and 80.779 mW  yes
   tile outline and die                   smaller               smaller               yes
   sample pins on the wall, no ECO        0 nm                  0 nm, all 515         yes
   workload and BIST as in release 1.1    equal                 equal                 yes
   =====================================  ====================  ====================  ========

The two goals of the tile were missed after these attempts:

- **Synthesized cells**, best 52,652 against 52,000 after four attempts (52,662 with the ten SRAMs).
  A synthesis rule that keeps polarity changed nothing. Polarity left to synthesis gave more cells and
  failed both equivalence checks. Complement registers in the RTL with high-effort synthesis gave
  53,694 (R017), and clock gates of up to 32 registers gave 52,652 (R018). Gates of up to 16 or 64
  registers gave more cells (54,442 and 53,367, R018 record). What limits the count is the storage
  itself, the tile's 16,569 registers and 631 clock gates.
- **Placed cell area**, best 10,868 um2 against 10,849 um2 (8% below release 1.1's 11,792 um2) after
  three attempts. The clock tree, hold and complement register changes gave 11,248 um2 (-4.6%, R017),
  and clock gates of up to 32 registers gave 10,868 um2 (-7.8%, R018). Repairs without the 20% slew
  and load margins gave 10,855 um2 on a trial layout recorded in R018, with 7 ps less setup slack,
  400 more hold buffers and one edge of overflow, so the margins were kept. The scan flops alone take
  6,040 um2.

The top's global route ends with one track over the reserve on one gcell edge above tile 3's
north-west corner, where the spine's routes turn east to the notch wall. The router reports free
tracks there, and detailed routing ends with no marker. Three attempts were made: a 10% reserve in
place of the kit's 25%, no extra room for timing-critical nets, and a 5% reserve on M5 to M7.

3.5 Open items
--------------

The following items were open at R018:

- DRC rules M4.W.3 and M4.S.2 at the top are 'tool:' rows (612 and 16 markers). The sign-off command
  draws the SRAMs' pins under the tile's strap pads in the tile's run and not at the top, so it judges
  the pads alone. ``make check-sram-drc`` found every marker on an SRAM. The rows were tried again with
  the sign-off command 1.6d.
- Two windows along the notch wall that hold sample pins (column 35, rows 27 and 32, y 265.9 to 275.7
  and 315.1 to 325.0 um) were not DRC-checked by either draw. The deck's other windows beyond the
  top's two draws and the tile's one were not checked either.
- The north tiles' registers run 13 to 19 ps ahead of the spine's mean arrival at SS, because only the
  south tiles' trunks took delay cells. Timing passes at both levels and flat with that offset.
- Mutants 15, 23, 28 and 99 of the top and 22 of the tile survive the locked bench. Mutants 23 and 28
  change no output by reasoning, and no proof was run.
- The SRAMs have typical-only timing views and abstract power, so SRAM pin slack, power and IR drop
  are estimates.

4 Release 1.1
=============

4.1 Changes
-----------

Release 1.1 is commit 9ee2ea9, released by run R015. It moved the top's 515 sample pins 72 nm onto
the notch wall by a metal-only ECO of release 1.0's routed top, and gave every process of the bench
that draws random values its own stream, seeded from ``+seed`` and the process's name. The router
takes the notch for wide metal of another net, so the ECO steps the notch's obstruction back 72 nm
from the wall on M4 and M6 in the pin band and lets the router extend each sample net to its pin. At
commit 9ee2ea9 ``make top-final`` rebuilds release 1.0's top and ``make top-eco`` applies the ECO,
which ``signoff/maragheh_ns_eco.toml`` signs off with its frozen items and goals.

4.2 Verdicts and figures
------------------------

Table 5 gives the verdicts of R015.

.. table:: Table 5. Verdicts of release 1.1 (R015)

   =============================  ================================================  ============
   Step                           Result                                            Verdict
   =============================  ================================================  ============
   ``make signoff``, ``ns_tile``  28 checks passed                                  SIGNOFF PASS
   ``make signoff``, top ECO      29 checks passed, drc open on two 'tool:' rows    SIGNOFF OPEN
   ``make signoff``, own checks   12 of 12 passed                                   pass
   ``make drc-wall``              6 of 6 wall windows with sample pins checked      pass
   ``make handoff``               42 files of two levels, 18 SDC files read again   pass
   ``--release``, ``ns_tile``     29 checks passed, record 16 of 16                 SIGNOFF PASS
   ``--release``, top ECO         30 checks passed, drc failed on the 'tool:' rows  SIGNOFF FAIL
   =============================  ================================================  ============

Table 6 gives the ECO's figures against release 1.0.

.. table:: Table 6. Release 1.1 against release 1.0

   ====================================  ===================  ===================
   Figure                                Release 1.0 (R014)   Release 1.1 (R015)
   ====================================  ===================  ===================
   sample pins from the notch wall       72 nm, all 515       0 nm, all 515
   cells added, removed, resized, moved  --                   0, 0, 0, 0
   nets rerouted                         --                   515
   frozen items unchanged                --                   12 of 12
   setup at SS, tile and top             +31.5 and +16.2 ps   +31.5 and +16.2 ps
   hold at FF, tile and top              +8.5 and +9.4 ps     +8.5 and +9.4 ps
   power at TT, tile and top             82.24 and 342.8 mW   82.29 and 343.0 mW
   static IR drop, top, VDD and VSS      1.321% and 1.441%    1.322% and 1.442%
   wire length of the top                700,784 um           700,820 um
   workload at seeds 1 to 3 (simulator)  5,323, 5,406, 5,414  5,390, 5,356, 5,404
   mutants killed, top, all and control  93.3% and 100%       93.3% and 100%
   ====================================  ===================  ===================

Release 1.0's pin distance was measured by R015's check on R014's build. With one stream a process,
the workload gives the same figure and cycle count in Verilator and in the project's simulator at
each seed, on the RTL and on the final netlists (R015).

4.3 Open items
--------------

The following items were open at R015:

- DRC rules M4.W.3 and M4.S.2 of the top ECO are 'tool:' rows (1,348 and 18 markers), and
  ``make check-sram-drc`` found every marker on one of the 40 SRAMs. The top is not signed off on them.
- The DRC deck checked only the drawn windows, 343 of 1,715 in each of the top's two draws.
- The bench's reset release can fall exactly on a rising ``clk`` edge, where simulators may order the
  two differently. The seeds run gave equal figures in both.
- Release 1.0's floorplan still placed the pins 72 nm short of the wall, so a new layout of the top
  needed the ECO again.

5 Release 1.0
=============

Release 1.0 is commit 8bc80e9, released by run R014, whose netlists and figures equal those of run
R013. Its tile is the tile of release 1.1. Its top had the sample pins 72 nm short of the notch wall, and its
bench's clocked processes shared one random stream. Table 7 gives the verdicts of R014.

.. table:: Table 7. Verdicts of release 1.0 (R014)

   =============================  ================================================  ============
   Step                           Result                                            Verdict
   =============================  ================================================  ============
   ``make signoff``, ``ns_tile``  28 checks passed                                  SIGNOFF PASS
   ``make signoff``, top          28 checks passed, drc open on two 'tool:' rows    SIGNOFF OPEN
   ``make signoff``, own checks   12 of 12 passed                                   pass
   ``make handoff``               42 files of two levels, 18 SDC files read again   pass
   ``--release``, ``ns_tile``     29 checks passed                                  SIGNOFF PASS
   ``--release``, top             29 checks passed, drc failed on the 'tool:' rows  SIGNOFF FAIL
   =============================  ================================================  ============

Table 8 gives its main figures.

.. table:: Table 8. Figures of release 1.0 (R014)

   ===============================  =================  ========================
   Figure                           ``ns_tile``        ``maragheh_ns``
   ===============================  =================  ========================
   setup at SS, hold at FF          +31.5 ps, +8.5 ps  +16.2 ps, +9.4 ps
   flat setup and hold              --                 +16.8 ps, +9.4 ps
   power at TT, bench workload      82.24 mW           342.8 mW, tiles included
   static IR drop, VDD and VSS      0.700% and 0.917%  1.321% and 1.441%
   cells, synthesized and placed    57,857 and 69,977  16,519 and 35,284
   coverage, lines and branches     99.87% and 99.83%  99.70% and 99.35%
   mutants killed, all and control  100% and 100%      93.3% and 100%
   workload at seed 1 (Verilator)   5,493              5,493
   BIST                             5,129 cycles       5,129 cycles
   ===============================  =================  ========================

The top was not signed off on DRC rules M4.W.3 and M4.S.2, which are 'tool:' rows (1,348 and 18
markers), and ``make check-sram-drc`` stood in for them. Its sample pins stood 72 nm short of the
notch wall, which release 1.1 corrected. The DRC deck ran on the default draw alone at each level, and
the two simulators gave other workload figures at the same seed because the bench's processes shared
one random stream (R014).
