Repeatable builds: where two builds of release 1.0 parted, and release 1.0.1
============================================================================

Release 1.0 (93abad0) was rebuilt once from a fresh clone of a5bcd59, which holds the
same design and scripts, in another folder with an empty build folder, on another
machine of this kind, by ``make signoff FLOW_THREADS=8 THREADS=4``. It ended with
``signoff: failed: none`` and both levels at SIGNOFF PASS, and the tile repeated
release-8, but the top did not:

===========================================  ===================  ===================
Figure (top)                                 release-8            rebuild
===========================================  ===================  ===================
global route, SS setup WNS / TNS             -14.4 / -38.9 ps     -17.6 / -24.1 ps
global route, FF hold WNS                    +5.9 ps              +4.5 ps
hold buffers after the tree (SS, FF)         1,139 and 1,527      1,157 and 1,506
sign-off ``setup_slack_ns``                  0.035372             0.023777
sign-off ``hold_slack_ns``                   0.001526             0.001032
``cell_area_um2``                            3,846.8              3,841.33
``wire_length_um``                           775,591              775,527
``power_mw``                                 68.9523              68.9445
flat SS func port setup                      +36.6 ps             +22.7 ps
flat FF port hold                            +1.8 ps (shift)      +1.1 ps shift,
                                                                  +1.2 ps func
drop, worst tile instance                    1.66% VDD            1.65% VDD
===========================================  ===================  ===================

Release-8's hold buffer counts come from its own clock tree log; the rebuild's
figures are as that run printed them.

Finding the stage
-----------------

Two fresh clones of a5bcd59 were made in folders ``repA`` and ``repB`` (names of one
length), each with release-8's tile build copied into its build folder, and each built
the top with ``make top-final FLOW_THREADS=8`` side by side. Each stage database was
written as DEF and as a Verilog netlist and hashed (``scripts/compare_builds.py``,
whose first form this was), against release-8's own stage databases::

  mouhoun_sq  synth            netlist                      SAME
  mouhoun_sq  2_floorplan      DEF                          SAME
  mouhoun_sq  3_scan           DEF                          SAME
  mouhoun_sq  4_pdn            DEF                          SAME
  mouhoun_sq  5_place          DEF                          DIFFERENT
  mouhoun_sq  5_place          netlist                      SAME
  mouhoun_sq  5_place          log figures                  DIFFERENT  A: [INFO DPL-0020] Mirrored 9969 instances | B: [INFO DPL-0020] Mirrored 9968 instances
  mouhoun_sq  6_1_tree         DEF                          DIFFERENT
  mouhoun_sq  6_cts            DEF                          DIFFERENT
  mouhoun_sq  6_cts            netlist                      DIFFERENT
  mouhoun_sq  first difference 5_place (DEF)

The placement session's log was the same line for line (global placement, chain
stitching, port buffers, repair, detailed placement) up to its last step,
``optimize_mirroring``::

  release-8:  [INFO DPL-0020] Mirrored 9969 instances
              [INFO DPL-0022] HPWL after           658031.4 u
  repA:       [INFO DPL-0020] Mirrored 9968 instances
              [INFO DPL-0022] HPWL after           658031.3 u

and the two DEF files differed in one line, the orientation of one flop::

  < - u_load_path/u_pick_west1/pick_data\[49\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 201690 67230 ) S ;
  > - u_load_path/u_pick_west1/pick_data\[49\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 201690 67230 ) FS ;

From there each stage followed its own input: another clock tree, another hold repair
(another reference register for the port budgets from the tree on), and so on to
sign-off. ``repA`` and ``repB`` gave the same placement, one as the other.

