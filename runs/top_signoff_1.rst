Sign-off of the routed top
==========================

Run top-2 rebuilt the top from placement to GDS with the stages of 8aac04a (eight
threads), on the views of the routed tile of route-2, and ran the sign-off command
on it in two parts: every check but the mutants, DRC and the record in one run, and
DRC in another. The mutants had run on the same RTL in top-1 (28 of 30 caught, 20 of
20 in control logic). The ECO's fast-corner session stopped with DRT-1231 on a pin it
had not touched, so top-2 was finished from the routed database without it; the ECO
now routes every signal net again when that happens.

The run gave SIGNOFF FAIL with 25 checks passed, and DRC passed on its own (150 of
the die's 748 windows, as the command samples them). Structure, equivalence, the RTL
check, routing, the drop, clocks, LVS, gate-level runs and the macros now pass::

  FAIL  slack   hold/func/FF: -0.002175 ns, u_load_path/g_s1[0].age[5]$_DFF_P_/QN to
                u_load_path/s2_age_segment[1]$_DFF_P_/D; 1 of 11082 endpoints miss
  FAIL  levels  sq_tile: build/signoff/sq_tile/report.json says FAIL
  PASS  ir      drop/VDD: 1.0663 % (at most 2), 7.46 mV at g_segment[2].u_tile
  PASS  clocks  port_skew/func/SS/clk: 0.036093 ns (at most 0.0588)

==================================  =============  =============
Figure                              top-1          top-2
==================================  =============  =============
setup WNS at SS (sign-off)          +18.6 ps       +33.2 ps
hold WNS at FF (sign-off)           -2.1 ps        -2.2 ps
port registers from mean, SS        73.6 ps        36.1 ps
clock slew at TT                    47.1 ps        45.1 ps
static drop, VDD                    78.7%          1.07%
DRC markers judged                  27,597 (V6)    0
power at TT, workload               71.2 mW        71.4 mW
cell area of the top                3,961 um2      4,013 um2
==================================  =============  =============

Split pick, routed, at SS from the flow with the final parasitics
(``make top-report-final``):

==================  ===========  ===========
Group               S3 to S4     S4 to S5
==================  ===========  ===========
west column 0       +461.0 ps    +238.6 ps
west column 1       +656.6 ps    +318.4 ps
east half           +273.0 ps    +171.4 ps
==================  ===========  ===========

The power is 71.4 mW at TT, 50.2 mW of it in the tiles, so 6.0 mA a VDD bump over 12
bumps and 7.4 mA at 1.25 times, within the 40 to 80 mW that the plan estimated and the
12 mA that the grid carries.

The project's own checks on top-2: scan shift through all 74 chains passed, the target
check passed at both levels (top chains 10, longest 365), and the drop per tile
instance was 1.89% at worst (VDD, 1.25 times the workload). Flat timing failed::

  flat SS func setup wns -8.5 tns -93.9 hold wns -12.5 tns -27.2
  flat SS func crossing setup wns 46.6 hold wns 21.7
  flat FF func setup wns 248.9 tns 0.0 hold wns -8.7 tns -20.2
  flat FF func crossing setup wns 429.2 hold wns -2.6
  flat SS shift setup wns 4660.7 tns 0.0 hold wns -28.7 tns -200.7

The early derate on the tiles' arcs took hold across the tile boundary at FF from
-13.3 ps (top-1) to -2.6 ps. The setup miss is the tile's own. The hold misses from
``scan_in`` and AXI inputs are timed in the flat run from a mean clock arrival that
includes the tiles' registers, so they are not the ports' budgets as the top's
sign-off times them; the flat check does not yet separate the two.

Not run on top-2: mutants (run on the same RTL in top-1), the record, and a tile
rebuilt with the tile's fixes.
