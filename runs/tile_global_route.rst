Global route of the segment tile
================================

The tile rebuild release-1 (stages of 1352e02) lost setup at global route after hold
repair and then stopped making progress. The trials below started from its clock
tree database (or, for grt-d, from its placement with the new chain order) and ran
the global route stage alone at four threads. Figures are OpenROAD's, at SS in
``func`` for setup and at FF for hold, with global-route parasitics and the 1.2
capacitance scale at SS.

=========  ===================================================  ============  ============  ===========
Run        Global route stage                                   Repaired      After route   Result
=========  ===================================================  ============  ============  ===========
release-1  repair outside an incremental route; incremental     +26.0 ps      -174.1 ps     stopped
           route after legalization, then setup repair again                  hold -34.3    (2 h route)
grt-a      repair outside; the legalized design routed again    --            -132.8 ps     overflow on
           whole                                                              hold -32.0    the 2nd route
grt-b      repair inside an incremental route; routed again     +25.6 ps      -52.8 ps      a 2nd repair
           whole after legalization                             hold +10.0    hold -10.6    left -18.9
grt-c      repair and legalization inside the incremental       --            --            end of the
           route (the stock order)                                                          route > 10 min
grt-d      as grt-b, with chains stitched one clock net at a    +25.8 ps      -25.1 ps      adopted
           time                                                 hold +10.0    hold +4.1
=========  ===================================================  ============  ============  ===========

What the runs showed:

* Repair outside an incremental route timed the nets that it had just changed without
  a route. release-1's setup repair read +26 ps and the route after it -174 ps; grt-a's
  hold repair spent 200 of its 339 buffers at one endpoint whose slack did not move
  (-1.36 ps). With the repair inside an incremental route (grt-b), each change is
  routed before it is timed, and the repair took under a minute.
* Incremental routing after legalization took 45 minutes to two hours a round
  (release-1, grt-c), and a repair inside an incremental route that follows a whole
  new route stayed at its first step for over six minutes (grt-b, grt-d). A whole new
  route of the legalized tile took 2.5 to 6 minutes.
* The whole new route costs setup and hold against the repaired figures: 78 ps of
  setup and 21 ps of hold in grt-b. Most of the hold repair was on scan inputs, where
  a chain ran from one entry's gated clock branch to another's at almost every stage.
  With each chain visiting one clock net at a time (grt-d), the clock tree stage
  inserted 1,131 hold buffers instead of 1,678 and global route 49 instead of 298, and
  the new route cost 51 ps of setup and 6 ps of hold.

The global route stage of 6a27b50 is grt-d's: one repair inside an incremental route,
legalization, and a whole new route. Detailed routing starts from up to -40 ps of
setup, which the ECO stage mends on the extracted route. release-2 (6a27b50, eight
threads) gave grt-d's figures to the picosecond.
