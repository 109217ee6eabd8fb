Release-10: release 1.1, the per-port forwarding disable as an ECO
==================================================================

Release 1.1 adds bits 3:1 of ``CONTROL``, a forwarding disable for each load port, as
a functional ECO on release 1.0.1's routed top (doc/plan.rst, section Release 1.1).
The released RTL and scripts are unchanged: eco/rtl.patch and eco/tb.patch are
applied to a copy of the sources, eco/port_disable.tcl makes the change on the final
top database, and eco/hold.tcl repairs hold on its extracted route in two rounds.

Release-10 is one clean build. A fresh clone of b75ed86 with an empty build folder
built both levels to GDS and views from 14:24 to 16:27 (UTC). The clone was then
brought to 78b5d8b, which changes no input of those stages, and ``make signoff
FLOW_THREADS=8 THREADS=4`` found them up to date, synthesized the patched copy, ran
the ECO, and signed off all three levels with every project check, from 16:33 to
18:29; ``make handoff`` followed. Two trials on release-9's top database, whose
sign-off figures release-10's rebuilt top matched, came first (``make compare-builds``
was not run between the two builds).

Finding the change
------------------

``make eco-registers`` lists the registers of the released and the patched
synthesized netlists by module. The patch adds exactly 15 and removes none::

  added    sq_axi$mouhoun_sq.u_axi  port_forward_disable[0]$_SDFFE_PN0P_
  ...
  added    sq_load_path$mouhoun_sq.u_load_path  s4_port_disable[2]$_DFF_P_
  registers: 3675 in the released netlist, 3690 in the patched one, by module

The netlist change is written by hand from the RTL patch, and sign-off's equiv and
rtl prove it complete: every register's next state and every output of the ECO's
netlist equals the patched RTL's synthesized netlist's and the patched RTL's. The
first netlist change alone, before placement or routing, already passed both.

Trials
------

Eco-1, the first routed trial, placed 46 cells in filler (287 filler cells removed),
routed 34 nets again with 0 violations, and added 6 and then 3 hold buffers. Its
sign-off run was stopped after its function, timing and layout checks, with one
failure::

  FAIL  electrical   11 of 13 items passed, 688 s
        fail slew/func/SS: 8 pins over; worst u_axi/counter_clear[12]$_SDFF_PN0_/SI 0.3628 ns (at most 0.32),
        u_load_path/eco_merge_enable_and_0/B 0.3627 ns (at most 0.32)

Each port's merge takes the disable at an AOI211 near the S4 registers and at an
inverter some 70 um west of them, and the chain's hop back to the next flop added
35 um more to the last S4 flop's output. A ``SDFHx1`` QN cannot drive that within
320 ps. The fix (78b5d8b): a buffer beside each S4 flop drives the far inverter's new
AND2, and the chain runs stage by stage with the S4 flop nearest the next flop last.
The stage-by-stage order crosses clock leaves at each stage, and its shift paths took
14 hold buffers where eco-1's took 6.

Eco-2, the script of 78b5d8b on release-9's database, gave the same ECO lines and
the same sign-off figures as release-10, with SIGNOFF PASS for ``mouhoun_sq_eco``,
before release-10 began its sign-off.

The ECO
-------

