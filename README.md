# Mouhoun-SQ

Mouhoun-SQ is the store queue of an out-of-order core. It holds 128 stores in circular
age order in eight identical segment tiles of 16 entries, and forwards store data to
three loads every cycle, byte by byte from the youngest older store. The top allocates,
retires, flushes and drains entries, picks across the segments and merges each result,
and holds an AXI4-Lite port for control, entry readout and event counters. The target
is ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C).

![Routed top](runs/mouhoun_sq_routed.png)

The picture is the routed top (440 x 165 um) of release-8, with the eight tiles in two
rows, the spine between them and the port-buffer rows along the north and south die
edges; the routed tile is in runs/sq_tile_routed.png.

**Release 1.0 is commit 93abad0.** One `make signoff FLOW_THREADS=8 THREADS=4` from a
fresh clone of it, with an empty build folder, gave SIGNOFF PASS at `sq_tile` and at
`mouhoun_sq`, in func and shift, at SS, TT and FF (runs/release_8.rst). Every project
check passed in the same run, and the make ended with `signoff: failed: none`. The
four exit criteria hold on that build: the clean sign-off of both levels, the static
drop of every tile instance within 3% at 1.25 times the workload (worst 1.66%), the
five-cycle bound and three searches a cycle on the final netlists, and scan shift
through all 74 chains on the final netlists. The hand-off set comes from the same
build (`make handoff`). signoff/pending is empty.

The margins left are small: the top's hold is +1.5 ps at FF in shift and +1.9 ps in
func, and the tile's worst slew is 315.2 ps against 320 ps. Two top-level mutants
survive (28 of 30 caught, against 26): bit 23 of the FLUSHES counter, which no bench
run of the allowed length reaches, and a window compare in the first tile that its
tied segment number makes constant (doc/plan.rst, section Mutants).

**RTL freeze** is declared at commit fa2d1bd, the last commit that changed rtl/. The
runs of the first full pass called for no RTL change (doc/plan.rst, section RTL
freeze); a later change needs its reason from a report, a review finding or a failing
test.

## Targets and results

Every figure is from release-8, one `make signoff FLOW_THREADS=8 THREADS=4` from a
fresh clone of 93abad0 with an empty build folder (runs/release_8.rst), unless the
row names another run.

| target | limit | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels, func and shift | SIGNOFF PASS sq_tile (27 checks passed) and SIGNOFF PASS mouhoun_sq (29 passed), nothing pending | `signoff run --record` at each level |
| core clock | 1.176 ns at SS, 5% OCV, 35 ps setup and 8 ps hold uncertainty | tile setup +8.3 ps, hold +7.4 ps; top setup +35.4 ps, hold +1.5 ps (FF, shift), +6.2 ps at SS | sign-off slack |
| searches per cycle | 3 | 3.000 on RTL and on both netlists (the bench fails below 3) | sign-off bench and gatesim |
| store writes per cycle | 1 sustained, 2 in bursts | 1.000 sustained; bursts of 2 in test=bursts | sign-off bench |
| load latency | at most 5 cycles | 5, checked for every load in every run, RTL and netlists | sign-off bench and gatesim |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | tile 30 of 30 and 20 of 20; top 28 of 30 and 20 of 20 | sign-off mutants |
| size | about 190,000 placed cells | 183,875 cells over both levels (tile 22,399 after synthesis, top 19,803 of its own) | sign-off size |
| starting utilization | 52% in the tiles | 52.0% at floorplan (106.70 x 54.00 um outline, 5,762 um²) | targets-sq_tile |
| channels | at most 12 um | 3.02 um between the placed tiles | targets-mouhoun_sq |
| clock slew | 60 ps at TT | tile 37.7 ps, top 39.9 ps | sign-off clocks |
| port registers | within 5% of the period of the mean arrival | tile 30.6 ps, top 43.6 ps at SS (limit 58.8 ps), 0 over | sign-off clocks |
| slew and capacitance | 320 ps, 23.04 fF | tile worst 315.2 ps, top 291.5 ps; 0 pins over | sign-off electrical |
| power | 40 to 80 mW planned at TT | 68.95 mW in the workload at TT (each tile 6.23 mW), 8.2 mA a VDD bump | sign-off power |
| static IR drop, own share | tile 0.4%, top 2.0% | tile 0.284% (VDD), top 1.04% (VDD) | sign-off ir |
| IR drop per tile instance | 3% at 1.25 times the workload | worst 1.66% (VDD, segments 2 and 4), 0.91% on VSS; all eight instances pass on both rails | check-ir |
| flat timing across the hierarchy | no negative slack at SS and FF, func and shift | passes in all four: register setup +8.3 ps at SS (inside a tile), register hold +2.2 ps at FF; port paths, timed from the top's own reference as in sign-off, worst hold +1.8 ps at FF in shift (scan_in[64]) | check-flat |
| SLVT share | at most 35% per level | tile 16.2%, top 19.2% of cells, routed | targets |
| scan chains | at most 400 flops | tile 8 chains, longest 336; top 10 of its own, longest 365; all 74 shift through the final netlists (the tiles' 64 in the top's netlist) | targets and check-scan |
| DRC and LVS | no class of error beyond a stock block's | clean at both levels | sign-off drc, lvs |

