# Maragheh-NS

Maragheh-NS is the multi-hop neighbor sampler of a GNN training accelerator, built in ASAP7 for a
900 MHz core clock. Four copies of one hardened sampler tile, `ns_tile`, sit on a central spine in the
top level `maragheh_ns`. The spine deals seed nodes from a 64-bit AXI4-Stream to the tiles, and each
tile reads row pointers and neighbor lists over its own AXI4 read port, picks up to 16 distinct
neighbors per node with Floyd's algorithm, deduplicates every mini-batch in a hash scratchpad and
returns 64-bit sample records, which the spine packs eight to a 512-bit beat. Configuration, status and
the memory BIST of all 40 SRAMs are reached over APB.

Release 1.1 is commit 9ee2ea9, released by run R015 (`runs/r015_release.rst`). It is release 1.0's
design with the 515 sample stream pins moved 72 nm onto the notch wall by a metal-only ECO of the
routed top, and with a bench whose processes draw from their own random streams. The tile is signed
off (SIGNOFF PASS, also with `--release`). The top's ECO passed every check but drc, which is open on
the two 'tool:' rows of release 1.0 (M4.W.3 and M4.S.2 on the SRAM pads), so the top is not signed off
on those two rules. Timing: tile setup +31.5 ps and hold +8.5 ps, top +16.2 ps and +9.4 ps, flat
+16.8 ps and +9.4 ps. Workload: 5,390, 5,356 and 5,404 samples per 1,000 cycles at seeds 1 to 3 in
both simulators, on the RTL and on both final netlists. The ECO added, removed, resized and moved no
cell, rerouted only the 515 sample nets and left the layers that they do not use unchanged.

![Routed top level](doc/images/maragheh_ns_final.png)

## Main after release 1.1

Main holds the work toward release 1.2, which recovers power and area at both levels (runs R016 and
on). Until that release, the figures in the tables below are release 1.1's (commit 9ee2ea9, run
R015). Releases 1.0 and 1.1 build from their own commits, 8bc80e9 and 9ee2ea9, with the current lock
copied beside them: its bench is release 1.1's, which release 1.0's RTL passes with release 1.1's
workload figure (5,390 samples per 1,000 cycles at both levels), and main no longer builds either
release. Since release 1.1, main has:

- the baseline of release 1.1 by class and group (`make measure`, `runs/r016_baseline.rst`),
  and the plan of release 1.2 in the specification, with its design review;
- the sample pins on the notch wall from the floorplan, with no ECO;
- clock trees built from the register paths between the levels: LVT tree buffers, clock gates sized
  before the tree, SRAM clocks led up the tree, scan chains walked in the tree's order, and the tiles
  fed from the clock pin by trunks of their own;
- ten register groups that store a complement in the RTL, and synthesis at high effort;
- a tile height chosen by the top's own outline arithmetic, and a die of exactly 1.4:1;
- CI with its parts side by side.

The first whole sign-off of that design (R017, commit 8505cd0, `runs/r017_trial.rst`) passed every
check but three, since fixed on main (the tile's drop at one SRAM clock driver, one wire stub at the
notch wall, a 3.5 ps hold miss at the top), and the targets that it does not reach: the tile's
synthesized cells (53,694 against 52,000), its placed cell area (-4.6% against -8%), power outside
the SRAMs (-6.3% in the tile and -6.0% over the die, against -10%) and, on main's layouts, 1 track
of global-route overflow left at the top. It met the others: hold buffers 1,056 and 1,525 (at most
1,855 and 2,490), the top's mean clock arrival at SS 388 ps against 622 ps, port registers closer
to the mean, a smaller die (468.72 x 334.8 um), the sample pins on the wall with no ECO, and the
workload and BIST figures of release 1.1 on the RTL and the final netlists.

The bench is locked from this point: `tb/` is compared with the lock, and its faults and weaknesses
are listed in `tb/pending`, which is also the pending list of the sign-off runs.

## Targets and measured figures

The table gives each target of the requirements against the figure measured on this design, with
the run that measured it (records in `runs/`) and its commit. The figures come from commit 9ee2ea9:
the release run R015 is one `make signoff`, `make drc-wall`, `make handoff` and `signoff run
--release` for the tile and for the top's ECO on a clean checkout of that commit. Its final netlists
equal release 1.0's (R014), and so does every timing figure. Power and drop moved by under 0.1% with
the bench's new draws, whose activity they read. Figures that rest on the SRAMs' typical-only timing views or their abstract power are estimates.

