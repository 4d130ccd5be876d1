.. ---------------------------------------------------------------------------
.. r016_baseline.rst: cells, power and clock baseline of release 1.1
.. ---------------------------------------------------------------------------

================================
R016 baseline of release 1.1
================================

Release 1.2 must recover power and area against release 1.1, and this
baseline is what it is measured against. All figures come from release
1.1's own build (commit 9ee2ea9, made by the release run R015): the tile's
final layout, the top's ECO layout and the two sign-off runs,
``ns_tile`` and ``maragheh_ns_eco``. They were measured by ``make measure``
with ``MEASURE_ROOT`` set to that build's checkout. The rule runs
``scripts/measure_cells.py``, ``scripts/measure_power.py`` and
``scripts/clock_arrival.tcl``. Each script exits non-zero on a missing file,
an unparsed line or a class that it expects to fill and finds empty.

1 Cell classes
==============

Every instance falls into exactly one class. The first rule that matches
decides the class, in this order:

- tap cells (``TAPCELL*``), then filler and decap cells (``FILLER*``, ``DECAP*``)
- registers, which are cells with a flip-flop or latch in their Liberty view, and clock gates, which are integrated clock gates
- clock buffers and inverters, found by tracing back from every clock pin of a register, clock gate, SRAM or tile through buffers, inverters and clock gates
- hold buffers, named ``holdN`` by the hold repair, as in ``scripts/hold_buffers.py``
- other buffers
- register polarity inverters, whose input is driven by a register's output pin
- logic, which is everything else, other inverters included

The same classes group the power in section 3.

2 Cells and cell area
=====================

The area of a cell is its LEF size, which equals its Liberty area. The
placed standard-cell area is the area of every standard cell in the final
DEF except the filler, decap and tap cells. SRAMs and tiles are not counted
in it. At the tile it is 11,792.246 um2 over 69,977 cells. The sign-off
run reports the same figures (``cell_area_um2`` and ``placed_cells``). With
the tap cells the figure would be 11,895.501 um2. At the top the same
definition gives 4,481.571 um2 over 35,284 cells, also equal to the top
run's figures.

Table 1 gives the tile, synthesized and final.

.. table:: Table 1. ns_tile cells and area by class (um2)

   ============================  ========  ==========  ========  ==========
   Class                         Synth     Synth area  Final     Final area
   ============================  ========  ==========  ========  ==========
   registers                     16,569    4,831.827   16,569    6,040.596
   clock gates                   2,259     592.852     2,259     592.852
   clock buffers and inverters   0         0.000       3,001     318.515
   hold buffers                  0         0.000       3,711     301.514
   other buffers                 90        13.953      2,536     251.840
   register polarity inverters   5,126     225.334     5,154     231.822
   logic                         33,813    3,876.268   36,747    4,055.106
   **placed standard cells**     57,857    9,540.233   69,977    11,792.246
   tap cells                     0         0.000       3,541     103.256
   filler and decap cells        0         0.000       76,146    8,362.359
   SRAMs (10 macros)             10        3,395.224   10        3,395.224
   ============================  ========  ==========  ========  ==========

The registers grow by 1,208.8 um2 from synthesis to the layout, because
the scan swap replaces every flip-flop by its scan version (SDFHx1 in
place of DFFHQNx1). The count stays 16,569.

Table 2 gives the top without the tiles' contents. Its four tiles take
105,737.426 um2 as hard blocks.

.. table:: Table 2. maragheh_ns (spine) cells and area by class (um2)

   ============================  ========  ==========  ========  ==========
   Class                         Synth     Synth area  Final     Final area
   ============================  ========  ==========  ========  ==========
   registers                     4,201     1,226.513   4,201     1,531.804
   clock gates                   470       123.347     470       123.347
   clock buffers and inverters   0         0.000       771       90.119
   hold buffers                  0         0.000       4,980     421.595
   other buffers                 41        2.989       12,977    1,111.535
   register polarity inverters   2,946     129.120     2,622     118.710
   logic                         8,861     1,055.811   9,263     1,084.460
   **placed standard cells**     16,519    2,537.780   35,284    4,481.571
   tap cells                     0         0.000       5,464     159.330
   filler and decap cells        0         0.000       153,222   40,155.390
   ============================  ========  ==========  ========  ==========

Over the die the placed standard-cell area is 4 x 11,792.246 +
4,481.571 = 51,650.555 um2. Buffers added by the layout dominate the
spine: its 17,957 hold and other buffers take 1,533.1 um2, as much as its
registers.

3 Power
=======

