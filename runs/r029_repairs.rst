.. ---------------------------------------------------------------------------
.. r029_repairs.rst: release 1.3 repairs, their layouts and sign-off
.. ---------------------------------------------------------------------------

==============================================================================
R029 to R031: BIST status, derated SRAM checks and clock slew, laid out again
==============================================================================

Three faults of release 1.3 were mended together and both levels laid out once more:

* **STATUS in a test's first cycle** (RTL, 31b158f). ``ns_core_ctrl`` counted its one-cycle
  BIST_START state as running but cleared the done flag, the pass bits and the cycle count only at
  its end, so a STATUS capture in that cycle read 0xBB: BIST_RUNNING beside the previous test's
  BIST_DONE and BIST_PASS.
* **SRAM checks not derated** (constraints, f4b9c17). The SRAMs' 10% derate was given with
  ``-cell_delay`` alone, which OpenSTA does not apply to timing checks, so every SRAM input pin was
  timed against 50 ps of setup and hold in place of the specification's 55 ps.
* **Clock slew check** (own check, 617c69e and 2a1ecd2). It judged register clock pins at TT alone,
  against 60 ps, and nothing at SS or FF.

R029 is the layouts made in the working copy (four of the top, two of the tile), R030 a ``make
signoff`` in a clean clone of 5726160 that was stopped, and R031 the ``make signoff`` of record, in
a clean clone of commit 0d56c22 with an empty ``build/``. The flow runs at a fixed 8 threads, and
each layout of R031 is byte for byte that of the last R029 layout of its level.

1 STATUS in the first cycle of a BIST
=====================================

The locked bench's ``bist`` run finds by bisection the release of a held sample beat that puts a
STATUS capture in the first cycle of a BIST. On the RTL of release 1.3, in a clone of d6b8c5f with
the new bench, the run failed::

    23659000 ERROR STATUS 000000bb: BIST_RUNNING with the previous test's BIST_DONE
    %Error: maragheh_ns_tb.sv:255: Assertion failed in maragheh_ns_tb.finish_bench: test bist failed

The fix clears the done flag, the pass bits and the cycle count in APPLY, as the request enters
BIST_START, so that no read shows BIST_RUNNING with a result of the test before. The other status
bits were read for the same overlap: BIST_DONE rises in the edge at which the state leaves
BIST_RUN, so the end of a test has none, and ENABLED and CONFIGURED change in APPLY, one state ahead
of BIST_START; STATUS bit 0 is kept on the ``pclk`` side and sampled after the core bits
(Maragheh-NS Interface, section 2.2).

With the fix, on the RTL:

* bench: ``maragheh_ns``, ``maragheh_ns_1g`` and ``ns_tile`` pass (``--only lock,design,bench``);
  5,390 samples per 1,000 cycles, BIST 5,129 cycles. The bench's runs took 52 s in all.
