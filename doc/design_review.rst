=========================
Maragheh-NS Design Review
=========================

1 Review of the plan
====================

Before design work began, the plan was reviewed against the requirements by reviewers who had no part
in it. They worked concrete cases through it step by step, recomputed its budgets and reported only
faults that they could show with a failing case. Every fix below is part of Maragheh-NS
Specification. The covering runs are the testbench's runs (workload, bist, bist_fault, resets,
crossings, backpressure, errors, degrees, batches, dedup and prefetch), the throughput model, the
floorplan check in CI and the layout runs recorded in the runs table. All eleven testbench runs
pass on commit 69432c3. Table 1 lists the findings.

.. list-table:: Table 1. Findings on the plan
   :header-rows: 1
   :widths: 7 33 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A bench batch (4 seeds, about 170 samples) needs four dependent memory round trips of about
       44 cycles and about 105 read beats on one AR channel. A context was held 280 to 320 cycles,
       so two contexts gave 1.06 to 1.22 samples per cycle per tile against 1.25. The budget had
       checked bandwidth only.
     - high
     - Run-ahead of the next batch through the cache, lanes and fetch while the contexts are busy.
       Gather reads only picks of batches that hold a context. The throughput budget gains a latency
       row, and the model must show 1.4 per tile. The model then showed that two contexts still cap
       a tile near 1.4, so a third dedup context and a fourth batch slot were added, with the node
       end carried on the last pick and larger queues. The RTL reached the bench goal once the
       row-pointer cache stopped holding a miss behind an older lookup of its index, and the read
       master, lanes, dedup and gather lost their idle cycles (Specification, sections 5.4, 6.1, 6.2
       and 9.1).
     - throughput model run R005 (1.44 to 1.47 per tile at LANES = 3), workload run
       (bench_samples_per_kcycle 5,493 against at least 5,000 on commit 69432c3, run R007)
   * - DR-2
     - With linear probing, a node of batch 21 was stored one entry past its home, which batch 20
       held. When batch 20 finished and its bitmap cleared, a second sample of the node found the
       home empty, was stored again, gave a second first-seen record and was expanded twice. About 1
       to 3% of bench batches were hit.
     - high
     - No probe chains. A probe touches one entry, and an entry that holds another node is a counted
       collision whose node is not stored (Specification, section 5.4).
     - dedup run, directed case of two contexts on one entry across the end of a batch
   * - DR-3
     - 83% of bench samples are hop 2. At 1.25 samples per cycle a tile makes 1.03 hop-2 records per
       cycle, and a 1R1W 64 x 64 queue passes one record per cycle, which capped a tile at 1.21.
     - high
     - Records go straight to the tile's record port when it has room. The hop-2 queue holds only
       what the port cannot take (Specification, section 6.5).
     - workload run, backpressure run filling and draining the hop-2 queue
   * - DR-4
     - With the tiles down to the south edge only the 27 um foot of the spine was free. The 1,244
       memory pins and the north tiles' 622 bus wires needed more vertical tracks than that, and no
       port register could sit in front of a tile.
     - high
     - A south strip over the whole width holds the memory port registers, with the pins spread
       along the whole south edge. The die was recomputed to H about 245 um and W about 340 um
       (Specification, section 10).
     - floorplan check in CI (pin sides, register placement), first global route of the top without
       overflow
   * - DR-5
     - With linear probing 3% of probes needed three or more dependent reads (up to 22 on the bench,
       255 at full configuration), so their results came later than three cycles. Two new nodes with
       even home entries also met in one bank half the time.
     - medium
     - One entry per probe, forwarding from every insertion in flight, two probes per cycle in
       different banks, a six-item pairing window that takes in a pair with one entry free when
       the oldest item is sure to launch (Specification, section 5.4).
     - RTL assertion of the three-cycle result in every run, dedup run with one node four times and
       two nodes on one entry in each bank
   * - DR-6
     - Every macro has its pins on one long side. The pin sides total 358 um, against 355 um for the
       west, north and south edges of the planned 137 x 81 um tile before corners and spacing.
     - medium
     - Macros stand in columns, unrotated, in R0 and MY pairs with their pin sides facing a logic
       channel. The tile outline comes from that arrangement and the measured cell area at 54%
       (Specification, section 10).
     - tile floorplan run (legal macro placement, halos, pin access), floorplan check in CI
   * - DR-7
     - The same seeds at full rate and with ``sample_tready`` low for 200 cycles put two colliding
       nodes in swapped entries. The index fields and first bits differed, and a bench that compares
       exact sets failed a correct design.
     - medium
     - The index is the frontier index, not an entry. The specification names the fields that
       depend on arrival order, and the bench compares each batch up to renaming (Specification,
       sections 4.2 and 5.4).
     - backpressure run, checked by the same rules as the workload run
   * - DR-8
     - ``rst_n`` alone in mid-traffic returned the core's copy of the configuration to defaults while
       the APB registers kept f1 = 10. Seeds were sampled with default fanouts and bases while a read
       still showed 10. ``presetn`` alone did the reverse.
     - medium
     - The core holds the configuration, and reads return the core copy. After ``rst_n`` the core is
       unconfigured and keeps ``seed_tready`` low until a configuration with ENABLE is applied
       (Specification, sections 2.3 and 3).
     - resets run, each reset alone in mid-traffic, then an access in the first cycle after release
   * - DR-9
     - With ``mem0_arvalid`` high, ``rst_n`` falls. A synchronous-reset port register clears two
       edges later, or never with ``clk`` stopped, so ARVALID stays high while ARESETn is low, and
       ``seed_tready`` can complete a handshake into logic in reset.
     - medium
     - ``seed_tready``, ``sample_tvalid``, ``memN_arvalid`` and ``memN_rready`` are ANDed after their
       edge registers with the asynchronously asserted reset (Specification, section 2.3).
     - resets and crossings runs, assertions on those outputs at every cycle offset of the reset's
       assertion and with ``clk`` stopped
   * - DR-10
     - Degree 4 with fanout 10 started j at -6, an empty range that wraps to a huge 24-bit offset and
       reads another node's edges.
     - low
     - K = min(f, d). A degree of at most f takes offsets 0 to d-1, and degree 0 gives no pick
       (Specification, section 5.3).
     - degrees run with degrees 0, 1, f-1, f and f+1, model cases
   * - DR-11
     - The locked cell ceilings (52,000 per tile, 28,000 for the top) are twice the estimates, and
       the size check allows 1.5 times the ceiling, so a 78,000-cell tile would pass.
     - medium
     - Not changed. The ceiling guards against synthesis settings, which alone move the count by
       half. The estimates stay the targets, and counts are reported against 26,000 and 14,000. The
       first synthesis measured 60,986, 66,014 and 70,341 cells per tile at LANES = 3, 4 and 5 and
       21,763 in the spine, so LANES is 3, the value nearest the plan. The tile is above the
       52,000-cell ceiling and passes only by the 1.5 margin (Specification, section 1.3).
     - run R002, targets table in the repository overview

