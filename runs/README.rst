.. ---------------------------------------------------------------------------
.. README.rst: table of runs of Maragheh-NS
.. ---------------------------------------------------------------------------

====
Runs
====

1 Table of runs
===============

Each run that decided something is listed below with the stage it reached.
Slack figures are at the slow corner in functional mode with 5% OCV, the 10%
SRAM derate and 33 ps of setup uncertainty. Synthesis slack is the synthesis
estimate with ideal clocks; placement slack uses placement-estimated wires
and ideal clocks. Cells count every instance of the netlist, buffers included,
and area is the cell area with the SRAMs. A dash marks a figure that the
stage does not give.

.. table:: Table 1. Runs

   ====  ========  ==============  ==========  =====  ========  ========  ========  ======  ====  ======  =================================
   Run   Commit    Level           Stage       LANES  WNS (ps)  TNS (ns)  Hold      Ovfl    DRC   Cells   Record
   ====  ========  ==============  ==========  =====  ========  ========  ========  ======  ====  ======  =================================
   R001  5c93427   ns_tile         synthesis   4      -1172     -2151     --        --      --    67,778  r001_first_synthesis.rst
   R002  daa847d   ns_tile         synthesis   3-5    --        --        --        --      --    60,986  r002_lanes.rst
   R003  daa847d   ns_tile         placement   4      -320.8    -53.0     +43.5 ps  --      --    66,014  r003_first_placement.rst
   R004  daa847d   maragheh_ns     placement   --     -16.6     -0.085    +55.7 ps  --      --    21,763  r003_first_placement.rst
   R005  a35b0b3   model           throughput  3, 4   --        --        --        --      --    --      r005_throughput_model.rst
   R006  3e03cc6   ns_tile         placement   3      -8.4      -0.008    +6.3 ps   --      --    63,175  r006_placement_scan.rst
   R006  3e03cc6   maragheh_ns     placement   --     -105.4    -0.122    +10.7 ps  --      --    23,009  r006_placement_scan.rst
   R007  69432c3   maragheh_ns     bench       3      --        --        --        --      --    --      r007_bench_throughput.rst
   R008  cc53b9c   ns_tile         placement   3      -20.5     -0.021    0 misses  --      --    66,306  r008_placement_final_rtl.rst
   R008  cc53b9c   maragheh_ns     placement   --     0.0       0.0       0 misses  --      --    27,306  r008_placement_final_rtl.rst
   R009  9cd6ca2   ns_tile         tree        3      +12.4     0.0       +10.0 ps  --      --    72,519  r009_tile_route.rst
   R009  9cd6ca2   ns_tile         global rt   3      +17.8     0.0       +10.4 ps  15      --    73,892  r009_tile_route.rst
   R009  9cd6ca2   ns_tile         routed      3      +39.2     0.0       +8.5 ps   --      0     73,892  r009_tile_route.rst
   R010  6b2ec9e   ns_tile         placement   3      0.0       0.0       10 at FF  --      --    66,400  r010_placement_paired_columns.rst
   R010  6b2ec9e   maragheh_ns     placement   --     -4.7      -0.005    0 misses  --      --    28,031  r010_placement_paired_columns.rst
   R011  2df4355   maragheh_ns     routed      --     +78.0     0.0       +10.0 ps  17      1030  --      r011_top_route.rst
   R011  288f0b2   ns_tile         routed      3      +25.2     0.0       --        16      0     --      r011_top_route.rst
   R012  aadfed9   ns_tile         sign-off    3      +26.1     0.0       +6.9 ps   --      0     69,875  r012_signoff.rst
   R012  2645f66   ns_tile         sign-off    3      +26.1     0.0       +6.9 ps   --      0     69,875  r012_signoff.rst
   R012  2645f66   maragheh_ns     sign-off    --     +8.9      0.0       +10.4 ps  --      0     33,736  r012_signoff.rst
   R013  0967cef   ns_tile         sign-off    3      +31.5     0.0       +8.5 ps   27      0     69,977  r013_closure.rst
   R013  0967cef   maragheh_ns     sign-off    --     +16.2     0.0       +9.4 ps   178     0     35,284  r013_closure.rst
   R014  8bc80e9   ns_tile         release     3      +31.5     0.0       +8.5 ps   27      0     69,977  r014_release.rst
   R014  8bc80e9   maragheh_ns     release     --     +16.2     0.0       +9.4 ps   178     0     35,284  r014_release.rst
   R015  9ee2ea9   ns_tile         release     3      +31.5     0.0       +8.5 ps   27      0     69,977  r015_release.rst
   R015  9ee2ea9   top ECO         release     --     +16.2     0.0       +9.4 ps   --      0     35,284  r015_release.rst
   R016  9ee2ea9   both            baseline    3      --        --        --        27/178  --    --      r016_baseline.rst
   R017  8505cd0   ns_tile         sign-off    3      +46.6     0.0       +10.8 ps  --      0     60,829  r017_trial.rst
   R017  8505cd0   maragheh_ns     sign-off    --     +50.1     0.0       -3.5 ps   --      0     29,789  r017_trial.rst
   R018  cbf6fc5   ns_tile         release     3      +39.1     0.0       +10.1 ps  0       0     60,728  r018_release.rst
   R018  cbf6fc5   maragheh_ns     release     --     +72.4     0.0       +9.0 ps   1       0     30,781  r018_release.rst
   R019  cbf6fc5   ns_tile         1 GHz read  3      -64.5     -2.223    +10.1 ps  --      --    60,728  r019_measure.rst
   R019  cbf6fc5   maragheh_ns     1 GHz read  --     -38.6     -0.101    +9.0 ps   --      --    30,781  r019_measure.rst
   R020  9e322d2   ns_tile         route       3      -5.6      -0.014    +9.8 ps   3       --    61,556  r020_1g_layouts.rst
   R020  9e322d2   maragheh_ns     route       --     +30.5     0.0       +11.5 ps  0       --    --      r020_1g_layouts.rst
   R021  a111532   ns_tile         route       3      +5.6      0.0       +9.9 ps   0       --    --      r020_1g_layouts.rst
   R022  fee5585   maragheh_ns     route       --     --        --        --        1       --    --      r020_1g_layouts.rst
   R023  fee5585+  maragheh_ns     route       --     --        --        --        1       --    --      r020_1g_layouts.rst
   R024  7eb8165   ns_tile         sign-off    3      +38.9     0.0       +9.9 ps   0       0     61,758  r024_trial.rst
   R025  7eb8165+  ns_tile         route       3      --        --        --        0       --    --      r025_port_skew.rst
   R026  5af67d6   ns_tile_1g      sign-off    3      +5.6      0.0       +9.9 ps   0       0     61,758  r024_trial.rst
   R026  5af67d6   maragheh_ns     sign-off    --     +127.7    0.0       +9.8 ps   1       0     30,640  r024_trial.rst
   R027  bbab5b0   maragheh_ns_1g  timing      --     +13.8     0.0       +16.4 ps  2       --    31,246  r027_clock_trim.rst
   R028  5687e31   ns_tile         sign-off    3      +38.9     0.0       +9.9 ps   0       0     61,758  r028_release.rst
   R028  5687e31   ns_tile_1g      sign-off    3      +5.6      0.0       +9.9 ps   0       0     61,758  r028_release.rst
   R028  5687e31   maragheh_ns     sign-off    --     +124.8    0.0       +16.4 ps  2       761   31,246  r028_release.rst
   R028  5687e31   maragheh_ns_1g  sign-off    --     +13.8     0.0       +16.4 ps  2       761   31,246  r028_release.rst
   R029  f4b9c17+  ns_tile_1g      route       3      -1.5      -0.002    +10.4 ps  0       --    --      r029_repairs.rst
   R029  35eff40   ns_tile_1g      route       3      +4.1      0.0       +10.0 ps  0       --    61,525  r029_repairs.rst
   R029  35eff40   maragheh_ns_1g  route       --     +12.6     0.0       +6.5 ps   2       --    --      r029_repairs.rst
   R029  c64eee2   maragheh_ns_1g  route       --     +3.1      0.0       +9.8 ps   1       --    --      r029_repairs.rst
   R029  0d56c22   maragheh_ns_1g  route       --     +17.5     0.0       +9.8 ps   1       --    32,261  r029_repairs.rst
   R031  0d56c22   ns_tile         sign-off    3      +37.4     0.0       +10.0 ps  0       0     61,525  r029_repairs.rst
   R031  0d56c22   ns_tile_1g      sign-off    3      +4.1      0.0       +10.0 ps  0       0     61,525  r029_repairs.rst
   R031  0d56c22   maragheh_ns     sign-off    --     +128.5    0.0       +9.8 ps   1       594   32,261  r029_repairs.rst
   R031  0d56c22   maragheh_ns_1g  sign-off    --     +17.5     0.0       +9.8 ps   1       594   32,261  r029_repairs.rst
   R032  a76d66a+  maragheh_ns_1g  route       --     +24.3     0.0       +15.8 ps  1       --    --      r032_clock.rst
   R032  a76d66a   maragheh_ns_1g  route       --     +24.3     0.0       +13.1 ps  1       --    31,932  r032_clock.rst
   R033  a0d1618   ns_tile         sign-off    3      +37.4     0.0       +10.0 ps  0       --    61,525  r032_clock.rst
   R033  a0d1618   ns_tile_1g      sign-off    3      +4.1      0.0       +10.0 ps  0       --    61,525  r032_clock.rst
   R033  a0d1618   maragheh_ns     sign-off    --     +135.3    0.0       +13.1 ps  1       --    31,932  r032_clock.rst
   R033  a0d1618   maragheh_ns_1g  sign-off    --     +24.3     0.0       +13.1 ps  1       --    31,932  r032_clock.rst
   R034  ca3765e   ns_tile         sign-off    3      +37.4     0.0       +10.0 ps  0       0     61,525  r034_signoff.rst
   R034  ca3765e   ns_tile_1g      sign-off    3      +4.1      0.0       +10.0 ps  0       0     61,525  r034_signoff.rst
   R034  ca3765e   maragheh_ns     sign-off    --     +135.3    0.0       +13.1 ps  1       594   31,932  r034_signoff.rst
   R034  ca3765e   maragheh_ns_1g  sign-off    --     +24.3     0.0       +13.1 ps  1       594   31,932  r034_signoff.rst
   ====  ========  ==============  ==========  =====  ========  ========  ========  ======  ====  ======  =================================

