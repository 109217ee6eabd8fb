# Mouhoun-SQ

Mouhoun-SQ is the store queue of an out-of-order core. It holds 128 stores in circular
age order in eight identical segment tiles of 16 entries, and forwards store data to
three loads every cycle, byte by byte from the youngest older store. The top allocates,
retires, flushes and drains entries, picks across the segments and merges each result,
and holds an AXI4-Lite port for control, entry readout and event counters. The target
is ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C).

![Routed top](runs/mouhoun_sq_routed.png)

The picture is the routed top (440 x 165 um) of release-14 (release 1.2.2), with the
eight tiles in two rows, the spine between them and the port-buffer rows along the
north and south die edges; the routed tile of the same run is in
runs/sq_tile_routed.png.

## Release 1.2.2

**Release 1.2.2 is commit 928c2c5.** It is release 1.2.1 (571f160) with the slew
limit held at the tile pins. The RTL, constraints and locked limits are release
1.2.1's.

- The timing views give each input's setup constraint at a 320 ps edge and its hold
  constraint at a sharp edge, with `max_transition` 320 ps on every pin and
  `max_capacitance` on each output with an arc, so the top's repair and sign-off's
  electrical check hold the tile pins to the limit (flow/common/view_limits.tcl;
  plan, section Tile port budgets).
- The top's placement gives each load of a tie cell a tie of its own, and its ECO stage
  buffers at its pin any input port whose net still holds a pin over the slew limit
  on the extracted route (flow/mouhoun_sq/eco_ports.tcl).
- `check-flat` reads the slew at every tile input pin at the cells it drives inside
  the copy and every cell pin of the flat design against the kit's limits, and
  fails on a bad input with one tile pin's cells given a 600 ps edge.

The tile's layout has release 1.2.1's figures and the top has a new layout. Release-14
(runs/release_14.rst) is one `make signoff` of 928c2c5 in a fresh clone with an
empty build folder: SIGNOFF PASS at `sq_tile` (26 checks passed) and at
`mouhoun_sq` (28), `--record` rewrote runs/signoff.csv unchanged, and every
project check passed, flat timing included. Sign-off's `lock` check was not
applicable there, since the clone's folder has no locked limits beside it; run
with `--only lock` in a checkout that has them, at the same commit, it passed at
both levels. `make compare-builds` found the run equal to an earlier build of the
same stage inputs in all 89 items, from synthesis to sign-off's figures.
signoff/pending is empty.

Earlier releases (1.0 at 93abad0, 1.0.1 at 34d8f07, 1.1 at 70648ac, 1.2 at 5086fed,
1.2.1 at 571f160)
build from their own commits with `make signoff` in a fresh clone and an empty build
folder; what each changed and measured is in doc/release_notes.rst.

