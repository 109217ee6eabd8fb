Release-14: release 1.2.2 in one clean build
============================================

Release-14 is one ``make signoff FLOW_THREADS=8 THREADS=4`` of commit 928c2c5 in a
fresh clone (/var/cache/mouhoun-sq/r14) with an empty build folder. It ran from
20:32 to 01:18 (UTC) without a stop; no stage was run by hand and no stage hash was
edited. 928c2c5 differs from 2c2665d only in documents. The release's figures,
views and reports in the README, the plan, the integration notes and
runs/signoff.csv are this run's.

Timeline::

  20:32  tile synthesis             21:24  tile final (GDS 21:25), views 21:27
  21:28  top floorplan              23:18  top final, views 23:21
  23:21  tile sign-off              23:50  SIGNOFF PASS sq_tile
  23:50  top sign-off               00:52  SIGNOFF PASS mouhoun_sq
  00:52  project checks             01:18  signoff: failed: none (exit 0)

Implementation
--------------

The tile's stages gave release-13's figures at every step that the logs print; its
synthesized and final netlists and its three timing views are equal byte for byte to
release-13's. The view limits::

  view limits sq_tile SS: setup_rising 946 constraints 59.2 to 63.7 ps from the sharp edge to 320 ps
  view limits sq_tile TT: setup_rising 946 constraints 42.6 to 55.7 ps from the sharp edge to 320 ps
  view limits sq_tile FF: setup_rising 946 constraints 27.6 to 43.6 ps from the sharp edge to 320 ps

The top, at SS in ``func`` unless named::

  clock tree    SS setup wns 20.6 tns 0.0 hold wns 10.0; FF hold wns 9.8
  global route  SS setup wns 9.7 tns 0.0 hold wns 14.7; FF hold wns 12.0 after the margin repair
  ECO           SS setup wns 35.6 tns 0.0 hold wns 9.3 (extracted route)
                FF hold wns 0.3, 172 hold buffers; shift: SS hold 7.3, FF hold 7.2
  port buffers  port buffers: 1 pins over the slew limit
                port buffers: st1_index[1] gets port_eco_buf_0 at (299.47, 0.54) um
                port buffers: 1 buffers, 2 nets to route again

The ECO stage's port-buffer step ran inside the stage's recipe, after its sessions,
and buffered the one port that release-13's hand-run step had buffered, at the same
place. The top's synthesized and final netlists and its SS and FF views are equal
byte for byte to release-13's.

Sign-off
--------

::

  SIGNOFF PASS sq_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mouhoun_sq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Both ran inside ``make signoff`` with ``--record``, which renewed runs/signoff.csv.
Its content came out unchanged: every figure of both levels equals release-13's
(tile setup +9.1 ps and hold +5.3 ps; top setup +19.3 ps, hold +7.3 ps, 69.403 mW,
19,922 synthesized cells).

Sign-off's ``lock`` check was not applicable in the clone: it compares the project
with the locked limits that stand beside its checkout, and the clone's folder has
none. ``signoff run signoff/LEVEL.toml --only lock`` in the development checkout at
928c2c5, which has them, passed at both levels (2 of 2 items each). Release-13 counted
27 and 29 passed checks for that reason.

Project checks
--------------

All ran inside ``make signoff`` and passed; its last line was ``signoff: failed: none``.

* targets: both levels at floorplan and on the final database (top channels widest
  3.46 um, narrowest 1.52 um; spares 12 groups and 18.1 um in the tile, 36 groups
  and 22.9 um at the top, every spare where placement put it; SLVT 18.9% of 31,248
  at the top).
* scan shift: 8 tile chains and all 74 chains of the top's final netlist.
* four-state simulation: no control output unknown after reset.
* flat timing, all four runs::

    flat SS func tile input pins 3800, 0 above 320 ps, worst 279.1 at g_segment[2].u_tile/wr_data[68]
    flat SS func electrical slew violations 0 capacitance violations 0
    flat SS func crossing setup wns 75.5 hold wns 33.4
    flat SS func port setup wns 19.4 at 19.4 from st1_index[1] to u_store_control/s1_head_offset[0][13]$_SDFF_PN0_/D
    flat FF func register hold wns 5.2, port hold wns 11.2
    flat SS shift port hold wns 8.1
    flat timing: PASS, 4 runs

* drop per tile instance at 1.25 times the workload: worst 1.66% on VDD (segments 2
  and 4), 0.90% on VSS (``ir: PASS, 8 instances, 2 rails``).
* bad inputs: check-scan-bad, check-fourstate-bad, check-flat-bad (three inputs),
  check-ir-bad, targets-spares-bad and targets-channel-bad failed as they must.

After ``make signoff``, in the same clone: ``make handoff`` gave 26 views and its
check passed, and ``check-handoff-bad`` failed on its damaged copy as it must;
``make insertion-delay`` gave 584.0, 434.3 and 349.8 ps mean at SS, TT and FF; ``make
spare-map`` and ``make pin-map`` wrote doc/spare_map.rst and doc/pin_map.rst
unchanged. The routed pictures in runs/ are this run's.

Repeatability
-------------

``make compare-builds OTHER_BUILD=/var/cache/mouhoun-sq/build`` in the clone, against
the development build that release-13 made from the same stage inputs::

  sq_tile     8_eco            DEF                          SAME
  sq_tile     final            final.gds                    SAME
  sq_tile     sign-off         figures and verdict          SAME
  sq_tile     first difference none
  mouhoun_sq  8_eco            DEF                          SAME
  mouhoun_sq  8_eco            log figures                  SAME
  mouhoun_sq  final            final.spef                   SAME
  mouhoun_sq  sign-off         figures and verdict          SAME
  mouhoun_sq  first difference none
  compare_builds: SAME

(89 items compared, all SAME; the excerpt shows some of each kind.) The top's ECO
stage database, made here by the stage's recipe, equals the one that release-13's
step by hand had given.

What failed or went unchecked
-----------------------------

* Sign-off's ``lock`` check was not applicable in the clone (above); it passed
  when run alone in the development checkout at the same commit.
* The top's views carry no arc for the AXI4-Lite ports (integration notes).
* The spare gates' and ties' supply pins stay open from placement to the ECO stage;
  the finish stage joins them.
* The later metal-only change's own checks were not run.
* Two top mutants survive, as in every release since 1.0.1 (bit 23 of the FLUSHES
  counter and a window compare in the first tile).
