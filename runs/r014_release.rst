.. ---------------------------------------------------------------------------
.. r014_release.rst: release 1.0 from one clean checkout
.. ---------------------------------------------------------------------------

=====================================================
R014 Release 1.0: sign-off, hand-off and release bars
=====================================================

This run is the release of Maragheh-NS 1.0. One clean clone of commit
8bc80e9, with the lock beside it and an empty ``build/``, ran in order:

1. ``make signoff``: both levels rebuilt to GDS, the tile's whole sign-off,
   then the top's (each with ``--record``), then the project's 12 own
   checks;
2. ``make handoff``: the views of both levels in ``build/handoff/``;
3. ``signoff run signoff/ns_tile.toml --release --out
   build/signoff/ns_tile.release`` and the same for ``maragheh_ns`` with
   ``--out build/signoff/maragheh_ns.release``.

Commit 8bc80e9 differs from R013's commit 0967cef in the top's abstract,
the hand-off writers, ``make gates-bist`` and documents. The layout inputs
are the same, and so are the results. Both final netlists are byte-for-byte
those of R013, and every sign-off figure and every own check's figure
equals R013's. The GDS files differ in bytes; how they differ was not
examined.

Table 1 gives the verdicts.

.. table:: Table 1. Verdicts of the release (commit 8bc80e9)

   ==============================  ===================================================  ====================
   Step                            Result                                               Verdict
   ==============================  ===================================================  ====================
   ``make signoff``: layout        both levels rebuilt from an empty ``build/``         pass
   ``make signoff``: ``ns_tile``   28 checks passed, 6 not applicable                   SIGNOFF PASS
   ``make signoff``: top           28 checks passed; drc open on two 'tool:' rows       SIGNOFF OPEN
   ``make signoff``: own checks    12 checks, all passed (``summary.txt``)              pass; target exit 0
   ``make handoff``                42 files of two levels, 18 SDC files re-read         pass; target exit 0
   ``--release``, ``ns_tile``      29 checks passed (the record compared too)           SIGNOFF PASS
   ``--release``, top              29 checks passed; drc failed on the 'tool:' rows     SIGNOFF FAIL
   ==============================  ===================================================  ====================

``make signoff`` took 1 h 53 min (07:24 to 09:17). Most of the saving
against R013's 4 h 6 min is in the own checks, which now run three sessions
side by side. ``make handoff`` took 36 min beside the own checks. The
tile's ``--release`` took 22 min, and the top's 29 min.

1 Sign-off
==========

1.1 Last lines of the runs
--------------------------

.. code-block:: text

   make signoff, ns_tile:
   SIGNOFF PASS ns_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   make signoff, maragheh_ns:
   OPEN  drc          3 of 5 items passed, 1780 s
        fail rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm' at (112.78, 38.12) ...
        fail rule/M4.W.3: 1348 of 'M4 vertical width may not be an even integer multiple of its
             minimum width' at (392.93, 182.74) ...
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN maragheh_ns (not signed off): 28 passed; open: drc; not applicable: frozen,
        antenna, rebuilt, faults, record

   signoff run signoff/ns_tile.toml --release --out build/signoff/ns_tile.release:
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ns_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   make signoff, own checks (build/signoff/summary.txt):
   pass  layout               pass  sign-off ns_tile      pass  sign-off maragheh_ns
   pass  gates-scan-tile      pass  gates-scan-top        pass  gates-reset-tile
   pass  gates-reset-top      pass  gates-bist            pass  sta-tile-timing
   pass  sta-sram-pins        pass  sta-tile-clocks       pass  sta-top-timing
   pass  sta-top-clocks       pass  check-targets         pass  check-sram-drc

1.2 Pending list at the release
-------------------------------

``signoff/pending`` holds two rows, both for the top's drc check and both
with reasons that start with 'tool:':

- ``maragheh_ns:drc:rule/M4.W.3``, 1,348 markers in this draw;
- ``maragheh_ns:drc:rule/M4.S.2``, 18 markers in this draw.

Every marker lies on a V4 pad by which the tile's M5 straps meet an SRAM's M4
supply bar, or between such a pad and the wire end on the signal pin beside
it. The command draws the SRAMs' LEF pins under those pads in the tile's run,
which passes. At the top it takes no black box for the SRAMs inside the
tile's GDS, and judges the pads alone. Section 1.6 of R013 gives the cause.
The rows were tried again in this run, with the same markers as in R013. The
release goes out **not signed off on these two rules**. ``make
check-sram-drc`` (``scripts/check_sram_drc.py``) stands in for them and
passed: every marker of the two rules lies on one of the 40 SRAMs (1,740
and 20 markers counted over the draw's 343 windows, where overlapping
windows give some twice).

