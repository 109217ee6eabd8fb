Release-11: release 1.2, spare cells and the per-port disable in the RTL
========================================================================

Release 1.2 takes release 1.1's per-port forwarding disable into the RTL and bench,
places spare cells in both levels (doc/plan.rst, section Spare cells) and implements
both levels again from synthesis at release 1.0.1's locked limits.

Release-11 is one build from a fresh clone with an empty build folder
(/var/cache/mouhoun-sq/r12). The clone was made at 5082d62 (the RTL change, without
spares), where ``make tile-pdn top-synth`` built the tile to its power grid and
synthesized the top from 20:18 (UTC). It was brought to 6d6601a, the first commit with
spares, and ``make signoff FLOW_THREADS=8 THREADS=4`` built both levels from the
tile's placement on from 20:26, while the clone followed commits that changed only
checks and documents. A first finding (below) stopped it during the top's ECO stage.
The clone was brought to 2821086, and a second ``make signoff`` from 22:02 redid the
tile's finish stage and views and went on from the top's ECO stage, since no input of
the other stages had changed. That run's top sign-off missed hold in shift (below), so
it was stopped, the clone was brought to 31862da, and a third ``make signoff`` from
22:50 reran the tile's ECO stage (whose script had changed; its database came out the
same, so the finish stage stood) and the top's ECO stage, and signed off both levels
by 00:18. The clone was brought to 5086fed before the project checks ran; that commit
changes the spare rule's supply clause and no stage's input. The checks passed and the
make ended at 00:41; later commits hold documents and records only.

Probe before the build
----------------------

Before any spare-cell script ran, a probe added one group of seven cells (two
``SDFHx1``, an ``AND2x2``, an ``INVx1``, a ``BUFx4f`` and two ``TIELOx1``) to a copy of
release 1.0.1's routed tile in filler space, routed the two tie nets, and ran
sign-off's structure, equiv, rtl and constrained checks on it::

  PASS  structure    6 of 6 items passed, 15 s
  PASS  equiv        5 of 5 items passed, 55 s
  PASS  rtl          5 of 5 items passed, 57 s
  PASS  constrained  19 of 19 items passed, 190 s

Spare flops with a tied clock and an open output are therefore no miss for the
command, and signoff/ needs no ``[[allow]]`` entry for them.

Insertion
---------

The placement stage of each level inserts the groups after global placement, scan
stitching and design repair::

  sq_tile      spares: 12 groups, 252 cells
               spares: farthest register 18.8 um from a group's centre
  mouhoun_sq   spares: group 0 joins region u_load_path/u_pick_west0
               ...
               spares: 36 groups, 756 cells
               spares: farthest register 21.7 um from a group's centre

Sixteen of the top's 36 groups fall inside a pick group's fence and join its region.
In the tile, two groups of the north row sit in the north corners, which the
placement leaves nearly empty in every release (runs/sq_tile_placed.png); the pin
count under a group, the first key of the search, is lowest there.

Findings during the build
-------------------------

* The spare rule first read a group with the right cells as wrong, because it
  compared the two dictionaries of cell counts as text, in different key orders
  (b9b4c32). At the top it then read every spare as outside the spine, because the
  spine's bounds came from a midpoint that moved while the tiles were read
  (b7b6219). Both were mended before the rule ran in the build.