2 Further cases
===============

A second reading of the plan against its own hazards found five more cases, each with a fix in the
specification. Table 2 lists them.

.. list-table:: Table 2. Further cases
   :header-rows: 1
   :widths: 7 33 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - While every context is busy, the run-ahead batch keeps allocating prefetch rows for its
       beats. If it could take all 128 rows, no ACTIVE batch could allocate a row, no context would
       free up, and the run-ahead batch would never be read. The tile hangs.
     - high
     - A RUNAHEAD batch holds at most 64 rows. It makes at most S f1 <= 64 picks and fits the
       72-entry run-ahead FIFO, and it never holds a lane. Rows are freed one at a time after their
       last pick, and ACTIVE batches always get the rest (Specification, section 6.3).
     - prefetch run with run-ahead batches that ask for 64 rows, degrees run at f1 = 16, backpressure
       run holding every context
   * - R2-2
     - A configuration change or a disable waits for an idle core, but a steady seed stream never
       leaves it idle, so the sampler can be neither stopped nor reconfigured.
     - high
     - A pending request stops seed acceptance, closes the partial batch with a close marker, drains
       the tiles and the packer, then applies. The APB write completes at once, and STATUS[0] shows
       the request (Specification, section 3.2).
     - batches run with APPLY and disable under a continuous seed stream, bist run started under
       traffic
   * - R2-3
     - A ``presetn`` pulse while a request is in flight clears the staging registers or lets software
       write them while the core still copies them, so the running core loads cleared or mixed
       configuration.
     - high
     - ``presetn`` does not reset the staging registers. The acknowledge marks the request as taken
       until the copy is complete, and after ``presetn`` STATUS[0] stays 1 until the acknowledge is
       seen low. Staging writes are refused throughout (Specification, section 3.3).
     - crossings run with ``presetn`` and ``rst_n`` in each cycle of the handshake during a pending
       APPLY, checking the applied configuration by readback and by the records
   * - R2-4
     - The end-of-batch record leaves ahead of records of its own batch, or a hop-2 record leaves
       ahead of its parent's hop-1 record, when records pass each other in the record output or a
       node's end passes the picks of its node.
     - high
     - The end-of-batch record is made only when the batch is closed, its pending count is zero and
       nothing of it is in flight. Every item of a node goes through one pick FIFO, and its node end
       rides on its last pick, or on a marker for a node without picks. In the pairing window no item
       launches ahead of an older seed token of its batch, and a node end passes no older item.
       ``ns_rec_out`` sends a record straight only if its context has nothing waiting in the hop-2
       queue (Specification, sections 4.3, 5.4 and 6.5).
     - backpressure run, workload run, the bench's order check on every record
   * - R2-5
     - A dedup that misses duplicates, for example because a flag update is not forwarded to the
       next probe of the same node, marks extra records first-seen and expands extra nodes. The
       bench's rule that a duplicate follows a first-seen record still holds, and the fault passes.
     - medium
     - The hop-1-seen flags are flops beside the bitmaps, set and read in one stage, and every
       insertion in flight is forwarded. The bench also bounds extra first-seen records and extra
       expansions by the batch's collision count and checks when a duplicate hop-1 record may be
       expanded (Specification, section 5.4).
     - dedup run with a back-to-back duplicate at hop 1, degrees run, workload run under the record
       rules

