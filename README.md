# Maragheh-NS

Maragheh-NS is the multi-hop neighbor sampler of a GNN training accelerator, built in ASAP7. The top
level `maragheh_ns` holds a spine and four copies of one hardened sampler tile, `ns_tile`. The spine
deals seed nodes from a 64-bit AXI4-Stream to the tiles. Each tile reads row pointers and neighbor
lists over its own AXI4 read port, picks up to 16 distinct neighbors per node with Floyd's algorithm,
deduplicates every mini-batch in a hash scratchpad and returns 64-bit sample records, which the spine
packs eight to a 512-bit beat. Configuration, status and the memory BIST of all 40 SRAMs are reached
over APB, and the flops are stitched into 121 scan chains. Release 1.3 (commit 5687e31, run R028)
is the current release. The main line holds release 1.3 with three repairs and a repaired top clock
tree: STATUS no longer shows BIST_RUNNING beside the previous test's BIST_DONE, the SRAMs' setup and
hold checks are derated to 55 ps, clock slew is held to 55 ps at every pin of both trees at every
corner, and the top's mean clock arrival and port skew meet release 1.3's goals. Both levels of the
main line were built from an empty `build/` and went through `make signoff` in run R034 (commit
ca3765e): the 900 MHz tile is signed off, and the other three configurations are open on pending
rows alone.

<img src="doc/images/maragheh_ns_final.png" width="360" alt="Routed top level of run R034">

## Targets and results

The table gives the targets of the requirements and of release 1.3 against the figures of run R034
(`make signoff` on a clean clone of commit ca3765e with an empty `build/`), at each grade on the same
layouts. Figures that rest on the SRAMs' typical-only views or abstract power are estimates. The
figures of releases 1.2 and 1.3 are in the release notes.