* ``global_connect`` skips a dont_touch instance (ODB-0383, 228 warnings in the
  tile's placement log). The spare gates and ties are dont_touch from placement on,
  so the first routed tile had 456 supply pins on no net (the flops, which are not
  dont_touch, were connected), and the top 1,368. The spare rule, given a clause for
  it, read ``FAIL spare_ties 456 spare pins ... {spare_00_ao22_0/VDD open}`` on that
  tile. The fix (2821086) joins their supply pins in the finish stage and stops on any
  open supply pin there. The rails already ran under the cells, so only the
  database's connections changed: the tile's netlist, SPEF, GDS and views came out
  byte for byte as before, and the top's stages before its ECO stayed up to date.

Top hold in shift
-----------------

The second run's top sign-off failed one check::

  FAIL  slack        27 of 30 items passed, 360 s
        fail hold/shift/SS: -0.022366 ns (at least 0), s_axi_aresetn to u_axi/aw_held$_SDFF_PN0_/D; 4 of 14802 endpoints miss
        fail hold/shift/TT: -0.010354 ns (at least 0), s_axi_aresetn to u_axi/aw_held$_SDFF_PN0_/D; 1 of 14802 endpoints miss
        fail hold/shift/FF: -0.005892 ns (at least 0), s_axi_aresetn to u_axi/aw_held$_SDFF_PN0_/D; 2 of 14802 endpoints miss

The flow times func alone, where the AXI inputs count from ``axi_clk``. In shift
every functional input counts from ``scan_clk``'s mean arrival, and the AXI
registers behind their clock gate are clocked later than that mean, so a short path
from an AXI input can miss hold in shift alone. Release 1.0.1 had +8.5 ps there at
SS; the new placement took it to -22.4 ps. The fix (31862da) runs the ECO stage's
sessions once more at the top on the shift constraints (``FLOW_MODE=shift``), which
read the same -22.4 ps at SS as sign-off and added 9 hold buffers at SS and 1 at FF::

  mode shift
  SS setup wns 5113.6 tns 0.0 hold wns -22.4 tns -35.4
  [INFO RSZ-0032] Inserted 9 hold buffers.
  mode shift
  FF setup wns 5595.6 tns 0.0 hold wns 0.0 tns 0.0
  [INFO RSZ-0032] Inserted 1 hold buffers.

Sign-off
--------

::

  SIGNOFF PASS sq_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mouhoun_sq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check was not applicable because the build clone lay outside the folder
that holds the reference copy of the locked limits; ``signoff run --only lock`` in
the development checkout passed at both levels. ``--record`` renewed
runs/signoff.csv.

Margins by level and mode, the worst over SS, TT and FF, against release 1.0.1
(release-9's figures, rebuilt unchanged in release-10) and release 1.1 (release-10):

==========  =======  ========  ==============  ==============  ==============
Level       Mode     Figure    Release 1.0.1   Release 1.1     Release 1.2
==========  =======  ========  ==============  ==============  ==============
sq_tile     func     setup     +8.3 ps         (1.0.1's)       +9.1 ps
sq_tile     func     hold      +7.4 ps         (1.0.1's)       +5.3 ps
sq_tile     func     slew      315.2 ps        (1.0.1's)       315.2 ps
sq_tile     shift    hold      +7.4 ps         (1.0.1's)       +5.3 ps
mouhoun_sq  func     setup     +33.5 ps        +33.6 ps        +43.1 ps
mouhoun_sq  func     hold      +8.2 ps         +8.1 ps         +8.7 ps
mouhoun_sq  func     slew      309.2 ps        309.2 ps        302.1 ps
mouhoun_sq  shift    hold      +8.2 ps         +8.1 ps         +8.7 ps
==========  =======  ========  ==============  ==============  ==============

Shift setup has more than 4.2 ns at every level. The tile's hold at FF fell by
2.1 ps: the new route left +5.3 ps on the extracted database, and the ECO stage
takes hold as met from 5 ps, so it added nothing. The figure is sign-off's own
(``hold/func/FF``), with the 8 ps hold uncertainty already taken. Nothing else fell.

Project checks
--------------

Every project check passed in the third run, after both sign-offs, and the make
ended with ``signoff: failed: none``:

* targets: both levels pass at floorplan and on the final database, spare rule
  included (tile 12 groups, farthest register 18.1 um; top 36 groups, farthest spine
  register 21.2 um; every spare where the placement put it). ``targets-spares-bad``
  failed as it must on each level with group 5 removed (11 of 12 and 35 of 36
  groups; at the top the farthest register also went to 34.5 um) and on the tile
  with one spare moved by a site and another resized.
* scan shift: all 74 chains shift through the final netlists (tile 336, the eighth
  332; top 367, the last 359), with 24 spare flops in the tile and 72 in the top left
  off the chains.
* four-state simulation: no control output unknown after reset.
* flat timing passes in all four runs: register setup +9.1 ps at SS (inside a
  tile), port setup +47.3 ps; register hold +5.3 ps and port hold +9.5 ps at FF.
* drop per tile instance at 1.25 times the workload: worst 1.66% on VDD (segments 2
  and 4), 0.91% on VSS, all eight pass.
* each bad input failed as it must (scan, four-state, flat, drop, spares).

``make handoff`` then gave 26 views and its check passed; ``check-handoff-bad``
failed on its damaged copy as it must. The bench on the final netlists (gatesim)
still gives 3.000 searches a cycle and a load latency of 5.

Repeat build
------------

Release-11b is a second clone in another folder (/var/cache/mouhoun-sq/r12b) that
built the tile to its views and the top to its placement, at eight threads, on
other cores. ``scripts/compare_builds.py`` found every stage of the tile the same,
synthesis to views (DEF, netlist, log figures, SPEF, GDS, LEF, Liberty), and every
stage of the top through placement; release-11b went no further, so the top's later
stages read MISSING. The first comparison read the tile's final DEF as different,
because release-11b had run the finish stage of 6d6601a, before the spares' supply
pins were joined; after it ran the finish stage of 2821086 the DEF was the same.
The tiles' placements were also the same byte for byte as databases.

Cost of the spares
------------------

==================================  ==================  ==================
Figure                              sq_tile             mouhoun_sq (own)
==================================  ==================  ==================
groups, cells                       12, 252             36, 756
placed cells without, with spares   24,587, 24,839      28,899, 29,655
share of cells                      1.0%                2.6%
spare cell area                     29.4 um²            86.6 um²
leakage at TT                       0.09 uW             0.27 uW
==================================  ==================  ==================

The area and leakage are summed over the spare instances of each final database
with the kit's TT Liberty (OpenSTA ``report_power -instances``); the spares switch
nothing, so their share of the workload's power is their leakage, about 0.14% of the
tile's leakage of 62 uW and 0.33% of the top's own 81 uW. Their cost in slack cannot be
separated from the new route: the tile's setup rose by 0.8 ps and its hold fell by
2.1 ps, and the top's setup rose by 9.6 ps with the RTL change in it too.

What failed or went unchecked
-----------------------------

* Release-11's first top sign-off failed hold in shift, and the second run's spare
  supply pins were open; both are mended above, and the signed-off databases are the
  third run's.
* The spare gates' and ties' supply pins stay open from placement to the ECO stage;
  the finish stage joins them.
* The later metal-only change's own checks (frozen on a moved filler, equiv on a used
  spare flop, the leaf wire of a used spare flop) were not run.
* The sign-off mutant draw has no mutant in the per-port disable logic. Eight
  mutants planted there by hand (the register's reset and write, the S1 to S4
  registers, the OR into one port's merge) were each caught by
  ``+test=axi,port_disable +seed=8``; with a planted AXI read-back fault the list
  ran ``port_disable`` after ``axi`` stopped, and the run ended ``BENCH FAIL``.
* The repeat build went through the top's placement only.

