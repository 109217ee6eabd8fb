# Mouhoun-SQ

Mouhoun-SQ is the store queue of an out-of-order core. It holds 128 stores in circular
age order in eight identical segment tiles of 16 entries, and forwards store data to
three loads every cycle, byte by byte from the youngest older store. The top allocates,
retires, flushes and drains entries, picks across the segments and merges each result,
and holds an AXI4-Lite port for control, entry readout and event counters. The target
is ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C).

![Routed top](runs/mouhoun_sq_routed.png)

The picture is the routed top (440 x 165 um) of release-9, with the eight tiles in two
rows, the spine between them and the port-buffer rows along the north and south die
edges; the routed tile is in runs/sq_tile_routed.png. Release 1.1's top differs from
it only by its 63 cells in the spine, which do not show at this scale.

**Release 1.1 is commit 70648ac.** It adds a forwarding disable for each load port,
bits 3:1 of `CONTROL` (doc/interface.rst), as a functional ECO on release 1.0.1's
routed top (doc/plan.rst, section Release 1.1). The released RTL and scripts are
unchanged, and `make` still builds and signs off release 1.0.1: the RTL and bench
changes are patches in eco/ applied to a copy, eco/port_disable.tcl makes the change
on the final top database, and eco/hold.tcl repairs hold on its extracted route. The
ECO added 63 cells (15 flops, 34 gates and buffers, 14 hold buffers), moved and
removed none, and routed 145 nets again; release 1.1's top `mouhoun_sq_eco` has
setup +33.6 ps at SS and hold +8.1 ps at FF in both modes. One `make signoff
FLOW_THREADS=8 THREADS=4` in a fresh clone with an empty build folder (release-10,
runs/release_10.rst) gave SIGNOFF PASS at `sq_tile` (27 checks passed), at
`mouhoun_sq` (29, release 1.0.1 rebuilt unchanged) and at `mouhoun_sq_eco` (30), and
every project check passed on both top databases. The make's own last step misread
the three verdict lines and reported them as misses. 70648ac mends that step (and
the hand-off rule's include order) and changes no stage's input; a second `make
signoff` of 70648ac in the same build, from 18:31 to 19:54 UTC, found every stage up
to date, gave the same three verdicts and checks, and ended with `signoff: failed:
none`. The clone was made at b75ed86 and built the tile and the top there; it was
brought to 78b5d8b before the first `make signoff`, which found those stages up to
date, since no input of theirs changed. `make handoff` in the same build gave 38
views, release 1.1's top in build/handoff/mouhoun_sq_1.1 (check passed).

**Release 1.0.1 is commit 34d8f07.** One `make signoff FLOW_THREADS=8 THREADS=4` from
a fresh clone of it, with an empty build folder (release-9, runs/release_9.rst), gave
SIGNOFF PASS at `sq_tile` and at `mouhoun_sq`, in func and shift, at SS, TT and FF;
every project check passed in the same run, and the make ended with `signoff:
failed: none`. A second build of the same commit in another folder and environment
(release-9b) gave the same result at every stage of both levels, from synthesis to
the hand-off views and sign-off's figures (runs/reproducibility.rst). The hand-off set
comes from release-9's build (`make handoff`, 26 views, check passed). signoff/pending
is empty. The RTL, constraints and locked limits are release 1.0's. The commits after
34d8f07 add the comparison check, the insertion-delay report, documents and records,
and change no stage's input: `make tile-final top-final` at 7d8e592 found release-9's
databases up to date.

**Release 1.0 is commit 93abad0.** Its top figures are release-8's
(runs/release_8.rst): setup +35.4 ps at SS and hold +1.5 ps at FF in shift. A rebuild
of the same sources in another folder gave another top: setup +23.8 ps, hold
+1.0 ps, flat port setup +22.7 ps instead of +36.6 ps (both levels still at SIGNOFF
PASS, the tile unchanged). The builds parted at the top's placement, in
`optimize_mirroring`, whose result followed the checkout's folder through the
memory layout of the session ("Mirrored 9969 instances" in release-8's folder, 9968
in another). Release 1.0.1 changed the flow only:

- `optimize_mirroring` runs alone, in a session that only reads the database, after
  each stage that legalizes (flow/common/mirror.tcl); so run it gave one result in
  every folder and environment tried (doc/plan.rst, section Repeatable builds);
- the top repairs hold again after its last global route, to 12 ps at FF, and the
  ECO stage now takes hold as met only at its 5 ps margin, where it used to stop at
  0 (doc/plan.rst, section Hold margins). The ECO added 82 hold buffers at FF, and
  the top's sign-off hold at FF went from +1.5 ps (shift) and +1.9 ps (func) to
  +8.2 ps in both modes, setup from +35.4 ps to +33.5 ps at SS;
- `make compare-builds OTHER_BUILD=FOLDER` compares two builds stage by stage and
  names the first stage that differs.

The tile is release 1.0's, every stage database and figure alike. Two top-level
mutants survive (28 of 30 caught, against 26): bit 23 of the FLUSHES counter, which no
bench run of the allowed length reaches, and a window compare in the first tile that
its tied segment number makes constant (doc/plan.rst, section Mutants).

**RTL freeze** is declared at commit fa2d1bd, the last commit that changed rtl/. The
runs of the first full pass called for no RTL change (doc/plan.rst, section RTL
freeze); a later change needs its reason from a report, a review finding or a failing
test.

## Targets and results

Every figure is from release-9 (release 1.0.1), one `make signoff FLOW_THREADS=8
THREADS=4` from a fresh clone of 34d8f07 with an empty build folder
(runs/release_9.rst), unless the row names another run.

| target | limit | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels, func and shift | SIGNOFF PASS sq_tile (27 checks passed) and SIGNOFF PASS mouhoun_sq (29 passed), nothing pending | `signoff run --record` at each level |
| core clock | 1.176 ns at SS, 5% OCV, 35 ps setup and 8 ps hold uncertainty | tile setup +8.3 ps, hold +7.4 ps; top setup +33.5 ps, hold +8.2 ps (FF, func and shift), +8.5 ps at SS in shift (release 1.0: +35.4 ps and +1.5 ps) | sign-off slack |
| searches per cycle | 3 | 3.000 on RTL and on both netlists (the bench fails below 3) | sign-off bench and gatesim |
| store writes per cycle | 1 sustained, 2 in bursts | 1.000 sustained; bursts of 2 in test=bursts | sign-off bench |
| load latency | at most 5 cycles | 5, checked for every load in every run, RTL and netlists | sign-off bench and gatesim |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | tile 30 of 30 and 20 of 20; top 28 of 30 and 20 of 20 | sign-off mutants |
| size | about 190,000 placed cells | 183,875 cells over both levels (tile 22,399 after synthesis, top 19,803 of its own) | sign-off size |
| starting utilization | 52% in the tiles | 52.0% at floorplan (106.70 x 54.00 um outline, 5,762 um²) | targets-sq_tile |
| channels | at most 12 um | 3.02 um between the placed tiles | targets-mouhoun_sq |
| clock slew | 60 ps at TT | tile 37.7 ps, top 39.5 ps | sign-off clocks |
| port registers | within 5% of the period of the mean arrival | tile 30.6 ps, top 37.5 ps at SS (limit 58.8 ps), 0 over | sign-off clocks |
| slew and capacitance | 320 ps, 23.04 fF | tile worst 315.2 ps, top 309.2 ps; 0 pins over | sign-off electrical |
| power | 40 to 80 mW planned at TT | 68.94 mW in the workload at TT (each tile 6.23 mW), 8.2 mA a VDD bump | sign-off power |
| static IR drop, own share | tile 0.4%, top 2.0% | tile 0.284% (VDD), top 1.04% (VDD) | sign-off ir |
| IR drop per tile instance | 3% at 1.25 times the workload | worst 1.66% (VDD, segments 2 and 4), 0.91% on VSS; all eight instances pass on both rails | check-ir |
| flat timing across the hierarchy | no negative slack at SS and FF, func and shift | passes in all four: register setup +8.3 ps at SS (inside a tile), register hold +7.1 ps at FF; port paths, timed from the top's own reference as in sign-off, worst setup +36.2 ps at SS, worst hold +11.1 ps at FF in func (ld2_addr[17]) | check-flat |
| SLVT share | at most 35% per level | tile 16.2%, top 19.0% of cells, routed | targets |
| scan chains | at most 400 flops | tile 8 chains, longest 336; top 10 of its own, longest 365; all 74 shift through the final netlists (the tiles' 64 in the top's netlist) | targets and check-scan |
| DRC and LVS | no class of error beyond a stock block's | clean at both levels | sign-off drc, lvs |

Release 1.1's top (`mouhoun_sq_eco`), from release-10 (runs/release_10.rst), against
the same limits; the tile and every row above are release 1.0.1's, rebuilt unchanged
in the same run.

| target | limit | measured, release 1.1 | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS, with release 1.0.1's locked limits | SIGNOFF PASS mouhoun_sq_eco (30 checks passed), nothing pending | `signoff run --record` |
| ECO size | goals set before the first ECO run: at most 80 cells added, 0 moved, 0 removed, 10 resized, 300 nets routed again | 63 cells added (15 flops, 34 gates and buffers, 14 hold buffers), 0 moved, 0 removed, 0 resized, 145 nets routed again | sign-off frozen and goals |
| frozen | ports, pins, pin order, outline and placement of release 1.0.1's final top | kept | sign-off frozen |
| equivalence | the ECO's netlist against the patched RTL's synthesis and the patched RTL | proved, 6 of 6 items each | sign-off equiv, rtl |
| core clock | as release 1.0.1 | setup +33.6 ps at SS, hold +8.1 ps at FF in func and shift | sign-off slack |
| function | the bench, coverage and mutants at the same limits | 12 runs pass on the patched RTL and on the netlists; 100% lines and branches; 28 of 30 and 20 of 20 mutants caught | sign-off bench, gatesim, coverage, mutants |
| scan chains | at most 400 flops | chain 69 grew from 365 to 380 flops; all 74 shift through the ECO's netlist | targets and check-scan |
| flat timing across the hierarchy | no negative slack at SS and FF, func and shift | passes in all four: register setup +8.3 ps at SS (inside a tile), port setup +34.5 ps; register hold +7.1 ps and port hold +10.8 ps at FF | check-flat-eco |
| IR drop per tile instance | 3% at 1.25 times the workload | worst 1.66% (VDD, segment 4), all eight pass on both rails | check-ir-eco |
| power, drop, clock slew, slew | as release 1.0.1 | 68.97 mW at TT, own drop 1.04%, clock slew 39.5 ps at TT, 0 pins over the slew or capacitance limit | sign-off power, ir, clocks, electrical |
| SLVT share | at most 35% | 19.0% of 29,355 cells | targets-mouhoun_sq_eco |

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
| flow/ | synthesis settings, constraints by mode, and the OpenROAD stages: flow/common for both levels, flow/sq_tile and flow/mouhoun_sq for each level's floorplan, grid, placement and settings, flow/mouhoun_sq_eco for release 1.1's stages |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| scripts/ | the project's own checks |
| tests/ | bad inputs for the project's own checks, and the four-state testbench |
| eco/ | release 1.1: the RTL and testbench patches, the ECO scripts on the released top, and the register comparison |
| runs/ | run table, run records and layout pictures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's
lock, design, bench, coverage and mutant checks on both levels and on release 1.1's
patched copy of the sources (`mouhoun_sq_eco`), the tile's flow through placement
with the early sign-off checks on the placed database, the floorplan and scan target
check (and its bad-input case), and the top's synthesis with the early checks on its
netlist.

| target | what it does |
|---|---|
| `make tile-final`, `make top-final` | each level to its GDS: synthesis, floorplan, scan, grid, placement, clock tree, global and detailed route, ECO, finish |
| `make tile-views`, `make top-views` | abstract, timing views at SS, TT and FF (one corner a session), netlist and parasitics |
| `make eco-source`, `make eco-synth` | release 1.1's sources: a copy of rtl/ and tb/ with the patches of eco/ applied, and its synthesis with the released top's script |
| `make eco-final`, `make eco-views` | release 1.1's top: the ECO on release 1.0.1's final top database (eco/port_disable.tcl, then two rounds of eco/hold.tcl), finish, GDS and views |
| `make eco-registers`, `make eco-leaves` | the registers that the patch adds, from the two synthesized netlists; the clock arrival at FF at the released sinks of each clock leaf that the ECO loads, before and after |
| `make handoff` | after `make signoff`, the hand-off set in build/handoff: GDS, LEF, Liberty at SS, TT and FF, netlist, sign-off's SPEF at each corner and the SDC of each mode, for the tile, release 1.0.1's top and release 1.1's top (mouhoun_sq_1.1), then its check |
| `make signoff` | every level to GDS, release 1.1's ECO included, then `signoff run --record` on `sq_tile`, then on `mouhoun_sq` and `mouhoun_sq_eco` side by side, and the project's checks on both top databases; it fails when any of them fails, and unless all three say SIGNOFF PASS (the command itself ends without an error when every miss it finds is listed in signoff/pending) |
| `make model` | the two Murphi ordering models |

Every stage is redone when the content of its inputs changes. `build/` may be a link to
a cache folder outside the checkout. The physical stages run at a fixed eight threads
(`FLOW_THREADS`), the checks at four, and a build repeats exactly in any folder: two
builds of one commit are compared stage by stage with `make compare-builds
OTHER_BUILD=FOLDER`. The top's detailed route takes about 25 GB, so two builds of the
top on one machine of 48 GB must not route at the same time (release-9b's router was
stopped by the kernel when they did, and was resumed from its global route).
`make insertion-delay` prints the top's clock insertion delay at each corner for the
integration notes.

The project's own checks, each with a bad-input target that must fail:

| check | target | bad input |
|---|---|---|
| floorplan and scan targets (utilization, SLVT share, channels, keep-outs, pin sides, orientation, layers, chains) | `targets-sq_tile`, `targets-mouhoun_sq`, `targets-mouhoun_sq_eco` (and in CI) | a tile pin moved north |
| scan shift through every chain on the final netlists | `check-scan-sq_tile`, `check-scan-mouhoun_sq`, `check-scan-mouhoun_sq_eco` | `check-scan-bad` |
| four-state simulation, no control output unknown after reset | `check-fourstate`, `check-fourstate-eco` (patched RTL) | `check-fourstate-bad` |
| flat timing across the hierarchy in sta, SS and FF, func and shift; register and port paths, the ports timed from the top's own reference as in sign-off | `check-flat`, `check-flat-eco` | `check-flat-bad` |
| static drop per tile instance, the top's plus the tile's, at 1.25 times | `check-ir`, `check-ir-eco` | `check-ir-bad` |
| the hand-off set: every view present, not empty and of its level, corner and mode | `check-handoff` (run by `make handoff`) | `check-handoff-bad` |
| the pin map, generated from the top's database | `pin-map` | `pin-map-bad` |
| two builds of one commit agree at every stage: each stage database as DEF and netlist, the final views, the stage logs' figures, sign-off's figures | `compare-builds` | `compare-builds-bad` (one cell mirrored in a copy of the top's placement) |

## Open items

signoff/pending is empty: all three levels sign off and no item is waived. What
remains:

- Margins: the top's hold is +8.2 ps at FF, and sign-off reads only the tile's late
  view at every corner; flat timing, which reads both netlists, passes with its
  worst register hold at +7.1 ps (FF). The tile's worst slew is 315.2 ps against
  320 ps, and its setup +8.3 ps at SS.
- The hold margin after the top's global route (12 ps at FF) did not survive
  detailed routing on its own: the extracted route read +1.7 ps, and the ECO stage's
  82 hold buffers made the margin. The comment in flow/mouhoun_sq/setup.tcl still
  gives the estimate made before the run (about 6 ps at sign-off from the global
  route alone); it is left as release 1.0.1 built it, since the stages read that file
  (doc/plan.rst, section Hold margins).
- Repeatability is shown for two builds on one machine, in different
  folders and environments. `optimize_mirroring` run alone gave one result in every
  session tried, but its order still comes from memory addresses, so a different
  OpenROAD build or memory allocator could give another; `make compare-builds` shows
  it if so.
- Two top-level mutants survive. Bit 23 of the FLUSHES counter needs 2^23 flushes,
  about 14 minutes of bench time, and a preset from the bench would need a
  hierarchical name that differs between the RTL, sign-off's flattened RTL and the
  netlists. The first tile's window compare is constant because its segment number
  is tied to 0 (doc/plan.rst, section Mutants).
- Most north and south port wires reach the spine through the 3 um channels between
  tiles rather than over them on M7 (3.5 mm of M7 wire in the routed top), so the
  channels carry the store-write and scan buses.
- Release 1.1's ECO: its scan order crosses a clock leaf at each pipeline stage,
  which took 14 hold buffers on the new shift paths; flops of the release on the
  eight loaded leaves are held to the 5 ps that the released flow's ECO stage kept
  in its own extraction, not to the 12 ps of the new paths. The sign-off mutant draw
  with the default seed has no mutant in the new logic; the draws with seeds 2 and 3
  put one each there (a CONTROL bit stuck at 1 in the write, an S1 register stuck at
  0), and both were caught.
- The bench runs the new test in the AXI run (`+test=axi,port_disable`), since
  sign-off allows 12 runs. A test that stops at its error limit ends the list, so a
  failing `axi` leaves `port_disable` unrun in that run.
