Release-3: the ECO rebuilt, the tile signed off but for slew, and the top rebuilt
================================================================================

Release-3 ran ``make signoff FLOW_THREADS=8 THREADS=4`` in release-2's clone, which
had been updated to each new commit in turn, ending at the commit that this record
lands with. Synthesis, floorplan, scan, grid, placement, clock tree, global route and
detailed route of the tile were not run again: their inputs had the same content as
in release-2 (6a27b50 and aae798b), so make's content hashes kept release-2's
databases. The tile's ECO and everything after it, and every stage of the top but
its synthesis, ran in release-3.

Why release-2's ECO did not converge
------------------------------------

A trial session on release-2's routed tile settled what the earlier record left open:

* The global router leaves out every net that has wires. ``global_route
  -start_incremental`` on the routed database found no net at all (its net list had a
  maximum degree of 1), and a whole ``global_route`` on it routed none and changed no
  guide. So the incremental route that the ECO opened started from an empty grid, and
  the nets it routed again got guides that ignore every other net. That explains the
  shorts between untouched nets in the detailed router's first round.
* The repair timed each net it changed on wire-load models (EST-0027), which is why
  route-2's tile, routed again whole after such a repair, read -83.2 ps.
* Routing the whole tile again from a clean grid does not serve either: with every
  wire removed from release-2's routed tile, ``global_route -congestion_iterations
  100`` at the global route stage's settings was still in its overflow iterations
  after 17 minutes and then failed (GRT-0116). So did a fresh route of the global
  route stage's own output in a new session; that stage had routed the same
  placement in 6 minutes, after an earlier route in the same session.
* A threshold swap made by ``repair_timing`` takes the wires off every net of the
  swapped cell: the global router's database callback removes them. Release-3's
  first tile, whose ECO wrote that database, had 39 open nets, which sign-off's lvs,
  routing and parasitics checks found. Without an open incremental route, the same
  callback crashes the session.

The ECO stage
-------------

The ECO stage now mends setup by threshold swaps alone. ``repair_timing -setup
-sequence vt_swap`` chooses them in the session, and they are made again on a second
copy of the routed database, which no router watches; the stage checks that every
net of a swapped cell still has its wires, and writes that copy. New cells come only
for a hold miss: then the old path runs (hold buffers, unchanged cells locked, the
new nets routed again), which settles for a few nets. Slew and capacitance misses
are not mended by the stage.

On the tile (SS, TT and FF in one session, the flow's extraction)::

  routed, before the ECO
  SS setup wns -36.4 tns -583.5 hold wns 24.8 tns 0.0
  FF setup wns 199.8 tns 0.0 hold wns 3.7 tns 0.0
  slew violations 86, capacitance violations 0
  [INFO RSZ-0051] Resized 14 instances: 0 up, 0 up match, 0 down, 14 VT
  after threshold swaps
  SS setup wns 8.3 tns 0.0 hold wns 24.8 tns 0.0
  ECO: no hold miss, so no new cells

Tile sign-off
-------------

``signoff run signoff/sq_tile.toml -j 4 --record`` on release-3's final tile, in its
own output folder, while the top was built. It ran from a second checkout of the same
commit whose build folder is the clone's, since the clone's folder has no locked limits
beside it and a run there compares none (a first run there said N/A for the lock and
gave the same figures). The pending rows it read were those before this record's
changes. SIGNOFF FAIL, 24 checks passed::

  PASS  lock, lvs, routing, parasitics, drc, equiv, rtl, bench, gatesim, mutants,
        coverage, power, ir, clocks, crossings, corners, sdc, constrained, exceptions
        and the rest
  OPEN  electrical  slew/func/SS: 76 pins over; worst _33407_/A1 0.4339 ns (at most 0.32)
  OPEN  electrical  slew/shift/SS: 76 pins over; worst _33407_/A1 0.4339 ns (at most 0.32)
  FAIL  slack       pending/setup/func/SS: nothing fails under the pending row
                    sq_tile:slack:setup/func/SS: remove the row
  FAIL  record      pending/*: nothing fails under the pending row sq_tile:record:
                    remove the row

  figures: setup_slack_ns=0.00827 hold_slack_ns=0.00369 power_mw=6.2755
           cell_area_um2=3306.3 wire_length_um=2.5899e+05 timed_endpoints=14290

Both FAIL lines ask for pending rows to go, and they went. The slew row stays, with
release-3's figure. Other sign-off figures of this run: clock skew 44.7 ps, port
registers 26.4 ps from the mean, clock slew 58.4 ps at TT, static drop 0.293%
(2.05 mV). The tile's rows in runs/signoff.csv come from this run.

=========================  ============  ============  ===================================
Figure (sign-off)          release-2     release-3     Cause
=========================  ============  ============  ===================================
setup WNS at SS            -36.4 ps      +8.3 ps       14 threshold swaps
slew over 320 ps at SS     86 pins       76 pins       the swaps
hold WNS                   +3.7 ps       +3.7 ps       --
power (workload, TT)       6.28 mW       6.28 mW       --
=========================  ============  ============  ===================================

A trial on release-3's final tile swapped the drivers of the slew-missing nets to
SLVT where they were not already (8 of 12 drivers): 35 pins stayed over 320 ps at
SS, and slack did not change. The other four drivers are SLVT already and need a
buffer or a larger cell. Not yet in the flow.

The routed tile's picture, runs/sq_tile_routed.png, is release-2's: release-3 changed
only the threshold flavour of 14 cells, which the picture does not show.

Project checks on the tile
--------------------------

Run in the same second checkout, on release-3's final tile:

* ``make targets-sq_tile``: utilization 55.8% of the core at floorplan, against 52%
  (open, signoff/pending); SLVT 19.1% of 20,509 cells at floorplan and 16.4% of
  24,483 routed, against 35%; 8 chains, all 2,684 scan flops traced, the longest
  336 flops.
* ``make check-scan-sq_tile``: all 8 chains shift through the final netlist.
  ``make check-scan-bad`` failed on both bad netlists, as it must.
* ``make check-fourstate``: passes; ``make check-fourstate-bad`` failed as it must.