| target | limit | measured, release 1.2.2 | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels, func and shift | SIGNOFF PASS sq_tile (26 checks passed) and SIGNOFF PASS mouhoun_sq (28 passed), `lock` not applicable in the clean clone and passed beside the locked limits; nothing pending | `signoff run --record` at each level |
| core clock | 1.176 ns at SS, 5% OCV, 35 ps setup and 8 ps hold uncertainty | tile setup +9.1 ps, hold +5.3 ps (FF); top setup +19.3 ps, hold +7.3 ps (SS, shift) and +8.0 ps (FF) | sign-off slack |
| searches per cycle | 3 | 3.000 on RTL and on both netlists (the bench fails below 3) | sign-off bench and gatesim |
| store writes per cycle | 1 sustained, 2 in bursts | 1.000 sustained; bursts of 2 in test=bursts | sign-off bench |
| load latency | at most 5 cycles | 5, checked for every load in every run, RTL and netlists | sign-off bench and gatesim |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | tile 30 of 30 and 20 of 20; top 28 of 30 and 20 of 20 | sign-off mutants |
| size | about 190,000 placed cells | over the estimate: 230,095 placed cells over both levels with spares (8 x 24,839 + 31,383), 227,323 without (8 x 24,587 + 30,627), 20% over without spares; the top's own placed cells are 2.2 times its planned 14,000. Synthesized: tile 22,399 (1.02 times its planned 22,000), top 19,922 of its own (1.42 times 14,000; 21,282 with ABC's buffers), both within sign-off's 1.5 times | sign-off size, final databases |
| placed cells | for the record | tile 24,587 without spares, 24,839 with; top 30,627 of its own without spares, 31,383 with | final databases, without taps and fill |
| starting utilization | 52% in the tiles | 52.0% at floorplan (106.70 x 54.00 um outline, 5,762 um²) | targets-sq_tile |
| spare cells | about 1% of the tile's cells and 2 to 3% of the top's own; every register within 25 um of a group; none in a channel or strip | tile 12 groups, 252 cells (1.0%), farthest register 18.1 um; top 36 groups, 756 cells (2.5% of its own), farthest spine register 22.9 um; none outside the core or spine, every spare where placement put it | targets-sq_tile, targets-mouhoun_sq |
| channels | at most 12 um | widest 3.46 um, of the ten gaps between neighbouring tiles and at the die's west and east edges (narrowest 1.52 um) | targets-mouhoun_sq |
| clock slew | 60 ps at TT | tile 37.0 ps, top 37.1 ps | sign-off clocks |
| port registers | within 5% of the period of the mean arrival | tile 32.2 ps, top 29.3 ps at SS (limit 58.8 ps), 0 over | sign-off clocks |
| slew and capacitance | 320 ps, 23.04 fF | tile worst 315.2 ps; top 301.9 ps (SS), the tile pins included; 0 pins over. Flat design: 0 pins over, tile input pins worst 279.1 ps at SS | sign-off electrical; check-flat |
| power | 40 to 80 mW planned at TT | 69.40 mW in the workload at TT (each tile 6.23 mW) | sign-off power |
| static IR drop, own share | tile 0.4%, top 2.0% | tile 0.284% (VDD), top 1.04% (VDD) | sign-off ir |
| IR drop per tile instance | 3% at 1.25 times the workload | worst 1.66% (VDD, segments 2 and 4), 0.91% on VSS; all eight instances pass on both rails | check-ir |
| flat timing across the hierarchy | no negative slack at SS and FF, func and shift | all four runs pass: register setup +9.1 ps and port setup +19.4 ps at SS, paths across tile pins +75.5 ps; register hold +5.2 ps and port hold +8.1 ps | check-flat |
| SLVT share | at most 35% per level | tile 16.1% of 24,803 cells, top 18.9% of 31,248, routed | targets |
| scan chains | at most 400 flops | tile 8 chains, longest 336; top 10 of its own, longest 367; all 74 shift through the final netlists | targets and check-scan |
| DRC and LVS | no class of error beyond a stock block's | clean at both levels | sign-off drc, lvs |

## Building and testing

The project needs the sign-off command `signoff`, the only source of a sign-off,
together with OpenROAD-flow-scripts (synthesis), OpenROAD, OpenSTA, Yosys,
Verilator, Icarus Verilog, KLayout and the ASAP7 kit as installed on the build
machine; `rumur` (Debian package) runs the ordering models.

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's
lock, design, bench, coverage and mutant checks on both levels, the tile's flow
through placement (spare cells included) with the early sign-off checks and the
floorplan, scan and spare target check on the placed database (and its bad-input
case), and the top's synthesis with the early checks on its netlist.

