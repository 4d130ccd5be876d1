# Maragheh-NS

Maragheh-NS is the multi-hop neighbor sampler of a GNN training accelerator, built in ASAP7. The top
level `maragheh_ns` holds a spine and four copies of one hardened sampler tile, `ns_tile`. The spine
deals seed nodes from a 64-bit AXI4-Stream to the tiles. Each tile reads row pointers and neighbor
lists over its own AXI4 read port, picks up to 16 distinct neighbors per node with Floyd's algorithm,
deduplicates every mini-batch in a hash scratchpad and returns 64-bit sample records, which the spine
packs eight to a 512-bit beat. Configuration, status and the memory BIST of all 40 SRAMs are reached
over APB, and the flops are stitched into 121 scan chains. Release 1.2 (commit cbf6fc5, run R018)
is the current release and runs at 900 MHz. Release 1.3 adds a 1 GHz speed grade on the same die and
pins, with one layout per level that is laid out against the 1 GHz constraints and signed off by the
configurations of both grades.

<img src="doc/images/maragheh_ns_final.png" width="360" alt="Routed top level of release 1.2 (R018)">

## Targets and results

The table gives the targets of the requirements against the figures of each grade. The 900 MHz
figures are release 1.2's, from the release run R018 on commit cbf6fc5. The 1 GHz grade has not been
laid out yet. Figures that rest on the SRAMs' typical-only views or abstract power are estimates.

| target | required | 900 MHz, release 1.2 (R018, cbf6fc5) | 1 GHz, release 1.3 |
|---|---|---|---|
| core clock at SS | 1,111 ps at 900 MHz, 1,000 ps at 1 GHz | setup +39.1 ps tile, +72.4 ps top, +46.5 ps flat | not yet laid out |
| hold, every mode and corner | not negative | +10.1 ps tile, +9.0 ps top, +3.6 ps flat (FF) | not yet laid out |
| setup slack at every SRAM pin, func SS | at least 55 ps | 102.7 ps | not yet laid out |
| sampled neighbors per 1,000 cycles | at least 5,000 | 5,390, 5,356 and 5,404 at seeds 1 to 3 | not yet laid out |
| memory BIST | at most 50,000 cycles, a pass bit per SRAM | 5,129 cycles, each faulty SRAM at its own bit | not yet laid out |
| cells, tile and spine (locked ceilings) | 52,000 and 28,000 | 52,652 and 15,294 synthesized, within the size check's 1.5 margin | not yet laid out |
| scan chains | at most 700 flops, equal in every tile | 28 chains of 591 or 592 flops a tile | not yet laid out |
| tile utilization, channels between tiles | 54%, at most 10 um | 54% at sizing, 1.08 um | not yet laid out |
| SLVT cells | at most 25% | 2.2% of the die's cells | not yet laid out |
| static IR drop, worse rail | 1% tile, 2% top | 0.697% tile, 1.495% top | not yet laid out |
| clock slew at clock pins, TT | at most 60 ps | 37.4 ps tile, 36.4 ps top | not yet laid out |
| sample stream pins | on the notch wall | 0 nm, all 515 | not yet laid out |
| DRC | no error beyond a stock block's | tile 0, top the two 'tool:' rules only | not yet laid out |
| coverage, lines and branches | 90% | 99.87% and 99.83% tile, 99.70% and 99.35% top | not yet laid out |
| mutants killed, all and control | 85% and 70% | 96.7% and 100% tile, 90.0% and 95.0% top | not yet laid out |
| die | | 468.72 x 334.8 um, notch 117.18 x 66.96 um | not yet laid out |
| power outside the SRAMs, TT, bench workload | | 17.07 mW a tile, 80.78 mW the die | not yet laid out |

The tile's worst setup path at SS starts at the input `cfg_col_base[8]`, which meets its register at
the port, and at TT and FF it is `rec_ready` into a clock gate's enable in the record skid buffer
(R018). Every tile output leaves a register (`rec_valid[1]` through one AND gate), and every input but the handshake inputs `seed_valid`,
`rec_ready` and `mem_arready` meets one at the port (Maragheh-NS Specification, section 9.3).

## Sign-off

Release 1.2 is not signed off at either level. R018 gave these verdicts:

- `ns_tile`: SIGNOFF OPEN in `make signoff` and SIGNOFF FAIL with `--release`, on two goals of
  release 1.2 alone, 52,652 synthesized cells against 52,000 and 10,868 um2 of placed cells against
  10,849 um2. Both goals have since been dropped from the configurations. The other 27 checks passed.
