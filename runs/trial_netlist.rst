Trial netlist at full size
==========================

These runs took both levels from RTL through placement at 1.176 ns, at full size from
the first synthesis. They were made from the working tree between commits 72235d0 and
fa2d1bd on 2026-12-23, with 4 threads a run.

Segment tile
------------

The first placement of the tile missed by 368 ps. Every failing path started at the
``segment`` input, which comes from tie cells at the top and fed the entry decode and
the age window without a register::

  worst path: segment[2] -> age window -> pick -> cand_data
  WNS -368 ps, TNS -394.7 ns, 2,251 failing endpoints

We registered ``segment`` at the tile's pin edge like every other input, so its paths
are timed as ordinary register paths and no exception is needed. The next placement
met timing with margin::

  Startpoint: segment_q[1]$_DFF_P_
  Endpoint: rd_entry[64]$_DFF_P_
                             994.2   data arrival time
                            1098.2   data required time
                             104.0   slack (MET)

==========================  ============  ============
Figure                      trial-1       trial-2
==========================  ============  ============
cells after synthesis       23,786        23,786
cell area at floorplan      3,060 um2     3,060 um2
utilization at floorplan    58.6%         58.6%
placed WNS at SS            -368 ps       +104 ps
placed TNS                  -394.7 ns     0
SLVT share after placement  18.3%         17.3%
scan chains                 8, max 336    8, max 336
==========================  ============  ============

Synthesis settings were compared on the same RTL before the segment fix (rough, since
the RTL moved between them): yosys's generic ABC pass gave 3,021 um2 and 58.4% at
floorplan, ``-noabc`` 3,125 um2 and 60.0%, and ``ABC_AREA = 1`` 3,250 um2. We kept the
generic pass. A later synthesis of the same tile RTL gave 22,399 cells, 2,914 um2 of
scan-sized cells and 55.8% at floorplan; the difference comes from ABC's run on the
changed sizes package and was not traced further.

The starting utilization stays above the 52% target. At 52% the tile would need a
109 x 54 um core, which leaves neither channels nor port-buffer rows in its 110 x 55 um
footprint, and the 16 entries are fixed by the 128-store requirement. The outline is
held at 103.7 x 51.8 um, and the miss is listed in signoff/pending.

Top partition
-------------

The top was placed with a placeholder view of the tile (an abstract and a timing model
written from the placed tile, with the unbuilt clock tree taken out of the model). Its
first synthesis had 3,647 flops, so eight chains of its own would hold 456 flops each
against the limit of 400. We gave the top ten chains, so the block has 74 scan ports
each way.

==================================  =========================================
Figure                              trial-3
==================================  =========================================
top cells after synthesis           21,011 (3,647 flops)
placed top cells, no taps           24,604
SLVT share                          20.8%
spine utilization                   14.0%
placed WNS, TNS at SS               +56.5 ps, 0
shift mode setup, hold              +5,596 ps, +29.7 ps
global route overflow               0 (M2 45%, M4 45%, M6 21%, M7 0.3%)
setup after global route            WNS -85.5 ps, TNS -940 ps
==================================  =========================================

The split pick has room on both sides at placement::

  S3->S4 east   g_segment[7].u_tile -> u_pick_east    arrival 736 ps  slack +364 ps
  S4->S5 east   u_pick_east -> result_data            arrival 817 ps  slack +293 ps
  S4->S5 west0  u_pick_west0 -> result_data           arrival 822 ps  slack +288 ps

The paths that fail after global route all lie in ``u_store_control``, from the store
ports (0.47 ns budget) to the pointer registers, the worst through a port buffer with a
fanout of 35. The placement stage has no ``repair_timing`` yet, which is the next fix.

Trial-4 placed the top again at commit 8861fba, with the ten chains of its own and
the same placeholder tile view. The chains hold 362 to 365 flops, and the target check
passes on the placed database (die, tile orientations, 6.05 um channels with no cells,
pin sides, M7 as the top routing layer, chains)::

  S3->S4 east   g_segment[6].u_tile -> u_pick_east      arrival 766 ps  slack +332 ps
  S4->S5 east   u_pick_east -> result_data              arrival 879 ps  slack +227 ps
  S4->S5 west0  u_pick_west0 -> result_data             arrival 840 ps  slack +272 ps
  worst         u_reset/core_rst_n -> s_axi_wready      WNS -5.0 ps, TNS -8.5 ps

==================================  =========================================
Figure                              trial-4
==================================  =========================================
placed top cells, no taps           25,167
SLVT share                          21.2%
spine utilization                   14.2%
placed WNS, TNS at SS               -5.0 ps, -8.5 ps (within 5% of the period)
top scan chains                     10, 362 to 365 flops
==================================  =========================================

The worst path now runs from the core reset register, on ``axi_clk``, to the AXI ready
outputs at the north edge. Global route was not repeated for this netlist.

Not run: clock trees, routing, timing with the routed tile's views, power and IR drop.

.. image:: mouhoun_sq_placed.png