Each record in runs/ names the commit its run was made from. runs/runs.rst holds the
table of runs.

## Tools

The project needs the sign-off command `signoff`, which judges every level and is the
only source of a sign-off, together with OpenROAD-flow-scripts (synthesis), OpenROAD,
OpenSTA, Yosys, Verilator, Icarus Verilog, KLayout and the ASAP7 kit as installed on
the build machine. `rumur` (Debian package) runs the ordering models.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench and reference model |
| model/ | Murphi models of the ordering and replay rules (`make model`) |
| doc/ | plan, interface specification, microarchitecture, integration notes, design review, ordering models |
| designs/ | design descriptions for the sign-off command |
| flow/ | synthesis settings, constraints by mode, and the OpenROAD stages: flow/common for both levels, flow/sq_tile and flow/mouhoun_sq for each level's floorplan, grid, placement and settings |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| scripts/ | the project's own checks |
| tests/ | bad inputs for the project's own checks, and the four-state testbench |
| runs/ | run table, run records and layout pictures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's
lock, design, bench, coverage and mutant checks on both levels, the tile's flow through
placement with the early sign-off checks on the placed database, the floorplan and
scan target check (and its bad-input case), and the top's synthesis with the early
checks on its netlist.

| target | what it does |
|---|---|
| `make tile-final`, `make top-final` | each level to its GDS: synthesis, floorplan, scan, grid, placement, clock tree, global and detailed route, ECO, finish |
| `make tile-views`, `make top-views` | abstract, timing views at SS, TT and FF (one corner a session), netlist and parasitics |
| `make handoff` | after `make signoff`, the hand-off set of both levels in build/handoff: GDS, LEF, Liberty at SS, TT and FF, netlist, sign-off's SPEF at each corner and the SDC of each mode, then its check |
| `make signoff` | both levels to GDS, then `signoff run --record` at each level and the project's checks; it fails when any of them fails, and unless both levels say SIGNOFF PASS (the command itself ends without an error when every miss it finds is listed in signoff/pending) |
| `make model` | the two Murphi ordering models |

Every stage is redone when the content of its inputs changes. `build/` may be a link to
a cache folder outside the checkout. The physical stages run at a fixed eight threads
(`FLOW_THREADS`), the checks at four.

The project's own checks, each with a bad-input target that must fail:

| check | target | bad input |
|---|---|---|
| floorplan and scan targets (utilization, SLVT share, channels, keep-outs, pin sides, orientation, layers, chains) | `targets-sq_tile`, `targets-mouhoun_sq` (and in CI) | a tile pin moved north |
| scan shift through every chain on the final netlists | `check-scan-sq_tile`, `check-scan-mouhoun_sq` | `check-scan-bad` |
| four-state simulation, no control output unknown after reset | `check-fourstate` | `check-fourstate-bad` |
| flat timing across the hierarchy in sta, SS and FF, func and shift; register and port paths, the ports timed from the top's own reference as in sign-off | `check-flat` | `check-flat-bad` |
| static drop per tile instance, the top's plus the tile's, at 1.25 times | `check-ir` | `check-ir-bad` |
| the hand-off set: every view present, not empty and of its level, corner and mode | `check-handoff` (run by `make handoff`) | `check-handoff-bad` |
| the pin map, generated from the top's database | `pin-map` | `pin-map-bad` |

## Open items

signoff/pending is empty: both levels sign off and no item is waived. What remains:

- The margins are thin. The top's hold is +1.5 ps at FF in shift, +1.9 ps in func,
  and sign-off reads only the tile's late view at every corner; flat timing, which
  reads both netlists, passes with its worst port hold at +1.8 ps (FF, shift). The
  tile's worst slew is 315.2 ps against 320 ps.
- Two top-level mutants survive. Bit 23 of the FLUSHES counter needs 2^23 flushes,
  about 14 minutes of bench time, and a preset from the bench would need a
  hierarchical name that differs between the RTL, sign-off's flattened RTL and the
  netlists. The first tile's window compare is constant because its segment number
  is tied to 0 (doc/plan.rst, section Mutants).
- Most north and south port wires reach the spine through the 3 um channels between
  tiles rather than over them on M7 (3.5 mm of M7 wire in the routed top), so the
  channels carry the store-write and scan buses.