1.3 Release bars of the top
---------------------------

The first ``--release`` of the top started while ``make handoff`` and the
last own checks still ran. After 4.5 minutes the kernel's out-of-memory
killer stopped it: the command's Python process held 9.7 GB, and the grid
check had just passed. It was started again with the same ``--out``,
alone on the machine. Its result follows.

At a release nothing may stay open, so the two pending rows fail the drc
check, and the top's verdict is SIGNOFF FAIL (exit 1). Every other check
passed, the record among them (17 of 17 figures within 2% of
``runs/signoff.csv``). The markers are the same as in ``make signoff``:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 1704 s
        fail rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm' at (112.78, 38.12) ...
             [open: tool: the SRAMs inside ns_tile are not drawn at the top, ...]
        fail rule/M4.W.3: 1348 of 'M4 vertical width may not be an even integer multiple of its
             minimum width' at (392.93, 182.74) ... [open: tool: at the top the SRAMs inside ns_tile ...]
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL maragheh_ns (not signed off): 29 passed; failed: drc; not applicable: frozen,
        antenna, rebuilt, faults

The release therefore goes out with the top not signed off on DRC rules
M4.W.3 and M4.S.2. ``make check-sram-drc`` stands in for them (section
1.2). Every other release bar of the top passed.

2 Figures
=========

All figures below are the sign-off command's in ``make signoff``, or the
named own check's in the same run. They equal R013's, whose record gives the
worst paths by class (Tables 4 and 5 of R013).

.. table:: Table 2. Worst setup and hold slack, ps (R014)

   ======================  =======  =======  =======  =======  =======  =======
   Level and timer         setup    setup    setup    hold     hold     hold
                           SS       TT       FF       SS       TT       FF
   ======================  =======  =======  =======  =======  =======  =======
   tile, func and bist     +31.5    +108.6   +150.1   +26.4    +17.2    +8.5
   tile, shift             +2698.2  +2775.3  +2816.8  +26.4    +17.2    +8.5
   top, func and bist      +16.2    +196.9   +271.3   +26.1    +20.1    +9.4
   top, shift              +297.8   +532.7   +661.6   +26.1    +20.1    +9.4
   flat OpenSTA, func      +16.8    --       +260.1   +26.1    --       +9.4
   flat OpenSTA, shift     +297.8   --       +661.6   +26.1    --       +9.4
   ======================  =======  =======  =======  =======  =======  =======

