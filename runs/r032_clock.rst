.. ---------------------------------------------------------------------------
.. r032_clock.rst: the top's clock arrival and port skew repaired
.. ---------------------------------------------------------------------------

==========================================================================
R032 and R033: the top's mean clock arrival and port skew, laid out again
==========================================================================

R031 signed off release 1.3's three repairs (R029 to R031), but ``maragheh_ns_1g`` failed on two
goals of release 1.3 that R028 had met: the top's mean register arrival at SS (439.1 ps against at
most 413.8 ps) and its port skew (15.3 ps against at most 14.8 ps). R032 is the layouts of the top
made to find and mend the causes, each in a scratch worktree with the tile of R031 (its flow is
unchanged, so make rebuilt nothing of it) and timed with ``signoff run
signoff/maragheh_ns_1g.toml --only slack,clocks`` (``electrical`` too for layout 3). R033 is the
``make signoff`` of record, in a clean clone of commit a0d1618. The flow runs at a fixed 8 threads.

1 Causes
========

**The tile's tree is one stage later.** The tile's flow is release 1.3's but for the SRAM clock
drivers and the routed repair's aim, which come after the tree is built; its tree stage was run
again on a build of R028's commit 5687e31 for comparison. The tree builder reported register
latencies of 263.6 to 285.2 ps there (path depth 7 to 9) and 287.4 to 314.2 ps in R031 (depth 8 to
9). From the tile's clock pin on the east edge, R028's tree branches at its second buffer (137 um
west of the pin); R031's passes two BUFx8 that drive one load each before it branches, 111 um west
of the pin, so every register sits one stage later. The placement that the builder reads differs
between the two (release 1.3's repairs changed the RTL and the SRAM checks), and the builder chose
the other split. Removing the pass-through buffer and sizing the first one to BUFx16f brought the
estimated mean 28 ps earlier but its load's input to 54.3 ps of slew against the 55 ps limit
before routing; that was not kept. A longer ``-distance_between_buffers`` (100 um) made the tree
branch earlier (268.1 to 302.9 ps) but widened its skew to 34.8 ps and left four SRAMs missing hold
at the tree; a ``-root_buf`` of BUFx24 changed nothing. The tile's tree was left as R031's.

**The top's registers wait for the north tiles' trunks.** The tree finish
(``flow/maragheh_ns/cts_finish.tcl``) delays the spine's tree at its root until its mean meets the
latest tile, which is the trunk's arrival at a north tile plus the tile's own mean from its slow
view (272.5 ps). In R031 the trunk of three RVT BUFx16f over 212 um reached a north tile's pin at
158.3 ps, and whole BUFx16f steps of about 25 ps took the spine to 442.6 ps at the tree against the
latest tile's 430.8 ps: 11.8 ps past it.

**Routing moved single leaves.** Against the estimated wires of the tree stage, the routed wires
moved the spine's registers by -7.7 to +9.3 ps relative to the mean (2.5 ps standard deviation,
layout 2). The port skew then came from one leaf of 29 configuration registers
(``clkbuf_leaf_36_clk``) 14.6 ps early and one of two read-address skid registers
(``clkbuf_leaf_2__04382_``) 14.8 ps late.

2 Changes
=========

* **Spine delay trimmed** (a76d66a, ``cts_finish.tcl``). A delay buffer that takes the spine past
  the latest tile is tried in every size of ``TILE_CLOCK_TRIM_CELLS``, and the size that brings the
  two nearest is kept; where none brings them nearer, it is taken out. In layout 3 the last of five
  became a BUFx6f (LVT), with the spine 2.0 ps past the latest tile at the tree.
* **LVT trunks** (a76d66a, ``config.mk``). ``TILE_TRUNK_BUFFER`` is BUFx16f LVT, as the tree's own
  buffers are; a north tile's pin is reached at 130.7 ps in place of 158.3 ps.
