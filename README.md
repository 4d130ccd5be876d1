# Maragheh-NS

Maragheh-NS is the multi-hop neighbor sampler of a GNN training accelerator, built in ASAP7. The top
level `maragheh_ns` holds a spine and four copies of one hardened sampler tile, `ns_tile`. The spine
deals seed nodes from a 64-bit AXI4-Stream to the tiles. Each tile reads row pointers and neighbor
lists over its own AXI4 read port, picks up to 16 distinct neighbors per node with Floyd's algorithm,
deduplicates every mini-batch in a hash scratchpad and returns 64-bit sample records, which the spine
packs eight to a 512-bit beat. Configuration, status and the memory BIST of all 40 SRAMs are reached
over APB, and the flops are stitched into 121 scan chains. Release 1.2 (commit cbf6fc5, run R018)
is the current release and runs at 900 MHz. Release 1.3 adds a 1 GHz speed grade in the same die and
with the same pins: each level is laid out once, against the 1 GHz constraints, and the
configurations of both grades sign off the same databases. Its release run has not been made yet;
the figures below for the 1 GHz layout come from the whole trial sign-off R026.

<img src="doc/images/maragheh_ns_final.png" width="360" alt="Routed top level of release 1.2 (R018)">

## Targets and results

The table gives the targets of the requirements and of release 1.3 against the figures of each
grade. The 900 MHz figures are release 1.2's (run R018, commit cbf6fc5). The 1 GHz figures are
those of the 1 GHz layouts (commit 7eb8165, unchanged at 5af67d6) in the trial sign-off R024 and
R026, which was not a release run; the same layouts at 900 MHz gave tile setup +38.9 ps and
+127.7 ps at the top. Figures that rest on the SRAMs' typical-only views or abstract power are
estimates.

| target | required | 900 MHz, release 1.2 (R018) | 1 GHz layout (R026) |
|---|---|---|---|
| setup at SS, every mode | not negative | +39.1 ps tile, +72.4 ps top, +46.5 ps flat | +5.6 ps tile, +16.7 ps top, +1.4 ps flat |
| hold at FF, every mode | not negative | +10.1 ps tile, +9.0 ps top, +3.6 ps flat | +9.9 ps tile, +9.8 ps top, +8.8 ps flat |
| setup slack at every SRAM pin, func SS | at least 55 ps | 102.7 ps | 126.2 ps |
| samples per 1,000 cycles, seeds 1 to 3 | at least 5,000, and at 1 GHz at most 2.5% below release 1.2 | 5,390, 5,356, 5,404 | 5,390, 5,356, 5,404 (samples per second +11.1%) |
| memory BIST | at most 50,000 cycles, a bit per SRAM | 5,129 cycles | 5,129 cycles, each SRAM at its own bit |
| scan chains | at most 700 flops, equal in every tile | 28 of 591 or 592 a tile | 28 of 591 or 592 a tile |
| SLVT cells | at most 25% | 2.2% of the die | 5.4% tile, 8.9% top, 5.8% of the die |
| static IR drop, worse rail | 1% tile, 2% top | 0.697%, 1.495% | 0.777%, 1.667% |
| clock slew at clock pins, TT | at most 60 ps | 37.4 ps tile, 36.4 ps top | 36.2 ps tile, 34.4 ps top |
| die, tile | 468.72 x 334.8 um; tile at most 218.16 x 119.88 um | 468.72 x 334.8, tile 210.384 x 119.88 | 468.72 x 334.8, tile 211.68 x 119.88, spine 41.04 um |
| sample stream pins | on the notch wall | 0 nm, all 515 | 0 nm, all 515 |
| power outside the SRAMs, TT | at most 20.14 mW a tile, 95.32 mW the die at 1 GHz | 17.07 mW, 80.78 mW | 18.63 mW, 88.66 mW |
| tile placed cell area | at most 11,411 um2 | 10,868 um2 | 10,859 um2 |
| hold buffers, tile and top | at most 1,286 and 2,102 | 1,169 and 1,911 | 1,118 and 1,875 |
| global-route overflow | none at either level | tile 0, top 1 track | tile 0, top 1 track (missed) |
| top mean clock arrival, SS | at most 413.8 ps | 413.8 ps | 403.0 ps |
| port skew, tile and top | at most 12.4 and 14.8 ps | 12.4 and 14.8 ps | 16.8 ps (missed) and 7.8 ps |
| DRC | no error beyond a stock block's | tile 0; top the two 'tool:' rules | tile 0; top the two 'tool:' rules |
| coverage, lines and branches | 90% | 99.87% and 99.83% tile, 99.70% and 99.35% top | 99.87% and 99.83% tile, 99.70% and 99.35% top |
| mutants killed, all and control | 85% and 70% | 96.7% and 100% tile, 90.0% and 95.0% top | 96.7% and 100% tile, 90.0% and 95.0% top |