| target | what it does |
|---|---|
| `make tile-final`, `make top-final` | each level to its GDS: synthesis, floorplan, scan, grid, placement with spare cells, clock tree, global and detailed route, ECO, finish |
| `make tile-views`, `make top-views` | abstract, timing views at SS, TT and FF (one corner a session), netlist and parasitics |
| `make signoff` | both levels to GDS, then `signoff run --record` on `sq_tile` and on `mouhoun_sq`, and the project's checks; it fails when any of them fails, and unless both levels say SIGNOFF PASS |
| `make handoff` | after `make signoff`, the hand-off set in build/handoff (GDS, LEF, Liberty at SS, TT and FF, netlist, sign-off's SPEF at each corner, the SDC of each mode), then its check |
| `make spare-map`, `make pin-map` | the spare-cell map and the pin map in doc/, from the final and floorplan databases |
| `make compare-builds OTHER_BUILD=FOLDER` | two builds of one commit compared stage by stage |
| `make model` | the two Murphi ordering models |

Every stage is redone when the content of its inputs changes, and `build/` may be a
link to a cache folder. The physical stages run at a fixed eight threads
(`FLOW_THREADS`) and the checks at four. The top's detailed route takes about 25 GB,
so two top builds on one machine of 48 GB must not route at the same time.

Release 1.1's functional ECO on release 1.0.1's routed top is kept in
eco/release_1.1/, each file at its own path below that folder (eco/,
flow/mouhoun_sq_eco/, designs/ and signoff/, as they stood). No make target and no
CI step reads it: it runs at commit 70648ac, where those files stand at their own
paths and `make signoff` builds and signs off its level, `mouhoun_sq_eco`. No later
layout has needed an ECO or metal change of its own beyond the flow's ECO stage.

The project's own checks, each with a bad-input target that must fail:

| check | target | bad input |
|---|---|---|
| floorplan, scan and spare targets (utilization, SLVT share, channels, keep-outs, pin sides, orientation, layers, chains, spare groups, ties, distance and places) | `targets-sq_tile`, `targets-mouhoun_sq` (and in CI) | a tile pin moved north (CI); `targets-spares-bad`, `targets-channel-bad` |
| scan shift through every chain on the final netlists | `check-scan-sq_tile`, `check-scan-mouhoun_sq` | `check-scan-bad` |
| four-state simulation, no control output unknown after reset | `check-fourstate` | `check-fourstate-bad` |
| flat timing across the hierarchy, SS and FF, func and shift, with the slew at every tile input pin (at the cells it drives inside the copy) and every cell pin's slew and capacitance against the kit's limits | `check-flat` | `check-flat-bad` (a missing tile SPEF, the tile's SPEF read as the top's, one tile pin's cells given a 600 ps edge) |
| static drop per tile instance at 1.25 times the workload | `check-ir` | `check-ir-bad` |
| the hand-off set | `check-handoff` | `check-handoff-bad` |
| the pin map | `pin-map` | `pin-map-bad` |
| two builds agree at every stage | `compare-builds` | `compare-builds-bad` |

## Open items

signoff/pending is empty: both levels sign off and no item is waived. What remains:

- The top's Liberty views carry no arc for the AXI4-Lite ports, which are timed
  against `axi_clk`, a clock generated inside the top (integration notes, section
  Hand-off views). A user times them with the top's SDC.
- The views give each input's setup constraint at the 320 ps limit whatever the
  edge that drives it, so the top's own timing of a tile input is pessimistic by up
  to 59 to 64 ps at SS where it drives a sharp edge.
- The spare gates and ties are dont_touch from placement on, and `global_connect`
  skips such cells (ODB-0383), so their supply pins are open from the placement
  stage to the ECO stage and are joined only in the finish stage, which stops on any
  open supply pin. CI's placed tile therefore has them open; the spare rule holds
  supply pins at the final database only. The next base should join them where the
  spares are inserted.
- The top's ECO stage repairs hold in shift since release-11's first top sign-off
  missed it on the AXI reset input (runs/release_11.rst). The tile's hold at FF fell
  from +7.4 ps (release 1.0.1) to +5.3 ps, the margin at which its ECO stage takes
  hold as met; its worst slew is 315.2 ps against 320 ps and its setup +9.1 ps.
- The checks of a later metal-only change (its frozen comparison on a moved filler,
  equiv on a used spare flop, the leaf wire of a used spare flop) can only run with
  that change (design review rows 29, 30 and 39).
- Two tile groups sit in the tile's nearly empty north corners, where the pin count
  under a group is lowest. They still serve the registers within 25 um.
- The sign-off mutant draw has no mutant in the per-port disable logic; eight mutants
  planted there by hand were all caught by `+test=axi,port_disable` (runs/release_11.rst).
  Two top-level mutants survive, as in release 1.0.1: bit 23 of the FLUSHES counter,
  which no bench run of the allowed length reaches, and a window compare in the first
  tile that its tied segment number makes constant (doc/plan.rst, section Mutants).
- Repeatability: release-14 and the earlier build of the same stage inputs agree in
  every stage database, log figure, view and sign-off figure of both levels, at
  eight threads on this machine. `optimize_mirroring` still orders its work by memory
  address, so another OpenROAD build or allocator could differ.
- The top's setup margin is +19.3 ps at SS (release 1.2: +43.1 ps); the worst path is
  from the input port `st1_index[1]` through its ECO buffer.
- Most north and south port wires reach the spine through the 3 um channels between
  tiles rather than over them on M7, so the channels carry the store-write and scan
  buses.
