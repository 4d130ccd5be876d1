.. ---------------------------------------------------------------------------
.. r019_measure.rst: release 1.2's layouts timed at 1 GHz, by cause
.. ---------------------------------------------------------------------------

======================================
R019 release 1.2 at 1 GHz, measured
======================================

Release 1.2 was laid out and signed off for 900 MHz (run R018). Before its
layouts change for the 1 GHz grade, the setup paths that fail at 1,000 ps
were measured on release 1.2's routed layouts and sorted by cause. The
figures come from R018's sign-off outputs (commit cbf6fc5: final netlists
and SPEF of both levels), read with the 1 GHz constraints
(``constraints/*_1g_{func,bist}.sdc``) at SS, in func and bist, at three
levels: the tile alone, the top with its tiles as their timing views
(``ns_tile_WC.lib`` of the release build, as the top's sign-off reads them)
and the top flat with its four tiles. The same sessions with the 900 MHz
constraints give each path's slack at 900 MHz. The timer was OpenSTA 3.1.0,
one thread a session. At 900 MHz these sessions give R018's figures: the
tile +38.9 ps (as R018's flat timing; sign-off's timer gave +39.1 ps), the
top +72.4 ps and the flat top +46.5 ps.

At 1 GHz every level fails. The tile misses by 64.5 ps on 114 endpoints
(TNS -2,223 ps), the top by 38.6 ps on 11, and the flat top by 64.5 ps on
464 (TNS -8,960 ps), which are the tiles' 4 x 114 and 8 of the top. Almost
all of it is logic depth inside the tile: the dedup probe's ready, the
lanes' Floyd products, the fetch's free-row search and gather, each 17 to 21
logic stages deep with almost no wire. The top fails on two long wires, the
south-west tile's record port to the packer and the north tiles' memory
read data from their pins, and on nothing else.

1 Method
========

``scripts/timing_paths.tcl`` loads a level as the project's flat timing
does (``scripts/sta_load.tcl``) and writes every failing setup path, the
worst one per endpoint, as a full report with the clock paths and every
input pin. ``scripts/timing_classes.py`` reads those reports and puts each
failing endpoint into the first class that its path matches, in this order:

- SRAM outputs: launched from an SRAM's read data
- SRAM inputs: ending at an SRAM pin
- dedup probe: starting or ending in ``u_dedup``
- Floyd loop: starting or ending in a lane (``g_lane[*].u_lane``)
- tile ports and crossings: at the tile, from an input or to an output port;
  at the top, from or to a tile's pin; flat, from one tile or the spine to
  another. The north tiles are ``u_tile1`` and ``u_tile3`` (specification,
  section 10.3)
- top pins: from or to a top pin, the memory ports split by their tile
- clock-gate enables: ending at a clock gate's ENA or SE
- spine: both ends in the spine
- the rest

The order decides nothing here: no failing endpoint matched a second class.
For each class the classifier gives the failing endpoints, the worst slack
and TNS, and over the class's worst ten paths the threshold-voltage mix of
the data-path cells (launching and capturing registers left out), the median
number of logic stages (repeaters and hold buffers left out), and the share
of the path delay after launch that is wire (net delay) and repeaters
(buffers and the repairs' repeaters). Launch is the clock-to-output delay,
the SRAM access time, or the input delay with the port's own delay, of the
worst path. Skew is the capture clock arrival less the launch clock arrival
on the worst path, as timed (early capture against late launch, 5% derates
in), with the reconvergence credit. At the top with the tile views, a tile
pin's arc holds the tile's own tree, so no skew is given there.

The classifier exits non-zero on a line that it cannot parse, a path whose
slack is not its required time less its arrival, a report that holds fewer
or more paths than the session found, or a session that did not end. It was
seen to fail on a copy of the tile's report with one net line added
(``line 31: unparsed line``) and on one with its last path cut off
(``113 paths read, the session found 114``), both with exit code 1 and no
report written.

2 Failing paths by class
========================

Tables 1 to 3 give the classes at each level. The bist columns differ from
func only in the SRAM input path, which BIST's collar position takes off the
functional write data. The 900 MHz column is the worst slack of the same
endpoints at 900 MHz. Stages are the median over the worst ten, launch and
skew are those of the worst path.

.. table:: Table 1. ns_tile alone, SS, 1 GHz (slack in ps)

   ==================  =================  =================  =======  ========================  ======  ================  ======  ====
   Class               func: ends, worst  bist: ends, worst  900 MHz  Vt, worst ten             Stages  Wire + repeaters  Launch  Skew
   ==================  =================  =================  =======  ========================  ======  ================  ======  ====
   SRAM inputs         1, -8.3            0                  +102.7   RVT 18% LVT 47% SLVT 35%  12      6% + 27%          80      -9
   dedup probe         11, -64.5          11, -64.5          +46.5    RVT 46% LVT 49% SLVT 4%   19      3% + 11%          105     -43
   Floyd loop          31, -49.2          31, -49.2          +61.8    RVT 26% LVT 44% SLVT 30%  20      2% + 3%           131     -19
   clock-gate enables  2, -9.0            2, -9.0            +102.0   RVT 10% LVT 48% SLVT 43%  19      2% + 14%          120     -53
   rest                69, -58.2          69, -58.2          +52.8    RVT 23% LVT 41% SLVT 36%  23      1% + 10%          98      0
   ==================  =================  =================  =======  ========================  ======  ================  ======  ====

.. table:: Table 2. maragheh_ns with the tiles' timing views, SS, 1 GHz (slack in ps)

   ===================================  =================  =================  =======  ========================  ======  ================  ======  ====
   Class                                func: ends, worst  bist: ends, worst  900 MHz  Vt, worst ten             Stages  Wire + repeaters  Launch  Skew
   ===================================  =================  =================  =======  ========================  ======  ================  ======  ====
   tile ports, south tiles              9, -38.6           9, -38.6           +72.4    RVT 18% LVT 22% SLVT 60%  13      4% + 30%          427     --
   top pins, north tiles' memory ports  2, -18.5           2, -18.5           +92.5    RVT 86% LVT 14%           0       11% + 89%         580     -73
   ===================================  =================  =================  =======  ========================  ======  ================  ======  ====

.. table:: Table 3. maragheh_ns flat with its four tiles, SS, 1 GHz (slack in ps)

   ===================================  =================  =================  =======  ========================  ======  ================  ======  ====
   Class                                func: ends, worst  bist: ends, worst  900 MHz  Vt, worst ten             Stages  Wire + repeaters  Launch  Skew
   ===================================  =================  =================  =======  ========================  ======  ================  ======  ====
   SRAM inputs                          4, -8.3            0                  +102.7   RVT 18% LVT 47% SLVT 35%  12      6% + 27%          80      -9
   dedup probe                          44, -64.5          44, -64.5          +46.5    RVT 52% LVT 45% SLVT 3%   19      2% + 7%           105     -43
   Floyd loop                           124, -49.2         124, -49.2         +61.8    RVT 27% LVT 42% SLVT 31%  21      0% + 0%           131     -19
   tile ports, south tiles              7, -33.1           7, -33.1           +77.9    RVT 17% LVT 27% SLVT 56%  14      4% + 31%          94      -66
   top pins, north tiles' memory ports  1, -11.3           1, -11.3           +99.7    RVT 75% LVT 25%           0       11% + 89%         580     -65
   clock-gate enables                   8, -9.0            8, -9.0            +102.0   RVT 10% LVT 48% SLVT 43%  19      2% + 14%          120     -53
   rest                                 276, -58.2         276, -58.2         +52.8    RVT 38% LVT 45% SLVT 17%  17      1% + 16%          98      -0
   ===================================  =================  =================  =======  ========================  ======  ================  ======  ====

No path from an SRAM's read data fails. The worst is the hash bank's read
data into the dedup compare, +66.3 ps at 1 GHz (the SRAM pin check below),
so the 55 ps that the specification asks at SRAM pins still holds there.
No path inside the spine fails either, and none of the north tiles' ports:
at the top, the paths within 80 ps of failing are 905 endpoints of
``u_tile0``'s record port, 35 of ``u_tile2``'s (worst +18.2 ps), 399 at
the memory pins, one spine path (+74.0 ps) and one spine clock gate
(+60.9 ps).

What limits each class, from its worst paths:

- **Dedup probe** (-64.5 ps, 11 a tile). The hop-2 queue's count
  (``u_hop2_q.count_q``) through an OR tree and a full-adder chain to
  ``u_dedup.probe_ready``, the stall when the queue cannot take two more
  records: 16 logic stages on the worst path, 19 as median. The capture
  register is clocked 43 ps before the launch, as timed. Of the tile's
  classes it has the most RVT cells left (about half), so a Vt swap has
  room here.
- **Rest** (-58.2 ps, 69 a tile). The fetch's row-filled bits into
  gather's pick selection (25), the AXI read unit's beat queue into its
  own address registers (20), the work scheduler's state into its request
  and run-ahead registers (12), the fetch's free-row search
  (``u_fetch.free_first``, the worst, onto itself, 3) and nine others.
  Logic depth, 17 to 23 stages, with no skew and about 10% repeaters; two
  thirds of the cells are already LVT or SLVT.
- **Floyd loop** (-49.2 ps, 31 a tile). The lanes' product pipeline from
  ``partial_1`` to ``offset_t`` (5, the worst), the last adder levels and
  the prefix carries in 20 stages of full adders and AO32 cells with nets
  under 1 ps each. The row-pointer cache's lookup slot into the lanes'
  random stream (20, worst -33.1 ps), the key advance at the accept, and
  six more from the cache and to the AXI read unit make up the rest. Logic
  depth; only a quarter is still RVT.
- **Clock-gate enables** (-9.0 ps, 2 a tile). The fetch's row-filled bits
  to the enables of two gates, 19 stages, and the gate's clock pin sits 53 ps
  ahead of the launching register, as gates hang above the leaves.
- **SRAM inputs** (-8.3 ps, 1 a tile, func only). ``u_axi_rd.tag_head`` to
  the row-pointer data macro's write data, 12 stages and 27% repeaters,
  against the macro's 55 ps derated setup.
- **Tile ports, south tiles** (-38.6 ps at the top, -33.1 ps flat). All
  from ``u_tile0``, the south-west tile, to the record packer, which lies
  between the spine and the notch: ``rec_data`` and ``rec_valid`` through
  the tile's output buffer, eight repeaters (BUFx2 and BUFx3) and four AO
  cells of the packer's slot select. Flat, the wire and repeaters take 79%
  of the worst path, and the packer's register is clocked 66 ps before the
  tile's output register, since the two clock paths share only the clock
  pin and the 5% derates act on both whole trees.
- **Top pins, north tiles' memory ports** (-18.5 ps at the top, -11.3 ps
  flat). ``mem1_rdata`` and ``mem3_rdata`` to their R registers: the
  requirements' 555 ps input delay leaves 412 ps, of which four repeaters
  and the wire take 89%, and the register is clocked 65 to 73 ps before the
  reference register that the input delay counts from.

3 Tile input ports at 1 GHz
===========================

The tile's SDC gives every input 70% of the period outside the tile, 700 ps
at 1 GHz, which leaves 300 ps less 33 ps of uncertainty for the input's
wire, buffers and register setup (specification, section 9.3). At 1 GHz no
tile input path fails. The worst is ``cfg_col_base[8]`` at +5.6 ps
(+38.9 ps at 900 MHz), followed by ``cfg_f2[0]`` +12.6, ``cfg_seed[23]``
+13.1, ``cfg_f2[3]`` +13.8, ``cfg_seed[31]`` +14.9, ``rec_ready`` +14.9
(to a register, and +17.8 to a clock gate's enable), ``cfg_col_base[7]``
+15.7, ``cfg_f2[1]`` +15.8, ``cfg_col_base[19]`` +16.0, ``cfg_f2[4]``
+18.0, ``mem_rdata[98]`` +18.6 and ``cfg_col_base[10]`` +19.5 ps. On the
worst, the port's own drive takes 48.0 ps, the input buffer 44.6 ps, an
AND gate 41.3 ps and two hold buffers 63.5 ps, and the input register is
clocked 31.9 ps before the reference register. The hold buffers and the
early input registers are there for hold at FF with a 0 ps minimum input
delay (specification, section 11.3). The outputs keep at least +48.9 ps
(``batch_ready``).

4 Project timing checks at both grades
======================================

The project's timing checks (``make sta-tile-timing``, ``sta-sram-pins``,
``sta-tile-clocks``, ``sta-top-timing`` and ``sta-top-clocks``) now run
each grade in turn, under ``build/sta/900m`` and ``build/sta/1g``. The
900 MHz grade reads the runs in ``build/signoff/ns_tile`` and
``maragheh_ns`` and the constraints as before; the 1 GHz grade reads
``build/signoff/ns_tile_1g`` and ``maragheh_ns_1g`` and the generated
func and bist constraints, and shift reads the one shift file in both
grades. ``STA_GRADES`` picks the grades. Each check writes and judges each
grade's summary, and fails if either fails.

They were run on R018's folders. At 900 MHz three sessions were run: the
tile's func SS flat timing, its SRAM pin check and the flat top's func SS
timing. Each gave facts equal to R018's own line for line (but for the
path of the same SDC) and the same setup report. At 1 GHz every session
was run; the shift sessions and the clock slew gave exactly the 900 MHz
figures, as they should. Table 4 gives the 1 GHz figures.

.. table:: Table 4. Project timing checks at 1 GHz on release 1.2's layouts

   ====================  ==================================================================  =======
   Check                 Figures at 1 GHz                                                    Verdict
   ====================  ==================================================================  =======
   tile flat timing      setup func SS -64.5 ps (TNS -2,223 ps), bist SS -64.5 ps            FAIL
                         (-2,215 ps), func and bist FF +123.0 ps, shift SS and FF
                         +2,705.6 and +2,823.0 ps; hold +19.8 ps (SS), +10.1 ps (FF)
   SRAM pin slack        ``u_rowptr_data`` write data -8.3 ps, next the hash bank's          FAIL
                         read data +66.3 ps; 56 groups, 1 under 55 ps
   tile clock slew       as at 900 MHz: register pins 37.4 ps at TT against 60 ps, no        pass
                         violation
   top flat timing       setup func and bist SS -64.5 ps (TNS -8,960 and -8,927 ps),         FAIL
                         func and bist FF +191.8 ps, shift SS and FF +216.9 and
                         +624.5 ps; hold +11.5 ps (SS), +3.6 ps (FF)
   top clock slew        as at 900 MHz: register pins 37.4 ps at TT against 60 ps, no        pass
                         violation
   ====================  ==================================================================  =======

5 Commands
==========

Each session of section 2 ran as the flat func session below. The tile
alone takes ``STA_TOP=ns_tile STA_TOP_DIR=$R/ns_tile STA_TILE_DIR=`` and the
tile's SDC, and the top with its tiles' views takes ``STA_TILE_DIR=`` and
``PATHS_TILE_VIEWS`` set to the release build's
``flow/ns_tile/results/asap7/ns_tile/base``. At 900 MHz the sessions took the
900 MHz SDC and ``PATHS_SLACK_MAX=111``. The top with the views was also run
at 1 GHz with ``PATHS_SLACK_MAX=80``.

::

   R=<release build>/signoff
   STA_TOP=maragheh_ns STA_TOP_DIR=$R/maragheh_ns STA_TILE_DIR=$R/ns_tile \
   STA_MODE=func STA_CORNER=SS STA_SDC=constraints/maragheh_ns_1g_func.sdc \
   STA_ROOT=$PWD STA_OUT=<out>/1g/flat/func_SS PATHS_SLACK_MAX=0 \
       sta -no_splash -threads 1 -exit scripts/timing_paths.tcl

   scripts/timing_classes.py <out>/1g/{tile,top,flat}/{func,bist}_SS \
       --baseline <out>/900m/{tile,top,flat}/{func,bist}_SS \
       --report <out>/classes.txt --endpoints <out>/endpoints.tsv

   make sta-tile-timing sta-sram-pins sta-tile-clocks sta-top-timing sta-top-clocks \
       STA_GRADES=1g STA_RUNS=<out>/sta \
       STA_TILE_SIGNOFF_1G=$R/ns_tile STA_TOP_SIGNOFF_1G=$R/maragheh_ns

A tile session took 2 min, a top session with the tile views 1 min and a
flat session 9.5 min. Reports, endpoint lists and session logs are kept
with the measurement's outputs, outside the repository.

6 What was not covered
======================

- Only SS was classified, and only setup. Hold at 1 GHz does not change
  with the period and was checked only by the project's checks (section 4).
- The tile's timing views are those of the release build, written with the
  900 MHz constraints. The top's figures with them assume that the views do
  not depend on the period, which their arcs do not.
- Wire share counts net delay and repeaters only. The share of a cell's
  delay that comes from the wire it drives is counted as logic.
- The classes follow register names. Paths whose ends are named only by
  the synthesized netlist (clock gates) are classed by their cell.
- The SRAM views are typical only, so the SRAM figures are estimates.
- TT and FF, shift, and the scan paths at 1 GHz were not classified;
  shift runs at 100 MHz in both grades and gave the 900 MHz figures.