| target | required | measured | run, commit |
|---|---|---|---|
| sampled neighbors per 1,000 cycles (bench workload) | at least 5,000 | 5,390, 5,356 and 5,404 at seeds 1 to 3, equal in Verilator and in the project's simulator, on the RTL and on both final netlists | R015, 9ee2ea9 |
| memory BIST length | at most 50,000 cycles | 5,129 cycles, RTL and final netlists | R015, 9ee2ea9 |
| BIST pass/fail per instance | each of the 40 SRAMs at its own bit | on the final netlists, each SRAM made faulty alone is reported at its own pass bit and no other (40 runs) | R015, 9ee2ea9 |
| throughput model, samples per cycle per tile | at least 1.4 before the RTL | 1.44 to 1.47 at LANES = 3 | R005, a35b0b3 |
| cells per tile (estimate, locked ceiling) | about 26,000 (ceiling 52,000) | 57,857 synthesized, 69,977 placed and routed | R015, 9ee2ea9 |
| cells in the spine (estimate, ceiling) | about 14,000 (ceiling 28,000) | 16,519 synthesized | R015, 9ee2ea9 |
| clock | 900 MHz (1.111 ns) at SS | tile setup +31.5 ps; top setup +16.2 ps; flat setup +16.8 ps (OpenSTA) | R015, 9ee2ea9 |
| hold at every corner and mode | not negative | tile +8.5 ps (FF); top +9.4 ps (FF); flat +9.4 ps (FF), +26.1 ps (SS) | R015, 9ee2ea9 |
| setup slack at every SRAM pin, func SS | at least 55 ps | 169.1 ps worst (56 pin groups, inputs and outputs) | R015, 9ee2ea9 |
| tile utilization | 54% | 54% at sizing; 58.5% of the rows routed (cells over free rows) | R010, R015 |
| channels between tiles | at most 10 um | 6.48 um in both columns | R015, 9ee2ea9 |
| scan chains | at most 700 flops, identical in every tile | 28 chains of 591 or 592 flops per tile; spine 8 of 502 and 1 of 169; all 121 shift | R015, 9ee2ea9 |
| scan_en tree | at most 64 loads a driver (own target) | 64 in the tile, 22 at the top | R015, 9ee2ea9 |
| SLVT share | at most 25% of cells | 3.6% of the tile, 1.9% of the top, 3.4% over the die | R015, 9ee2ea9 |
| static IR drop | 3% per rail, split 1% tile and 2% top | tile 0.700% VDD, 0.917% VSS; top 1.322% VDD, 1.442% VSS with the tiles' 82.29 mW each | R015, 9ee2ea9 |
| clock slew | 60 ps at clock pins, TT | 32.7 ps tile, 30.0 ps top (sign-off); flat, every clock pin in every mode at SS, TT and FF: 32.7 ps at register pins at TT, worst 58.0 ps at SS at a tile's SRAM clock buffer input | R015, 9ee2ea9 |
| routing | tiles M1 to M6, top to M7, supply on M8 and M9 | as required; 0 router markers at both levels, the top's ECO included | R015, 9ee2ea9 |
| sample stream pins | on the notch wall, where the feature-gather engine abuts | 0 nm from the wall for all 515, in the layout and in the abstract (release 1.0: 72 nm) | R015, 9ee2ea9 |
| DRC | no class of error beyond a stock block's | tile 0 (three draws in R013); top M4.W.3 and M4.S.2 on the SRAM pads only ('tool:' rows), in the default draw and in `--seed 2`, which together check every window along the notch wall that holds a sample pin | R015, 9ee2ea9 |
| coverage | 90% of lines and branches | 99.87% and 99.83% (tile); 99.70% and 99.35% (top) | R015, 9ee2ea9 |
| mutants | 85% of all, 70% of control | tile 100% and 100%; top 93.3% and 100% | R015, 9ee2ea9 |

## Sign-off state