The targets of release 1.3 that are missed on these layouts, each after three attempts, are the
tile's port skew (16.8 ps against 12.4 ps; its limit is 55.5 ps) and the top's global-route overflow
(one track over the 10% reserve on one gcell edge). The pending list gives their attempts and what
limits them.

## Sign-off

Release 1.2 is not signed off. Its release run R018 gave `ns_tile` SIGNOFF OPEN on two goals of
release 1.2 that the configurations no longer carry, and `maragheh_ns` SIGNOFF OPEN on the two
'tool:' drc rows and levels (Maragheh-NS Release Notes, section 3).

Release 1.3 is not released and not signed off. The trial R024/R026 on the 1 GHz layouts gave:

| configuration | verdict (trial) | open |
|---|---|---|
| `ns_tile` (900 MHz) | SIGNOFF PASS, 28 passed | |
| `ns_tile_1g` | SIGNOFF OPEN, 27 passed | goals: port skew 16.8 ps (pending) |
| `maragheh_ns` (900 MHz) | SIGNOFF OPEN, 28 passed | drc: M4.W.3 and M4.S.2, 'tool:' rows |
| `maragheh_ns_1g` | SIGNOFF OPEN, 27 passed | drc: the same 'tool:' rows; levels: the tile's OPEN run |

The own checks at both grades gave: scan shift through all 28 chains of each level, the four-state
reset simulations, BIST and workload on both final netlists, flat timing of the tile and the top,
SRAM pin slack and clock slew at both grades, and the top's SRAM DRC markers all passed;
check-targets failed at both grades on the top's one track of global-route overflow alone (pending). `make handoff`, `make drc-wall` and `signoff run --release` were
not run on these layouts.

## Pending rows

`tb/pending` lists what the checks may leave open, each with its reason:

| row | reason |
|---|---|
| `maragheh_ns:drc:rule/M4.W.3`, `M4.S.2`, and the same for `maragheh_ns_1g` | tool: the SRAMs inside the tile are not drawn at the top, so strap pads on SRAM bars are judged alone; `make check-sram-drc` stands in |
| `ns_tile_1g:goals:port_skew_ns` | the 1 GHz tile's port registers 16.8 ps from the mean against 12.4 ps, after three attempts |
| `targets:global-route-overflow-top` | one track over the reserve where the spine's wires turn, after three attempts |
| `bench:reset-release-on-clock-edge` | the reset release can fall on a clock edge, which simulators may order differently |
| `bench:mutant-seed-node-high-bits` | top mutant 15 survives; the bench's graph has no node id above bit 15 |
| `bench:mutant-dedup-flag-entry` | top control mutant 99 (dedup flag entry 233) survives |
| `bench:mutant-dedup-s1-index-bit` | tile mutant 22 (`u_dedup.s1_q[54]`) survives |
| `bench:mutant-held-leader-bit2` | top mutant 28 survives; harmless by k-induction with fanouts of 16 or below, undecided by the equivalence checker |
| `bench:mutant-bypass-scan-mode` | top mutant 23 survives; the equivalence checker proved the mutated reset synchronizer equal to the RTL |

