Release-7: the 52% tile signs off, the top's global route overflows
=====================================================================

Release-7 ran ``make signoff FLOW_THREADS=8 THREADS=4`` in a fresh clone of 3ca1ed4
with an empty build folder, from 23:40. The tile went through every stage to GDS and
views by 00:36. The top stopped at 01:01 in its global route stage, so the make did
not reach the sign-off runs. The tile's sign-off ran on its own (below).

Tile
----

The 52% outline and its first placement (the target check's lines)::

  cells 2914.5 um2, core 105.840 x 52.920 um, die 106.704 x 54.000 um, utilization 52.0%
  Design area 3125 um^2 56% utilization.

Global route had no overflow on any layer. M2 and M3 were the most used (69.1%),
M6 40.8%. The congestion map (runs/sq_tile_congestion.png) is even over the byte
multiplexers and shows no hot spot under the three M6 bands, and the placement
(runs/sq_tile_placed.png) leaves the north corners empty, away from the pin edge.

==========================  ==========================  ==========================
Tile at SS, func            release-5 (55.8%)           release-7 (52.0%)
==========================  ==========================  ==========================
after the tree              --                          setup +119.7, hold +28.8 ps
global route, first         -25.1 ps                    -112.9 ps
after repair, new route     --                          -41.7 ps, 9 slew pins
after the slew repair       +26.4 ps, 3 slew pins       -2.3 ps, 0 slew pins
detailed route              0 violations                0 violations (44 in rounds 12
                                                        to 13)
routed, before the ECO      -10.8 ps, 1 slew pin        -15.8 ps, 0 slew pins
after the ECO               +12.8 ps (5 swaps)          +8.3 ps (8 swaps)
==========================  ==========================  ==========================

The ECO found no hold, slew or capacitance miss after its threshold swaps, so it
added no cells::

  after threshold swaps
  SS setup wns 8.3 tns 0.0 hold wns 29.3 tns 0.0
  FF setup wns 242.9 tns 0.0 hold wns 7.4 tns 0.0
  ECO: 8 threshold swaps
  ECO: no hold, slew or capacitance miss, so no new cells; what is left:

Sign-off of the routed tile (``signoff run signoff/sq_tile.toml -j 4`` in the
release clone, with an output folder of its own, 862 s)::

  FAIL  electrical   13 of 14 items passed
        fail pending/slew/*: nothing fails under the pending row
        sq_tile:electrical:slew/*: remove the row
  FAIL  record       18 of 21 items passed
        fail core_area_um2: 5601.1, recorded as 5218.9 (within 104)
        fail die_area_um2: 5762, recorded as 5374.8 (within 107)
        fail wire_length_um: 2.5193e+05, recorded as 2.5899e+05 (within 5.18e+03)
  figures: setup_slack_ns=0.008314 hold_slack_ns=0.00741 power_mw=6.2324
           cell_area_um2=3313.9 wire_length_um=2.5193e+05

Every other check passed, the slew items among them: worst ``_24286_/B1`` at
315.2 ps at SS against 320 ps, 0 pins over, in both modes. The slew row left
signoff/pending (eab4624). The record check compares with release-4's rows in
runs/signoff.csv, which a run with ``--record`` renews; this run was not recorded.

Top
---

After the tree the hold repair worked against sign-off's reference, from -91.7 ps at
SS (about 200 input-port endpoints, as in release-5b) to +9.1 ps, and from -21.1 ps
to +9.7 ps at FF::

  SS clk: mean arrival 552.6, port reference u_load_path/s2_bypass_hit[1]$_DFF_P_/CLK at 552.6
  SS setup wns -70.8 tns -1582.3 hold wns -91.7 tns -15779.3
  SS setup wns 11.7 tns 0.0 hold wns 9.1 tns 0.0
  SS clk: 1250 port registers, worst 36.8 from the mean (limit 58.8) ... 0 over

Global route then failed after 74 of its 100 extra iterations::

  M5              644097        145533           22.59%             0 /  1 / 183
  M7              675351          6039            0.89%             0 /  1 / 931
  Total          4210227       1379617           32.77%             3 /  3 / 1345
  [ERROR GRT-0116] Global routing finished with congestion.

All of the overflow lay along the south edge, from y = 0 to 45 um and x = 100 to
340 um, on the store-write, retire, ``st_free`` and scan nets, and 1,250 of its
1,341 cells had no capacity. The 52% tiles reach within 1.08 um of the north and
south die edges, and the flow had moved the port buffers of those edges to the
spine's edge, so every M3 and M5 pin at the die edge had to climb to M7 inside
that gap, in front of the tile's obstruction on M1 to M6. The north edge, with
fewer pins over a shorter span, routed.

The fix (93abad0) keeps a 3.24 um strip of eight rows between each tile row and its
die edge, as release-5's smaller outline left, with the port buffers placed there,
and takes the 2.2 um from each side of the spine, now 50.5 um high. Release-8 runs it.