The release run R015 ran `make signoff` once on a clean clone of commit 9ee2ea9 with the lock
beside it (record in `runs/r015_release.rst`, figures in `runs/signoff.csv`). It rebuilt both levels
of release 1.0 to GDS, applied the ECO to the top and wrote its abstract, ran the tile's whole
sign-off, then the top ECO's (`signoff/maragheh_ns_eco.toml`), then every own check:

- `ns_tile`: SIGNOFF PASS, every check passed or had nothing to judge. `signoff run --release` on
  the same checkout also gave SIGNOFF PASS.
- `maragheh_ns_eco`: SIGNOFF OPEN. Every check passed but drc, whose two rules M4.W.3 and M4.S.2 are
  on the pending list with reasons that start with 'tool:'. **The top is not signed off on those two
  rules.** Their markers lie on the V4 pads by which the tile's straps meet the SRAMs' M4 supply
  bars. The command draws the SRAMs' LEF pins under those pads in the tile's run and passes them.
  At the top, where the SRAMs sit inside the tile's GDS, it takes no black box and judges the pads
  alone (R013, tried again in R014 and R015). `make check-sram-drc` (`scripts/check_sram_drc.py`)
  stands in and passes: every marker of the two rules lies on one of the 40 SRAMs. At a release
  nothing may stay open, so the top's `signoff run --release` gives SIGNOFF FAIL on drc alone.
- Own checks: all 12 passed in the same run:
  - scan shift through the 28 chains of the tile and the 121 of the top;
  - the four-state reset simulation of both final netlists;
  - the BIST and the workload on both final netlists, with each of the 40 SRAMs made faulty in turn
    and reported at its own pass bit;
  - flat timing of the tile, and of the top with its four tiles, in func, shift and bist at SS and
    FF (OpenSTA; worst flat setup +16.8 ps, hold +9.4 ps);
  - SRAM pin slack;
  - clock-path slew at every pin in every mode at SS, TT and FF;
  - the target check of the final layouts (SLVT, utilization, channels, chains, scan_en fanout, IR
    split, every sample pin on the notch wall in the layout and in the abstract) with the BIST map;
  - the SRAM DRC marker check.

The top's checks ran on the ECO: its netlist, which equals release 1.0's, its parasitics and its
abstract. `signoff/maragheh_ns.toml` still signs off release 1.0's top.

## Release 1.1

Release 1.1 is commit 9ee2ea9. The release run R015 used that commit; the record and the documents
were committed after it. Two things changed since release 1.0:

- **Sample stream pins on the notch wall.** In release 1.0 the 515 pins stopped 72 nm short of the
  notch wall, so the feature-gather engine's wires would have had to enter the outline to reach
  them. The router models the notch as an obstruction on every layer and takes it for wide metal
  of another net, and a pin that ended on the wall gave one short and one end-of-line marker
  (1,030 in all). In the pin band the notch holds only the neighbour's wires that land on these same
  pins, so the ECO steps the notch's obstruction back from the wall by 72 nm on M4 and M6 there,
  and moves each pin 72 nm east onto the wall with its layer, size and order kept. Everywhere else
  the notch keeps every wire 72 nm from the wall as before. The router then extends each sample
  net's wire to its pin and reports no marker. The picture below shows the pins at the wall in
  both releases (`make wall-image` at commit 9ee2ea9, `scripts/wall_image.py`).
- **The bench's random streams.** Every process of the bench that draws has its own stream, seeded
  from `+seed` and its name, so the workload figure no longer depends on a simulator's process
  order. A directed dedup case was added for a mutant that the new draws let survive.

![Sample pins at the notch wall, release 1.0 and 1.1](doc/images/maragheh_ns_wall.png)

At commit 9ee2ea9 the ECO is a scripted stage on release 1.0's routed top. The RTL, scripts and settings of release
1.0 are unchanged there, so `make top-final` rebuilds release 1.0's top (`base`). `make top-eco` runs
`eco/maragheh_ns/pins_on_wall.tcl` on its `6_final` database and writes the flow variant `eco`, whose
final report and GDS the stock flow makes (`tools/README.rst`). The ECO's sign-off configuration,
`signoff/maragheh_ns_eco.toml`, includes the top's locked limits unchanged and the same modes,
macros and tile views as release 1.0 (`signoff/maragheh_ns.common.toml`). Its `[frozen]` table
starts from release 1.0's routed top and keeps ports, logic, netlist, placement, base layers, clock
tree, pin order and outline, and the metal of V7, M8, V8 and M9, which no sample net uses. Pins are
left out, because the sample pins move, and M1 to M7 with their vias, because the sample nets' wires
on them reach the moved pins. Its goals hold cells added, removed, resized and moved at 0 and nets
rerouted at 515.

