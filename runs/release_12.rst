Release-12: release 1.2.1, the planned cells and the widest channel
===================================================================

Release 1.2.1 holds the block to two checks that had been weaker than the
requirements. The locked limits now give the planned cells of the requirements
(22,000 a tile, 14,000 of the top's own), so sign-off's size check allows 33,000 and
21,000 synthesized cells, and release 1.2's top, at 21,282, would fail it. The top's
channel rule judged the narrowest gap between tiles and could not fail on a wide
one. The RTL is release 1.2's. The top's synthesis and the channel rule changed, so
both levels were built again and signed off.

Release-12 is one ``make signoff FLOW_THREADS=8 THREADS=4`` in the development
checkout, with an empty build folder on a new machine
(/var/cache/mouhoun-sq/build). The tile's stages started at 10:30 (UTC) from
caae47b's inputs, which no later commit changed (its stage hashes were not renewed by
them), and ``make signoff`` went on from 11:33 at 571f160 with the top's stages,
both sign-offs and the project checks. Later commits hold documents and records
only.

Synthesis buffers
-----------------

ABC buffers nets for its own load model, and the top's floorplan stage removed every
buffer before placement, so these cells never reached the layout but were counted
in the synthesized netlist. The top's synthesis step now removes them
(flow/mouhoun_sq/synth_unbuffer.tcl). A wire from one module's port straight to
another's keeps the smallest buffer, as the flow's own synthesis gives it, so the
netlist has no ``assign``; the floorplan removed those 489 buffers, as it did before.

============================================  ===============  ===============
Figure                                        Release 1.2      Release 1.2.1
============================================  ===============  ===============
top, flow's netlist (buffers kept)            21,282           21,282
top, synthesized netlist                      21,282           19,922
top, limit (1.5 times 14,000)                 (42,000)         21,000
tile, synthesized netlist                     22,399           22,399
tile, limit (1.5 times 22,000)                (66,000)         33,000
============================================  ===============  ===============

The counts are sign-off's ``size`` figure (``synth_cells``), which leaves out the
tiles' cells at the top. Sign-off's ``equiv`` proved the final top netlist equal to
the new synthesized one, and ``rtl`` matched it to the RTL.

Channel rule
------------

The rule collected the gap from each tile to every tile east of it in its row and
kept the least, so it read 3.02 um on every release and could not fail on a wide
channel. It now takes, in each tile row, the gap from each tile to its east
neighbour and the gaps from the end tiles to the die's west and east edges, and
judges the widest. The keep-out rule counts cells in each of those gaps. On the
top's floorplan database of this run::

  PASS channels    widest 3.46 um at x = 218.16 um, row at y = 3.24 um, narrowest 1.52 um;
                   10 channels in 2 rows, die-edge gaps included (at most 12)

The widest is the south row's channel between columns 1 and 2. The tiles are
centred in their footprints and snapped to a 0.432 um step, so the gaps differ by
up to a step; the narrowest is a die-edge gap. The new bad input
(tests/cases/targets_channel_wide.tcl) widens the die by 10 um and moves the south
row's east end tile 10 um east. The mended rule fails on it, and the rule of
caae47b, run on the same tampered database, passed::

  mended rule     FAIL channels  widest 13.46 um at x = 328.32 um, row at y = 3.24 um, ...
  caae47b's rule  PASS channels  nearest neighbours 3.02 um apart (at most 12)

The die size and tile placement rules failed on that input too, in both versions.

Implementation
--------------

The tile's stages gave release-11's figures at each step that the logs print: global
route at SS -34.8 ps before its repair, the ECO stage +9.1 ps setup at SS and +5.3 ps
hold at FF, 24,839 placed cells with 252 spares, and every tile row of
runs/signoff.csv unchanged by ``--record``.

The top's new netlist gave a new placement. Its stages, at SS in ``func`` unless
named::

  floorplan     [INFO RSZ-0026] Removed 489 buffers.
  placement     spares: 36 groups, 756 cells
                spares: farthest register 21.4 um from a group's centre
  clock tree    SS setup wns 10.9 tns 0.0 hold wns 10.0 tns 0.0
  global route  0 overflow; SS setup wns -32.7 tns -73.5 after legalization and a new route
                SS setup wns -17.1 tns -20.3 hold wns 20.1 after the slew and hold passes
  ECO           SS setup wns 24.7 tns 0.0 hold wns 5.0 (extracted route)
                FF hold wns -2.6 tns -3.5, 189 hold buffers
                shift: SS hold wns 21.3, FF hold wns 7.5, nothing to repair

Release-11's top read +8.0 ps at global route and +43.1 ps at sign-off. The new
global route missed by 17.1 ps on a few endpoints (TNS -20.3 ps). After detailed
routing the ECO stage read +24.7 ps on the extracted route, with nothing to repair for
setup, and sign-off read the same. The
top's placed cells rose from 29,655 to 30,234 with spares.

Sign-off
--------

::

  SIGNOFF PASS sq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mouhoun_sq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check ran in this checkout and passed at both levels (2 of 2 items each),
so each level counts one check more than in release-11. ``--record`` renewed
runs/signoff.csv.

Margins by level and mode, the worst over SS, TT and FF:

