=======================
Maragheh-NS Integration
=======================

1 Block
=======

Maragheh-NS is the multi-hop neighbor sampler of a GNN training accelerator, built in ASAP7 for a
900 MHz core clock. Seed nodes arrive on a 64-bit AXI4-Stream, each of the four sampler tiles reads
the graph over its own AXI4 read port, and the sampled nodes leave as 64-bit records, eight to a beat
of a 512-bit AXI4-Stream. Configuration, status and the memory BIST of all 40 SRAMs are reached over
APB on a separate, asynchronous clock. The chip carries two blocks, one beside each feature-gather
engine. The functions behind the ports are given in Maragheh-NS Specification and the ports and
registers in Maragheh-NS Interface.

1.1 Instantiation
-----------------

The block is the module ``maragheh_ns``, delivered as a hard block (section 8). It has no parameters.
The width of ``scan_in`` and ``scan_out`` (121) is fixed by the package ``ns_pkg``, and LANES = 3 is
fixed inside the hardened ``ns_tile``. Each top-level port is registered in the spine at its edge.

1.2 Speed grades
----------------

The block comes in two speed grades of one layout: ``clk`` at 900 MHz (1,111 ps) and at 1 GHz
(1,000 ps), at SS in ``func`` and ``bist``. Both grades have the same die, pins, netlists, GDS,
abstracts, timing views and parasitics, and the same port delays in ps at the top's pins. Only the
``clk`` period differs. The grades' views therefore differ in these files alone:

* the stand-alone constraints of ``func`` and ``bist`` at each corner (``<level>_1g_<mode>_<corner>.sdc``
  beside ``<level>_<mode>_<corner>.sdc``), whose ``create_clock`` periods differ and whose reference
  registers are those that each grade's sign-off session chose;
* the tile's port budgets (``tile_budgets.*``), given at 900 MHz, where the 30% share of a period is
  333 ps, and 300 ps at 1 GHz;
* the power figures, which scale with the clock (section 5.2).

Scan shift runs at 100 MHz in both grades, so the ``shift`` constraints of both grades are equal
except for their reference registers.

1.3 Outline
-----------

The outline is a 468.72 x 334.8 um rectangle (1.4:1) whose north-east corner, 117.18 x 66.96 um, is
cut out for the feature-gather engine (R018, unchanged in release 1.3, R028, and in R034). In R0 the notch spans x = 351.54 to 468.72 um and
y = 267.84 to 334.8 um, and the block covers 149,081 um2 (R018; release 1.1: 483.84 x 345.6 um and
158,854 um2). The regions inside the outline are placed as Table 1 shows.

.. table:: Table 1. Regions of the outline (R034, as in release 1.3)

   ============  ===========  ==========================================================
   Region        Orientation  Placement
   ============  ===========  ==========================================================
   ``u_tile0``   R0           west column, south, at y = 17.28 um
   ``u_tile1``   R0           west column, north, at y = 138.24 um
   ``u_tile2``   MY           east column, south, below the notch
   ``u_tile3``   MY           east column, north, below the notch
   south strip                15.12 um of rows along the south edge, memory port registers
   spine                      41.04 um between the columns, ``clk`` tree root and trunks
   north strip                74.52 um above the west tiles, APB, seed dealer, record packer
   ============  ===========  ==========================================================

Tiles in a column are 1.08 um apart (R028, R034). The top routes signals on M2 to M7 and carries its supply
on M8 and M9. The tiles route M1 to M6.

1.4 Hard macros
---------------

The block holds four instances of the hardened tile ``ns_tile``, each 211.68 x 119.88 um (R034 and release 1.3, R028; release 1.2: 210.384 x 119.88 um; release 1.1: 214.704 x 123.12 um).
Every tile holds the ten SRAMs of Table 2, 40 in the block. The index numbers the BIST pass bits
(section 6).

.. table:: Table 2. SRAMs of a tile

   =====  ========================  ==================  ==============
   Index  Use                       Macro               Size (um)
   =====  ========================  ==================  ==============
   0      row-pointer data          fakeram_256x64      16.72 x 42.0
   1      row-pointer tags          fakeram7_256x32     8.36 x 42.0
   2      dedup bank 0              fakeram7_256x34     8.93 x 42.0
   3      dedup bank 1              fakeram7_256x34     8.93 x 42.0
   4-7    prefetch banks 0 to 3     fakeregfile_128x64  8.36 x 33.6
   8      hop-1 queue               fakeregfile_64x64   8.36 x 28.0
   9      hop-2 queue               fakeregfile_64x64   8.36 x 28.0
   =====  ========================  ==================  ==============