TNS is 0 everywhere. The flat rows come from ``make sta-top-timing`` (the
top with the four tiles' netlists and parasitics).

.. table:: Table 3. Power, IR drop and other figures (R014)

   ====================================  =========================  ==============================
   Figure                                ``ns_tile``                ``maragheh_ns``
   ====================================  =========================  ==============================
   power, bench workload, func, TT       82.24 mW                   342.8 mW, each tile at 82.24
   of which SRAMs                        61.1 mW                    329.0 mW (the tiles' included)
   leakage, clock network                1.33 mW, 9.35 mW           0.018 mW, 3.37 mW (top cells)
   workload energy                       2,251 nJ                   9,382 nJ in 27,369 ns
   static IR drop, VDD                   0.700% (limit 1%)          1.321% (limit 2%), tiles counted
   static IR drop, VSS                   0.917% (limit 1%)          1.441% (limit 2%), tiles counted
   IR drop of a rail, tile and top       --                         VDD 2.021%, VSS 2.358% (3%)
   router markers                        0                          0
   DRC markers of judged rules           0                          1,366 (the two 'tool:' rows)
   cells synthesized, placed             57,857 and 69,977          16,519 and 35,284
   coverage, lines and branches          99.87%, 99.83%             99.70%, 99.35%
   mutants, all and control              100%, 100%                 93.3%, 100%
   ====================================  =========================  ==============================

Power and IR drop are estimates. The SRAMs have abstract Liberty power, and
the command adds the locked estimate of each macro. The activity comes from
the bench's workload without cell delays, so glitch power is left out (the
command's notes). The top's VDD drop peaks at ``u_tile0`` (9.25 mV), and
its VSS drop at ``u_tile2`` (10.1 mV).

3 Final netlists
================

3.1 BIST and workload (make gates-bist)
---------------------------------------

``make gates-bist`` runs the top's bench in the simulator on the top's final
netlist with the tiles' final netlist. It runs the BIST at seeds 1 to 3, and
one BIST for each of the 40 SRAMs with bit 0 of its word 5 stuck at 1 (the
SRAM picked by its netlist path from the BIST map). It also runs the
workload on the netlists and on the RTL at each seed. All 49 runs passed.
Table 4 gives the results.

.. table:: Table 4. BIST and workload on the final netlists (R014)

   ==========================================  ===================================================
   Run                                         Result
   ==========================================  ===================================================
   BIST, seeds 1, 2, 3                         BIST_DONE and BIST_PASS, all 40 pass bits set,
                                               5,129 cycles each (limit 50,000)
   BIST, one SRAM faulty, 40 runs              each SRAM reported at its own pass bit and no other:
                                               BIST_PASS_LO bits 0 to 31 and BIST_PASS_HI bits 0
                                               to 7, as the BIST map gives them
   workload, seed 1                            5,323 samples per 1,000 cycles in 24,504 cycles, as
                                               on the RTL
   workload, seed 2                            5,406 in 24,513 cycles, as on the RTL
   workload, seed 3                            5,414 in 24,621 cycles, as on the RTL
   ==========================================  ===================================================

The sign-off command's gatesim check ran the whole bench on both levels'
final netlists in Verilator and passed 24 of 24 items at each level. Its
workload gives 5,493 samples per 1,000 cycles on the final netlists, as on
the RTL (the FIGURE line of its ``final/test=workload`` logs). It ran
bist_fault with one SRAM faulty (``u_tile2.u_hash_bank1``, pass bit 23).

The two simulators give other workload figures at the same seed because the
bench's clocked processes share one random stream. The seed driver and the
sample stream's ready both draw from it at each ``clk`` edge, and each
simulator runs them in its own order, so each gets other draws. In each
simulator the netlists give the RTL's figure and cycle count. The
requirement of 5,000 holds in both.

``scripts/gates_bist.py`` was seen to fail on two bad inputs: a BIST map
with two rows' instances swapped, and a log with the workload figure
altered by one. A first version of the run list also dropped each run's
first plusarg, and the script failed all 40 fault runs and the seeded BIST
runs.

3.2 Scan and reset
------------------

All 28 chains of the tile and all 121 of the top shifted through the
gate-level scan bench (848 cycles each). The four-state reset simulation
knew every control output after reset: the top's at 302 samples, with
``seed_tready``, ``sample_tvalid`` and ``apb_pready`` at 0, and the tile's
at 271.

4 Hand-off views
================

``make handoff`` wrote 20 files for the top and 22 for the tile into
``build/handoff/maragheh_ns/`` and ``build/handoff/ns_tile/`` (871 MB).
Each level has its GDS, final netlist, LEF, Liberty at WC, TC and BC,
SPEF at SS, TT and FF, one stand-alone SDC per mode (func, shift, bist) and
corner (SS, TT, FF), and its scan chains. The top also has the BIST map,
and the tile its port budgets (``tile_budgets.tsv``, ``.rst`` and ``.txt``).
The check found no view missing or empty.

Each of the 18 SDC files was read again in OpenSTA on the level's final
netlist and sign-off parasitics, without the sign-off helper. Each loaded
with 0 warnings. Each gave the sign-off run's worst setup and hold slack at
its corner, as Table 5 shows: the difference is below 0.001 ps in every
file.

.. table:: Table 5. Hand-off SDC read again (OpenSTA), worst slack in ps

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

The tile's scan chains, the top's scan chains and BIST map, the tile's
budgets and the tile's func SDC at SS are byte-for-byte those that the same
target wrote from R013's results. The tile's Liberty views differ by
corner: ``seed_ready``'s first clock-to-output entry reads 494 ps at WC,
351 ps at TC and 271 ps at BC. The fast view does not carry the slow delays.

5 Not checked, and left alone
=============================

- The DRC deck ran on the default draw of windows at each level (58 of the
  tile's 286, 343 of the top's 1,715). The seeded draws of R013 were not
  repeated, since the layout is the same.
- How the GDS files differ from R013's was not examined; the sign-off
  command's gds checks held each GDS to its database.
- The bench's shared random stream (section 3.1) was left as it is: the
  release ran on the bench that sign-off had passed.
- The top's hold buffers (4,980), its global-route overflow (478 tracks) and
  the OpenSTA tile reference stay as R013 describes them.
