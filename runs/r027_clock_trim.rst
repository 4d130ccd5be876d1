.. ---------------------------------------------------------------------------
.. r027_clock_trim.rst: tile delay buffers sized to the spine's mean
.. ---------------------------------------------------------------------------

=====================================================
R027 tile delay buffers sized to the spine's mean
=====================================================

The trial sign-off of the 1 GHz layouts (R024 and R026) found every tile's registers after the
spine's mean clock arrival in flat timing at SS: the south tiles by 18 to 23 ps, the north tiles by
5 to 7 ps. The top's port budgets count from the flat mean, so the offset took about 13 ps from
the memory read-data paths into the spine, and the worst flat path at 1 GHz kept +1.4 ps.

1 Cause
=======

The tree finish (``flow/maragheh_ns/cts_finish.tcl``) delays each tile's clock pin with whole
BUFx4 buffers while its registers are more than half a step ahead of the spine's mean. A step is
about 31 ps at SS. The log of R024's tree stage shows the south tiles, after two steps, 10.5 and
10.3 ps after the spine's mean of 404.5 ps, and the north tiles, with no step, 4.4 and 4.1 ps
after it. Routing added about 8 to 12 ps to the south tiles' lag and 1 to 3 ps to the north
tiles', which is the placement estimate of the trunks and the spine's tree against the routed
wires.

2 Change
========

Commit bbab5b0: each delay buffer at a tile's pin is tried in every size of
``TILE_CLOCK_TRIM_CELLS`` (BUFx2, BUFx3 and BUFx5 in RVT; BUFx2, BUFx4 and BUFx6f in LVT) as
well as BUFx4. The size that brings the tile's registers nearest the spine's mean is kept. Where
none brings them nearer than they were without the buffer, it is taken out again.

3 Run
=====

A scratch clone of commit e0facce with the change applied, the tile's layout of R026 (its flow is
unchanged, so make rebuilt nothing of it), and the top laid out again from its floorplan in
4 minutes at 8 threads. The timing was read with ``signoff run signoff/maragheh_ns_1g.toml --only
timing`` and the project's flat session (``flat_timing.tcl``, func at SS, 1 GHz); the clock
arrivals with ``make measure``'s ``clock_top_SS`` session, which reads the same parasitics; R026's
are those of R024's layout read the same way (the 900 MHz measure, whose clock arrivals do not
depend on the period).

.. table:: Table 1. Tile clock alignment, R026 against R027

   ===============================================  ======================  =======================
   Figure                                           R026 (commit 5af67d6)   R027 (bbab5b0's change)
   ===============================================  ======================  =======================
   south tiles after the spine's mean, at the tree  10.5, 10.3 ps           -1.3, -1.5 ps
   north tiles after the spine's mean, at the tree  4.4, 4.1 ps             4.4, 4.1 ps
   south tile delay buffers                         BUFx4, BUFx4            BUFx4 and BUFx2 (LVT)
   spine mean, flat, SS                             403.0 ps                402.5 ps
   all tiles' registers, flat, SS: mean / spread    416.4 / 55.9 ps         408.4 / 46.7 ps
   tiles' register means, flat, SS, south           426, 421 ps             413.0, 408.7 ps
   tiles' register means, flat, SS, north           410, 408 ps             407.8, 404.2 ps
   top setup SS / hold FF at 1 GHz (sign-off)       +16.7 / +9.8 ps         +13.8 / +16.4 ps
   flat setup func SS at 1 GHz                      +1.4 ps                 +6.9 ps
   ===============================================  ======================  =======================

The worst flat path at 1 GHz is again a memory read-data path into the spine's register
(``mem1_rdata[149]`` into ``r_data_q[408]``). The top's own setup lost 2.9 ps on the tile
record paths, whose launch moved relative to the spine, and its hold gained 6.6 ps. The tiles'
remaining lag of 1.7 to 10.5 ps is the estimate's error on the routed trunks and spine tree; the
tree finish has no routed parasitics to balance with.

4 DRC draws on this layout
==========================

The three drc-wall draws (seeds 2, 5 and 14) and the default draw were started on this layout
and stopped once each had cut its 320 windows; they were not let finish, as four runs side by side
took about an hour for a third of their windows. ``scripts/drc_windows.py`` read the cut windows,
with the window count written by hand into a scratch report, and found all six wall windows that
hold sample pins in some draw (default: rows 28 and 29; seed 2: rows 30 and 31; seed 5: rows 27
to 30; seed 14: rows 31 and 32). This was a probe only; the release's ``make drc-wall`` decides.
