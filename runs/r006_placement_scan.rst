.. ---------------------------------------------------------------------------
.. r006_placement_scan.rst: placement with clock gates and stitched scan
.. ---------------------------------------------------------------------------

=====================================================
R006 Placement with clock gates and stitched chains
=====================================================

Both levels were synthesized with clock-gate inference, placed, swapped to
scan flops and stitched, from the RTL of commit a5992cd (three contexts,
LANES = 3) with the flow of commit 3e03cc6. Slack is at the slow corner in
functional mode with ideal clocks and placement-estimated wires.

.. table:: Table 1. Synthesis with and without clock gates (same RTL)

   ====================  ========  ============  =========
   Synthesis             Cells     Area (um2)    Registers
   ====================  ========  ============  =========
   no clock gates        74,421    13,803        16,396
   clock gates           57,868    12,791        16,396
   ====================  ========  ============  =========

The 2,233 clock gates cover 11,956 register bits, and every gate's SE pin is
on ``scan_en`` after the swap. The tile's 16,396 scan flops need 24 chains of
at most 700; all 28 scan ports carry a chain of 585 or 586 flops. The spine
has 4,016 clk flops in 8 chains of 502 and 169 pclk flops in one chain.

.. table:: Table 2. Placed figures

   =============  ========  ===========  ==========  ========  ========
   Level          Cells     Utilization  WNS (ps)    TNS (ps)  Hold (ps)
   =============  ========  ===========  ==========  ========  ========
   ns_tile        63,175    54.4%        -8.4        -8.4      +6.3
   maragheh_ns    23,009    --           -105.4      -122.1    +10.7
   =============  ========  ===========  ==========  ========  ========

The tile's only failing endpoint was ``bist_pass[4]``. At the top the worst
endpoint was ``scan_out[119]``: the SDC timed scan outputs in functional mode
against 45% of the period, and the chain ends at the spine's west side about
210 um from its pin. Scan outputs carry no function outside shift, so they
are now timed against the whole period in ``func`` and ``bist``. The other
top misses were ``u_rec_packer.ready_q[3]`` (-13.9 ps), ``seed_tready``
(-2.5 ps) and ``scan_out[118]`` (-0.3 ps).

The equivalence of the placed tile netlist with the RTL passed in about 30
s, with ``scan_en`` held at 0 and the scan outputs removed; unknown values
of the reference are taken as free, so the pass claims less than a strict
one. The early sign-off of both levels gave SIGNOFF PARTIAL in 6 min 23 s.