* **Leaf drivers sized on the routed wires** (857d43b in ``tools/``, a76d66a,
  ``route_clock_trim.tcl``). Before the routed repair, the routed top is extracted, and each leaf
  buffer whose registers lie more than ``ROUTED_CLOCK_BOUND`` (8 ps) from the mean arrival at the
  slow corner is tried in every LVT size of the tree's buffers. The size that brings its farthest
  register nearest the mean is kept if the driver's input and loads keep the 50 ps slew aim; the
  changed cells are legalized and their nets routed again. In layout 3 it resized 30 of the 182
  leaf drivers (from 182 register clock nets of 4,030 registers). The router's extraction reads
  single registers' offsets up to 4 ps apart from sign-off's (-3.2 to +4.1 ps, standard deviation
  1.9 ps, on layout 2), which the 8 ps bound leaves room for.

3 Layouts
=========

.. table:: Table 1. The top at 1 GHz, sign-off's clocks and slack checks (tile of R031)

   ===============================  ==========  ==========  ==========  ==========
   Figure                           R031        layout 1    layout 2    layout 3
   ===============================  ==========  ==========  ==========  ==========
   spine delay trimmed              no          yes         yes         yes
   trunk buffers                    RVT         RVT         LVT         LVT
   leaf drivers sized after route   no          no          no          yes
   mean arrival, SS (at most 413.8) 439.1 ps    424.0 ps    405.8 ps    405.8 ps
   port skew, SS (at most 14.8)     15.3 ps     14.4 ps     14.8 ps     10.9 ps
   clock skew, SS                   --          26.1 ps     29.7 ps     20.7 ps
   setup SS / hold FF               +17.5 /     not run     +24.3 /     +24.3 /
                                    +9.8 ps                 +15.8 ps    +13.1 ps
   ===============================  ==========  ==========  ==========  ==========