3 Review of the release 1.2 plan
================================

The release 1.2 plan (Specification, sections 9.2, 9.3, 9.5, 10, 11 and 12.1) was reviewed before the
layout work by a reviewer who had no part in it and read only the requirements and the plan. The
reviewer worked cases through it with numbers and reported only faults that a failing case shows.
Each fix below is now part of the specification. Table 3 lists the findings, and the release
record gives the figures of the runs that cover them.

.. list-table:: Table 3. Findings on the release 1.2 plan
   :header-rows: 1
   :widths: 7 33 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R3-1
     - The die height was rounded to 10.8 um and the width separately to 8.64 um, so W = 1.4 H held
       only when H was a multiple of 43.2 um. A tile 10% smaller gives H = 324 um and W = 457.92 um,
       a ratio of 1.413.
     - high
     - W is exactly 1.4 H. With H on the 10.8 um step the notch floor stays on 2.16 um and the notch
       wall on the 0.054 um site grid (section 10.4).
     - the target check of every placed and routed top: ratio 1.4 and notch W/4 x H/5, to 1 nm
   * - R3-2
     - The tile and spine port shares add up to the period less the uncertainty and leave nothing
       for the clock paths' derated difference. At T = 474 ps a spine-to-tile path that fills both
       shares misses flat setup by about 62 ps.
     - high
     - The spine's 778 ps hold the derated clock difference, about a tenth of T, beside its wires,
       and flat timing checks the sum. A shorter T is the plan's own remedy (sections 9.3 and 11.2).
     - flat timing of the top with its tiles in every mode at SS and FF
   * - R3-3
     - The SRAM budgets of 748 and 878 ps take the SRAM and its registers as clocked together. A
       register under another branch of a 260 to 352 ps tree loses 26 to 35 ps to the derates, and
       the late derate adds 4.5 ps to the clock-to-QN, so a path built to the budget ends near 29 ps
       of slack against 55 ps.
     - high
     - The budget text now counts the derated difference. SRAMs hang beside their nearest leaf, so
       most of their registers part from them one stage apart (sections 9.2 and 11.3).
     - SRAM pin slack check (flat, func SS) and the sign-off timing check
   * - R3-4
     - An input port register clocked at the mean, as the plan allowed, needs the 8 ps of hold
       uncertainty and the late derate of its own clock path, 21 ps or more, from a wire of a few ps,
       so most of about 400 input bits per tile would need a hold buffer.
     - medium
     - Input port registers are clocked 15 to 25 ps before the mean, inside the 30 ps window; the
       minimum input delay stays 0 ps, as the port budgets of the specification set it (section 11.3).
     - the tile's sign-off hold and clocks checks, and the hold buffer target check
   * - R3-5
     - SRAM input hold was worked at SS only. The views are typical, so 55 ps of hold and 8 ps of
       uncertainty stand at FF, where the launching flops' clock-to-QN is about half, and about 680
       input pins a tile would need buffers.
     - medium
     - The SRAM clock's depth is chosen for hold at FF with the fewest buffers, and the advance is
       charged to the 878 ps input budget (section 11.3).
     - fast-corner hold of the sign-off timing check, SRAM pin slack check, hold buffer target check
   * - R3-6
     - The plan's two arrival bars, 466 ps for the top's mean and 474 ps for the tiles, let a tile at
       470 ps meet one and miss the other, and meeting both would put the spine 32 ps from the mean.
     - medium
     - The binding bar is the top's mean at SS, at most 466 ps. The tiles' flat figure is measured
       beside it against its own baseline (section 11.2).
     - sign-off goal on the top's mean arrival; clock measurement of the release
   * - R3-7
     - "Alternating on M4 and M6 every 0.192 um" read as one pitch puts 515 pins over 98.7 um of a
       wall that is 69.12 um high.
     - medium
     - The pitch is per layer, 258 x 0.192 = 49.5 um, and the pin script stops if the wall cannot
       hold the pins and 72 nm beyond them (section 10.3).
     - the floorplan's own stop, and the target check of the pins on the wall
   * - R3-8
     - The 54% utilization had no definition, and measured on the placed design release 1.1 read
       59.2%, which a check of the placed design against 54% would fail.
     - medium
     - Utilization is the synthesized area, flops at their scan twins' size, over the core less the
       blocked area, at the floorplan; the placed figure is reported beside it (section 10.4).
     - the floorplan's outline log and the target check, which allows the placed figure 5 points
   * - R3-9
     - The register paths between the levels left out the scan chains, whose end flops sit on port
       paths in ``shift`` and must keep to the port window there.
     - medium
     - Table 22 lists the scan chains, and their end flops keep to the same window (section 11.3).
     - the sign-off clocks check in ``shift`` and the scan shift simulation of both final netlists
   * - R3-10
     - The plan gave 632 ps for 215 + 70 + 352 ps, called 61.1 mW four times 21 mW, a pin pitch of
       0.38 um for 0.389 um, and left the edge clearance of the outline steps without a value.
     - low
     - The text now gives the measured figures of run R016 and the 2.16 um core margin.
     - none; text