2 Pins
======

The block has 2,155 signal pins and its supply pins VDD and VSS (section 5). Table 3 gives the edge
and layers of each interface.

.. table:: Table 3. Pins by interface

   ==================  ==========================  ==========  ===========  =====
   Interface           Prefix                      Edge        Layers       Count
   ==================  ==========================  ==========  ===========  =====
   memory read ports   ``mem0_`` to ``mem3_``      south       M5, M7       1,244
   core clock          ``clk``                     south       M5, M7       1
   APB                 ``apb_``, ``pclk``,         west        M4, M6       83
                       ``presetn``
   seed stream         ``seed_``, ``rst_n``        west        M4, M6       68
   test                ``scan_``                   west        M4, M6       244
   sample stream       ``sample_``                 notch wall  M4, M6       515
   ==================  ==========================  ==========  ===========  =====

The memory ports take one quarter of the south edge each, in the order ``mem0``, ``mem1``, ``mem3``
and ``mem2`` from the west, so that ports 0 and 2 lie under their tiles. ``clk`` enters at the middle
of the south edge, at the foot of the spine, within 1 um of x = 233.68 um, and the two middle ports
keep 4 um clear of it.

The west pins lie above the north tiles only, because the top has no horizontal routing layer beside
a tile. From the north down they are the APB group with ``pclk`` and ``presetn``, the seed stream with
``rst_n``, and the test pins.

The 515 sample stream pins line the west wall of the notch (x = 351.54 um), from 4 um above its
floor northward. Each pin ends on the wall, so the feature-gather engine's wires land on them from the
notch without entering the outline. The pins alternate between M4 and M6 in the order of Table 4,
each layer at a pitch of 0.192 um, and every pin is 0.192 um long. Their shapes in the layout and in
the abstract are given in Table 4 (release 1.2, R018).

.. list-table:: Table 4. Sample stream pin shapes (release 1.2)
   :header-rows: 1

   * - Pins, in order
     - Layer
     - x (um)
     - y of the first (um)
     - Width
   * - ``sample_tdata[0]``, ``[2]`` to ``[510]``, ``sample_tlast``, ``sample_tvalid``
     - M4
     - 351.348 to 351.540
     - 271.872 to 271.896
     - 24 nm
   * - ``sample_tdata[1]``, ``[3]`` to ``[511]``, ``sample_tready``
     - M6
     - 351.348 to 351.540
     - 272.000 to 272.032
     - 32 nm

Each following pin of a layer lies 0.192 um north of the one before, so ``sample_tvalid`` is the last
M4 pin at y = 321.216 to 321.240 um and ``sample_tready`` the last M6 pin at y = 321.152 to
321.184 um. Release 1.0 had its pins 72 nm west of the wall, and release 1.1 moved them onto it by a
metal-only change of the routed layout; release 1.2 places them on the wall from the floorplan. Along
the rest of the wall, and on every other layer, the block's own metal keeps 72 nm from the wall, and
before the fill cells go in the layout flow routes again any wire that the router left closer
(``flow/maragheh_ns/wall_clear.tcl``).

3 Clocks and resets
===================

3.1 Clocks
----------

The two clocks enter at their own pins and are asynchronous to each other. Table 5 gives their periods
in each mode.

.. table:: Table 5. Clocks

   =========  ======================  =============  =================================================
   Clock      ``func``, ``bist``      ``shift``      Use
   =========  ======================  =============  =================================================
   ``clk``    1,111 ps (900 MHz)      10 ns          spine, tiles, SRAMs, BIST, memory ports, streams
   ``pclk``   10 ns (100 MHz)         10 ns          APB register file, ``pclk`` halves of the crossings
   =========  ======================  =============  =================================================