Cells of R002 are those at LANES = 3; the record gives the other values. The
synthesis slack of R001 is the synthesis estimate. From R009 on, slack after
the tree is taken with propagated clocks, and hold is the worst over the
corners. The routed row of R009 gives the sign-off command's figures, whose
hold is the worst over the modes too. Overflow counts the tracks over the adjusted capacity of global
routing, and DRC the violations left by detailed routing; the cells of a
routed row leave out filler cells. The top's 1,030 router markers are all
between the sample pins and the die's notch, which the router counts as an
obstruction (R011); with the pins 72 nm off the wall it reports none (R013).
Sign-off rows give the sign-off command's figures, with hold the worst over
modes and corners. The DRC deck's 1,366 markers at the top in R013, R014
and R015 are its two 'tool:' rows (M4.W.3 and M4.S.2 on the SRAM pads). R014 is the
release 1.0: ``make signoff``, ``make handoff`` and ``--release`` at each
level on one clean checkout, with R013's netlists and figures. R015 is the
release 1.1: the same steps, with the top signed off as its ECO, which
moves the sample pins onto the notch wall. Its top row gives the ECO's
figures, and its DRC column the router's markers after the ECO. R016
measures release 1.1's layouts as the baseline of release 1.2 (cells and area
by class, power by group, clock arrival, global-route overflow). It found
that the 478 tracks once quoted for the top were the count of one round of
the router, and that its first route overflows by 178 tracks; R013 and R014
give that figure here. R017 is the first whole sign-off of the release 1.2
design, on a clean clone of commit 8505cd0; the faults it found were fixed on main after it. R018 is the release of 1.2 on a clean clone of commit cbf6fc5; its
overflow column gives the tracks left at the end of the global-route step,
where the earlier rows give the first route's. R019 reads release 1.2's layouts with the 1 GHz
constraints; R020 to R023 are the first layouts against them, read by ``signoff run --only
timing`` or the flow's reports alone (a plus after a commit marks settings on trial, not kept);
R024 is the first whole sign-off of the 1 GHz layouts, on a clean clone, and R026 its runs made
again after three faults. From R020 on, WNS is at the grade that the row's level names: 1 GHz for
the layouts and ``ns_tile_1g``, 900 MHz for ``ns_tile`` and ``maragheh_ns``. R027 lays out the top
again in a scratch clone with the tile delay buffers sized to the spine's mean, read by ``signoff run
--only timing`` at 1 GHz; its layout is R028's. R028 is the release of 1.3 on a clean clone of
commit 5687e31, with one row for each of the four configurations; its DRC column counts the deck's
markers of the two 'tool:' rows. R029 is the layouts of release 1.3's repairs in the working copy,
read by ``signoff run --only slack,electrical`` (f4b9c17+ is that commit's constraints with the RTL
fix of 31b158f, before the clock slew changes). R030, a ``make signoff`` of 5726160 stopped after its
tile runs, has no row. R031 is ``make signoff`` on a clean clone of commit 0d56c22. R032 is the top's
clock repairs, laid out in scratch worktrees and read by ``signoff run --only slack,clocks`` (a plus
marks a layout before the last of them). R033 is ``make signoff`` on a clone of commit a0d1618 whose
``build/`` was copied from the working copy; its GDS lacked the cell library, so its DRC column is
empty. R034 is ``make signoff`` on a clean clone of commit ca3765e with an empty ``build/``; its
layouts are byte for byte R033's.