4 Review of the 1 GHz grade
===========================

The 1 GHz grade's plan and its limits (Specification, section 9.7) were read once, before the limits
were filed, by a reviewer who had no part in them and read only the requirements, the plan and the
limits. The grade changes no RTL and no pipeline stage, so the plan needed no further review as an
architecture change. The four findings are those of the design review's section on the speed grade,
DR-12 to DR-15, and each fix is part of the specification and the grade's limits. Table 4 lists
them with the check that covers each.

.. list-table:: Table 4. Findings on the 1 GHz grade's plan
   :header-rows: 1
   :widths: 7 33 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-12
     - The plan let the tile's cell area grow 6%. At H = 334.8 um the tile cannot take one more
       1.08 um step (the north tile would reach 267.84 um against 265.68 um under the notch), and a
       28 um spine leaves at most 218.16 um of width, so at 54% the synthesized area can grow only
       to about 10,620 um2. At 6% the outline would narrow the spine to 23.8 um or pick the 345.6 um
       die.
     - high
     - The tile is bounded at 218.16 x 119.88 um and the synthesized area (scan twins) at about
       10,600 um2, and the placed area may rise at most 5% (section 9.7).
     - the grade's tile outline goals and the top's die goal in both 1 GHz sign-off runs; the
       outline log of each layout (10,169.4 um2, tile 211.68 x 119.88 um in R021)
   * - DR-13
     - A goal on the tile's area alone passes the release 1.1 tile of 214.704 x 123.12 um, whose
       height forces the 345.6 um die, and a 220.32 x 119.88 um tile that leaves a 23.8 um spine.
     - high
     - The 1 GHz tile limits bound the die height (119.89 um), width (218.17 um) and area
       (26,153.1 um2).
     - the tile's 1 GHz sign-off run, goals
   * - DR-14
     - A budget of 767 ps into an SRAM pin takes the 90 ps clock-to-QN before derate and no SRAM
       clock lead. At late derate the clock-to-QN is 94.5 ps, and the SRAMs are clocked about 66 ps
       early to meet hold on their read data at FF, so a path sized to 767 ps misses by about
       70 ps.
     - high
     - The budget is 762 ps less each SRAM's lead, about 696 ps, with the lead set from hold at FF
       first (Table 18b).
     - the SRAM pin slack check at 1 GHz in ``func`` at SS (106.6 ps at the worst pin in R020)
   * - DR-15
     - The clock alone raises the tile's power outside the SRAMs from 17.07 to 18.96 mW. A 15% cap
       (19.63 mW) leaves 0.66 mW, while 6% more cells with their clock load cost about 1.1 to
       1.5 mW.
     - medium
     - Both caps come from one assumption: placed area at most 5% and power at most 18% above
       release 1.2's (1.111 x about 1.06).
     - the target check on the 1 GHz sign-off runs' power and the placed cell area goal