The same placement session (flow/mouhoun_sq/place.tcl on repA's power-grid database,
identical to release-8's) was then run in a fresh clone in a folder named as
release-8's, on this machine: it gave release-8's placement exactly (DEF SHA-256
``ac4c4612...``, 9969 mirrored). So the result follows the checkout's folder, not the
machine. The step judges each candidate cell on net boxes that earlier flips have
changed, so its result depends on the order in which it visits the nets, and that
order comes from a table keyed by the nets' addresses; in a long session those
addresses depend on everything allocated before, the folder's path among it.

The database just before the step was then saved, and ``optimize_mirroring`` run alone
on it, in sessions that read only that database: nine sessions, in five folders of
different names and lengths (``release8``, ``relXase8``, ``repA``, ``q``, ``rel101``),
under three environments (as given, with an extra variable of 40 characters, and
without ``HOME``). All nine gave ``Mirrored 9969 instances`` and one DEF (SHA-256
``218b3289...``), which is neither of the in-session results.

The fix
-------

Commit 34d8f07: no stage mirrors inside a long session. The tile's and the top's
placement and the clock tree stage write their databases unmirrored, and
``flow/common/mirror.tcl`` then reads the database in a session of its own and
mirrors it (doc/plan.rst, section Repeatable builds). No OpenROAD step was found to
vary at a fixed thread count once its inputs were equal: global placement, repair,
the clock tree, global and detailed routing at 8 threads and the ECO repeated exactly
below.

The same commit repairs hold again after the top's last global route, to 12 ps at FF,
and has the ECO stage take hold as met only at its 5 ps margin, as its entry test
did (doc/plan.rst, section Hold margins).

Two builds of 34d8f07
---------------------

Release-9 and release-9b each ran ``make signoff FLOW_THREADS=8 THREADS=4`` from a
fresh clone of 34d8f07 with an empty build folder, side by side from 09:05 UTC:
release-9 in ``/work/rel101``, release-9b in ``/work/rebuild-1.0.1-second`` with
``HOME`` set to an empty folder of its own and an extra variable of 66 characters.

Release-9b's detailed route of the top was stopped by the kernel's out-of-memory
killer at 10:44 UTC, in its stubborn-tiles iterations, while release-9's detailed
route of the top ran beside it (each router holds about 25 GB; the machine has 48 GB).
It was resumed
by ``make signoff-layout`` in the same clone, which started again from its saved
global-route database, and then ran ``make signoff-sq_tile`` and ``make
signoff-mouhoun_sq``; the project's own checks ran in release-9 alone, on the same
final files. Its first top sign-off ran beside its tile's, before the tile's report
existed, so it failed ``levels`` ("no run of its own has judged this GDS") and counted
the tiles' power as nothing (``power_mw`` 19.08, ``macro_power_mw`` 0); every other
figure equalled release-9's. ``make signoff-mouhoun_sq`` was then run again after the
tile's, as ``make signoff`` orders them, and that run is the one compared here.

``make compare-builds OTHER_BUILD=...`` in release-9's clone (brought to 7d8e592, whose
stage inputs are 34d8f07's) against release-9b's build, at 14:03 UTC::

  sq_tile     synth            netlist                      SAME
  sq_tile     5_place          DEF                          SAME
  sq_tile     6_cts            DEF                          SAME
  sq_tile     7_grt            DEF                          SAME
  sq_tile     7_route          DEF                          SAME
  sq_tile     8_eco            DEF                          SAME
  sq_tile     8_eco            log figures                  SAME
  sq_tile     final            final.spef                   SAME
  sq_tile     final            final.gds                    SAME
  sq_tile     final            views/sq_tile_FF_early.lib   SAME
  sq_tile     sign-off         figures and verdict          SAME
  sq_tile     first difference none
  mouhoun_sq  synth            netlist                      SAME
  mouhoun_sq  5_place          DEF                          SAME
  mouhoun_sq  6_cts            DEF                          SAME
  mouhoun_sq  7_grt            DEF                          SAME
  mouhoun_sq  7_route          DEF                          SAME
  mouhoun_sq  8_eco            DEF                          SAME
  mouhoun_sq  8_eco            log figures                  SAME
  mouhoun_sq  final            final.spef                   SAME
  mouhoun_sq  final            final.gds                    SAME
  mouhoun_sq  final            views/mouhoun_sq_FF.lib      SAME
  mouhoun_sq  sign-off         figures and verdict          SAME
  mouhoun_sq  first difference none
  compare_builds: SAME

(89 items compared, all SAME; the excerpt shows some of each kind.)

Every stage database of both levels (as DEF and as netlist), every stage log's figure
lines, the final netlists, parasitics and GDS (dates left out) and the hand-off views
of both levels are equal, and so are the sign-off verdicts and figures at both levels,
but for ``rtl_simulation_s``, the time that sign-off's RTL simulation took.

Against release-8, release-9's tile is the same in every stage database, view and
sign-off figure (its mirroring in a session of its own gave the result that release-8
got inside its sessions); only the order of its log lines changed. Release-9's top
parts from release-8's at placement, as the fix intends.

Before and after
----------------

================================  ==============  ===========  ==============  ==============
Figure (top)                      release-8       rebuild      release-9       release-9b
================================  ==============  ===========  ==============  ==============
placement, ``DPL-0020``           9969 mirrored   (not kept)   9969 mirrored   9969 mirrored
global route, SS setup WNS        -14.4 ps        -17.6 ps     -11.6 ps        -11.6 ps
global route, FF hold WNS         +5.9 ps         +4.5 ps      +12.0 ps        +12.0 ps
routed FF hold, before the ECO    +1.9 ps         +1.0 ps      +1.7 ps         +1.7 ps
ECO at FF                         none            none         82 buffers      82 buffers
sign-off ``setup_slack_ns``       0.035372        0.023777     0.033493        0.033493
sign-off ``hold_slack_ns``        0.001526        0.001032     0.008218        0.008218
``cell_area_um2``                 3,846.8         3,841.33     3,864.72        3,864.72
``wire_length_um``                775,591         775,527      775,209         775,209
``power_mw``                      68.9523         68.9445      68.9422         68.9422
================================  ==============  ===========  ==============  ==============

The rebuild's routed FF hold before the ECO is the figure its ECO session printed
("hold 1.0 ps"). Release-9's global-route figures are after the stage's last session
(SS setup after the repair and new route, FF hold after the margin repair).