Power is the sign-off runs' own figure, at the bench workload (test
``workload``), func mode, TT corner. The run writes one row per instance to
``power/instances.tsv`` with the columns ``instance``, ``cell``,
``internal_w``, ``switching_w``, ``leakage_w`` and ``total_w``, in watts.
The total is the sum of the other three, and fillers, decaps and taps are
0. ``power/clocks.log`` lists the instances of the run's clock group, which
is every instance with a clock on an output pin, and of its sequential group
(``all_registers``, the SRAMs included). An SRAM counts with its Liberty
power plus the ``power.macro_mw`` estimate of the tile's limits. That is
3 mW for each 256-word SRAM and 1.5 mW for each smaller one, 21.0 mW a
tile. At the top each tile counts with the 82.288 mW of the tile's own
sign-off run.

Table 3 gives both levels by class, in mW.

.. table:: Table 3. Power by class at TT, bench workload (mW)

   ==============================  ============  ==========  ============  ==========
   Class                           Tile cells    Tile        Spine cells   Spine
   ==============================  ============  ==========  ============  ==========
   registers                       16,569        8.046       4,201         4.191
   clock gates                     2,259         1.056       470           0.454
   clock buffers and inverters     3,001         8.294       771           2.918
   hold buffers                    3,711         0.230       4,980         0.700
   other buffers                   2,536         0.769       12,977        4.191
   register polarity inverters     5,154         0.391       2,622         0.246
   logic                           36,747        2.386       9,263         1.115
   SRAMs, Liberty                  10            40.116      0             0.000
   SRAMs, ``power.macro_mw``       10            21.000      0             0.000
   ==============================  ============  ==========  ============  ==========

Most of the tile's clock power is in the tree. Its 3,001 buffers take
8.294 mW, and the 2,259 clock gates 1.056 mW. At the spine the other buffers
take 4.191 mW, as much as its registers.

Table 4 gives the groups that release 1.2 is measured by. The die
column is four tiles and the spine.

.. table:: Table 4. Power by group at TT, bench workload (mW)

   ================================  ========  ========  ========
   Group                             ns_tile   Spine     Die
   ================================  ========  ========  ========
   clock network                     9.350     3.371     40.772
   registers                         8.046     4.191     36.373
   combinational                     3.777     6.251     21.357
   of which hold buffers             0.230     0.700     1.620
   **total outside the SRAMs**       21.172    13.813    98.501
   SRAMs (Liberty and estimate)      61.116    0.000     244.462
   total                             82.288    13.813    342.964
   ================================  ========  ========  ========

Every group and total equals the sign-off report's figure to 1 uW at both
levels (``clock_power_mw``, ``sequential_power_mw``,
``combinational_power_mw``, ``macro_power_mw``, ``power_mw``). The clock
network of the classes (clock gates with clock buffers and inverters) is the
run's clock group instance for instance, 5,260 at the tile and 1,241 at the
top. The total outside the SRAMs is the figure to recover. The SRAMs'
Liberty power and the estimate are fixed by the macros and the limits file.

Note that the die total adds the tile's own run four times. The tile's
activity comes from the tile's bench and not from the top's workload.

The report's split into internal, switching and leakage power does not add
to its total. At the tile the three give 61.288 mW against 82.288 mW,
because the 21.0 mW of ``power.macro_mw`` has no split. At the top they give
13.813 mW against 342.964 mW, because the four tiles count as their own
run's total.

4 Clock arrival
===============

Arrivals are those of the rising edge of ``clk`` at register clock pins in
func mode, from the top's ``clk`` port, flat through the spine into the
four tiles. Each level has its own SPEF, and the design is loaded as in the
flat timing check. An arrival is taken midway between early and late, as
the SDC helper takes it. The two differ only at the SRAMs, whose view
carries a 10% derate. Skew is the maximum minus the minimum arrival of a
group. Port registers are those whose D input is driven by a port, or whose
output drives one, through buffers and inverters only. Every port has its
kept buffer, and hold buffers can follow it. A spine register talks to a
tile when its D comes from a tile output or its output reaches a tile
input in the same way. The spine's other 171 registers, which are clocked
by ``pclk``, are not in these groups.

Table 5 gives the arrival of each group, flat and with the tile alone.

