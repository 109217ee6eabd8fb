First clock tree of the top
===========================

The top was taken from placement through its clock tree and repair with the placed
trial tile's views (stages at 88fb20e, eight threads). Timing is from OpenROAD in the
flow, with parasitics estimated from placement. Four faults showed, and each has a fix
in the stages that followed (de72d71 to 6834d1c).

AXI clock late by 600 ps
------------------------

The first tree put the AXI registers about 600 ps after the core registers. The
builder delayed the AXI clock gate's input by 18 buffers::

  940.4 ^ u_axi_clock_gate/u_icg/GCLK (ICGx2_ASAP7_75t_R)
 1088.0 ^ u_reset/core_rst_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       -454.6   slack (VIOLATED)        (hold, SS alone)

With ``axi_clk`` defined on the gate's output, the builder counts the generated
clock's source latency a second time when it balances the gate's branch. The tree is
now built with ``axi_clk`` removed, and the gate's branch is balanced like every other
gate's. The tiles also share leaf buffers in pairs across the spine instead of in
clusters of four 200 um across, where one tile pin sat behind 86 ps of wire.

Hold read in nanoseconds
------------------------

With SS and FF loaded into one session, the first repair read a hold miss of
-8,460 ps. With FF loaded alone, the same path read -272 ps::

  SS+FF session   FF hold wns -721.6   axi_clk latency at FF 1031.5 ps
  FF session      FF hold wns -315.2   axi_clk latency at FF  642.1 ps

OpenSTA gives a generated clock the slow corner's source latency at every corner of
the session. The top is now repaired one corner a session, SS and then FF. A second
cause was the flow-only multicycle on ``scan_en``: its hold count was taken in
launching-clock cycles, which placed the AXI registers' hold check 8 ns after launch.
Both counts are now in capturing-clock cycles.

Clock slew and port registers
-----------------------------

Sparse port registers at the die's edges shared leaf nets up to 150 um long, and 39
clock pins read up to 88 ps of slew at TT against 60. Buffering clock wires over
40 um brought the worst to 35 ps, but made the load port registers, behind their
clock gate at the west end, later still. A script now moves the clock gate above a
late port register, or else its leaf buffer, one level up the tree.

=================================  ============  ============  ============
Figure at SS, placement estimate   first tree    wires         port script
=================================  ============  ============  ============
clock slew at registers, TT        88.4 ps       34.9 ps       --
worst port register from mean      65.4 ps       68.0 ps       31.1 ps
register skew                      91.1 ps       119.3 ps      --
=================================  ============  ============  ============

On the routed trial top without the port script, the worst port register lay 82.3 ps
from the mean at global route and 63.9 ps after extraction, against 58.8. The trial
top routed with zero router violations, setup +39.8 ps at SS and hold +3.1 ps at FF in
the flow.

Sign-off of the trial top
-------------------------

The routed trial top (top-1, built on route-2's tile views) ran through the whole
sign-off command and gave SIGNOFF FAIL with 20 checks passed. Bench, coverage,
mutants (28 of 30), gate-level runs, crossings, LVS, electrical and the macros passed.
The misses, and what each led to:

==============  ===============================================  ==========================================
Check           Reported                                         Cause and fix
==============  ===============================================  ==========================================
structure       ``scan_out[64]`` with two drivers                synthesis gave each scan output's tie to
                                                                 tile segment-number bits, under the port's
                                                                 name; the placement stage renames the tie
equiv, rtl      12 and 20 tile segment inputs differ             the same tie; the rtl check also left the
                                                                 load 1 and 2 hit outputs unmatched
routing         8 shorts of the edge rails to tile obstructions  rows now stop a row pair short of each tile
ir              78.7% (VDD) at one spine row, 7.4% (VSS)         the same rails, cut off their vias; 14 mV
                                                                 elsewhere in the spine
drc             27,597 V6 spacing markers in the grid stacks     the M2 to M7 stacks get a 78 nm cut pitch
slack           hold -2.1 ps on ``st1_addr[19]`` at FF           the ECO now mends slack under 5 ps
clocks          port registers 63.9 ps from the mean at SS       the port-register script
levels          the tile's run says FAIL                         the tile's own misses
record          no row in runs/signoff.csv                       ``make signoff`` records it
==============  ===============================================  ==========================================

The top's power in the workload is 71.2 mW at TT, 50.2 mW of it in the eight tiles
(6.27 mW each), within the plan's estimate of 40 to 80 mW. Over 12 VDD bumps that is
5.9 mA a bump, and 7.4 mA at 1.25 times, against the 12 mA that the grid was sized
for. Flat timing of this top found hold on tile outputs 8 to 13 ps short at FF, where
the top with the tiles' views read +10 ps; the top's flow now derates the tiles' early
arcs by a further 10% for hold repair. The drop at each tile instance, the top's plus
the tile's at 1.25 times the workload, was 1.89% at worst (VDD), against 3%.

Scan output ties
----------------

Sign-off on that routed trial top found ``scan_out[64]`` with two drivers, and the
equivalence check found 12 tile segment-number inputs that differ from synthesis.
Synthesis had given each scan output's tie to tile segment-number bits too, under
the port's name, so after stitching the netlist read those nets as the ports. The
placement stage now renames such a tie before its port moves to the chain.

The gate-level runs of the bench passed on that netlist all the same. Why no run saw
the wrong segment numbers was not looked into.

Not run here: the sign-off command on a top with the fixes above (top-2 follows).