The stage's own lines, the same in eco-2 and release-10::

  ECO: 49 cells placed in filler, 296 filler cells removed
  ECO: clock leaf clknet_2_3__leaf_axi_clk_regs takes 3 new sinks, 17 pins in all
  ECO: clock leaf clknet_leaf_63_clk_regs takes 3 new sinks, 24 pins in all
  ... (six more leaves, one to three new sinks each)
  ECO: 15 flops stitched after u_axi/forward_disable$_SDFFE_PN0P_ and ahead of u_axi/counter_clear\[12\]$_SDFF_PN0_
  ECO: 34 nets to route again
  [INFO DRT-0199]   Number of violations = 0.

  ECO input: 1_route.odb, hold margin 12 ps
  FF setup wns 251.5 tns 0.0 hold wns -8.8 tns -16.6
  ECO: 3 hold buffers ahead of u_load_path/s2_port_disable\[1\]$_DFF_P_/SI (-8.8 ps)
  ... (nine endpoints, all new shift or D paths and the chain's next flop)
  ECO: 14 hold buffers placed in filler, 41 filler cells removed
  ECO: 9 nets to route again
  [INFO DRT-0199]   Number of violations = 0.

  ECO input: 2_hold.odb, hold margin 8 ps
  FF setup wns 251.5 tns 0.0 hold wns 5.2 tns 0.0
  ECO: every endpoint has the hold it needs at FF, so nothing is added

The 34 gates and buffers are 10 for the write of the three bits, 6 for the read-back,
9 inverters between the pipeline stages, and for each port a NAND2 at the merge's
AOI211, an AND2 after its far inverter and the buffer that drives it. Sign-off's
frozen check compared the final database with release 1.0.1's:

=====================  ======  ============
Figure                 Goal    Release-10
=====================  ======  ============
cells_added            80      63
cells_removed          0       0
cells_moved            0       0
cells_resized          10      0
nets_rerouted          300     145
=====================  ======  ============

Clock arrival at FF at the released sinks of the loaded leaves (``make eco-leaves``),
on each database's own extraction:

==================================  ======  ===============  ===============
Leaf                                Sinks   Before (ps)      After (ps)
==================================  ======  ===============  ===============
clknet_2_3__leaf_axi_clk_regs       13      351.2 to 353.9   352.9 to 354.8
clknet_leaf_63_clk_regs             20      335.5 to 338.4   336.3 to 339.6
clknet_leaf_94_clk_regs             20      366.2 to 368.2   367.1 to 368.7
clknet_leaf_59_clk_regs             20      335.9 to 341.2   337.3 to 342.9
clknet_leaf_44_clk_regs             20      357.3 to 359.2   357.8 to 360.1
clknet_leaf_54_clk_regs             20      372.8 to 376.7   374.4 to 376.9
clknet_leaf_50_clk_regs             20      356.8 to 360.3   357.5 to 360.6
clknet_leaf_43_clk_regs             20      358.1 to 360.7   358.8 to 360.9
==================================  ======  ===============  ===============

The changed chain is top chain 69: 365 flops, inverted at ``scan_out[69]``, before;
380 flops, as shifted in, after (``check-scan-mouhoun_sq_eco``: ``chain  69:  380
flops, true     pass``).

Sign-off
--------

The sign-off command's verdicts, the tops' runs side by side after the tile's::

  SIGNOFF PASS sq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
  levels, faults, record
  SIGNOFF PASS mouhoun_sq: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
  record
  SIGNOFF PASS mouhoun_sq_eco: 30 passed; not applicable: antenna, rebuilt, faults,
  record
  figures: ... synth_cells=21282 die_area_um2=72600 core_area_um2=71969
           cell_area_um2=3873.8 wire_length_um=7.7628e+05 power_mw=68.969
           period_ns=1.176 setup_slack_ns=0.03356 hold_slack_ns=0.008141
           timed_endpoints=26828

The tile's and release 1.0.1's top figures equal release-9's, and their rows of
runs/signoff.csv did not move; the record check added the 19 rows of
``mouhoun_sq_eco``. The ECO's own checks all passed: equiv and rtl (6 of 6 items
each), frozen (5 of 5), goals (10 of 10), gatesim (24 of 24, the bench on the ECO's
netlist), drc, lvs, electrical (13 of 13), levels.