.. table:: Table 5. Clock arrival at register and SRAM clock pins, func mode (ps)

   ========================================  ======  =====  =====  =====  =====  =====  =====  =====  =====
   Group                                     Pins    SS                          TT
   ----------------------------------------  ------  --------------------------  --------------------------
   \                                         \       Min    Mean   Max    Skew   Min    Mean   Max    Skew
   ========================================  ======  =====  =====  =====  =====  =====  =====  =====  =====
   spine registers                           4,030   603.8  622.2  633.7  29.9   441.8  448.8  462.6  20.8
   spine registers that talk to a tile       1,375   603.8  620.1  633.4  29.7   441.8  449.8  462.6  20.8
   spine registers on the top's ports        1,743   603.8  620.5  633.4  29.7   441.8  449.3  462.6  20.8
   tile registers, four tiles                66,276  620.3  633.1  658.4  38.1   449.6  459.7  476.3  26.7
   tile port registers, four tiles           1,072   621.0  631.1  639.2  18.2   451.3  457.4  464.7  13.3
   SRAM clock pins, four tiles               64      627.9  658.7  677.5  49.6   457.9  479.6  492.0  34.0
   tile alone: registers                     16,569  358.0  368.0  390.9  32.9   258.4  266.0  280.3  21.8
   tile alone: port registers                268     358.7  366.1  371.6  13.0   260.2  263.6  268.6  8.4
   tile alone: timed port registers          724     358.0  368.0  390.9  32.9   260.2  266.0  279.8  19.7
   tile alone: SRAM clock pins               16      365.6  393.6  410.0  44.4   266.8  285.9  295.9  29.1
   ========================================  ======  =====  =====  =====  =====  =====  =====  =====  =====

Flat, the spine's mean and skew are those of the top's sign-off run. That
run reports 622.2 ps and 448.8 ps as mean arrivals and 29.9 ps as skew.

Table 6 gives each tile. A hierarchical pin has no timing point, so the
arrival at a tile's ``clk`` pin is taken at the input of the tile's root
buffer (``clkbuf_0_clk/A``). That input is 2 ps behind the last BUFx4 of
the chain.

.. table:: Table 6. Each tile in the flat top (ps)

   =======  ==========  ==========  ==========  ==========  ==========  ==========
   Tile     Pin, SS     Chain, SS   Mean, SS    Port skew   Pin, TT     Chain, TT
   =======  ==========  ==========  ==========  ==========  ==========  ==========
   u_tile0  271.5       72.4        631.3       13.0        197.5       50.3
   u_tile1  275.7       72.9        635.5       13.0        201.5       50.8
   u_tile2  270.7       71.6        630.3       13.0        196.7       49.7
   u_tile3  275.4       72.6        635.1       13.0        201.2       50.6
   =======  ==========  ==========  ==========  ==========  ==========  ==========

"Chain" is the delay of the two BUFx4 cells that the tree finish put
before each tile pin. "Mean" is the mean arrival of the tile's registers,
and "port skew" the skew of its 268 port registers. At TT the port skew is
8.4 ps in every tile. Within each tile the skew of its registers is the
tile's own, 32.9 ps at SS and 21.8 ps at TT.

The top's delay comes from the depth of the spine's tree. From the port
to a tile pin there are four tree levels (BUFx12, BUFx8, BUFx24,
BUFx16f), 197 to 201 ps at SS, then the two chain buffers. The tile's
tree then adds about 360 ps at SS through 8 to 10 more cells. The spine's
tree is balanced against those registers, so its registers sit 13 or 14
cells from the port. The spine register at the mean
(``u_rec_packer.entry_q[9]``, 622.2 ps at SS) is reached through 12
buffers, a clock gate and a BUFx2, at 34 to 59 ps for each of the
buffers. Table 7 gives the depths.

.. table:: Table 7. Cells from the clk port to each clock pin, flat

   ====================  ======  ======  ======  ======
   Group                 13      14      15      16
   ====================  ======  ======  ======  ======
   spine registers       213     3,817   0       0
   tile registers        0       884     65,172  220
   SRAM clock pins       0       20      44      0
   ====================  ======  ======  ======  ======