The constraints take 33 ps of setup and 8 ps of hold uncertainty on both clocks. The block builds its
own ``clk`` tree from the pin: one tree up the spine for the spine's registers, and a trunk of its own
from the pin to each tile's clock pin, built of LVT BUFx16f with one at least every 80 um. The
spine's tree or the trunks are delayed at their root until the mean arrival at the tiles' registers
meets that of the spine's: each delay buffer at a tile's pin takes the size that brings the tile's
registers nearest that mean, and the spine's last delay buffer the size that lands it on the latest
tile. After routing, leaf clock drivers whose registers lie more than 8 ps from the mean are sized
again on the extracted wires. The registers of the spine see ``clk`` 405.8 ps after the pin on
average at the slow corner (R034; release 1.3, R028: 402.5 ps; release 1.2: 413.8 ps), and a tile's
registers 285.4 ps after its own clock pin (R028: 262.2 ps). The spine's port registers lie within
10.9 ps of that mean (R034), and its clock skew at SS is 20.7 ps.

3.2 Resets
----------

Both resets are active low and may assert at any time. Each is asserted asynchronously and released
through a two-flop synchronizer in its own domain. Table 6 gives the minimum lengths.

.. table:: Table 6. Resets

   ===========  ========  ==============  =============================================
   Reset        Domain    Minimum length  Condition
   ===========  ========  ==============  =============================================
   ``rst_n``    ``clk``   80 ns           ``clk`` runs for at least 4 cycles while low
   ``presetn``  ``pclk``  80 ns
   ===========  ========  ==============  =============================================

``rst_n`` is also ARESETn of the four memory ports and both streams. When the core leaves reset after
its release, and when the APB side sees it, is given in Maragheh-NS Interface, section 1.6. Until
then STATUS[6] (CORE_RESET) reads 1. A reset of one domain alone has the effects in Table 7.

.. list-table:: Table 7. Effect of one reset alone
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - ``rst_n`` alone
     - ``presetn`` alone
   * - Cleared
     - all ``clk`` flops, among them the BIST results and the core copy of the configuration
       (CONFIGURED 0)
     - the APB state machine, the request registers, the ``pclk`` halves of the synchronizers
   * - Kept
     - the staging registers and the APB state machine
     - the staging registers, the core copy and all sampling, which runs on
   * - Ports
     - ``seed_tready``, ``sample_tvalid``, ``memN_arvalid`` and ``memN_rready`` fall with
       ``rst_n``, even with ``clk`` stopped
     - ``apb_pready`` stays low while the ``pclk`` domain is in reset
   * - After release
     - ``seed_tready`` stays low until a configuration with ENABLE = 1 is applied
     - a request that the core has taken completes, and STATUS[0] reads 1 until the core's
       acknowledge is seen low

The reset synchronizers, one for ``presetn``, one for the ``rst_n`` core and one for each of the six
port groups, hold the only flops with an asynchronous reset. They are not on the scan chains. With
``scan_mode`` = 1 each synchronizer is bypassed and the raw pin drives its reset network.

4 Port timing
=============

The budgets are the external delays that the block allows at its pins. They count from the clock
arrival at the registers of the block, taken at the mean arrival over the registers of that clock,
and not from the clock pin. The top's tree balances the registers of the tiles to the mean of the
spine, so timing of the flat design and of the top with tile views count from the same reference.
Inputs are driven by a BUFx4_ASAP7_75t_R and outputs have a 5 fF load, in all modes. Table 8 gives
the maximum input and output delay of each interface. Inputs and outputs of an interface take the
same budget.

.. table:: Table 8. Port budgets

   ===========================  ========  ==============  ===========  ====================
   Ports                        Clock     func and bist   shift        Left inside in func
   ===========================  ========  ==============  ===========  ====================
   ``memN_*`` (N = 0 to 3)      ``clk``   555 ps          555 ps       523 ps
   ``seed_*``                   ``clk``   500 ps          500 ps       578 ps
   ``sample_*``                 ``clk``   390 ps          390 ps       688 ps
   ``apb_*``                    ``pclk``  4.5 ns          4.5 ns       5,467 ps
   ``scan_*`` [0] to [119]      ``clk``   222 ps          4.5 ns       856 ps
   ``scan_*`` [120]             ``pclk``  4.5 ns          4.5 ns       5,467 ps
   ===========================  ========  ==============  ===========  ====================

The minimum input and output delay is 0 ps on every port in every mode. The scan budgets are 20% of
the ``clk`` period outside shift and 45% of it in shift. The data ports keep their absolute budgets in
shift, with ``clk`` at 10 ns.