Layout 2 missed the port skew goal by 0.016 ps (14.816 ps, ``gen_mem[0].u_ar_skid.main_data_n[37]``
late). On layout 3 the project's own checks were run with the tile of R031 as well: flat timing at
1 GHz read +23.8 ps of setup at SS and +10.0 ps of hold at FF in every mode (R031: +9.9 and +10.0
ps), and the clock slew check found no pin of either tree over 55 ps at SS, TT or FF in any mode
(worst 53.7 ps at a tile's SRAM clock driver at SS, 49.8 ps at a top register). Layout 3 is what
commit a0d1618 builds: the working copy laid the top out again from those files, and every stage's
database matched layout 3's.

The sizing of leaf drivers on the routed wires was read on R031's tile as well: 274 of its 900 leaf
drivers have registers more than 8 ps from the tile's mean, so it would resize a third of the tree
after routing. It is not used in the tile, whose port skew stays a listed miss.

4 Sign-off (R033)
=================

The clone of commit a0d1618 ran ``make signoff`` from 11:23:41 to 14:24:39 (3 h 1 min). Its
``build/flow`` was copied from the working copy, whose stages the flow rebuilt where their inputs'
content differed; the tile's databases match R031's and the top's match layout 3 stage by stage.

.. table:: Table 2. Verdicts of R033 (commit a0d1618, ``make signoff --record``)

   ==================  ==========================================================================
   Configuration       Verdict
   ==================  ==========================================================================
   ``ns_tile``         SIGNOFF FAIL, 26 passed; failed: drc, lvs
   ``ns_tile_1g``      SIGNOFF FAIL, 25 passed; failed: drc, lvs; open: goals (port skew 17.4 ps)
   ``maragheh_ns``     SIGNOFF FAIL, 26 passed; failed: drc, lvs, levels
   ``maragheh_ns_1g``  SIGNOFF FAIL, 26 passed; failed: drc, lvs, levels
   ==================  ==========================================================================

**The drc and lvs failures are of the GDS, not of the layout.** Both levels' checks found every
filler and cell "not at its place in the GDS" (161,618 in the tile, 186,254 at the top) and then the
base-layer rules of cells drawn as empty boxes. The GDS merge's log shows why: it warned "Macro not
found in LEF file" for every standard cell. Its layer-map file (``objects/.../klayout.lyt``) came
with the copied build and names the LEF files by relative paths one folder too shallow for the
clone, so the merge read no cell library; the flow does not rebuild that file when the folder moves.
R031, whose clone rebuilt it, passed drc and lvs on the same tile. The file was deleted in the clone
and both GDS merged again (no "Macro not found" warning), and sign-off's drc and lvs were run again
on them (``--only drc,lvs``, one folder each):

* ``ns_tile``: drc PASS (3 of 3 items; 53 of 264 windows in the default draw, 28,099 markers in
  the 11 rules that stock blocks break too, which are not judged) and lvs PASS (7 of 7).
* ``maragheh_ns``: lvs PASS (7 of 7). Its drc run had not ended when this record was written, and
  no verdict of it is given here.

``levels`` fails at the top because it reads the tile's FAIL verdict. A whole ``make signoff`` on a
clean clone with an empty ``build/`` was not run again in this session.

Every other check passed, and ``maragheh_ns_1g``'s goals passed::

    clock_latency_ns  0.40577 (at most 0.4138)
    port_skew_ns      0.010904 (at most 0.0148)

.. table:: Table 3. Figures of R033 against R031, 900 MHz / 1 GHz where they differ

   ==========================================  ==============================  ==============================
   Figure                                      R031                            R033
   ==========================================  ==============================  ==============================
   setup SS tile / top / flat, 900 MHz         +37.4 / +128.5 / +120.9 ps      +37.4 / +135.3 / +134.8 ps
   setup SS tile / top / flat, 1 GHz           +4.1 / +17.5 / +9.9 ps          +4.1 / +24.3 / +23.8 ps
   hold FF tile / top / flat                   +10.0 / +9.8 / +10.0 ps         +10.0 / +13.1 / +10.0 ps
   top mean clock arrival, SS                  439.1 ps (missed)               405.8 ps
   port skew tile / top                        17.4 / 15.3 ps (both missed)    17.4 (missed) / 10.9 ps
   top clock skew, SS                          --                              20.7 ps
   clock slew, worst pin of both trees         54.97 ps (SS, clock port's      53.7 ps (SS, a tile's SRAM
                                               first buffer); tile 53.7 ps     clock driver); 0 pins over
   SLVT tile / top / die                       4.5% / 11.7% / 5.4%             4.5% / 8.8% / 5.0%
   IR drop tile / top, 900 MHz / 1 GHz         0.700% / 1.507%,                0.700% / 1.507%,
                                               0.777% / 1.669%                 0.777% / 1.669%
   power outside the SRAMs, tile / die, TT     17.09 / 81.63 mW,               17.09 / 81.57 mW,
                                               18.73 / 89.65 mW                18.73 / 89.59 mW
   hold buffers tile / top                     1,161 / 2,000                   1,161 / 1,865
   global-route overflow tile / top            0 / 1 track                     0 / 1 track
   wire length top                             670,595 um                      668,606 um
   workload seeds 1 to 3, BIST                 5,390, 5,356, 5,404; 5,129      the same
   ==========================================  ==============================  ==============================

The own checks passed at both grades but check-targets, which failed on the top's 1 track of
global-route overflow alone (pending): scan shift through 28 and 121 chains, the reset
simulations, BIST and the workload on the netlists, flat timing, SRAM pin slack, clock slew at
every pin at SS, TT and FF, and check-sram-drc (916 markers, all on the 40 SRAMs).

5 Not run
=========

* A whole ``make signoff`` with an empty ``build/`` after the GDS fault; ``--release`` runs;
  ``make drc-wall`` and ``make handoff``: the hand-off views and integration notes remain release
  1.3's of R028.
* The tile's tree was left as R031's, one stage later than R028's (section 1).
* CI's own run: not timed locally for these commits, which change only the tree, routing and
  documents, none of which CI runs.
