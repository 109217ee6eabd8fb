Release notes
=============

Each release below names its commit, the run that signed it off and its record in
runs/. Every earlier release builds from its own commit with ``make signoff`` in a
fresh clone and an empty build folder.

Release 1.2.2
-------------

* Commit 928c2c5, run release-14 (runs/release_14.rst): one ``make signoff`` in a
  fresh clone with an empty build folder.
* The timing views hold the tile boundary: each input's setup constraint is written
  at a 320 ps edge and its hold constraint at a sharp edge, and every pin has
  ``max_transition`` 320 ps and each output with an arc ``max_capacitance``. The
  top's repair and sign-off's electrical check now hold the tile pins to the slew
  limit.
* The top's placement gives each load of a tie cell a tie of its own; its global
  route stage swaps slew drivers to SLVT only after its hold repair; its ECO stage
  buffers at its pin any input port whose net still holds a pin over the limit.
* ``check-flat`` reads every tile input pin's slew at the cells it drives and every
  cell pin of the flat design against the kit's limits, with a new bad input.
* The tile's layout has release 1.2.1's figures; the top has a new layout. Both
  levels sign off and every project check passes, flat timing included (register
  setup +9.1 ps at SS, paths across tile pins +75.5 ps). The top's setup margin is
  +19.3 ps and its worst slew 301.9 ps.
* The interface specification gives the outcome of a read of ``ERROR`` or
  ``PROTOCOL_ERRORS`` at the first ``axi_clk`` edge after a clearing write.
* Release 1.1's ECO scripts and patches are kept in eco/release_1.1/, outside the
  build; they run at 70648ac.

Release 1.2.1
-------------

* Commit 571f160, run release-12 (runs/release_12.rst).
* The locked planned cells are the requirements' figures, 22,000 for the tile and
  14,000 for the top's own, so sign-off's size check allows 33,000 and 21,000
  synthesized cells.
* The top's synthesized netlist leaves out ABC's buffers, which the floorplan had
  always removed: 19,922 cells of its own, where release 1.2 had 21,282. The RTL is
  release 1.2's.
* The top's channel rule judges the widest gap between neighbouring tiles and at the
  die edges, and fails on a bad input with one channel widened.
* Both levels implemented again from synthesis. The tile came out with release 1.2's
  figures; the top has a new placement, with less setup margin (+24.7 ps against
  +43.1 ps) and less slew margin (317.8 ps at FF against 302.1 ps).
* Both levels sign off, but flat timing fails at SS by 9.1 ps on a path into tile 7,
  whose pin the top drives with a 515.9 ps slew. No limit holds the top's repair at
  the tiles' pins, and 1,239 of them lie above 320 ps.

Release 1.2
-----------

* Commit 5086fed, run release-11 (runs/release_11.rst).
* The next base of the block. Release 1.1's per-port forwarding disable is in the RTL
  and bench, and the ECO level that made it leaves the main line. A test that stops
  at its error or cycle limit ends only itself, so a bench list runs every test.
* Spare cells for later fixes in metal alone (plan, section Spare cells): 12 groups
  of 21 cells in each tile and 36 in the top's spine, tied low, off the scan chains,
  FIRM and, apart from the flops, dont_touch. The targets check holds them to the
  spare rule, and ``make spare-map`` writes their map.
* Both levels implemented again from synthesis at release 1.0.1's locked limits.
  The top's ECO stage now also repairs hold in shift, where the first sign-off of
  the new top missed it on the AXI reset input.

Release 1.1
-----------

* Commit 70648ac, run release-10 (runs/release_10.rst).
* A forwarding disable for each load port, bits 3:1 of ``CONTROL`` (interface
  specification, section Register map), made as a functional ECO on release 1.0.1's
  routed top. The RTL and bench changes were patches applied to a copy, so release
  1.0.1 still built and signed off unchanged from the same commit. The ECO scripts
  wrote the netlist change by hand, placed the new cells in filler beside the cells
  they joined, hung the new flops on nearby clock leaves, stitched them into top
  chain 69 and repaired hold at FF on the extracted route.
* The ECO added 63 cells (15 flops, 34 gates and buffers, 14 hold buffers), moved and
  removed none, and routed 145 nets again. Its top ``mouhoun_sq_eco`` had setup
  +33.6 ps at SS and hold +8.1 ps at FF in both modes.
* One ``make signoff`` in a fresh clone gave SIGNOFF PASS at ``sq_tile`` (27 checks),
  ``mouhoun_sq`` (29, release 1.0.1 rebuilt unchanged) and ``mouhoun_sq_eco`` (30),
  with every project check passing on both top databases. The make's verdict step
  misread the three lines; 70648ac mends it and changes no stage's input, and a
  second ``make signoff`` of 70648ac in the same build ended with ``signoff: failed:
  none``. ``make handoff`` gave 38 views, release 1.1's top among them.

Release 1.0.1
-------------

* Commit 34d8f07, run release-9 (runs/release_9.rst), repeated as release-9b in
  another folder and environment with the same result at every stage
  (runs/reproducibility.rst).
* A flow change only. ``optimize_mirroring`` runs alone after each stage that
  legalizes, in a session that only reads the database, because its result had
  followed the checkout's folder through the session's memory layout (plan, section
  Repeatable builds). The top repairs hold again after its last global route to
  12 ps at FF, and the ECO stage keeps its 5 ps margin (plan, section Hold margins).
  ``make compare-builds`` compares two builds stage by stage.
* SIGNOFF PASS at ``sq_tile`` (27 checks) and ``mouhoun_sq`` (29), in func and shift
  at SS, TT and FF, with every project check passing. Top setup +33.5 ps at SS and
  hold +8.2 ps at FF in both modes; tile setup +8.3 ps and hold +7.4 ps. 68.94 mW in
  the workload at TT. ``make handoff`` gave 26 views.

Release 1.0
-----------

* Commit 93abad0, run release-8 (runs/release_8.rst).
* The first release signed off at both levels. Top setup +35.4 ps at SS and hold
  +1.5 ps at FF in shift.
* A rebuild of the same sources in another folder gave another top (setup +23.8 ps,
  hold +1.0 ps), both levels still at SIGNOFF PASS. The builds parted at the top's
  placement in ``optimize_mirroring``, which release 1.0.1 then mended.