==========  =======  ========  ==============  ==============
Level       Mode     Figure    Release 1.2     Release 1.2.1
==========  =======  ========  ==============  ==============
sq_tile     func     setup     +9.1 ps         +9.1 ps
sq_tile     func     hold      +5.3 ps         +5.3 ps
sq_tile     func     slew      315.2 ps        315.2 ps
mouhoun_sq  func     setup     +43.1 ps        +24.7 ps
mouhoun_sq  func     hold      +8.7 ps         +7.8 ps
mouhoun_sq  func     slew      302.1 ps        317.8 ps (FF)
mouhoun_sq  shift    hold      +8.7 ps         +7.8 ps
==========  =======  ========  ==============  ==============

The top's worst slew is on ``u_store_control/_6192_/B`` at every corner (297.1 ps at
SS, 300.3 at TT, 317.8 at FF). The top's clock slew is 41.1 ps at TT, its port
registers within 21.7 ps of the mean arrival at SS, and its power in the workload
69.31 mW at TT (release 1.2: 69.20 mW). Coverage is 100% of lines and branches at
both levels; the mutants are 30 of 30 and 20 of 20 in the tile, and 28 of 30 and 20
of 20 at the top, with release 1.2's two survivors.

Project checks
--------------

The make ended with ``signoff: failed: check-flat``. Flat timing failed one of its
four runs::

  flat SS func register setup wns -9.1 at -9.1 from u_store_control/s1_slot[0][4]$_SDFF_PN0_/QN
       to g_segment[7].u_tile/wr_valid_q[0]$_SDFF_PN0_/D
  flat SS func port setup wns 20.9
  flat FF func register hold wns 4.9, port hold wns 10.2
  flat FF shift register hold wns 4.9, port hold wns 9.1
  flat timing: FAIL, 1 of 4 runs

In the flat report the path leaves the store control's last gate at 1230.9 ps, its
buffer ``place7364`` (BUFx6f, 62.2 fF on four tiles' ``wr_valid[0]``) at 1281.2 ps,
and tile 7's first buffer behind the pin (``hold4593``) at 1561.4 ps. The top's own
timing of the same path, with the tile's SS view, gives the tile pin a slew of
515.9 ps and a slack of +84.4 ps::

  place7364/Y (BUFx6f_ASAP7_75t_L)        62.2 fF  108.1   49.8  1281.2
  g_segment[7].u_tile/wr_valid[0]                  515.9  170.8  1452.0
  library setup time                                     103.4  1536.4
  slack (MET)                                                     84.4

The view's setup time at the pin does not follow the input buffers' delay to a slew
of half a nanosecond. An OpenSTA session on the top's final database, with the
flow's extraction at SS, found 1,239 tile input pins above 320 ps of slew and 1,875
above 250 ps; the worst is 973 ps at tile 7's ``ld_valid[0]``. The tile's views give
their input pins no slew limit, so neither the top's repair nor sign-off's
electrical check, which holds the top's own cell pins to 320 ps and passed, looks at
them. Release-11's top was not measured for these slews, and its flat timing
passed. The fix, a slew limit at the tile pins from the top's placement on, needs a
new top layout and sign-off, which did not fit in this run. A session outside the flow
on release-12's placement database read 1,480 tile input pins above 320 ps with
placement parasitics; with ``set_max_transition 320 [current_design]``,
``repair_design`` inserted 940 buffers on 489 nets and left 19 pins above, and the
worst setup slack at SS read +38.5 ps. Those 19 pins were not looked at.

Every other check passed:

* targets: both levels at floorplan and on the final database. The top's channel
  rule reads widest 3.46 um, narrowest 1.52 um; the spare rule reads 12 groups and
  18.1 um in the tile, 36 groups and 21.2 um at the top, every spare where placement
  put it. ``targets-spares-bad`` and ``targets-channel-bad`` failed as they must.
* scan shift: all 74 chains through the final netlists (tile 336, the eighth 332;
  top 367, the last 359).
* four-state simulation: no control output unknown after reset.
* drop per tile instance at 1.25 times the workload: worst 1.66% on VDD (segments 2
  and 4), 0.91% on VSS, all eight pass.
* each bad input failed as it must (scan, four-state, flat, drop, spares, channel).

``make handoff`` gave 26 views and its check passed; ``check-handoff-bad`` failed
on its damaged copy as it must. ``make spare-map`` renewed doc/spare_map.rst, whose top groups moved with the new
placement; ``make pin-map`` gave the same pin map; ``make insertion-delay`` gave the
integration notes' new table (595.7 ps mean at SS, release 1.2 572.6 ps).

Repeat build
------------

Release-12b is a second clone at 571f160 in another folder
(/var/cache/mouhoun-sq/r121b), which built the top from synthesis to placement at
eight threads with release-12's tile views. ``scripts/compare_builds.py`` found
every stage the same: the synthesized netlist and its log figures, and the DEF,
netlist and log figures of the floorplan, scan, power grid and placement stages.
It built nothing further, so the later stages read MISSING.

What failed or went unchecked
-----------------------------

* Flat timing fails at SS in func by 9.1 ps (above); 1,239 tile input pins are
  driven above 320 ps of slew at the top.
* The repeat build (release-12b, below) went through the top's placement only; the
  tile's figures equal release-11's.
* The spare gates' and ties' supply pins stay open from placement to the ECO stage;
  the finish stage joins them.
* The later metal-only change's own checks were not run.