Worst slack of the top at sign-off before (release 1.0.1's ``mouhoun_sq``) and after
the ECO (``mouhoun_sq_eco``), both from release-10, on sign-off's extraction with 5%
OCV:

=====  ======  ==============  ==============  ==============  ==============
Mode   Corner  Setup before    Setup after     Hold before     Hold after
=====  ======  ==============  ==============  ==============  ==============
func   SS      +33.5           +33.6           +18.4           +16.7
func   TT      +188.6          +190.1          +15.3           +15.2
func   FF      +251.5          +251.5          +8.2            +8.1
shift  SS      +5230.1         +5230.1         +8.5            +8.3
shift  TT      +5500.4         +5500.4         +15.3           +15.2
shift  FF      +5662.6         +5662.5         +8.2            +8.1
=====  ======  ==============  ==============  ==============  ==============

(ps.) Power at TT went from 68.94 to 68.97 mW, cell area from 3,864.7 to 3,873.8 um2,
the top's own static drop stayed at 1.04%, and the clock slew at TT at 39.5 ps.

Every project check passed on both top databases, and each bad input failed as it
must::

  TARGETS PASS    (tile at floorplan and routed; longest chain 336)
  TARGETS PASS    (top at floorplan and routed; SLVT 19.0% of 29,292 cells, longest chain 365)
  TARGETS PASS    (release 1.1's top routed; SLVT 19.0% of 29,355 cells, 3,662 scan flops, longest chain 380)
  scan_shift: 8 chains passed, 0 failed
  scan_shift: 74 chains passed, 0 failed     (release 1.0.1's top)
  scan_shift: 74 chains passed, 0 failed     (release 1.1's top; chain 69: 380 flops, true, pass)
  fourstate: PASS                            (released RTL and patched RTL)
  flat timing: PASS, 4 runs                  (each top)
  ir: PASS, 8 instances, 2 rails             (each top)
  check-scan-bad: both bad netlists failed as expected
  check-fourstate-bad: failed as expected
  check-flat-bad: both bad inputs failed as expected
  check-ir-bad: both bad voltage files failed as expected

Release 1.1's flat timing: register setup +8.3 ps at SS (inside a tile), port setup
+34.5 ps at SS; register hold +7.1 ps and port hold +10.8 ps at FF. Its drop per tile
instance at 1.25 times the workload: worst 1.66% on VDD (segment 4), 0.90% on VSS.

The make itself ended with a failure of its own last step::

  signoff: failed: sq_tile-not-signed-off mouhoun_sq-not-signed-off mouhoun_sq_eco-not-signed-off

Each level's log reads ``SIGNOFF PASS LEVEL: ...``, but the step looked for the
level's name followed by a space or the end of the line, a form 78b5d8b brought in
so that ``mouhoun_sq`` would not match ``mouhoun_sq_eco``. The step now accepts the
colon (70648ac), and on release-10's three logs it finds all three signed off.
``make handoff`` also stopped at first: the hand-off rule named the ECO's GDS through
a variable set in a file read after it. With eco.mk read first (70648ac), ``make
handoff`` in the same build gathered 38 views, release 1.1's top among them
(``check_handoff: 38 views in build/handoff, 0 problems: PASS``), and
``check-handoff-bad`` failed as it must, now also on release 1.1's missing ``func``
constraints.

A second ``make signoff`` of 70648ac in the same build ran the mended step end to end,
from 18:31 to 19:54. It found every stage up to date, gave the same three verdicts,
every project check passed again, the record check rewrote runs/signoff.csv with the
same values, and the make ended with ``signoff: failed: none``. Release 1.1 is
70648ac.

What was not run or not met
---------------------------

* Release-10's clone was made at b75ed86 and its layout stages ran there. It was
  brought to 78b5d8b before ``make signoff``; make found those stages up to date,
  because none of their inputs changed, and their figures equal release-9's.
* The hold rounds hold the release's own flops on the eight loaded leaves to 5 ps in
  the flow's extraction, the margin of the released ECO stage, and the new paths to
  12 ps and then 8 ps. Three of the release's flops read 5.2 ps there in eco-1 and
  4.9 ps after its first round; release-10's worst, after both rounds, read 5.2 ps,
  and sign-off +8.1 ps at FF.
* The sign-off mutant draw with the default seed has no mutant in the new logic. Two
  more draws were run on eco-2's sources outside ``make signoff``, ``signoff run
  signoff/mouhoun_sq_eco.toml --only mutants --seed 2`` and ``--seed 3``: both
  passed, and each put one mutant in the new logic, both caught::

    3,all,caught,"test=flush,seed=6","rtl/sq_axi.sv:156: u_axi.port_forward_disable[2] stuck at 1 ..."
    12,all,caught,"test=axi,port_disable,seed=8","rtl/sq_load_path.sv:101: u_load_path.s1_port_disable[1] stuck at 0 ..."

* eco/port_disable.tcl finds two gates of the released read path by their netlist
  names (the read handshake's AND5 and the address OR5) and a few more by the pins of
  named registers. It checks each one's cell type and stops if the database is not
  release 1.0.1's.
* Not run for release 1.1: a second build for ``make compare-builds`` and the
  ordering models (``make model``).