``rst_n`` and ``presetn`` carry no input delay. Their assertion is bounded to 1,000 ps from the pin to
every reset flop, and their release is timed at the synchronizers. In ``shift`` the gated handshake
outputs (``seed_tready``, ``sample_tvalid``, ``memN_arvalid`` and ``memN_rready``) must fall within
one ``clk`` period of ``rst_n``. ``scan_en`` and ``scan_mode`` are held constant in each mode and
take no budget.

5 Supply
========

5.1 Rails and grids
-------------------

The block has one supply, VDD, and its ground, VSS. Its supply pins are the top's M8 and M9 straps.
Table 9 gives the straps at both levels.

.. table:: Table 9. Supply straps

   =====  ======  ==========  ==========  =====================================================
   Level  Layer   Width (um)  Pitch (um)  Use
   =====  ======  ==========  ==========  =====================================================
   top    M1, M2  0.018       rows        cell rails in the spine and strips
   top    M5      0.216       5.4         spine and strips, to M8 through via stacks of at most
                                          six rows
   top    M7      0.544       2.7         over the tiles, joins the tiles' M6 straps to M8
   top    M8      2.0         10.8        supply pins
   top    M9      2.0         10.8        supply pins
   tile   M1, M2  0.018       rows        cell rails
   tile   M5      0.216       5.4         meets the SRAMs' M4 supply bars
   tile   M6      0.288       5.4         the tile's supply pins
   =====  ======  ==========  ==========  =====================================================

5.2 IR drop and power
---------------------

The static drop allowed is 3% per rail, of which the grid of the top takes 2% (12.6 mV at 0.63 V)
and the grid of the tile 1% (6.3 mV). The drops of the two levels add. Table 10 gives the figures of the latest run
that measured them. Power is an estimate on the bench workload's activity, because the SRAM power is
the models' abstract Liberty power plus the locked estimate of 3 mW or 1.5 mW per instance.

.. table:: Table 10. Static IR drop and power (R034)

   ====================================  ==================  ==================
   Figure                                900 MHz             1 GHz
   ====================================  ==================  ==================
   tile grid, worse rail                 0.700%              0.777%
   top grid with the tiles, worse rail   1.507%              1.669%
   one tile                              78.19 mW            86.56 mW
   SRAMs of one tile                     61.10 mW            67.82 mW
   one tile outside its SRAMs            17.09 mW            18.73 mW
   top level without the tiles           13.23 mW            14.66 mW
   block, tiles included                 326.0 mW            360.9 mW
   ====================================  ==================  ==================

Power is taken at TT on the bench workload at each grade's own period. Outside the 40 SRAMs the block
draws 81.57 mW at 900 MHz and 89.59 mW at 1 GHz (release 1.3, R028: 80.83 and 88.77 mW; release
1.2: 80.78 mW at 900 MHz). A tile draws more
than three times the 21 mW planned for its SRAMs, and the grids are sized for the measured figure.

6 Memory BIST
=============

The BIST runs March C- with two data backgrounds on all 40 SRAMs, the four tiles in parallel, with
``clk`` at 900 MHz or 1 GHz, ``scan_en`` = 0 and ``scan_mode`` = 0. It is started and read over APB. Table 11
lists the registers involved.

.. table:: Table 11. BIST registers

   =======  ==============  ======  =========================================================
   Address  Register        Bits    Meaning
   =======  ==============  ======  =========================================================
   0x004    CTRL            2       BIST_START, write 1 to run the BIST, reads 0
   0x004    CTRL            0       ENABLE, staged by every CTRL write
   0x020    STATUS          0       APPLY_PENDING, the request is in flight
   0x020    STATUS          3       BIST_RUNNING
   0x020    STATUS          4       BIST_DONE, held until the next start; 0 while BIST_RUNNING is 1
   0x020    STATUS          5       BIST_PASS, all 40 instances passed, valid with BIST_DONE
   0x020    STATUS          6       CORE_RESET
   0x024    BIST_PASS_LO    31:0    pass bits of instances 0 to 31
   0x028    BIST_PASS_HI    7:0     pass bits of instances 32 to 39
   0x02C    BIST_CYCLES     15:0    ``clk`` cycles of the last BIST
   =======  ==============  ======  =========================================================