Table 1 gives the ECO's figures against release 1.0 (R014 and R015).

| figure | release 1.0 | release 1.1 |
|---|---|---|
| sample pins' distance from the notch wall, layout and abstract | 72 nm, all 515 | 0 nm, all 515 |
| router markers against the notch (pins on the wall with the old model) | 0 (1,030) | 0 |
| cells added, removed, resized, moved; nets rerouted | -- | 0, 0, 0, 0; 515 |
| frozen items unchanged (ports to outline, V7 to M9) | -- | 12 of 12 |
| setup slack func, shift, bist at SS (ps) | +16.2, +297.8, +16.2 | +16.2, +297.8, +16.2 |
| hold slack func, shift, bist at FF (ps) | +9.4, +9.4, +9.4 | +9.4, +9.4, +9.4 |
| wire length of the top | 700,784 um | 700,820 um |

`make handoff` writes the top's views from the ECO and the tile's from its layout into
`build/handoff/`:

| where | what |
|---|---|
| `build/handoff/ns_tile/` | `ns_tile.gds`, `ns_tile.v`, `ns_tile.lef`, `ns_tile_{WC,TC,BC}.lib`, `ns_tile_{SS,TT,FF}.spef`, `ns_tile_{func,shift,bist}_{SS,TT,FF}.sdc`, `scan_chains.txt`, `tile_budgets.{tsv,rst,txt}` |
| `build/handoff/maragheh_ns/` | `maragheh_ns.gds` (tiles merged), `maragheh_ns.v`, `maragheh_ns.lef` (notch free, sample pins on the wall), `maragheh_ns_{WC,TC,BC}.lib`, `maragheh_ns_{SS,TT,FF}.spef`, `maragheh_ns_{func,shift,bist}_{SS,TT,FF}.sdc`, `scan_chains.txt`, `bist_map.txt` |

The SDC files stand alone: each port delay counts from a named register, and each file was read
again in OpenSTA on the final netlist and parasitics with no warning, giving the sign-off run's
worst slack (R015). `doc/integration.rst` is the integrator's guide to these views, with the sample
pins' final shapes.

Signed off at release: `ns_tile` (SIGNOFF PASS in `make signoff`, and again with `--release`).
Not signed off: the top's ECO, on the DRC rules M4.W.3 and M4.S.2 alone. It gave SIGNOFF OPEN in
`make signoff` and SIGNOFF FAIL with `--release`, since a release allows no open row. Every other
check of the top passed in both runs. The DRC deck runs on a sample of windows: the sign-off run's
default draw and `make drc-wall`'s `--seed 2` together checked all six windows along the notch wall
that hold sample pins (`scripts/drc_windows.py`), with no marker of another rule.

Pending rows at release (`tb/pending`):

| row | reason, in short |
|---|---|
| `maragheh_ns_eco:drc:rule/M4.W.3` | tool: at the top the SRAMs inside `ns_tile` are not taken as black boxes, so each V4 landing pad of the tile's straps on an SRAM supply bar is judged alone (1,348 markers in R013, R014 and R015); `scripts/check_sram_drc.py` stands in |
| `maragheh_ns_eco:drc:rule/M4.S.2` | tool: the same SRAMs are not drawn at the top, so the pads at the register files' bar ends are judged 24 nm from the wire ends on the pins beside them (18 markers in R013, R014 and R015); `scripts/check_sram_drc.py` stands in |
| `maragheh_ns:drc:rule/M4.W.3`, `maragheh_ns:drc:rule/M4.S.2` | the same two rows for release 1.0's top, which `signoff/maragheh_ns.toml` still signs off |

## Release 1.0

Release 1.0 is commit 8bc80e9, released by run R014 (`runs/r014_release.rst`). Its tile is the tile
of release 1.1. Its top had the sample pins 72 nm short of the notch wall and was not signed off on
the same two DRC rules. It builds from its own commit.

## RTL freeze

