Release-5: the slew repair after global route, and the top's port registers
===========================================================================

Release-5 ran ``make signoff FLOW_THREADS=8 THREADS=4`` in a fresh clone of 83844c1
(the flow changes of runs/release_4_trials.rst) with an empty build folder, from
19:09. The tile went through every stage to GDS and views by 20:11. The top stopped
at 20:27, when the detailed route stage refused its global route (see below), and
with it the make: this release run did not reach its end.

Tile
----

Global route stage, its slew repair in a session of its own (SS, TT and FF)::

  global route, after repair and a new route
  SS setup wns -25.1 tns -247.5 hold wns 25.3 tns 0.0
  slew violations 84, capacitance violations 0
  [INFO RSZ-0038] Inserted 38 buffers in 40 nets.
  [INFO RSZ-0032] Inserted 18 hold buffers.
  slew: 2 drivers of pins over the limit swapped to SLVT
  after slew repair: slew violations 3, capacitance violations 0
  SS setup wns 26.4 tns 0.0 hold wns 30.0 tns 0.0
  FF setup wns 202.8 tns 0.0 hold wns 10.0 tns 0.0

These are the figures of trial slew-1. Detailed route ended with 0 violations. On
the flow's extraction the routed tile read SS setup -10.8 ps, FF hold +5.5 ps and one
slew pin over; the ECO stage made 5 threshold swaps (setup +12.8 ps) and found the one
slew pin's driver already SLVT.

Sign-off (``signoff run signoff/sq_tile.toml -j 4``, its own output folder, from a
second checkout of 83844c1 whose build folder is the clone's, so that the lock is
compared; 655 s)::

  OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst _32382_/B1 0.3453 ns (at most 0.32)
        fail slew/shift/SS: 1 pins over; worst _32382_/B1 0.3453 ns (at most 0.32)
  PASS  record       21 of 21 items passed
  SIGNOFF OPEN sq_tile (not signed off): 26 passed; open: electrical
  figures: setup_slack_ns=0.012793 hold_slack_ns=0.005543 power_mw=6.2747
           cell_area_um2=3313.8 wire_length_um=2.5796e+05

Every other check passed. Other figures: static drop 0.294%, clock skew 44.1 ps, port
registers 26.1 ps from the mean, clock slew 58.7 ps at TT.

=========================  ============  ============  ===================================
Figure (tile sign-off)     release-4     release-5     Cause
=========================  ============  ============  ===================================
slew over 320 ps at SS     76 pins       1 pin         slew repair after global route
worst slew at SS           433.9 ps      345.3 ps      --
setup WNS at SS            +8.3 ps       +12.8 ps      --
hold WNS                   +3.7 ps       +5.5 ps       --
cell area                  3,306.3 um2   3,313.8 um2   38 repeaters, 18 hold buffers
power (workload, TT)       6.2755 mW     6.2747 mW     --
=========================  ============  ============  ===================================

The pin left, _32382_/B1, is on a net that the router took the long way round; its
driver, a NOR3x1, is SLVT already, so it needs a larger cell or a buffer placed on
the route. runs/sq_tile_routed.png is release-5's routed tile.

Top
---

The top's tree adjustment gave port registers from -24.0 to +46.5 ps of the mean
(two late leaves could not move up). At global route the slew repair, at the tile's
20% margin, buffered 245 nets on their estimates where the route had left 12 pins
over, and took SS setup from -27.4 ps to -109.5 ps; the detailed route stage's entry
check refused that (it allows -40 ps)::

  global route, before the slew repair
  SS setup wns -27.4 tns -62.0 hold wns 7.6 tns 0.0
  [INFO RSZ-0034] Found 254 slew violations.
  [INFO RSZ-0038] Inserted 47 buffers in 245 nets.
  global route, after repair
  SS setup wns -109.5 tns -1294.0 hold wns 11.4 tns 0.0
  SS clk: 1249 port registers, worst 41.9 from the mean (limit 58.8), 0 over
  Error: route.tcl, 20 global route misses timing (setup -109.5 ps, hold 11.4 ps)

Commit 99dce02 makes the margin a level's setting, none at the top.

Top again (release-5b)
----------------------

From 21:01 the top alone was built again at 99dce02, in a second checkout whose build
folder is release-5's: ``make top-final top-views FLOW_THREADS=8`` from the clock
tree on, on release-5's tile. The tile's stage stamp for global route was renewed by
hand, since 99dce02 changes nothing that the tile's stages run (its margin stays
20%); no tile stage ran again. This is not a whole ``make signoff``.

* Global route: SS setup -27.4 ps, hold +11.4 ps after the slew repair, which mended
  5 nets (12 pins) at no margin; 0 slew pins left; worst port register 41.9 ps at SS.
* Detailed route: 0 violations. Routed: SS setup +38.6 ps, hold +9.4 ps; FF hold
  -0.4 ps, which the ECO mended with 63 hold buffers (123 nets routed again, 0
  violations in four rounds).

Sign-off (``signoff run signoff/mouhoun_sq.toml -j 4``, its own output folder, from
the second checkout)::

  FAIL  slack        24 of 30 items passed
        fail hold/func/SS: -0.032853 ns (at least 0), st1_addr[11] to
        u_store_control/g_store_payload[1].addr[8]$_DFF_P_/D; 189 of 11082 endpoints miss
        fail hold/func/FF: -0.019492 ns (at least 0), st1_addr[6] to
        u_store_control/g_store_payload[1].addr[3]$_DFF_P_/D; 201 of 11082 endpoints miss
        (TT and shift alike)
  FAIL  clocks       13 of 14 items passed
        fail pending/port_skew/func/SS/clk: nothing fails under the pending row:
        remove the row

The whole run (2,529 s, drc last) ended::

  FAIL  record       20 of 21 items passed
        fail hold_slack_ns: -0.035123, recorded as 0.007998 (within 0.0235)
  SIGNOFF FAIL mouhoun_sq (not signed off): 26 passed; failed: slack, clocks,
  record; open: levels
  figures: setup_slack_ns=0.051537 hold_slack_ns=-0.035123 power_mw=71.104
           cell_area_um2=3864.2

drc, lvs, routing, electrical, mutants and the rest passed. The record check compares
with runs/signoff.csv, which holds release-4's rows; this run was not recorded, since
it is not a whole ``make signoff``.

The port registers now lie within the limit at every corner: 42.0 ps from the mean
at SS (u_load_path/u_pick_west0/pick_rank[5]), 30.9 ps at TT and 24.1 ps at FF; the
pending row went. Hold at input ports is a new miss. The flow's finish report times the same path
from a launch clock arrival of 544.6 ps at SS, 37 ps below sign-off's mean register
arrival (581.2 ps), and the capturing register is one of the late port registers
that the tree adjustment left (+46.5 ps at the tree stage, from two leaves it could
not move up). Why the flow's reference sits below sign-off's mean in this build, when
release-4's flow and sign-off agreed on hold (+8.0 ps), is not yet found. It stands in signoff/pending.
