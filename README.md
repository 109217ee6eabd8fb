# Mouhoun-SQ

Mouhoun-SQ is the store queue of an out-of-order core. It holds 128 stores in circular
age order in eight identical segment tiles of 16 entries, and forwards store data to
three loads every cycle, byte by byte from the youngest older store. The top allocates,
retires, flushes and drains entries, picks across the segments and merges each result,
and holds an AXI4-Lite port for control, entry readout and event counters. The target
is ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C).

![Routed top](runs/mouhoun_sq_routed.png)

The picture is the routed top (440 x 165 um) of release-12 (release 1.2.1), with the
eight tiles in two rows, the spine between them and the port-buffer rows along the
north and south die edges; the routed tile of the same run is in
runs/sq_tile_routed.png.

## Release 1.2.1

**Release 1.2.1 is commit 571f160.** It is release 1.2 (5086fed, the base with the
per-port forwarding disable in the RTL and spare cells at both levels) held to two
checks that had been weaker than the requirements:

- the locked planned cells are the requirements' figures (22,000 a tile, 14,000 of
  the top's own), so sign-off's size check allows 33,000 and 21,000 synthesized
  cells; the top's synthesis now leaves out the buffers that ABC adds for its own load
  model and that the floorplan always removed, which brings the top from 21,282 to
  19,922 cells with the same RTL;
- the top's channel rule judges the widest channel between neighbouring tiles and at
  the die edges, and fails on a bad input with one channel widened.

Both levels were implemented again from synthesis. One `make signoff
FLOW_THREADS=8 THREADS=4` with an empty build folder (release-12,
runs/release_12.rst) gave SIGNOFF PASS at `sq_tile` (27 checks passed) and at
`mouhoun_sq` (29), and `--record` renewed runs/signoff.csv. **One project check
fails**, and signoff/pending lists it: flat timing across the hierarchy misses setup by
9.1 ps at SS on one path from the top into tile 7, so the make ended with
`signoff: failed: check-flat`, and release 1.2.1 is not clean (section Open items).
Every other project check passed.

Earlier releases (1.0 at 93abad0, 1.0.1 at 34d8f07, 1.1 at 70648ac, 1.2 at 5086fed)
build from their own commits with `make signoff` in a fresh clone and an empty build
folder; what each changed and measured is in doc/release_notes.rst.

