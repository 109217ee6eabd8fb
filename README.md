# Mouhoun-SQ

Mouhoun-SQ is the store queue of an out-of-order core. It holds 128 stores in circular
age order in eight identical segment tiles of 16 entries, and forwards store data to
three loads every cycle, byte by byte from the youngest older store. The top allocates,
retires, flushes and drains entries, picks across the segments and merges each result,
and holds an AXI4-Lite port for control, entry readout and event counters. The target
is ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C).

![Routed segment tile](runs/sq_tile_routed.png)

The picture is the routed segment tile (103.7 x 51.8 um, M6 bands left open for the
top) from run route-2, recorded in runs/tile_signoff_1.rst. The design is **not signed
off**. Both levels have been routed to GDS and run through the whole sign-off command,
which fails at both; every miss is listed in signoff/pending. RTL freeze has not been
declared.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1.176 ns at SS, 5% OCV | tile -8.5 ps setup at SS, +3.9 ps hold (sign-off); top see runs/top_signoff_1.rst | route-2 (8c5ec4b stages), top-2 |
| searches per cycle | 3 | 3.000 on RTL and on both netlists (the bench fails below 3) | sign-off bench and gatesim, fab2ce1 and later |
| store writes per cycle | 1 sustained, 2 in bursts | 1.000 sustained; bursts of 2 in test=bursts | sign-off bench |
| load latency | at most 5 cycles | 5, checked for every load in every run | sign-off bench and gatesim |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage, in CI |
| mutants | 26 of 30, 14 of 20 in control | tile 30 of 30 and 20 of 20; top 28 of 30 and 20 of 20 | sign-off mutants |
| tile size | 22,000 cells planned | 22,399 cells after synthesis | runs/trial_netlist.rst |
| starting utilization | 52% in the tiles | 55.8% (open, signoff/pending) | runs/trial_netlist.rst |
| clock slew | 60 ps at TT | tile 66.6 ps (open); fixed in the stages, not yet re-run | route-2 |
| static IR drop, own share | tile 0.4%, top 2.0% | tile 0.465% (open); top see runs/top_signoff_1.rst | route-2, top-2 |
| IR drop per tile instance | 3% at 1.25 times the workload | 1.89% worst (VDD) on the trial top | project check-ir, top-1 |
| SLVT share | at most 35% per level | tile 16.1% routed | route-2 |
| scan chains | at most 400 flops | tile 8 chains, longest 336, all shift (check-scan); top 74 chains, longest 365 | check-scan on route-2 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF FAIL at both | route-2, top-2 |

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
| `make handoff` | the hand-off set of both levels in build/handoff: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make signoff` | both levels to GDS, then `signoff run --record` at each level and the project's checks; it fails when any of them fails |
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
| flat timing across the hierarchy in sta, SS and FF, func and shift | `check-flat` | `check-flat-bad` |
| static drop per tile instance, the top's plus the tile's, at 1.25 times | `check-ir` | `check-ir-bad` |

## Open items

signoff/pending lists every known miss with its figure. The main ones now:

- The tile's starting utilization is 55.8% against 52%, because its cell area is above
  the plan's estimate and the 16 entries are fixed by the 128-store requirement.
- The routed tile of route-2 misses setup by 8.5 ps at SS, slew at 33 pins, clock slew
  at TT (66.6 ps) and its drop share (0.465%). The stages now carry a fix for each, but
  the rebuild with them (release-1) lost 174 ps of setup at global route after hold
  repair and did not finish in time; it is the next run to mend.
- The top was built on route-2's tile views. Its sign-off misses are listed in
  runs/top_signoff_1.rst and signoff/pending.
- `make signoff` has not completed from a clean checkout, so runs/signoff.csv has no
  rows and the sign-off command's record check fails.
- Two top-level mutants survive: bit 23 of the FLUSHES counter, which needs 2^23
  flushes, and a window compare in the first tile that its tied segment number makes
  constant.