The tile alone reproduces the sign-off run's figures. Its mean arrival is
368.0 ps at SS and 266.0 ps at TT, against ``clock_arrival_clk_func_SS_ns``
0.36797 and ``..._TT_ns`` 0.26598. The skew is 32.9 ps against
``clock_skew_ns`` 0.032891. Sign-off's port skew is a different figure. It
is the largest distance of a port register from the mean of all registers,
22.9 ps at SS (``cfg_col_base_q[19]`` at 390.9 ps) and 13.8 ps at TT.
Sign-off counts 725 port registers. The registers at the ends of timed
paths from or to a port are 724 here (row "tile alone: timed port
registers"), and their maximum is sign-off's at both corners. The one
register that differs was not found, so that rule is close to sign-off's
but not proven equal. This baseline keeps the port registers defined above,
those directly on a port.

5 Global-route overflow
=======================

Both levels were routed globally again from release 1.1's clock-tree
databases, with the flow's settings at 4 threads, and the congestion reports
came out byte for byte as the release's. The per-layer overflow was read
from the saved gcell grid (``scripts/gcell_overflow.tcl``), and
``scripts/congestion_map.py`` grouped it by region and drew the maps. Table 5a
gives the overflow at each point of the global-route step, in tracks over
the adjusted capacity and gcell edges.

.. table:: Table 5a. Global-route overflow of release 1.1 (tracks / edges)

   ===========  ===========  ===================  ===================  ===========
   Level        First route  After repair_design  After repair_timing  End of step
   ===========  ===========  ===================  ===================  ===========
   ns_tile      27 / 26      25 / 24              11 / 11              11 / 11
   maragheh_ns  178 / 170    75 / 74              256 / 250            110 / 109
   ===========  ===========  ===================  ===================  ===========

The README and run R013 quoted 478 tracks on 470 edges. That is the
router's line for its 14th round, which still counts 300 one-track edges
inside the tiles' spine-facing borders, where 29 nets cut across a tile
corner. The last round rerouted them, so the step's first route ends at
178 on 170.

At the top all of it gathers at the spine's north mouth beside tile 3's
north-west corner (x 245 to 267 um, y 255 to 295 um), as Figure 1 shows.
North of tile 3's top edge the horizontal layers overflow (M4, M6 and M2),
and in the spine below it the vertical ones (M3, M7 and M5). The notch
corner, the pin bands and the gaps between tiles have none.

.. figure:: ../doc/images/r016_top_overflow.png
   :width: 60%

   Figure 1. Overflowing gcell edges of the top at its first global route, by layer

The cause is the placement of the record packer (1,056 cells) and the sample
skid buffer (1,029 cells) in that corner. A 25 x 40 um box there holds
2,322 cells at 41% of its area, while the strip north of tile 3 is 8% full.
Of the 716 nets over the overflowing edges north of the tiles, 453 touch the
packer and 113 the skid. Their inputs come up the spine from the tiles'
record pins and their outputs go east to the sample pins on the notch wall,
and tile 3 closes M2 to M6, so the traffic turns at its corner. The supply
grid's via stacks take 32.7% of M6 and 31.9% of M7 there against the
router's 25% adjustment. Repair at global route then adds 5,544 buffers and
3,075 hold buffers, which raises the overflow from 75 to 256 before the
router's incremental rounds bring it to 110.

In the tile the overflow lies on M6 at the pin edge of the prefetch2/3
column and on M3 in the prefetch channel. Nets between the prefetch channel
and the logic field cross two SRAM columns that stand back to back, where
the SRAMs close M1 to M4 and M5 runs north-south, so M6 is the only
horizontal layer. The tile's M6 straps take 32.7% of it.

Table 5b gives the trials on the same databases.

.. table:: Table 5b. Trials at global route (tracks / edges)

   =====  ====================================================  ===========  ===========
   Level  Trial                                                 First route  End of step
   =====  ====================================================  ===========  ===========
   top    as released                                           178 / 170    110 / 109
   top    100 congestion rounds in place of 30                  52 / 52      54 / 54
   top    slew and load margins of 0% in place of 20%           178 / 170    133 / 131
   top    new placement at a density of 0.55                    27 / 27      73 / 73
   top    new placement with cell padding                       35 / 35      90 / 90
   tile   as released                                           27 / 26      11 / 11
   tile   100 congestion rounds                                 27 / 26      11 / 11
   =====  ====================================================  ===========  ===========

A lower layer adjustment only moves the figure (0.15 was worse than 0.20 at
both levels) while the tightest gcell stays above 107%, so it is not a fix.
Each new placement is a single draw: at 4 threads the placement differs from
the release's at 8.

6 Run times
===========

Table 8 gives the time of each script on release 1.1, one thread each.
The timer sessions shared a machine whose load average was 10 to 20, and
the two top sessions ran side by side with tile sessions. Loading the flat
top takes most of their time. Earlier runs of the same groups, beside
fewer sessions, took 14 min 20 s for the top at TT and 3 min 13 s for the
tile at TT.

.. table:: Table 8. Run times

   ==================================  ============  ========
   Step                                Time          Memory
   ==================================  ============  ========
   ``measure_cells.py``, both levels   26 s          140 MB
   ``measure_power.py``, tile          19 s          180 MB
   ``measure_power.py``, top           18 s          200 MB
   ``clock_arrival.tcl``, tile, SS     3 min 58 s    1.6 GB
   ``clock_arrival.tcl``, tile, TT     8 min 54 s    1.6 GB
   ``clock_arrival.tcl``, top, SS      26 min 28 s   5.9 GB
   ``clock_arrival.tcl``, top, TT      25 min 37 s   5.9 GB
   ==================================  ============  ========