* coverage: tile 99.87% of lines and 99.83% of branches, top 99.70% and 99.35% (the same as R028).
* mutants: top 90.0% of all and 95.0% of control mutants killed, with the four survivors of the
  pending list (15, 23, 28, 99); tile 96.7% and 100% (sign-off's ``mutants`` in R031).
* equivalence: ``make equivalence-tile`` passed on the second tile layout (EQUIVALENT, exit 0), and
  sign-off's ``equiv`` in R031 at both levels.

2 SRAM setup and hold derated to 55 ps
======================================

The tile's func, bist and shift constraints and the flat loader add ``set_timing_derate -early
1.10 -cell_check`` and ``-late 1.10 -cell_check`` on the SRAM cells. On the first R029 tile, a flop
into ``u_hash_bank0.u_macro``'s address pins read, in the flat loader at FF and SS::

    55.000  221.128   library hold time        65.127 slack (MET)
   -55.000 1064.049   library setup time      657.424 slack (MET)

The flow reads the same files, so the tree finish chose each SRAM's clock lead against 55 ps: in the
second tile layout the SRAM inputs came out of the lead with 13.9 to 38.9 ps of hold slack (flow
estimate, ``cts_finish`` lines), and every SRAM pin met setup and hold at both corners and grades at
sign-off (section 5).

3 Clock slew at every pin of both trees
=======================================

``scripts/clock_slew.tcl`` now holds every pin of the walked clock network (buffers, inverters,
muxes and clock gates, register and SRAM clock pins) to ``STA_CLOCK_SLEW`` (55 ps, the limit that
both trees are built to) at SS, TT and FF, in func, shift and bist, at both levels and grades. The
walk goes on through any cell whose output carries a clock, and every register clock pin that
carries a clock must lie on it. It was seen to fail on the first R029 layouts: at SS in func and
shift, 18 pins of the tile and 72 of the flat top (section 4).

4 Layouts (R029)
================

.. table:: Table 1. R029 layouts, 1 GHz, sign-off's slack and the own clock slew check at SS

   ======  ======================================  ===============  =================  ==============  ======================================
   Layout  Change                                  Tile setup/hold  Top setup/hold     Flat setup      Clock pins over 55 ps at SS
   ======  ======================================  ===============  =================  ==============  ======================================
   1       RTL and SRAM derate (31b158f, f4b9c17)  -1.5 / +10.4     +12.6 / +11.1      --              18 a tile (72 flat), none in the spine
   2       tile SRAM clock drivers, routed margin  +4.1 / +10.0     +12.6 / +6.5       +6.3 / +7.6     2 in the spine (59.8 ps)
   3       top tree aimed at 50 ps (c64eee2)       (as 2)           +3.1 / +9.8        -3.8 / +9.9     none (worst 54.97 ps)
   4       top routed margin 15 ps (0d56c22)       (as 2)           +17.5 / +9.8       +9.9 / +10.0    none (worst 54.97 ps)
   ======  ======================================  ===============  =================  ==============  ======================================

Setup and hold in ps, setup at SS and hold at FF; the flat hold is at FF in func. Each layout took
about 4 minutes for the tile and 6 to 7 for the top.

**Layout 1.** The tile missed 1 GHz setup by 1.5 ps on two endpoints, ``mem_rdata[162]`` and
``mem_rdata[20]`` into ``r_data_n``, which the routed repair had read at +5.4 ps: the router's timer
takes another register near the mean arrival as the port budgets' reference. Each path carries four
hold buffers against 35.4 ps of hold slack at FF in every mode. At SS the six RVT BUFx12f drivers of
the 1R1W SRAMs' two clock pins (about 50 fF) read 75.5 to 77.3 ps at their outputs and 57.4 to 60.0
ps at the SRAM pins; the spine's own tree met 55 ps::

    func_SS: clock slew 77.263 ps over 55 ps at u_tile3/macro_clock_7/Y
    func_SS: clock slew 77.108 ps over 55 ps at u_tile3/macro_clock_4/Y
    ...
    func_SS: 62 more clock slew violations

**Layout 2** (35eff40). ``MACRO_CLOCK_BUFFER`` became an LVT BUFx16f (release 1.1's BUFx24 drew the
tile's worst static drop), and the tile's routed repair aims for 10 ps of setup
(``ROUTED_SETUP_MARGIN``). The tile's worst clock pin at SS fell to 53.7 ps (``macro_clock_5/Y``),
its worst SRAM clock pin to 43.6 ps, and setup rose to +4.1 ps. The two changes went into one
layout, so their shares of the setup gain are not separated. The top's tree, aimed at the limit,
broke it on two trunk inputs, ``clkbuf_3_0_0_clk/A`` and ``clkbuf_3_1_0_clk/A`` (59.8 ps), which a
BUFx6f drives through 15.4 fF of wire: the routed wire came out slower than the tree's estimate.

**Layout 3** (c64eee2). The top's tree aims at 50 ps (``CLOCK_MAX_SLEW``). No pin was over; the
worst, 54.97 ps, is the first buffer behind the ``clk`` port, whose slew is set by the SDC's driving
cell. Top setup fell to +3.1 ps and flat setup to -3.8 ps on ``mem1_rdata[191]`` into
``r_data_q[450]``, a chain of four slew buffers on the wire from the pin. Flat timing counts the
tiles' registers into the mean arrival that the memory ports' budgets start from, and reads those
ports about 7 ps worse than the top's sign-off.

**Layout 4** (0d56c22). The top's routed repair aims for 15 ps: its first round reached 15.8 ps by
the router's timer, and sign-off read +17.5 ps, flat +9.9 ps.

**Layout 5** (a trial after R031, not kept). The top's tree aimed at the limit again (55 ps), with
the routed repair given a clock-path limit of 50 ps and the 15 ps setup aim: ``maragheh_ns_1g``
read +16.7 ps setup, +6.9 ps hold, a mean arrival of 426.6 ps and a port skew of 18.6 ps (``signoff
run --only slack,clocks``). The aim under the limit thus costs about 12 ps of the mean arrival; the
rest of the rise from R028's 402.5 ps follows the tile, whose registers sit 285.4 ps after its clock
pin at SS in R031 against 262.2 ps in R028. What made the tile's tree later was not traced.

**R030.** ``make signoff`` in a clean clone of 5726160 (layout 3) gave ``ns_tile`` SIGNOFF PASS (28
passed) and ``ns_tile_1g`` SIGNOFF OPEN on goals, with the scan, reset and BIST netlist checks
passed. Its ``maragheh_ns`` run was stopped by the kernel's out-of-memory killer at 04:26, while a
sign-off slack run of layout 4 ran beside it in the working copy. The clone was stopped; its tile
results are those of R031, whose tile layout is the same.

5 Sign-off (R031)
=================

The clone of commit 0d56c22 ran ``make signoff`` from 04:31:11 to 06:47:48 (2 h 16 min) with an
empty ``build/``. Its tile and top databases match those of layout 4 byte for byte (netlist and DEF).

.. table:: Table 2. Verdicts of R031 (commit 0d56c22, ``make signoff --record``)

   ==================  ==========================================================================
   Configuration       Verdict
   ==================  ==========================================================================
   ``ns_tile``         SIGNOFF PASS, 28 passed
   ``ns_tile_1g``      SIGNOFF OPEN, 27 passed; open: goals (port skew 17.4 ps, pending)
   ``maragheh_ns``     SIGNOFF OPEN, 28 passed; open: drc (the two 'tool:' rows, 578 and 16 markers)
   ``maragheh_ns_1g``  SIGNOFF FAIL, 26 passed; failed: goals; open: drc, levels
   ==================  ==========================================================================

``maragheh_ns_1g`` failed on two goals of release 1.3 that R028 met::

    clock_latency_ns  fail  0.43911 (at most 0.4138)
    port_skew_ns      fail  0.015271 (at most 0.0148)

The top's tree aims at 50 ps since layout 3, and the tree finish delays the spine's tree at its root
by five BUFx16f (about 125 ps at SS, ``buf8468`` to ``buf8472``) to meet the tiles' trunks, so the
spine's registers sit 439.1 ps after the pin on average (R028: 402.5 ps). The tile's own insertion
delay rose too, from 262.2 to 285.4 ps at SS, and the top's tree follows it (layout 5, section 4).
No repair of either was tried; both goals are in the pending list now, which they were not when
R031 ran.

.. table:: Table 3. Steps of make signoff (build/signoff/summary.txt)

   ==========================  =======  ======
   Step                        Verdict  Time
   ==========================  =======  ======
   layout-tile                 pass     155 s
   gates-scan-tile             pass     5 s
   gates-reset-tile            pass     1 s
   layout-top                  pass     290 s
   sign-off ns_tile            pass     1173 s
   sign-off ns_tile_1g         pass     1309 s
   gates-scan-top              pass     5 s
   gates-reset-top             pass     4 s
   gates-bist                  pass     125 s
   sta-tile-timing             pass     481 s
   sta-sram-pins               pass     86 s
   sta-tile-clocks             pass     629 s
   sign-off maragheh_ns        pass     1855 s
   sign-off maragheh_ns_1g     FAIL     1579 s
   sta-top-timing              pass     912 s
   sta-top-clocks              pass     1185 s
   check-targets               FAIL     24 s
   check-sram-drc              pass     4 s
   ==========================  =======  ======

check-targets failed at both grades on the top's global-route overflow alone (1 track on 1 gcell
edge, pending). A step passes when its command exits 0, so an OPEN run counts as passed there.

.. table:: Table 4. Figures of R031 against R028, 900 MHz / 1 GHz where they differ

   ==========================================  ==============================  ==============================
   Figure                                      R028 (release 1.3)              R031
   ==========================================  ==============================  ==============================
   setup SS tile / top / flat, 900 MHz         +38.9 / +124.8 / +117.9 ps      +37.4 / +128.5 / +120.9 ps
   setup SS tile / top / flat, 1 GHz           +5.6 / +13.8 / +6.9 ps          +4.1 / +17.5 / +9.9 ps
   hold FF tile / top / flat                   +9.9 / +16.4 / +11.4 ps         +10.0 / +9.8 / +10.0 ps
   SRAM setup and hold checks                  50 ps (not derated)             55 ps
   worst SRAM pin, func SS                     237.2 / 126.2 ps                224.5 / 113.5 ps
   clock slew, worst pin of both trees         not judged at SS and FF         54.97 ps (SS, clock port's
                                                                               first buffer); tile 53.7 ps
   SLVT tile / top / die                       5.4% / 5.2% / 5.3%              4.5% / 11.7% / 5.4%
   IR drop tile / top, 900 MHz / 1 GHz         0.700% / 1.506%,                0.700% / 1.507%,
                                               0.777% / 1.667%                 0.777% / 1.669%
   power outside the SRAMs, tile / die, TT     16.99 / 80.83 mW,               17.09 / 81.63 mW,
                                               18.63 / 88.77 mW                18.73 / 89.65 mW
   tile placed cell area                       10,859 um2                      10,873 um2
   hold buffers tile / top                     1,118 / 1,958                   1,161 / 2,000
   top mean clock arrival, SS                  402.5 ps                        439.1 ps (missed)
   port skew tile / top                        16.8 / 10.3 ps                  17.4 / 15.3 ps (both missed)
   global-route overflow tile / top            0 / 2 tracks                    0 / 1 track
   DRC 'tool:' markers M4.W.3 / M4.S.2         745 / 16                        578 / 16
   wire length tile / top                      545,313 / 671,913 um            532,593 / 670,595 um
   synthesized cells tile / spine              53,942 / 15,293                 53,935 / 15,555
   workload seeds 1 to 3, BIST                 5,390, 5,356, 5,404; 5,129      the same
   ==========================================  ==============================  ==============================

The top's SLVT share rose from 5.2% to 11.7% with the routed repair's 15 ps aim; the die's share
(5.4%) stays under the planned 10%. The 'tool:' drc rows were tried again with signoff 1.6d and
gave the same rules.

6 Not run
=========

* ``--release`` runs of R031's layouts, ``make drc-wall`` and ``make handoff``: the hand-off views
  and integration notes remain release 1.3's of R028.
* ``make prove-mutants``: the two proved mutants lie in RTL that these repairs do not touch.
* CI's own run: ``make ci`` on a clean clone of commit 05dfe95 passed in 1,141 s, with a layout
  and a sign-off run beside it for part of the time (the mutation check took 1,140 s).