- `maragheh_ns`: SIGNOFF OPEN, and SIGNOFF FAIL with `--release`, on drc and levels. The drc rules
  M4.W.3 and M4.S.2 are 'tool:' rows (612 and 16 markers at the tile's pads on SRAM supply bars),
  and levels reads the tile's verdict. The other 27 checks passed.
- Own checks: 11 of 12 passed. check-targets failed on one track of global-route overflow at the top.
- `make drc-wall` failed. Two of the six windows along the notch wall that hold sample pins (column
  35, rows 27 and 32) were not DRC-checked by any draw.
- `make handoff` passed.

Release 1.3 has not been run.

## Pending rows

`tb/pending` lists what the checks may leave open, each with its reason:

| row | reason |
|---|---|
| `maragheh_ns:drc:rule/M4.W.3` | tool: at the top the tile's SRAMs are not black boxes, so strap pads on SRAM bars are judged alone |
| `maragheh_ns:drc:rule/M4.S.2` | tool: for the same cause, pads at register file bar ends are judged against nearby wires |
| `maragheh_ns_1g:drc:rule/M4.W.3`, `M4.S.2` | the same two rows for the 1 GHz grade, on the same layout |
| `targets:global-route-overflow-top` | one track over the reserve on one gcell edge above tile 3, after three attempts |
| `bench:reset-release-on-clock-edge` | the reset release can fall on a clock edge, which simulators may order differently |
| `bench:mutant-seed-node-high-bits` | top mutant 15 survives because the bench's graph has no node id above bit 15 |
| `bench:mutant-dedup-flag-entry` | top control mutant 99 (dedup flag entry 233) survives |
| `bench:mutant-dedup-s1-index-bit` | tile mutant 22 (`u_dedup.s1_q[54]` in the logic of `vacant_d`) survives |
| `bench:mutant-held-leader-bit2` | top mutant 28 survives and changes no output by reasoning, with no proof run |
| `bench:mutant-bypass-scan-mode` | top mutant 23 survives and changes no output by reasoning, with no proof run |

The bench is locked, so no surviving mutant can get a new case.

## Releases

Maragheh-NS Release Notes (`doc/release_notes.rst`) give each release's commit, run, verdicts,
figures and open items. Releases 1.0, 1.1 and 1.2 build from their own commits (8bc80e9, 9ee2ea9 and
cbf6fc5) with the lock of their time, which is the current lock without the two 1 GHz limits files.
Main need not build them.

## Use

The test command, which CI runs through `.ci/run` on a clean checkout, is

    make ci

It runs the lint, the bench and coverage at both levels, the top's mutation check, both levels
through placement, the placed tile's equivalence, `signoff run --early` and the floorplan check,
three parts at a time, with logs in `build/ci`. It took 17 min 14 s in R018. Other targets:

| target | result |
|---|---|
| `make signoff` | both levels to GDS and the top's views, the 900 MHz sign-off of the tile and then of the top (`--record`), then the 12 own checks, with a summary in `build/signoff/summary.txt` |
| `make handoff` | the hand-off views of both levels in `build/handoff` |
| `make drc-wall` | after `make signoff`, the top's drc on another draw, failing unless every notch wall window with a sample pin was checked |
| `make measure` | after `make signoff`, cells and area by class, power by group and clock arrival by register group |
| `make check-targets`, `make check-sram-drc` | the targets that sign-off does not measure, and the top's 'tool:' markers on the SRAMs |
| `make gates`, `make gates-bist` | scan shift and reset simulation, then BIST and workload, on both final netlists |
| `make sta-tile`, `make sta-top` | flat timing, SRAM pin slack and clock slew |
| `make lint`, `make bench`, `make coverage`, `make mutants` | the CI parts one at a time |
| `make synth`, `make place`, `make tile-final`, `make top-final` | the flow by stage |

The 1 GHz grade is signed off with `signoff run signoff/ns_tile_1g.toml`, then `signoff run
signoff/maragheh_ns_1g.toml`, whose levels check reads the tile's run. `build/` holds every result
and is never committed.

The project needs the sign-off command `signoff` (1.6d in R018), which judges each level against the
locked limits in `signoff/`, and Verilator, OpenSTA, OpenROAD, Yosys, KLayout and Python 3.11 as
installed on the build machine. The tools for synthesis, the router, the simulator and the
equivalence checker, their versions and the step that each one runs are given in Maragheh-NS tools
(`tools/README.rst`).