| target | limit | measured, release 1.2.1 | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels, func and shift | SIGNOFF PASS sq_tile (27 checks passed) and SIGNOFF PASS mouhoun_sq (29 passed); pending: check-flat (flat timing -9.1 ps at SS, 1,239 tile input pins above 320 ps) | `signoff run --record` at each level |
| core clock | 1.176 ns at SS, 5% OCV, 35 ps setup and 8 ps hold uncertainty | tile setup +9.1 ps, hold +5.3 ps (FF); top setup +24.7 ps, hold +7.8 ps (FF, func and shift) | sign-off slack |
| searches per cycle | 3 | 3.000 on RTL and on both netlists (the bench fails below 3) | sign-off bench and gatesim |
| store writes per cycle | 1 sustained, 2 in bursts | 1.000 sustained; bursts of 2 in test=bursts | sign-off bench |
| load latency | at most 5 cycles | 5, checked for every load in every run, RTL and netlists | sign-off bench and gatesim |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | tile 30 of 30 and 20 of 20; top 28 of 30 and 20 of 20 | sign-off mutants |
| size | about 190,000 placed cells | over the estimate: 228,946 placed cells over both levels with spares (8 x 24,839 + 30,234), 226,174 without (8 x 24,587 + 29,478), 19% over without spares; the top's own placed cells are 2.1 times its planned 14,000. Synthesized: tile 22,399 (1.02 times its planned 22,000), top 19,922 of its own (1.42 times 14,000; 21,282 with ABC's buffers), both within sign-off's 1.5 times | sign-off size, final databases |
| placed cells | for the record | tile 24,587 without spares, 24,839 with; top 29,478 of its own without spares, 30,234 with | final databases, without taps and fill |
| starting utilization | 52% in the tiles | 52.0% at floorplan (106.70 x 54.00 um outline, 5,762 um²) | targets-sq_tile |
| spare cells | about 1% of the tile's cells and 2 to 3% of the top's own; every register within 25 um of a group; none in a channel or strip | tile 12 groups, 252 cells (1.0%), farthest register 18.1 um; top 36 groups, 756 cells (2.6% of its own), farthest spine register 21.2 um; none outside the core or spine, every spare where placement put it | targets-sq_tile, targets-mouhoun_sq |
| channels | at most 12 um | widest 3.46 um, of the ten gaps between neighbouring tiles and at the die's west and east edges (narrowest 1.52 um) | targets-mouhoun_sq |
| clock slew | 60 ps at TT | tile 37.0 ps, top 41.1 ps | sign-off clocks |
| port registers | within 5% of the period of the mean arrival | tile 32.2 ps, top 21.7 ps at SS (limit 58.8 ps), 0 over | sign-off clocks |
| slew and capacitance | 320 ps, 23.04 fF | tile worst 315.2 ps, top 317.8 ps (FF); 0 cell pins over. Not held: the top drives 1,239 tile input pins above 320 ps at SS, worst 973 ps (Open items) | sign-off electrical; OpenSTA on the top's final database |
| power | 40 to 80 mW planned at TT | 69.31 mW in the workload at TT (each tile 6.23 mW) | sign-off power |
| static IR drop, own share | tile 0.4%, top 2.0% | tile 0.284% (VDD), top 1.04% (VDD) | sign-off ir |
| IR drop per tile instance | 3% at 1.25 times the workload | worst 1.66% (VDD, segments 2 and 4), 0.91% on VSS; all eight instances pass on both rails | check-ir |
| flat timing across the hierarchy | no negative slack at SS and FF, func and shift | **fails at SS in func**: register setup -9.1 ps from `u_store_control/s1_slot[0][4]` to tile 7's `wr_valid_q[0]`; port setup +20.9 ps; the other three runs pass, register hold +4.9 ps and port hold +9.1 ps at FF | check-flat |
| SLVT share | at most 35% per level | tile 16.1% of 24,803 cells, top 19.5% of 30,123, routed | targets |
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

signoff/pending lists one item: check-flat, flat timing -9.1 ps at SS in func into
tile 7 and 1,239 tile input pins above 320 ps. Both levels' sign-off runs pass, and
no item is waived. What remains:

- Flat timing fails at SS in func by 9.1 ps, on the path from
  `u_store_control/s1_slot[0][4]` through the top's buffer `place7364` to tile 7's
  `wr_valid[0]` and its register `wr_valid_q[0]`. The top's own timing, with the
  tile's view, reads +84.4 ps on that path, 93.5 ps more than flat timing. The wire
  from `place7364` reaches the tile pin with a slew of 515.9 ps, and the tile's input
  buffers are much slower at that slew than its view allows. The cause is wider: at
  the top's final database, with the flow's extraction at SS, 1,239 tile input pins
  see more than 320 ps of slew (the worst 973 ps, at tile 7's `ld_valid[0]`). Neither the flow's repair nor
  sign-off's electrical check holds a limit at the tiles' pins, since the tile's
  views give none. The fix is a slew limit at the tile pins for the top's repair
  from placement on, and a new top layout; it was not made. A trial on release-12's
  placement with a design-wide 320 ps limit added 940 buffers and left 19 pins above
  it (runs/release_12.rst). Earlier releases were not measured for these slews.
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
- Repeatability: release-12's tile, built on a new machine, gave release-11's figures
  in every tile row of runs/signoff.csv. A second build of the top at 571f160 in
  another folder (release-12b, from release-12's tile views) was the same as
  release-12 at every stage from synthesis to placement; it went no further. `optimize_mirroring`
  still orders its work by memory address, so another OpenROAD build or allocator
  could differ.
- The top's new placement left less margin than release 1.2's: setup +24.7 ps at SS
  (release 1.2: +43.1 ps), and a worst slew of 317.8 ps at FF against the 320 ps
  limit (release 1.2: 302.1 ps), on one pin in the store control.
- Most north and south port wires reach the spine through the 3 um channels between
  tiles rather than over them on M7, so the channels carry the store-write and scan
  buses.
