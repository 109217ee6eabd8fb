# Mouhoun-SQ

Mouhoun-SQ is the store queue of an out-of-order core. It holds 128 stores in circular
age order in eight identical segment tiles of 16 entries, and forwards store data to
three loads every cycle, byte by byte from the youngest older store. The top allocates,
retires, flushes and drains entries, picks across the segments and merges each result,
and holds an AXI4-Lite port for control, entry readout and event counters. The target
is ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C).

![Placed segment tile](runs/sq_tile_placed.png)

The picture is the placed segment tile (103.7 x 51.8 um) from the trial run recorded in
runs/trial_netlist.rst. The design is **not signed off**: it has been synthesized and
placed at both levels, and the tile's clock tree and global route are done.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1.176 ns, setup uncertainty 35 ps, hold 8 ps | tile routed WNS -36.5 ps at SS, hold +4.1 ps at FF (flow, extracted); top placed WNS -5.0 ps with a placeholder tile view | runs/tile_route.rst, runs/trial_netlist.rst |
| searches per cycle | 3 | 3.000 (bench, RTL) | bench test=workload |
| store writes per cycle | 1 sustained, 2 in bursts | 1.000 sustained (bench, RTL); bursts of 2 in test=bursts | bench test=workload |
| load latency | at most 5 cycles | 5 (bench, RTL) | bench test=workload |
| tile size | 22,000 cells planned | 22,399 cells after synthesis | runs/trial_netlist.rst |
| top size | 14,000 cells of its own planned | 21,460 cells after synthesis, 3,647 flops | runs/trial_netlist.rst |
| starting utilization | 52% in the tiles | 55.8% (open, signoff/pending) | runs/trial_netlist.rst |
| channels | at most 12 um | tile outline leaves 6.3 um across, 3.2 um up; top 6.05 um between tiles | runs/trial_netlist.rst |
| SLVT share | at most 35% per level | tile 19.1% at floorplan, top 21.2% placed | runs/trial_netlist.rst |
| scan chains | at most 400 flops | tile 8 chains, longest 336; top 10 of its own, longest 365 | runs/trial_netlist.rst |
| static IR drop | 3% at 1.25 times peak power | not yet measured | |
| sign-off | SIGNOFF PASS at both levels | not yet run | |

Figures come from commits on main of 2026-12-23; each record in runs/ names the
commit it was made from.

## Tools

The project needs the sign-off command `signoff`, which judges every level and is the
only source of a sign-off, together with OpenROAD-flow-scripts (synthesis), OpenROAD,
Yosys, Verilator, Icarus Verilog, KLayout and the ASAP7 kit as installed on the build
machine. `rumur` (Debian package) runs the ordering models.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench and reference model |
| model/ | Murphi models of the ordering and replay rules (`make model`) |
| doc/ | plan, interface specification, microarchitecture, integration notes, design review |
| designs/ | design descriptions for the sign-off command |
| flow/ | synthesis settings, constraints by mode, and the OpenROAD stages of each level |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| scripts/ | the project's own checks |
| tests/cases/ | bad inputs for the project's own checks |
| runs/ | run table, run records and layout pictures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's
lock, design and bench checks on both levels, the tile's flow through placement with
the early sign-off checks on the placed database, the floorplan and scan target check
(and its bad-input case), and the top's synthesis with the early checks on its
netlist.

`make tile-place` and `make top-place` build each level to placement. Every stage is
redone when the content of its inputs changes. `build/` may be a link to a cache
folder outside the checkout.

## Open items

signoff/pending lists every known miss with its figure. The main ones now:

- The tile's starting utilization is 55.8% against 52%, because its cell area is above
  the plan's estimate and the 16 entries are fixed by the 128-store requirement.
- The tile routes with zero router violations and misses setup at SS by 36.5 ps
  after extraction. Its GDS and hand-off views have not been written yet. The top has not been taken past placement, and power, IR drop and the
  full sign-off run have not been run at either level.
- The top was placed with a placeholder view of the placed tile, not the routed
  tile's views.
- The counterexamples of the ordering models are written out in
  doc/ordering_model.rst but are not yet directed runs of the testbench, and a few
  mutant survivors in the tile's pick and window logic still want sharper tests.
- Coverage is not in CI yet. Mutants run in CI at both levels.