The bench is locked, so no surviving mutant can get a new case. `make prove-mutants` reruns the two
proofs.

## Open items

- The tiles' registers sit after the spine's mean at SS, the south tiles by 18 to 23 ps and the
  north tiles by 5 to 7 ps (R026, flat). The tree finish balances the trunks on
  placement-estimated wires, which read the north tiles' 212 um trunks about 19 ps slower than the
  routed ones and the south tiles' 91 um trunks about 6 ps slower. Timing passes at both grades
  and flat, but flat timing at 1 GHz counts the top's pin budgets from a mean that the tiles hold
  13 ps after the spine's, and its worst path, `mem1_rdata[236]` into the spine's R register,
  keeps only +1.4 ps. The offset is not yet removed at this cause.
- The top's 900 MHz power and IR drop of R024 left out the tiles, because its levels check read the
  1 GHz tile run; R026 repeated the run with the tile run named.
- The DRC draws of `make drc-wall` (seeds 2, 5 and 14) were chosen on release 1.2's layout. The
  draw follows the layout a little, so the release run must show that they cover the new one.

## Releases

Maragheh-NS Release Notes (`doc/release_notes.rst`) give each release's commit, run, verdicts,
figures and open items. Releases 1.0, 1.1 and 1.2 build from their own commits (8bc80e9, 9ee2ea9 and
cbf6fc5) with the lock of their time, which is the current lock without the two 1 GHz limits files.
Main need not build them.

## Use

The test command, which CI runs through `.ci/run` on a clean checkout, is

    make ci

It runs the lint, the bench and coverage at both levels, the top's mutation check, both levels
through placement, the placed tile's equivalence, `signoff run --early` for all four configurations,
the check that the 1 GHz constraints differ from the 900 MHz ones only in the period, and the
floorplan check, three parts at a time, with logs in `build/ci`. On a clean clone of 5af67d6 with an
empty HOME it passed in 25 min 6 s, beside two sign-off runs on the same machine; the top's mutation
check (1,505 s) sets the time. Other targets:

| target | result |
|---|---|
| `make signoff` | both levels to GDS and the top's views, the sign-off of `ns_tile`, `ns_tile_1g`, `maragheh_ns` and `maragheh_ns_1g` in turn (`--record`), then the own checks at both grades, with a summary in `build/signoff/summary.txt` |
| `make handoff` | the hand-off views of both levels in `build/handoff`, with stand-alone constraints of both grades |
| `make drc-wall` | after `make signoff`, the top's drc on three more draws, failing unless every notch wall window with a sample pin was checked |
| `make measure` | after `make signoff`, cells and area by class, power by group (the 1 GHz runs; `MEASURE_GRADE=` for 900 MHz) and clock arrival by register group |
| `make check-targets`, `make check-sram-drc` | the targets that sign-off does not measure, at both grades, and the top's 'tool:' markers on the SRAMs |
| `make gates`, `make gates-bist` | scan shift and reset simulation, then BIST and workload, on both final netlists |
| `make sta-tile`, `make sta-top` | flat timing, SRAM pin slack and clock slew at both grades |
| `make prove-mutants` | the proofs of the two surviving top mutants |
| `make check-grades` | the 1 GHz constraints against their 900 MHz sources (`scripts/grade_sdc.py`, which writes them) |
| `make lint`, `make bench`, `make coverage`, `make mutants` | the CI parts one at a time |
| `make synth`, `make place`, `make tile-final`, `make top-final` | the flow by stage |

`build/` holds every result and is never committed. The project needs the sign-off command
`signoff` (1.6d), which judges each level against the locked limits in `signoff/`, and Verilator,
OpenSTA, OpenROAD, Yosys, SymbiYosys, KLayout and Python 3.11 as installed on the build machine.
The tools for synthesis, the router, the simulator and the equivalence checker, their versions and
the step that each one runs are given in Maragheh-NS tools (`tools/README.rst`).
