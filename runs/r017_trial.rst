.. ---------------------------------------------------------------------------
.. r017_trial.rst: first whole sign-off of the release 1.2 design
.. ---------------------------------------------------------------------------

===================================================
R017 trial sign-off of the release 1.2 design
===================================================

``make signoff`` ran on a clean clone of commit 8505cd0, the first state of main that holds every
change of release 1.2's plan: the clock trees built from the register paths between the levels,
the RTL's complement registers, synthesis at high effort, the outline from the top's own
arithmetic and the sample pins on the notch wall from the floorplan. Its purpose was to find what
the whole sign-off finds before the release run. It took about 2 h 20 min beside other runs. Two
faults that it found were fixed on main afterwards (commits c147a72 and 9e1c1d9) and checked by
``signoff run --only`` on the new layouts, and a third layout change followed (8b6490f). Table 1
gives the figures against release 1.1's baseline (R016).

.. table:: Table 1. Release 1.1 against the trial (sign-off figures unless noted)

   ========================================  ===================  ===================
   Figure                                    Release 1.1 (R016)   R017, 8505cd0
   ========================================  ===================  ===================
   tile cells, synthesized                   57,857               53,694
   tile placed cell area                     11,792 um2           11,248 um2
   tile outline                              214.704 x 123.12 um  217.728 x 119.88 um
   die                                       483.84 x 345.6 um    468.72 x 334.8 um
   hold buffers, tile / top (layout)         3,711 / 4,980        1,056 / 1,525
   tile clock buffers (layout)               3,001                503
   tile mean clock arrival at SS             368.0 ps             234.1 ps
   top mean clock arrival at SS              622.2 ps             387.8 ps
   port register distance, tile / top        22.9 / 18.4 ps       17.6 / 14.1 ps
   tile power outside the SRAMs, TT          21.17 mW             19.84 mW
   tile clock network power                  9.35 mW              8.11 mW
   die power outside the SRAMs, TT           98.50 mW             92.55 mW
   tile setup (SS) / hold (FF)               +31.5 / +8.5 ps      +46.6 / +10.8 ps
   top setup (SS) / hold (FF)                +16.2 / +9.4 ps      +50.1 / -3.5 ps
   IR drop tile (VSS) / top                  0.917% / 1.442%      1.119% / 1.575%
   workload, BIST (seed 1)                   5,390, 5,129         5,390, 5,129
   mutants tile, top (all / control)         100/100, 93.3/100    96.7/100, 90/95
   ========================================  ===================  ===================

The tile gave SIGNOFF FAIL on two checks. Its static drop on VSS read 1.119% against its 1% share,
at one SRAM clock driver (``macro_clock_4``, a BUFx24) that legalization had put at the very end of a
row beside the SRAM's halo, where the rail fed it from one side only:

::

   FAIL  ir           1 of 2 items passed, 1637 s
           fail drop/VSS: 1.1189 % (at most 1), 7.83 mV at macro_clock_4 (95.094, 70.74)

The same cell was the worst point in release 1.1 too (6.4 mV). The SRAM clock drivers are now
BUFx12f and stand 4 um out from the SRAM, and the tile's drop reads 0.70% on VDD and 0.88% on VSS
(``signoff run --only power,ir,slack,clocks`` on the new tile, all passed). The other failure is
the goals of release 1.2 that the design does not reach, synthesized cells and placed cell area
(below). Every other check passed, among them equiv, rtl, gatesim, lvs, drc, crossings, slack and
clocks.

The top gave SIGNOFF FAIL on routing, slack and levels. The routing check found one M4 wire of
``sample_tdata[486]`` ending on the notch wall 2 um from its pin. The floorplan had stepped the notch
back from the wall over the whole pin band, which let the router use the wall between pins:

::

   FAIL  routing      5 of 6 items passed, 903 s
           fail rules/Metal_Spacing/M4: 1 ... sample_tdata[486] at 351.510 316.572 um

The notch now steps back only about each pin, and the routing check passes on the new top. Hold
missed by 3.5 ps at one memory read-data input (``mem2_rdata[127]`` to ``r_data_q[645]``) at FF in
every mode; on the new top, laid out again for the notch, slack passed in every mode (setup +25.0 ps,
hold +9.4 ps, ``--only routing,slack``). Levels failed because the tile's run failed. drc was open
on the two 'tool:' rows alone (M4.W.3 739 and M4.S.2 18 markers in this draw). The top's goals passed.

Targets of release 1.2 that the trial does not reach:

* **Synthesized tile cells**, 53,694 against at most 52,000. Three attempts: the synthesis rule that
  keeps polarity changed nothing, letting synthesis pick polarity gave more cells and broke both
  equivalence checks (R016 work), and complement registers in the RTL with high-effort synthesis
  gave 53,694. What remains is the storage itself: 16,569 registers and 2,259 clock gates.
* **Placed tile cell area**, 11,248 um2 against at most 10,849 um2 (-4.6% of -8%). The scan flops
  take 6,040 um2 and the logic 3,978 um2.
* **Power outside the SRAMs**, tile 19.84 mW (-6.3%) and die 92.55 mW (-6.0%) against -10%. The
  clock network fell from 9.35 to 8.11 mW; the registers' own 8.10 mW did not move.
* **Global-route overflow**, checked on main's layouts after the trial: with 10% of the tracks in
  reserve the tile ends global route with none and the top with 1 track, just above tile 3's
  north-west corner in the 28.9 um spine, once timing-critical nets get no extra room there
  (top setup +71.5 ps, hold +6.1 ps and the routing check passed on that layout).

The own checks of the same run passed but two. Scan shift through every chain, the four-state reset
simulations, BIST with each of the 40 SRAMs made faulty in turn, the workload at seeds 1 to 3 on the
final netlists (5,390, 5,356 and 5,404, as on the RTL), flat timing of the tile, SRAM pin slack
(154.6 ps worst), clock slew at both levels and the SRAM DRC marker check all passed. Flat timing of
the top failed on the same hold miss as the top's sign-off (-3.6 ps at ``r_data_q[645]`` at FF).
check-targets failed on the tile's drop, on power outside the SRAMs (19.844 mW in the tile, 92.544 mW
over the die) and on overflow, which it still read from the congestion reports in that commit.

Not run on main's final layouts of this stop: the whole sign-off, the own checks (flat timing of the
top among them), the flat clock measurement and the hand-off. The release run repeats all of them.
