.. ---------------------------------------------------------------------------
.. r008_placement_final_rtl.rst: placement of both levels on the faster RTL
.. ---------------------------------------------------------------------------

===============================================
R008 Placement of both levels on commit cc53b9c
===============================================

Both levels were synthesized and placed from a clean checkout of commit
cc53b9c, which holds the throughput RTL of commit 69432c3 and the scan
output budgets of the top, with ``make place`` at six threads. The whole run
took 1 min 58 s. Slack is at the slow corner in functional mode with 5% OCV,
the 10% SRAM derate, 33 ps of setup uncertainty, ideal clocks and
placement-estimated wires.

.. table:: Table 1. Synthesis and placement figures

   =============  ============  =========  ==========  ========  ==========  ==============  ===========
   Level          Synthesis     Registers  Placed      WNS (ps)  TNS (ps)    Hold misses     SLVT
   =============  ============  =========  ==========  ========  ==========  ==============  ===========
   ns_tile        57,697        16,569     66,306      -20.5     -20.5       0               4.3%
   maragheh_ns    15,359        4,189      27,306      0.0       0.0         0               --
   =============  ============  =========  ==========  ========  ==========  ==============  ===========

Placed counts include taps, buffers and, at the top, the four tile
instances. The tile's one failing endpoint is the output port
``resp_error``, from its edge register ``resp_error_q``; the worst internal
path runs through a lane's product tree (``partial_2`` to ``offset_t``) with
positive slack. The top's worst path has 18.4 ps of slack.

The tile outline is 214.272 x 123.12 um at 54.4% utilization of its rows,
with its 691 signal pins on the spine-facing edge and the memory port
lowest. The top's die is 475.2 x 334.8 um with the north-east notch of
118.8 x 66.96 um; tiles in a column are 8.64 um apart. The tile's 16,569
scan flops form 28 chains of 591 or 592; the spine's 4,016 clk flops form 8
chains of 502 and its 169 pclk flops one chain. The target check
(``make check-floorplan``) passed with no failure. The pictures in
``doc/images`` come from this run.
