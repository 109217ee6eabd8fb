Trials for the tile's slew and the top's port registers
=========================================================

Two trials on release-2's databases (the same as release-3's and release-4's up to
global route), which led to commit 83844c1. Both ran at four threads beside
release-4.

slew-1: slew repair after the global route stage's second route
---------------------------------------------------------------

Release-4's tile, like release-3's, signs off with 76 pins over the 320 ps slew limit
at SS. The global route stage's log already shows the cause: its repair mends slew on
the first route, the legalized design is then routed again whole, and that route takes
some nets a longer way. After it the stage read 84 pins over, up to 467 ps.

What did not serve:

* ``repair_design`` on that route in the stage's session, inside an incremental route:
  it stayed in its first pass for eight minutes. A debugger showed each repeater's
  nets being routed again before they were timed
  (``est::EstimateParasitics::ensureWireParasitic`` calling the global router), and
  each such route running the maze router over the crowded grid. One congestion
  iteration in place of 100 did not change that, nor did running the repair outside
  the incremental route.
* Timing the new nets on placement estimates in the same session
  (``est::set_parasitics_src placement``): the repair then took seconds, but the route
  that closes the increment ran the maze router for over six minutes before the run
  was stopped, and marking the new cells as moved before legalization crashed the
  session (signal 11 in ``GlobalRouter::addDirtyNet``).

What served: a session of its own on the stage's output, which loads the routes from
the database's guides. On release-2's globally routed tile (SS, TT and FF in one
session)::

  global route, before the slew repair
  SS setup wns -25.1 tns -247.5 hold wns 25.3 tns 0.0
  FF setup wns 202.8 tns 0.0 hold wns 4.1 tns 0.0
  slew repair pass 1: slew violations 84
  [INFO RSZ-0038] Inserted 38 buffers in 40 nets.
  [INFO RSZ-0032] Inserted 18 hold buffers.
  slew repair pass 2: slew violations 5
  slew: 2 drivers of pins over the limit swapped to SLVT
  after slew repair: slew violations 3
  SS setup wns 26.4 tns 0.0 hold wns 30.0 tns 0.0
  FF setup wns 202.8 tns 0.0 hold wns 10.0 tns 0.0

The whole repair took 50 seconds. Without the hold repair in each pass, the
repeaters took FF hold from +4.1 ps to -9.7 ps. Three pins stay over, by 6 to 14 ps
(_32382_/B1 333.7 ps), on nets that ``repair_design`` does not buffer, since it
buffers along a net's Steiner tree and these nets were routed the long way round.
The ECO stage now swaps the drivers of pins still over the limit on the extracted
route to SLVT as well. Whether the route and sign-off keep the gain is for the next
release run to show; the trial went no further than global route.

skew-1: port registers on the top's tree
----------------------------------------

Release-4's top, like release-3's, signs off with u_drain/read_pointer[0] clocked
65.2 ps before the mean at SS (limit 58.8 ps). The tree stage's own log showed why:
its adjustment moved late leaves up the tree, but port registers that the tree
builder clocks early were left as they were. On release-2's placement the tree gave
port registers from -71.1 to +80.1 ps of the mean; seven leaves on short branches of
the east half clocked the store control's head and offset registers and the drain's
read pointer more than 30 ps early.

The adjustment now also puts a buffer (BUFx4, standard threshold) in front of each
leaf that clocks a port register more than 25 ps early, and measures again each
round. On release-2's placement (``make build/mouhoun_sq/7_grt.odb`` at four
threads)::

  clk: mean 564.5, port registers from -71.1 to +80.1 of it, 93 late and 24 early leaves
  round 1: 12 clock nodes moved up; 24 leaves delayed
  round 2: 8 clock nodes moved up; 4 leaves delayed
  round 4: 5 clock nodes moved up; 0 leaves delayed
  clk: mean 564.0, port registers from -23.6 to +22.3 of it, 0 late and 0 early leaves

  after the clock tree stage's repair (SS):   worst port register 23.4 ps, 0 over
  after global route (SS):                    worst port register 33.7 ps, 0 over
  after global route (FF):                    worst port register 30.1 ps, 0 over

release-2's top read 75.4 ps (31 over) at the same point. The clock tree stage
inserted 1,070 hold buffers at SS against 1,620 in release-2. The trial's global
route stage ran an earlier form of the slew repair (in the stage's own session,
inside an incremental route, which the top's lighter grid allowed: 87 buffers, 7
slew pins to 2 in 90 seconds) and stopped at global route, where SS setup was +2.7 ps
and FF hold +6.8 ps after repair.