The procedure runs as follows:

1. Release both resets and poll STATUS until CORE_RESET (bit 6) reads 0. A BIST_START while it reads 1
   is refused with PSLVERR.
2. Write CTRL with BIST_START = 1. Bit 0 of the same write is the staged ENABLE, so write 0x5 to keep
   a staged ENABLE of 1 and 0x4 otherwise. The write is refused with PSLVERR while APPLY_PENDING is 1.
3. The core stops seeds, closes the open batch, waits until every record has been sent and then runs
   the test. BIST_RUNNING reads 1 during the test.
4. Poll STATUS until APPLY_PENDING reads 0 and BIST_DONE reads 1. BIST_PASS = 1 means every instance
   passed.
5. Read BIST_CYCLES. The testbench's bist run reads 5,129 cycles on the RTL and on the final
   netlists (R034, as in R015, R018 and R028), about 5.7 us at 1,111 ps and 5.1 us at 1,000 ps.

On the final netlists of both levels (``make gates-bist``, R034), the BIST passed at three
seeds. In 40 more runs, one SRAM at a time had bit 0 of word 5 stuck at 1, and each run reported
exactly that SRAM's pass bit as 0 and no other.

A pass bit reads 0 for a failing instance. Instance n = 10 x tile + index (Table 2) is bit n of
BIST_PASS_LO for n below 32 and bit n - 32 of BIST_PASS_HI otherwise. Tile 2's dedup bank 1, for
example, is instance 23 and BIST_PASS_LO bit 23. The hand-off's BIST map (section 8) names the netlist
instance behind every bit. The pass bits are valid while BIST_DONE is 1, and ``rst_n`` clears them.

A test that has not finished after 65,535 cycles ends there, BIST_CYCLES reads 65,535 and the pass
bits of every tile that did not finish read 0. The BIST overwrites the SRAMs, and each tile clears the
flops that qualify their contents at the end. ENABLE and the core copy of the configuration are kept,
and seeds resume after the test if ENABLE is 1.

7 Scan
======

Scan uses muxed-D flops (ASAP7 SDFH) and is entered with ``scan_mode`` = 1 and ``scan_en`` = 1. Both
clocks then shift at 100 MHz (10 ns). Every chain runs on one clock, and no lockup latch is used.
Clock gates take ``scan_en`` on their SE pin, and while ``scan_en`` is high every SRAM collar holds its
chip enables low. Table 12 gives the chains and their lengths in the final layouts.

.. table:: Table 12. Scan chains

   ===================  ==========  ===================  ==================  ======
   Domain               Chains      Port index           Length (flops)      Run
   ===================  ==========  ===================  ==================  ======
   tile t, ``clk``      28 a tile   28 t + c, 0 to 111   591 or 592          R034
   spine, ``clk``       8           112 to 119           502                 R034
   spine, ``pclk``      1           120                  169                 R034
   ===================  ==========  ===================  ==================  ======

The block has 121 ``scan_in`` and 121 ``scan_out`` pins, 244 test pins with ``scan_en`` and
``scan_mode``. The chains of the tile are stitched once in the partition and are the same in all
four tiles. All 121 chains shifted through the gate-level scan bench (R013 to R015, R018, R028 and R034).

Each SDFH flop drives the next stage from its inverting output QN, so the value held in a flop is
inverted once for every inversion between it and ``scan_in``, buffer-tree inverters included. The
chain file counts the inversions from ``scan_in`` to ``scan_out`` of each chain. Where that count is
odd, ``scan_out`` gives the complement of the bit shifted in.

The chain definitions are in ``scan_chains.txt`` of each level's hand-off (section 8). For each chain
the file gives its index, clock, scan ports, length and inversions, and it lists every flop by chain
and position, position 0 next to ``scan_in``. The top's file names the tiles' flops as
``u_tileN/`` followed by the tile netlist's instance name.

8 Hand-off views
================

``make handoff`` writes the views of each level into ``build/handoff/<level>/``, for ``ns_tile`` and
``maragheh_ns``. It copies the final layout's results and the sign-off run's parasitics, so both
levels must have been through the final flow and the sign-off command first. Table 13 lists the files
of one level.