| target | required | 900 MHz (R034) | 1 GHz (R034) |
|---|---|---|---|
| setup at SS, every mode | not negative | +37.4 ps tile, +135.3 ps top, +134.8 ps flat | +4.1 ps tile, +24.3 ps top, +23.8 ps flat |
| hold at FF, every mode | not negative | +10.0 ps tile, +13.1 ps top, +10.0 ps flat | the same (the clock period does not enter hold) |
| SRAM setup and hold checks | 55 ps each, derated, at every corner | met at every SRAM pin, in sign-off and flat timing | the same |
| setup slack at every SRAM pin, func SS | at least 55 ps | 224.5 ps | 113.5 ps |
| samples per 1,000 cycles, seeds 1 to 3 | at least 5,000, and at 1 GHz at most 2.5% below release 1.2 | 5,390, 5,356, 5,404 | 5,390, 5,356, 5,404 (samples per second +11.1%) |
| memory BIST | at most 50,000 cycles, a bit per SRAM | 5,129 cycles, each SRAM at its own bit | the same |
| scan chains | at most 700 flops, equal in every tile | 28 of 591 or 592 a tile | the same |
| SLVT cells | at most 25% | 4.5% tile, 8.8% top, 5.0% of the die | the same |
| static IR drop, worse rail | 1% tile, 2% top | 0.700%, 1.507% | 0.777%, 1.669% |
| clock slew at every pin of both trees, SS, TT and FF, every mode | at most 55 ps | worst 53.7 ps, in the tile (an SRAM clock driver at SS); 0 pins over | the same |
| die, tile | 468.72 x 334.8 um; tile at most 218.16 x 119.88 um | 468.72 x 334.8, tile 211.68 x 119.88, spine 41.04 um | the same |
| sample stream pins | on the notch wall | 0 nm, all 515 | the same |
| power outside the SRAMs, TT | at 1 GHz at most 20.14 mW a tile, 95.32 mW the die | 17.09 mW, 81.57 mW | 18.73 mW, 89.59 mW |
| tile placed cell area | at most 11,411 um2 | 10,873 um2 | the same |
| tile utilization | 54% | outline derived at 54% from 10,170.5 um2 of synthesized cells (the specification's definition); 60.0% placed, as sign-off reads it | the same |
| channels between tiles | at most 10 um | 1.08 um | the same |
| cells, tile and spine | estimates 26,000 and 14,000; locked tile ceiling 52,000 | 53,935 a tile and 15,555 in the spine (missed: both over the estimates, and the tile over the ceiling, which it passes only on sign-off's 1.5 margin) | the same |
| hold buffers, tile and top | at most 1,286 and 2,102 | 1,161 and 1,865 | the same |
| global-route overflow | none at either level | tile 0, top 1 track (missed) | the same |
| top mean clock arrival, SS | at most 413.8 ps | 405.8 ps | the same |
| port skew, tile and top | at most 12.4 and 14.8 ps | 17.4 ps (missed) and 10.9 ps | the same |
| DRC | no error beyond a stock block's | tile 0; top: the two 'tool:' rules alone, 578 and 16 markers in the default draw, all on SRAMs (`make check-sram-drc`) | the same |
| coverage, lines and branches | 90% | 99.87% and 99.83% tile, 99.70% and 99.35% top | the same |
| mutants killed, all and control | 85% and 70% | 96.7% and 100% tile, 90.0% and 95.0% top | the same |

Two targets of release 1.3 are missed in R034, each after three attempts: the tile's port skew
(17.4 ps against 12.4 ps; its limit is 55.5 ps) and the top's global-route overflow (1 track over the
10% reserve on 1 gcell edge above `u_tile3`'s north-west corner). The pending list gives each miss
with its cause.

## Sign-off

`make signoff` in R034 (a clean clone of commit ca3765e with an empty `build/`, 2 h 53 min) gave:

| configuration | verdict | open items |
|---|---|---|
| `ns_tile` | SIGNOFF PASS, 28 passed | none |
| `ns_tile_1g` | SIGNOFF OPEN, 27 passed | goals: port skew 17.4 ps against 12.4 ps (pending) |
| `maragheh_ns` | SIGNOFF OPEN, 28 passed | drc: the two 'tool:' rows, 578 and 16 markers (pending) |
| `maragheh_ns_1g` | SIGNOFF OPEN, 27 passed | drc as above; levels, which reads `ns_tile_1g`'s OPEN verdict |

The 900 MHz tile is signed off; the other three configurations are not, each open only on pending
rows. lvs passed at both levels. No `--release` run was made: a release run allows no open row.

The own checks at both grades passed but check-targets, which failed on the top's 1 track of
global-route overflow alone (pending): scan shift through all 28 chains of the tile and all 121 of
the top, the four-state reset simulations, BIST and the workload at seeds 1 to 3 on both final
netlists, flat timing of the tile and the top in every mode at SS and FF, SRAM pin slack, clock slew
at every pin of both trees in every mode at SS, TT and FF, and the top's SRAM DRC markers (`make
check-sram-drc`, which stands in for the 'tool:' rows). In the same clone after it, `make handoff` passed (all 36
stand-alone constraint files gave their sign-off runs' worst setup and hold slack to 0.001 ps) and
`make drc-wall` passed (the six notch wall windows with sample pins each checked by some draw; every
draw open only on the two 'tool:' rules). The run record is Run R034
(`runs/r034_signoff.rst`).

## Pending rows

`tb/pending` lists what the checks may leave open, each with its reason:

| row | reason |
|---|---|
| `maragheh_ns:drc:rule/M4.W.3`, `M4.S.2`, and the same for `maragheh_ns_1g` | tool: the SRAMs inside the tile are not drawn at the top, so strap pads on SRAM bars are judged alone (745 and 16 markers in R028, 578 and 16 in R031 and R034); `make check-sram-drc` stands in |
| `ns_tile_1g:goals:port_skew_ns` | the tile's port registers 17.4 ps from the mean against 12.4 ps, after three attempts |
| `targets:global-route-overflow-top` | 1 track over the reserve where the spine's wires turn (2 in R028), after three attempts |
| `bench:reset-release-on-clock-edge` | the reset release can fall on a clock edge, which simulators may order differently |
| `bench:mutant-seed-node-high-bits` | top mutant 15 survives; the bench's graph has no node id above bit 15 |
| `bench:mutant-dedup-flag-entry` | top control mutant 99 (dedup flag entry 233) survives |
| `bench:mutant-dedup-s1-index-bit` | tile mutant 22 (`u_dedup.s1_q[54]`) survives |
| `bench:mutant-held-leader-bit2` | top mutant 28 survives; harmless by k-induction with fanouts of 16 or below, undecided by the equivalence checker |
| `bench:mutant-bypass-scan-mode` | top mutant 23 survives; the equivalence checker proved the mutated reset synchronizer equal to the RTL |

The bench is locked, so no surviving mutant can get a new case. `make prove-mutants` reruns the two
proofs.

## Releases

Maragheh-NS Release Notes (`doc/release_notes.rst`) give each release's commit, run, verdicts,
figures and open items. Releases 1.0, 1.1 and 1.2 build from their own commits (8bc80e9, 9ee2ea9 and
cbf6fc5) with the lock of their time, which is the current lock without the two 1 GHz limits files.
Main need not build them. Scripts of earlier ECOs that the current layouts do not need stay in
`eco/`, outside the build and CI, each with the commit at which it runs (Maragheh-NS earlier ECOs,
`eco/README.rst`): release 1.1's ECO of the routed top runs at commit 9ee2ea9 (`make top-eco`).

## Use

The test command, which CI runs through `.ci/run` on a clean checkout, is

    make ci

It runs the lint, the bench and coverage at both levels, the top's mutation check, both levels
through placement, the placed tile's equivalence, `signoff run --early` for all four configurations,
the check that the 1 GHz constraints differ from the 900 MHz ones only in the period, and the
floorplan check, three parts at a time, with logs in `build/ci`. CI's own run at the stop of commit
ca3765e, on a clean checkout with an empty HOME, passed in 1,079 s (18 min). Other targets:

| target | result |
|---|---|
| `make signoff` | both levels to GDS and the top's views, the sign-off of `ns_tile`, `ns_tile_1g`, `maragheh_ns` and `maragheh_ns_1g` one at a time (`--record`), and the own checks at both grades beside the runs whose parasitics they do not read; a summary with each step's time in `build/signoff/summary.txt`, logs in `build/signoff/logs` |
| `make handoff` | the hand-off views of both levels in `build/handoff`, with stand-alone constraints of both grades |
| `make drc-wall` | after `make signoff`, the top's drc on three more draws side by side (about an hour), failing unless every notch wall window with a sample pin was checked; run it with nothing heavier than the hand-off beside it, since a release run beside it ran out of memory in R028 |
| `make measure` | after `make signoff`, cells and area by class, power by group (the 1 GHz runs; `MEASURE_GRADE=` for 900 MHz) and clock arrival by register group |
| `make check-targets`, `make check-sram-drc` | the targets that sign-off does not measure, at both grades, and the top's 'tool:' markers on the SRAMs |
| `make gates`, `make gates-bist` | scan shift and reset simulation, then BIST and workload, on both final netlists |
| `make sta-tile`, `make sta-top` | flat timing, SRAM pin slack and clock slew (every pin of both trees, 55 ps, at SS, TT and FF) at both grades |
| `make prove-mutants` | the proofs of the two surviving top mutants |
| `make check-grades` | the 1 GHz constraints against their 900 MHz sources (`scripts/grade_sdc.py`, which writes them) |
| `make lint`, `make bench`, `make coverage`, `make mutants` | the CI parts one at a time |
| `make synth`, `make place`, `make tile-final`, `make top-final` | the flow by stage |

`build/` holds every result and is never committed. The project needs the sign-off command
`signoff` (1.6d), which judges each level against the locked limits in `signoff/`, and Verilator,
OpenSTA, OpenROAD, Yosys, SymbiYosys, KLayout and Python 3.11 as installed on the build machine.
The tools for synthesis, the router, the simulator and the equivalence checker, their versions and
the step that each one runs are given in Maragheh-NS tools (`tools/README.rst`).
