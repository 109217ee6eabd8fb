# Mouhoun-SQ

Mouhoun-SQ is the store queue of an out-of-order core. It holds 128 stores in circular
age order in eight identical segment tiles of 16 entries, and forwards store data to
three loads every cycle, byte by byte from the youngest older store. The top allocates,
retires, flushes and drains entries, picks across the segments and merges each result,
and holds an AXI4-Lite port for control, entry readout and event counters. The target
is ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C).

![Routed top](runs/mouhoun_sq_routed.png)

The picture is the routed top (440 x 165 um) of release-3, with the eight tiles in two
rows and the spine between them, recorded in runs/release_3.rst; the routed tile is in
runs/sq_tile_routed.png (release-5). The design is **not signed off**. Release-4 ran
`make signoff` whole from a clean clone of 1388cb7 (runs/release_4.rst): both levels to
GDS, the sign-off command at each and every project check. The command signed neither
level off: the tile missed slew alone (76 pins at SS, worst 433.9 ps against 320 ps),
the top the clock arrival of its port registers at SS (65.2 ps from the mean against
58.8 ps) and the tile's result; setup and hold were met at both levels, and flat timing
across the hierarchy passed. Release-5 (runs/release_5.rst) ran the flow's changes for
both misses. Its `make signoff` stopped at the top's detailed route; the tile came
through with one slew pin left (345.3 ps), and the top, built again at 99dce02 outside
a whole `make signoff`, meets the port-register limit (42.0 ps) but misses hold on
about 200 input-port paths (-32.9 ps at SS). Every miss is listed in signoff/pending.

**RTL freeze** is declared at commit fa2d1bd, the last commit that changed rtl/. The
runs of the first full pass called for no RTL change (doc/plan.rst, section RTL
freeze); a later change needs its reason from a report, a review finding or a failing
test.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1.176 ns at SS, 5% OCV | tile +12.8 ps setup at SS, +5.5 ps hold (release-5); top +29.1 ps setup at SS, +8.0 ps hold (release-4); release-5's top misses hold at input ports, -32.9 ps at SS (open) | sign-off, release-4, release-5 |
| searches per cycle | 3 | 3.000 on RTL and on both netlists (the bench fails below 3) | sign-off bench and gatesim, fab2ce1 and later |
| store writes per cycle | 1 sustained, 2 in bursts | 1.000 sustained; bursts of 2 in test=bursts | sign-off bench |
| load latency | at most 5 cycles | 5, checked for every load in every run | sign-off bench and gatesim |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage, in CI |
| mutants | 26 of 30, 14 of 20 in control | tile 30 of 30 and 20 of 20; top 28 of 30 and 20 of 20 | sign-off mutants |
| tile size | 22,000 cells planned | 22,399 cells after synthesis | runs/trial_netlist.rst |
| starting utilization | 52% in the tiles | 55.8% (open, signoff/pending) | runs/trial_netlist.rst |
| clock slew | 60 ps at TT | tile 58.4 ps (route-2: 66.6 ps); top 43.9 ps | release-3, release-4 |
| port registers | within 5% of the period of the mean arrival | tile 26.1 ps; top 42.0 ps at SS, 0 of 1,249 over (release-4: 65.2 ps, 30 over) | release-5 |
| split pick | one cycle each for S3 to S4 and S4 to S5 | routed: +178.4 ps and +189.7 ps at SS at worst | release-4, `make top-report-final` |
| power | 40 to 80 mW planned at TT | 71.3 mW in the workload (top-2: 71.4 mW, 6.0 mA a VDD bump) | release-3, release-4 |
| static IR drop, own share | tile 0.4%, top 2.0% | tile 0.293% (route-2: 0.465%); top 1.07% | release-3, release-4 |
| IR drop per tile instance | 3% at 1.25 times the workload | 1.70% worst (VDD) | project check-ir, release-3, release-4 |
| flat timing across the hierarchy | no negative slack at SS and FF, func and shift, register to register | passes in all four: setup +8.3 ps at SS (inside a tile), hold +1.0 ps at FF (the top's own path). Port paths, timed from a reference register inside a tile, are reported apart (worst hold -5.7 ps at FF from scan_in[48]) and left to the top's sign-off, which passes its port timing | project check-flat, release-3, release-4 |
| SLVT share | at most 35% per level | tile 16.4%, top 18.6% of cells, routed | release-3, release-4 |
| scan chains | at most 400 flops | tile 8 chains, longest 336; top 10 of its own, longest 365; all 74 shift in simulation | targets and check-scan, release-3, release-4 |
| sign-off | SIGNOFF PASS at both levels | not signed off at either: the tile on slew (1 pin at SS, release-5; 76 in release-4), the top on hold at input ports (release-5) or port-register arrival (release-4), and on the tile | release-4, release-5 |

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
| flat timing across the hierarchy in sta, SS and FF, func and shift; judged on register-to-register paths, port paths reported apart | `check-flat` | `check-flat-bad` |
| static drop per tile instance, the top's plus the tile's, at 1.25 times | `check-ir` | `check-ir-bad` |

## Open items

signoff/pending lists every known miss with its figure. The main ones now:

- The tile's starting utilization is 55.8% against 52%, because its cell area is above
  the plan's estimate and the 16 entries are fixed by the 128-store requirement.
- The tile misses the slew limit at one pin at SS (_32382_/B1, 345.3 ps against 320 ps)
  in release-5, down from 76 in release-4. The misses came from the global route stage's
  second, whole route; a slew repair in a session of its own after it now leaves 3
  pins at global route, and swaps their drivers to SLVT. The pin left is on a net
  routed the long way round whose driver is SLVT already; it needs a larger cell or a
  buffer on the route. The ECO stage adds no buffers for slew: an incremental route
  opened on a routed database starts from an empty grid, since the global router
  leaves out every net that has wires (runs/release_3.rst).
- A threshold swap made by the timing repair strips the swapped cell's nets of their
  wires (the global router's database callback); the ECO therefore makes its swaps again
  on an unwatched copy of the database and checks the wires. A first release-3 tile
  without that had 39 open nets at sign-off.
- The top's port registers were clocked up to 65.2 ps from their mean at SS in
  release-3 and release-4 (limit 58.8 ps): the tree builder clocks some early, and the
  tree adjustment only mended late ones. It now also puts a buffer in front of each
  leaf that clocks a port register more than 25 ps early, and release-5's top signs
  off the limit at 42.0 ps. That top misses hold on about 200 paths from input ports to
  late port registers (-32.9 ps at SS, -19.5 ps at FF): the flow timed them from a
  clock reference 37 ps below sign-off's mean and read them met. Not yet understood.
- Release-5's `make signoff` (83844c1) stopped at the top's detailed route stage: the
  slew repair after global route, at the tile's 20% margin, buffered 245 of the top's
  nets and took SS setup to -109.5 ps, which the stage refuses. 99dce02 gives the top
  no margin; its top was then built outside a whole `make signoff`, so no whole run of
  the current flow exists yet.
- runs/signoff.csv holds the rows that `signoff run --record` wrote in release-4's
  whole `make signoff`. That make ended with "failed: none" although neither level was
  signed off, since the command ends without an error on SIGNOFF OPEN; the target now
  also fails unless both levels say SIGNOFF PASS.
- The top's ECO added 169 hold buffers at FF with an 8 ps margin; its route of 336 nets
  settled in six rounds.
- Two top-level mutants survive: bit 23 of the FLUSHES counter, which needs 2^23
  flushes, and a window compare in the first tile that its tied segment number makes
  constant.
