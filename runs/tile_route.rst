First routing of the segment tile
=================================

The tile was taken from placement through its clock tree, global route and detailed
route with the stages committed at 04655b4, four threads a run. Timing is from
OpenROAD in the flow at SS, TT and FF, with parasitics estimated from global route and
then extracted from the routed database. It is not a sign-off figure.

Detailed routing of the first attempt ended with zero violations after 39 minutes,
and the filler step then stopped::

  [INFO DRT-0199]   Number of violations = 0.
  [ERROR DPL-0050] No fillers found for RVTN.

The stage now fills with the kit's filler cells of every flavour. The second attempt
routed clean again, and the finish stage reported::

  SS setup wns -36.5 tns -450.6 hold wns 29.1 tns 0.0
  TT setup wns 169.5 tns 0.0 hold wns 13.8 tns 0.0
  FF setup wns 214.3 tns 0.0 hold wns 4.1 tns 0.0
  TT clk: 2684 registers, latency mean 175.9 min 157.7 max 207.0, skew 49.3
  TT clk: clock slew at registers 55.6, 0 pins over 60
  FF clk: 844 port registers, worst 15.2 from the mean (limit 58.8)

==========================  ==============  ==============
Figure                      global route    routed
==========================  ==============  ==============
setup WNS at SS             +59.5 ps        -36.5 ps
setup TNS at SS             0               -450.6 ps
hold WNS at FF              +9.3 ps         +4.1 ps
router violations           --              0
cell area                   --              3,338 um2 (64%)
==========================  ==============  ==============

Setup lost 96 ps at SS from global route to extraction. The estimate from global
route is too optimistic on this wire-bound tile, so the next run scales the
capacitance of M2 to M6 in the repair after global route and raises the setup margin
there. The miss stays within 5% of the period.

Not run: GDS, hand-off views, and the sign-off command on the routed tile.
