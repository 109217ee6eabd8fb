Release-13: release 1.2.2, the slew limit held at the tile pins
===============================================================

Release 1.2.1 (release-12) signed off at both levels but failed flat timing at SS
by 9.1 ps on a path into tile 7, whose pin the top drove with a 515.9 ps edge. The
tile's views gave each input's setup constraint for a sharp edge and no limit on
the pins, so neither the top's repair nor sign-off's electrical check at the top
held the tile pins to the 320 ps slew limit. Release 1.2.2 writes the views with
the boundary in them, gives each tie load at the top its own tie cell, mends a
stop in the global route stage that the new limits reached, and adds the tile pins
to the flat check. The RTL, the constraints and the locked limits are release
1.2.1's.

Release-13 was built in the development checkout with release-12's build folder
(/var/cache/mouhoun-sq/build), each stage redone where the content of its inputs had
changed, at eight threads for the stages and four for the checks:

1. ``make signoff`` at ccf1c88 rewrote the tile's views, built the top again from its
   floorplan (whose inputs include the tile's SS view) and stopped in the top's
   global route stage (below).
2. ``make signoff`` at 933b287 took the tile again from its global route stage, whose
   script had changed, to its views (figures as release-12's), and the top from
   placement to its final database. The top's views stopped on outputs without
   arcs; 3ea1e3f mended that, and ``make signoff`` went on through the
   top's views and the tile's sign-off, which passed. The run was stopped in the
   top's sign-off, since the final top held one pin over the slew limit (below).
3. At 0e7e5e9 the ECO stage gained its port-buffer step. That step was run by hand
   on the ECO stage's database, with the same commands as the make recipe; the
   stage's hash was then renewed and ``make top-final top-views`` found the stage
   up to date and ran the finish stage and views. The top's sign-off, the tile's
   and top's project checks and the hand-off followed, each by its own make target.
   The ECO stage's sessions were not run again after the recipe changed.

Timing views
------------

flow/common/views.tcl now writes two models in each corner's session, one with
every data input at a sharp edge and one at 320 ps, and flow/common/view_limits.tcl
joins them: setup constraints from the 320 ps model, hold constraints from the sharp
one, ``max_transition`` 320 ps on every pin, and on each output ``max_capacitance``
at the largest load of its tables less the pin's own capacitance. The script stops
if the two models differ anywhere but in those constraints. On the tile::

  view limits sq_tile SS: setup_rising 946 constraints 59.2 to 63.7 ps from the sharp edge to 320 ps
  view limits sq_tile TT: setup_rising 946 constraints 42.6 to 55.7 ps from the sharp edge to 320 ps
  view limits sq_tile FF: setup_rising 946 constraints 27.6 to 43.6 ps from the sharp edge to 320 ps
  view limits sq_tile SS: max_transition 320 ps on 477 inputs and 387 outputs, max_capacitance on the outputs

The hold constraints are the ones the views gave before. A session outside the flow
timed release-12's final top at SS against the tile's SS view written both ways:
the worst tile input pin read +84.4 ps with the sharp view and +24.4 ps with the
320 ps one (tile 7's ``wr_valid[0]``, which flat timing read at -9.1 ps with its
515.9 ps edge). Of the 3,760 timed tile input pins, 30 read under 200 ps with the
320 ps view and 11 with the sharp one.

Flat check on release-12
------------------------

``check-flat`` now reads, in each run, the slew at every tile input pin at the cells
it drives inside the copy, and every cell pin of the flat design against the kit's
slew and capacitance limits. Run at SS in ``func`` on release-12's sign-off
netlists and parasitics (kept in /var/cache/mouhoun-sq/r12), it failed::

  flat SS func tile input pins 3800, 1247 above 320 ps, worst 973.7 at g_segment[7].u_tile/ld_valid[0]
  flat SS func electrical slew violations 1247 capacitance violations 0
  flat SS func register setup wns -9.1 at -9.1 from u_store_control/s1_slot[0][4]$_SDFF_PN0_/QN
       to g_segment[7].u_tile/wr_valid_q[0]$_SDFF_PN0_/D

Every one of the 1,247 slew misses is a tile pin's load inside its copy. The other
three flat runs were not repeated on release-12. The new bad input
(tests/cases/flat_tile_pin_slow.tcl) gives the cells behind segment 0's
``wr_valid[0]`` a 600 ps edge; on release-12 that run listed the pin at 600.0 ps
among 1,248.

Implementation
--------------

The first top (step 1) stopped in the global route stage's last session, with 12
slew violations left after both slew passes. Of the 13 pins in its slew report,
eleven were tile ``segment`` pins, which
one TIELO and one TIEHI drove across the die at up to 411 ps, and which
``repair_design`` leaves as they are. The stage then swapped the ties to SLVT, and
the incremental route of the hold-margin repair that followed stopped with
``EST-0104 inconsistent parasitics state``. Two mends (933b287): the top's placement
gives each load of a tie a tie of its own (``repair_tie_fanout``: 15 TIELO and 12
TIEHI), and the global route stage swaps slew drivers only after its hold repair.

The second top, at SS in ``func`` unless named::

  placement     repair_design: 59 slew violations, 192 buffers in 59 nets
                spares: 36 groups, 756 cells; farthest register 22.8 um from a group's centre
  clock tree    SS setup wns 20.6 tns 0.0 hold wns 10.0; FF hold wns 9.8
  global route  SS setup wns 9.7 tns 0.0 hold wns 14.7; FF hold wns 12.0 after the margin repair
                slew violations 0 after the last session
  ECO           SS setup wns 35.6 tns 0.0 hold wns 9.3 (extracted route); one slew miss left
                FF hold wns 0.3, 172 hold buffers; shift: SS hold 7.3, FF hold 7.2
  port buffers  1 pin over the limit: st1_index[1] gets a BUFx4 at its pin, 2 nets routed again, 0 DRC

The pin left over by the ECO stage was ``u_store_control/wire2590/A`` at 335.7 ps:
the input port ``st1_index[1]`` drove it directly over 35.2 fF of wire, 77 um from the
pin, since timing repair had taken out the port's own buffer. The ECO stage's repair
times the nets it changes on placement estimates and did not see it, and a threshold
swap cannot help a port. The new step (flow/mouhoun_sq/eco_ports.tcl) reads the ECO
stage's database with its extraction at SS, buffers each input port whose net still
holds a pin over the limit, and routes the changed nets again. A session on its
result read no slew or capacitance violation at SS, and setup fell from +35.7 ps to
+19.3 ps, on the same port's path.

The top's placed cells rose from 30,234 to 31,383 with spares (30,627 without), and
its SLVT share fell from 19.5% to 18.9% of 31,248 cells.

Sign-off
--------

::

  SIGNOFF PASS sq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mouhoun_sq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's sign-off ran inside step 2's ``make signoff``, the top's by
``make signoff-mouhoun_sq THREADS=8``; both with ``--record``. Every tile row of
runs/signoff.csv is as in release-12. The top's electrical check now reads the tile
pins against the views' limits::

  slew/func/SS         0 pins over; worst u_store_control/_7580_/B 0.3019 ns (at most 0.32)
  capacitance/func/FF  0 pins over; worst u_store_control/_5987_/Y 16.62 fF (at most 23.04)

==========  =======  ========  ==============  ==============
Level       Mode     Figure    Release 1.2.1   Release 1.2.2
==========  =======  ========  ==============  ==============
sq_tile     func     setup     +9.1 ps         +9.1 ps
sq_tile     func     hold      +5.3 ps         +5.3 ps
sq_tile     func     slew      315.2 ps        315.2 ps
mouhoun_sq  func     setup     +24.7 ps        +19.3 ps
mouhoun_sq  func     hold      +7.8 ps         +8.0 ps (FF)
mouhoun_sq  func     slew      317.8 ps (FF)   301.9 ps (SS)
mouhoun_sq  shift    hold      +7.8 ps         +7.3 ps (SS)
==========  =======  ========  ==============  ==============

The top's clock slew is 37.1 ps at TT, its port registers within 29.3 ps of the mean
arrival at SS, its drop 1.04% and its power in the workload 69.40 mW at TT. Mutants
and coverage are as in release-12 (the top 28 of 30 and 20 of 20).

Project checks
--------------

Each ran by its own make target after the layouts. All passed:

* flat timing, all four runs::

    flat SS func tile input pins 3800, 0 above 320 ps, worst 279.1 at g_segment[2].u_tile/wr_data[68]
    flat SS func electrical slew violations 0 capacitance violations 0
    flat SS func crossing setup wns 75.5 hold wns 33.4
    flat SS func register setup wns 9.1 (inside tile 0), port setup wns 19.4 (st1_index[1])
    flat FF func tile input pins 3800, 0 above 320 ps, worst 227.5 at g_segment[5].u_tile/wr_addr[81]
    flat FF func register hold wns 5.2, port hold wns 11.2
    flat SS shift port hold wns 8.1
    flat timing: PASS, 4 runs

  The path that failed in release-12 crosses tile pins, which now read +75.5 ps at
  worst at SS.
* targets: both levels at floorplan and on the final database (top channels widest
  3.46 um, narrowest 1.52 um; spares 12 groups and 18.1 um in the tile, 36 groups
  and 22.9 um at the top, every spare where placement put it).
* scan shift: all 74 chains through the final netlists (tile 336, the eighth 332;
  top 367, the last 359).
* four-state simulation: no control output unknown after reset.
* drop per tile instance at 1.25 times the workload: worst 1.66% on VDD (segments 2
  and 4), 0.91% on VSS.
* bad inputs: check-scan-bad, check-fourstate-bad, check-ir-bad, targets-spares-bad,
  targets-channel-bad and check-flat-bad failed as they must. The new flat bad
  input read ``1 tile input pins above 320 ps, worst 600.0 at
  g_segment[0].u_tile/wr_valid[0]`` and one slew violation, on a layout that has
  none.

``make handoff`` gave 26 views and its check passed; ``check-handoff-bad`` failed on
its damaged copy as it must. ``make spare-map`` renewed doc/spare_map.rst;
``make pin-map`` gave the same pin map; ``make insertion-delay`` gave 584.0 ps mean
at SS (release-12 595.7 ps).

What failed or went unchecked
-----------------------------

* The build was not one ``make signoff`` (above). The ECO stage's sessions were not
  run again after its recipe gained the port step; the step ran on their database.
* No repeat build of release 1.2.2 was made, and the other three flat runs were not
  repeated on release-12's outputs.
* The top's views carry no arc for the AXI4-Lite ports (integration notes).
* The spare gates' and ties' supply pins stay open from placement to the ECO stage;
  the finish stage joins them.
* The later metal-only change's own checks were not run.
