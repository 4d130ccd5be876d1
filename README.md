# Maragheh-NS

Maragheh-NS is the multi-hop neighbor sampler of a GNN training accelerator, built in ASAP7 for a
900 MHz core clock. Four copies of one hardened sampler tile, `ns_tile`, sit on a central spine in the
top level `maragheh_ns`. The spine deals seed nodes from a 64-bit AXI4-Stream to the tiles, and each
tile reads row pointers and neighbor lists over its own AXI4 read port, picks up to 16 distinct
neighbors per node with Floyd's algorithm, deduplicates every mini-batch in a hash scratchpad and
returns 64-bit sample records, which the spine packs eight to a 512-bit beat. Configuration, status and
the memory BIST of all 40 SRAMs are reached over APB.

![Placed top level](doc/images/maragheh_ns_place.png)

## Targets and measured figures

The table gives each target of the requirements against the figure measured on this design, with
the run that measured it (records in `runs/`) and its commit. Nothing is signed off yet: the design
has been placed; the tile alone has had a first routing pass. The sign-off command has judged the
lock, design, bench, mutation and early checks at both levels, and slack, electrical and clocks on
the routed tile.

| target | required | measured | run, commit |
|---|---|---|---|
| sampled neighbors per 1,000 cycles (bench workload) | at least 5,000 | 5,493 | R007, 69432c3 |
| throughput model, samples per cycle per tile | at least 1.4 before the RTL | 1.44 to 1.47 at LANES = 3 | R005, a35b0b3 |
| cells per tile (estimate) | about 26,000 (ceiling 52,000) | 67,778 at the first synthesis (LANES = 4); 57,867 with LANES = 3 and clock gates | R001, 5c93427; R010, 6b2ec9e |
| cells in the spine (estimate) | about 14,000 | 21,763 at the first synthesis; 15,486 now | R002, daa847d; R010, 6b2ec9e |
| placed WNS at SS, func, tile | no worse than -55 ps | 0.0 ps (worst path +52.0 ps) | R010, 6b2ec9e |
| placed WNS at SS, func, top | no worse than -55 ps | -4.7 ps | R010, 6b2ec9e |
| tile utilization | 54% | 55.2% | R010, 6b2ec9e |
| memory BIST length | at most 50,000 cycles | 5,129 cycles | R007, 69432c3 |
| scan chain length | at most 700 flops, identical in every tile | 28 chains of 591 or 592 flops per tile | R010, 6b2ec9e |
| SLVT share | at most 25% of cells | 5.0% of the placed tile | R010, 6b2ec9e |
| channels between tiles | at most 10 um | 6.48 um | R010, 6b2ec9e |
| routed tile (first pass) | no DRC or antenna violation; slack at every corner | 0 violations; setup +39.2 ps at SS, hold +8.5 ps at FF (sign-off command, func) | R009, 9cd6ca2 |
| setup slack at SRAM pins, IR drop, flat timing | see the requirements | not measured: needs the routed top | |

## What is open

- Nothing is signed off. The top stops at placement. The tile has been routed once (R009), but the
  top's routing, the GDS merge and every layout and deck check of the sign-off command are still to
  come. `signoff/pending` lists each open item with its reason.
- The tile is more than twice its planned size (57,867 cells against about 26,000) and the spine
  about 10% over (15,486 against 14,000), because most of the tile's storage is in flops
  (records R001, R002, R006). The tile still lies within the locked ceiling's size margin.
- The first plan of eight scan chains per tile cannot hold the tile's 16,569 flops at 700 a chain;
  the design uses 28 chains per tile, 8 clk and 1 pclk chains in the spine and 121 scan ports.
- The bench's workload figure is 5,493 against 5,000: the AR channel is 84% busy, so there is little
  margin left on the memory port (R007).
- The input port `mem_arready` reaches a clock gate's enable, and that gate is clocked about 90 ps
  ahead of the registers that the port budget counts from; some placements missed there by up to
  20 ps (R009). Registering that input in the RTL would remove the risk.
- The equivalence of the placed tile with the RTL takes unknown values of the RTL as free, so its
  pass claims less than a strict one.
- The scan shift simulation, the four-state reset simulation, flat timing and the project's own
  checks of the requirements' targets are not written yet.

## Tools

The project needs the sign-off command `signoff` (version 1.6d was used), which judges every level
against the locked limits in `signoff/`. Synthesis, the router, the simulator and the equivalence
checker are named, with their versions and the step each one runs, in `tools/README.rst`; everything
else in the repository speaks of those steps only. The open tools used beside them are Verilator,
OpenROAD (pictures), Yosys and KLayout, all as installed on the build machine, and Python 3.11 with its
standard library.

## Use

The test command, which CI runs through `.ci/run` on a clean checkout, is

    make ci

It runs the bench at both levels (`signoff run ... --only lock,design,bench`), the mutation check of
the top (`--only mutants`, about ten minutes), the flow of `ns_tile`
through global placement with its constraint and supply checks, the equivalence of that netlist with
the RTL, `signoff run --early` at both levels and the check of the placed design against the
floorplan and scan targets. Other targets:

| target | what it does |
|---|---|
| `make lint` | Verilator lint of the whole RTL |
| `make model`, `make cases`, `make throughput` | reference model self-check, directed cases, tile throughput model |
| `make bench` | the testbench through the sign-off command at both levels |
| `make mutants` | the sign-off command's mutation check of the top |
| `make synth` | synthesis of the tile and of the spine |
| `make place` | floorplan and placement of the tile, its views, then the top |
| `make early` | `signoff run --early` on both placed levels |
| `make signoff` | every sign-off check at both levels |

`build/` holds every result and is never committed.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/macros/` holds the behavioural models of the five SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model, the bench graph and the throughput model |
| `tests/cases/` | directed cases made by `model/make_cases.py` |
| `constraints/` | one SDC per level and mode |
| `flow/` | floorplan, pins, power grid, scan and placement scripts, and each level's flow settings |
| `tools/` | the tool-specific make include, synthesis script and notes |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, pictures |
| `runs/` | table of runs and a record of each run that decided something |
