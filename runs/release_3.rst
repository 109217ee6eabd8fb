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

Top stages
----------

The top was built in release-3 on release-3's tile views (synthesis kept from
release-2's clone, whose inputs had not changed). A first top build, on the tile
with 39 open nets, was stopped at its route stage's entry check (-53.7 ps at SS)
and is not counted.

=======================  ==========================================================
Stage                    Result (OpenROAD in the flow)
=======================  ==========================================================
global route, SS         before repair -234.1 ps; repaired +25.7 ps; after the new
                         route -1.4 ps, hold +3.8 ps
global route, FF         before repair hold -7.8 ps; after the new route hold
                         +2.1 ps; clock skew at the registers 117.4 ps at FF,
                         216.1 ps at SS; 31 port registers over the limit at SS
detailed route           entry check -25.5 ps at SS; 0 violations in 23 minutes
ECO, SS session          extracted +46.2 ps setup, +6.2 ps hold: no ECO
ECO, FF session          extracted hold -3.6 ps (TNS -21.1 ps): 169 hold buffers to
                         +8.1 ps, all other cells held in place; 336 nets routed
                         again, 589 violations in the first round, 0 after six
                         rounds (6 minutes 23 seconds)
finish                   +29.1 ps setup and +25.5 ps hold at SS; 46,998 um2 at 65%
=======================  ==========================================================

The ECO's detailed route of 336 nets settled here, where the tile's 102 did not; the
top's channels are less crowded than the tile's M2 and M3 (76% and 75% at global
route).

In runs/runs.rst the top's detailed-route row gives the extracted slack that the
ECO read, and its ECO row the finish stage's setup at SS with the hold repair's own
figure at FF.

Top sign-off
------------

``signoff run signoff/mouhoun_sq.toml -j 6 --record`` from the second checkout, on
release-3's top with release-3's tile (its sign-off run named as the level below).
SIGNOFF FAIL, 26 checks passed::

  PASS  lock, electrical, bench, coverage, drc, lvs, routing, rtl, equiv, mutants,
        gatesim, power, ir, crossings, sdc, constrained, exceptions and the rest
  FAIL  clocks   port_skew/func/SS/clk: 0.065233 ns (at most 0.0588),
                 u_drain/read_pointer[0]$_SDFF_PN0_/CLK at 0.4964, mean 0.5617;
                 30 of 1249 port registers over
  OPEN  levels   sq_tile: the tile's report says FAIL
  FAIL  slack    pending/hold/*/FF: nothing fails under the pending row
                 mouhoun_sq:slack:hold/*/FF: remove the row
  FAIL  record   pending/*: nothing fails under the pending row mouhoun_sq:record:
                 remove the row

  figures: setup_slack_ns=0.029085 hold_slack_ns=0.007998 power_mw=71.316
           cell_area_um2=3932.4 wire_length_um=7.8306e+05 timed_endpoints=26753

The two rows it names went from signoff/pending, and the port-register miss went in.
Other figures of this run: clock skew 190.7 ps, clock slew 43.9 ps at TT, static
drop 1.07%. The top's rows in runs/signoff.csv come from this run.

Project checks on both levels
-----------------------------

Run as separate make targets in the second checkout, with the sign-off runs above
named by ``FLAT_TILE_RUN``, ``FLAT_TOP_RUN``, ``IR_TILE_RUN`` and ``IR_TOP_RUN``:

* ``check-flat`` (its four sta sessions, then its summary once the top's report
  existed): PASS in all four runs. Register to register: SS func setup +8.3 ps (inside
  a tile, segment_q[0] to cand_data[60]), hold +12.3 ps; FF func and FF shift hold
  +1.0 ps (the top's g_s1[1].age[5] to s2_age_segment[4]). Port paths, reported
  apart: hold -5.7 ps at FF from scan_in[48] to a tile's scan input, left to the top's
  sign-off, which passed its own timing of the ports. ``check-flat-bad`` failed on
  both bad inputs, as it must.
* ``check-ir``: PASS; the worst tile copy reads 1.70% of 700 mV on VDD at 1.25 times
  the workload (top 7.46 mV plus tile 2.05 mV), against 3%. ``check-ir-bad`` failed
  as it must.
* ``targets-mouhoun_sq``: SLVT 27.5% of 19,803 cells at floorplan and 18.6% of 29,842
  routed, against 35%; tiles 6.05 um apart (at most 12), no cell in the channels;
  10 chains of the top's own, 3,647 scan flops traced, the longest 365.
* ``check-scan-mouhoun_sq``: all 74 chains shift through the final netlists.

The make run itself was stopped once both levels' layouts and views were done, when
it began the tile's sign-off in the clone, where no locked limits lie beside it; the
checks above replaced the rest of ``make signoff`` there. So ``make signoff`` has
still not run to its end in one piece.

The routed top's picture is runs/mouhoun_sq_routed.png.
