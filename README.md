# Mouhoun-SQ

Mouhoun-SQ is the store queue of an out-of-order core. It holds 128 stores in circular
age order in eight identical segment tiles of 16 entries, and forwards store data to
three loads every cycle, byte by byte from the youngest older store. The top allocates,
retires, flushes and drains entries, picks across the segments and merges each result,
and holds an AXI4-Lite port for control, entry readout and event counters. The target
is ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C).

![Routed top](runs/mouhoun_sq_routed.png)

The picture is the routed top (440 x 165 um) of release-11 (release 1.2), with the
eight tiles in two rows, the spine between them and the port-buffer rows along the
north and south die edges; the routed tile is in runs/sq_tile_routed.png.

## Release 1.2

**Release 1.2 is commit 5086fed.** It is the block's new base:

- the forwarding disable for each load port (bits 3:1 of `CONTROL`, interface
  specification), which release 1.1 added by an ECO, is now in the RTL and bench;
- both levels hold spare cells for later fixes in metal alone: 12 groups of 21 cells
  in each tile and 36 in the top's spine (doc/plan.rst, section Spare cells; map in
  doc/spare_map.rst);
- both levels were implemented again from synthesis at the same locked limits.

One `make signoff FLOW_THREADS=8 THREADS=4` from a fresh clone with an empty build
folder (release-11, runs/release_11.rst) gave SIGNOFF PASS at `sq_tile` (26 checks
passed) and at `mouhoun_sq` (28), every project check passing, and `signoff: failed:
none`; `--record` renewed runs/signoff.csv, and `make handoff` rebuilt the hand-off
set (26 views, check passed). The clone was brought forward during the run to mend the
spares' supply pins and the top's hold in shift, and each time `make` redid only the
stages whose inputs had changed (runs/release_11.rst says which). signoff/pending is
empty.

Earlier releases (1.0 at 93abad0, 1.0.1 at 34d8f07, 1.1 at 70648ac) build from their
own commits with `make signoff` in a fresh clone and an empty build folder; what each
changed and measured is in doc/release_notes.rst.

| target | limit | measured, release 1.2 | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels, func and shift | SIGNOFF PASS sq_tile (26 checks passed) and SIGNOFF PASS mouhoun_sq (28 passed), nothing pending | `signoff run --record` at each level |
| core clock | 1.176 ns at SS, 5% OCV, 35 ps setup and 8 ps hold uncertainty | tile setup +9.1 ps, hold +5.3 ps (FF); top setup +43.1 ps, hold +8.7 ps (FF, func and shift) | sign-off slack |
| searches per cycle | 3 | 3.000 on RTL and on both netlists (the bench fails below 3) | sign-off bench and gatesim |
| store writes per cycle | 1 sustained, 2 in bursts | 1.000 sustained; bursts of 2 in test=bursts | sign-off bench |
| load latency | at most 5 cycles | 5, checked for every load in every run, RTL and netlists | sign-off bench and gatesim |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | tile 30 of 30 and 20 of 20; top 28 of 30 and 20 of 20 | sign-off mutants |
| size | about 190,000 placed cells | 183,502 cells over both levels after synthesis (tile 22,399, top 19,430 of its own); spares are added later and not counted | sign-off size |
| placed cells | for the record | tile 24,587 without spares, 24,839 with; top 28,899 of its own without spares, 29,655 with | sign-off placement |
| starting utilization | 52% in the tiles | 52.0% at floorplan (106.70 x 54.00 um outline, 5,762 um²) | targets-sq_tile |
| spare cells | about 1% of the tile's cells and 2 to 3% of the top's own; every register within 25 um of a group; none in a channel or strip | tile 12 groups, 252 cells (1.0%), farthest register 18.1 um; top 36 groups, 756 cells (2.6% of its own), farthest spine register 21.2 um; none outside the core or spine, every spare where placement put it | targets-sq_tile, targets-mouhoun_sq |
| channels | at most 12 um | 3.02 um between the placed tiles | targets-mouhoun_sq |
| clock slew | 60 ps at TT | tile 37.0 ps, top 36.7 ps | sign-off clocks |
| port registers | within 5% of the period of the mean arrival | tile 32.2 ps, top 25.0 ps at SS (limit 58.8 ps), 0 over | sign-off clocks |
| slew and capacitance | 320 ps, 23.04 fF | tile worst 315.2 ps, top 302.1 ps; 0 pins over | sign-off electrical |
| power | 40 to 80 mW planned at TT | 69.20 mW in the workload at TT (each tile 6.23 mW) | sign-off power |
| static IR drop, own share | tile 0.4%, top 2.0% | tile 0.284% (VDD), top 1.04% (VDD)% | sign-off ir |
| IR drop per tile instance | 3% at 1.25 times the workload | worst 1.66% (VDD, segments 2 and 4), 0.91% on VSS; all eight instances pass on both rails | check-ir |
| flat timing across the hierarchy | no negative slack at SS and FF, func and shift | passes in all four: register setup +9.1 ps at SS (inside a tile), port setup +47.3 ps; register hold +5.3 ps and port hold +9.5 ps at FF | check-flat |
| SLVT share | at most 35% per level | tile 16.1% of 24,803 cells, top 19.9% of 29,544, routed | targets |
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

The project's own checks, each with a bad-input target that must fail:

| check | target | bad input |
|---|---|---|
| floorplan, scan and spare targets (utilization, SLVT share, channels, keep-outs, pin sides, orientation, layers, chains, spare groups, ties, distance and places) | `targets-sq_tile`, `targets-mouhoun_sq` (and in CI) | a tile pin moved north (CI); `targets-spares-bad` |
| scan shift through every chain on the final netlists | `check-scan-sq_tile`, `check-scan-mouhoun_sq` | `check-scan-bad` |
| four-state simulation, no control output unknown after reset | `check-fourstate` | `check-fourstate-bad` |
| flat timing across the hierarchy, SS and FF, func and shift | `check-flat` | `check-flat-bad` |
| static drop per tile instance at 1.25 times the workload | `check-ir` | `check-ir-bad` |
| the hand-off set | `check-handoff` | `check-handoff-bad` |
| the pin map | `pin-map` | `pin-map-bad` |
| two builds agree at every stage | `compare-builds` | `compare-builds-bad` |

## Open items

signoff/pending is empty: both levels sign off and no item is waived. What remains:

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
- Sign-off's lock check was not applicable in release-11's build clone, which lay
  outside the folder that holds the reference copy of the locked limits. Run with
  `--only lock` in the development checkout at the same commit, it passed at both
  levels (2 of 2 items each).
- Repeatability: a second build in another folder (release-11b) matched release-11
  at every stage of the tile, from synthesis to the views, and of the top through its
  placement; it went no further. `optimize_mirroring` still orders its work by memory
  address, so another OpenROAD build or allocator could differ.
- Most north and south port wires reach the spine through the 3 um channels between
  tiles rather than over them on M7, so the channels carry the store-write and scan
  buses.