The RTL is frozen at commit 1d75a96, the last change to `rtl/` (the reset synchronizers' scan
bypass, for the crossings check). From here on an RTL change needs a reason from a report, a review
or a failing test. The bench, the SRAM models in `rtl/macros/` and the scripts stay open.

## What is open

- The top is not signed off on DRC rules M4.W.3 and M4.S.2 (pending rows with 'tool:'): the sign-off
  command judges the tile's pads on the SRAM supply bars alone at the top and with the SRAMs' LEF pins
  at the tile (R012 to R015). `scripts/check_sram_drc.py` stands in.
- The DRC deck runs on a sample of windows. Three draws ran at each level of release 1.0 in R013
  (the default and `--seed 2` and `3`): the tile had no marker of a judged rule in any draw, and the
  top only the two 'tool:' rules, all on the SRAMs (M4.W.3 and M4.S.2: 1,348 and 18, 1,144 and 46,
  1,192 and 60). The ECO's top ran the default draw and `--seed 2` in R015, with the same markers as
  release 1.0's in those draws. The other windows were not checked.
- The bench releases each reset a drawn 0.01 ns step after 80.1 ns, and at some draws that instant
  falls exactly on a rising `clk` edge, where the simulators may order the release and the edge
  differently. At the seeds run (1 to 3 for the workload, and the sign-off command's) both simulators
  gave equal figures and cycle counts (R015).
- The SRAMs have typical-only timing views and abstract power, so every figure that touches them
  (SRAM pin slack, power, IR drop) is an estimate. The sign-off command adds the locked SRAM power
  estimates to the models' own Liberty power, so a tile draws 82.29 mW, four times the plan.
- The top holds 4,980 hold buffers (421.6 um2, 0.662 uW of leakage at TT; R012 3,999), about half of
  them on the memory ports' read-data inputs: their 0 ps minimum delay counts from the mean arrival
  of a tree about 630 ps deep at SS, and the 5% derates on both clock paths ask some 70 ps of data
  delay there. Aligning the tiles with the spine cut those on the AR path from the tiles by 17%, and
  freeing the kit's delay cells lowered nothing and was taken back (R013).
- Release 1.1's top ends its global-route step with 110 tracks of overflow on 109 gcell edges, after
  178 at its first route, the tightest gcell at 107% of capacity (R016; R013 had quoted 478, the
  count of one of the router's rounds); detailed routing finishes with no marker.
- In release 1.1 the sample pins sit on the notch wall only by its ECO. Main's floorplan places them
  there itself, with the ECO's notch model.
- Two mutants survive at the top: bit 2 of the leader index held for entry 0 of a lane stuck at 0,
  which changes nothing because entry 0 is written only when nothing is held and its leader is
  always 0, and `scan_mode` stuck at 0 at a port synchronizer's bypass inverter, which changes no output
  because the synchronizer's clear rules out the one case where it differs (R012, R013, and again
  with the new draws in R015). With the new draws a third, a bit of a dedup bank's bitmap in context 2
  inverted, survived the bench until a directed dedup case over context 2 of every tile was added;
  that case lengthens the dedup run from about 15,000 to 75,000 cycles.
- The tile is more than twice its planned size (57,857 cells against about 26,000) and the spine
  about 15% over (R001, R002, R006): most of the tile's storage is in flops. Both lie within the
  locked ceilings and the size check's margin.
- Eight scan chains per tile cannot hold the tile's 16,569 flops at 700 a chain; the design uses 28
  chains per tile, 8 clk and 1 pclk chains in the spine and 121 scan ports.
- The bench's workload figure is 5,356 to 5,404 against 5,000 at seeds 1 to 3 (R015): the AR
  channel was 84% busy in R007, so there is little margin left on the memory port.
- The input `mem_arready` reaches a clock gate's enable in the tile; at SS the tile's worst path is now
  `seed_valid` (+31.5 ps), and `mem_arready` is the worst at TT and FF (R013). No closure run showed it
  within 10 ps, so the input stays unregistered.
- The equivalence of the placed tile with the RTL takes unknown values of the RTL as free, so its
  pass claims less than a strict one. The sign-off command's own equiv and rtl checks pass.
- The tile's hand-off SDC for a corner names the reference register of sign-off's session at that
  corner, so there is one file per mode and corner.
- CI runs the flow through placement only; routing, GDS, the sign-off runs and the own checks run
  in `make signoff`, which took 1 h 53 min in R014 and 1 h 59 min in R015.
- No locked limit was found that misstates the requirements.

## Tools

The project needs the sign-off command `signoff` (version 1.6d was used), which judges every level
against the locked limits in `signoff/`. Synthesis, the router, the simulator and the equivalence
checker are named, with their versions and the step each one runs, in `tools/README.rst`; everything
else in the repository speaks of those steps only. The open tools used beside them are Verilator,
OpenSTA (the project's flat timing), OpenROAD (pictures), Yosys and KLayout, all as installed on the
build machine, and Python 3.11 with its standard library.

## Use

The test command, which CI runs through `.ci/run` on a clean checkout, is

    make ci

It runs Verilator's lint of the RTL, the bench at both levels (`signoff run ... --only
lock,design,bench`), the coverage check at both levels, the mutation check of the top (`--only
mutants`, about twenty minutes and the longest part), the flow of both levels through placement with
its constraint and supply checks, the equivalence of the placed tile with the RTL, `signoff run
--early` at both levels and the check of the placed design against the floorplan and scan targets.
These parts run side by side, three at a time (`CI_JOBS`), each as soon as the layout it reads has
been built. Every part keeps its log in `build/ci`, and `build/ci/summary.txt` gives each part's
result and time. A failed part fails CI, and the parts that do not need its results still run. Other
targets:

| target | what it does |
|---|---|
| `make lint` | Verilator lint of the whole RTL |
| `make model`, `make cases`, `make throughput` | reference model self-check, directed cases, tile throughput model |
| `make bench` | the testbench through the sign-off command at both levels |
| `make mutants` | the sign-off command's mutation check of the top |
| `make synth` | synthesis of the tile and of the spine |
| `make place` | floorplan and placement of the tile, its views, then the top |
| `make tile-final`, `make top-final` | each level to its routed database, GDS and views (tile first) |
| `make top-views` | the top's abstract and timing views |
| `make early` | `signoff run --early` on both placed levels |
| `make signoff` | both levels to GDS, the top's views, the tile's whole sign-off, then the top's (`--record`), then every own check; summary in `build/signoff/summary.txt` |
| `make drc-wall` | after `make signoff`: the top's drc on `--seed 2` and the DRC windows along the notch wall of every draw; fails unless every window holding a sample pin was checked |
| `make measure` | after `make signoff`: cells and area by class, power by group and clock arrival by register group at SS and TT, in `build/measure` |
| `make check-sram-drc` | the top's M4.W.3 and M4.S.2 markers, each on an SRAM |
| `make gates` | scan shift through every chain and the four-state reset simulation, both final netlists |
| `make gates-bist` | the bench's BIST, one BIST run for each of the 40 SRAMs made faulty and the workload (seeds 1 to 3, beside the RTL's) on both final netlists; summary in `build/gates/bist/summary.txt` |
| `make sta-tile`, `make sta-top` | flat timing, SRAM pin slack and clock slew on the sign-off runs' views |
| `make check-targets` | the final layouts against the targets that the sign-off command does not measure: the sample pins' distance from the notch wall, the die's 1.4:1 ratio and notch, hold buffers, power outside the SRAMs and global-route overflow among them |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, stand-alone SDC per mode and corner, scan chains, tile budgets and BIST map in `build/handoff`; fails on a missing or empty view |

`build/` holds every result and is never committed.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/macros/` holds the behavioural models of the five SRAM macros |
| `tb/` | the self-checking top-level testbench (locked); `tb/gates/` the gate-level scan and reset benches; `tb/pending`, the pending list |
| `model/` | the reference model, the bench graph and the throughput model |
| `tests/cases/` | directed cases made by `model/make_cases.py` |
| `constraints/` | one SDC per level and mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree and placement scripts, and each level's flow settings |
| `scripts/` | the project's own checks (targets, scan chains, BIST map, flat timing, SRAM pins, clock slew, SRAM DRC markers, DRC windows along the notch wall, hold buffers), the measurements (cells, power, clock arrival, global-route overflow map), the wall picture and the hand-off writers (stand-alone SDC, tile budgets) |
| `tools/` | the tool-specific make includes, synthesis script, hooks and notes |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes, design review, pictures |
| `runs/` | table of runs, a record of each run that decided something, and `signoff.csv` |