.. table:: Table 13. Hand-off files of a level

   =============================================  ======================================================
   File                                           Content
   =============================================  ======================================================
   ``<level>.gds``                                final layout, the top with its tiles merged
   ``<level>.v``                                  final netlist
   ``<level>.lef``                                abstract with pins and obstructions
   ``<level>_WC.lib``, ``_TC``, ``_BC``           timing views at the slow, typical and fast corners
   ``<level>_SS.spef``, ``_TT``, ``_FF``          parasitics of the sign-off run at each corner
   ``<level>_<mode>_<corner>.sdc``                stand-alone constraints of each mode and corner, 900 MHz
   ``<level>_1g_<mode>_<corner>.sdc``             the same at 1 GHz
   ``scan_chains.txt``                            chains traced in the final netlist (section 7)
   ``bist_map.txt``                               pass bit, register and instance of every SRAM, top only
   ``tile_budgets.tsv``, ``.rst``, ``.txt``       port budgets of the tile and their reference, tile only
   =============================================  ======================================================

The SRAMs are empty cells in the GDS, because the kit has no SRAM layout.

The constraints of the hand-off stand alone. They are written from a timing session of the level's
sign-off run at each corner (SS, TT, FF), in which every port delay counts from the register that the
sign-off session of that corner chose as nearest the mean clock arrival (``-reference_pin``), so each
corner has its own file and names that register by its instance. Each file was read
again on the final netlist and parasitics, and its worst setup and hold slack compared with the
sign-off run's (``make handoff``). There are 36 such files, 18 a grade. In run R034 (commit
ca3765e) all 36 loaded in OpenSTA with no warning, and each gave its sign-off run's worst setup and
hold slack within 0.001 ps.
Both levels' views come from their final layouts of R034, with no ECO. The writer drops the comments of the project's constraints, so
the reasons for the exceptions are in ``constraints/``.

The abstract of the top leaves the notch free on every layer. Its obstructions cover the rest of the
outline, the pins on the notch wall included, as those of every other edge do.

9 Known limits
==============

The items in Table 14 are open in run R034 (commit ca3765e), the sign-off of the layouts that the
hand-off holds.

.. list-table:: Table 14. Known limits and open items
   :header-rows: 1
   :widths: 34 46 20

   * - Item
     - State
     - Run
   * - DRC of the top, rules M4.W.3 and M4.S.2
     - 578 and 16 markers (R034; 745 and 16 in R028), all on the V4 pads by which the tile's
       straps meet the SRAMs' M4 supply bars, and between those pads and the wires on the pins beside them. The sign-off command
       draws the SRAMs' LEF pins under them in the tile's run, which passes, and not at the top. A
       project check finds every marker on an SRAM. The top is not signed off on these two rules at
       either grade; they were tried again with the sign-off command 1.6d in R028 and R034
     - R013 to R015, R018, R028, R034
   * - DRC sampling
     - the deck runs on a sample of windows in each draw. The tile ran the default draw and the top
       the default draw and three more (``make drc-wall``), whose windows along the notch wall
       together cover every pin of the sample stream; other windows were not checked
     - R028, R034
   * - tile port skew at 1 GHz
     - the tile's port registers lie up to 17.4 ps from its mean clock arrival (R034; 16.8 ps in
       R028), against release 1.3's goal of 12.4 ps (the limit is 55.5 ps); the 1 GHz tile's
       sign-off is open on it, and the 1 GHz top's on the tile's verdict
     - R024, R028, R034
   * - global-route overflow
     - 1 track over the 10% reserve on 1 gcell edge of the top, above tile 3's north-west corner
       (R034; 2 tracks in R028); detailed routing ends with no marker
     - R028, R034
   * - SRAM views
     - typical-only timing and abstract power, so SRAM pin slack, power and IR drop are estimates
     - R013
   * - hold in flat timing
     - the flat design's worst hold is +10.0 ps at FF, on a scan path in tile 1
       (``u_rec_out.rec_data[59]``); the tile's own timing reads +10.0 ps and the block's
       +13.1 ps. The memory read-data inputs' 0 ps minimum delay counts from the spine's mean clock
       arrival
     - R034
   * - memory port load
     - 5,356 to 5,404 samples per 1,000 cycles at seeds 1 to 3 against 5,000, on the RTL and the
       final netlists alike; the AR channel was 84% busy in R007
     - R007, R034
