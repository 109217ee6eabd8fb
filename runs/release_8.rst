Release-8: both levels from one clean build
============================================

Release-8 ran ``make signoff FLOW_THREADS=8 THREADS=4`` in a fresh clone of 93abad0
with an empty build folder, from 01:33 to 05:13 (UTC). It built the tile and the top to
GDS and views, ran ``signoff run --record`` at each level and every project check, and
then ``make handoff`` in the same clone.

The sign-off command's verdicts::

  SIGNOFF PASS sq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
  levels, faults, record
  figures: ... power_mw=6.2324 period_ns=1.176 setup_slack_ns=0.008314
           hold_slack_ns=0.00741 timed_endpoints=14290 exceptions=1 excepted_endpoints=0
  SIGNOFF PASS mouhoun_sq: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
  record
  figures: ... synth_cells=21452 die_area_um2=72600 cell_area_um2=3846.8
           wire_length_um=7.7559e+05 power_mw=68.952 setup_slack_ns=0.035372
           hold_slack_ns=0.001526

The record check wrote runs/signoff.csv from this run, so it compared nothing here;
later runs are held to these rows. The top's ``levels`` check read the tile's report
of the same run, and ``goals`` passed at both levels (the outlines among them).

The project's flat timing (``make check-flat``), both levels' final netlists with each
tile copy on the tile's own extraction, port budgets counted from the top's own
registers::

  flat SS func register setup wns 8.3 at 8.3 from g_segment[0].u_tile/ld_addr_q[90]$_DFF_P_/QN to ...cand_data[182]$_DFF_P_/D
  flat FF func register hold wns 2.2 at 2.2 from u_load_path/result_data[0][12]$_DFF_P_/QN to u_load_path/g_s1[1].mask[2]$_DFF_P_/SI
  flat FF shift port hold wns 1.8 at 1.8 from scan_in[64] to u_load_path/g_s1[0].word[0]$_DFF_P_/SI
  flat SS func port setup wns 36.6 at 36.6 from drain_ready to u_store_control/head[7]$_SDFF_PN0_/D
  flat timing: PASS, 4 runs

The make ended with ``signoff: failed: none``. Every project check passed on the same
build, each bad input failed as it must::

  PASS utilization                  52.0% of the core at floorplan (limit 52%)
  TARGETS PASS
  TARGETS PASS
  TARGETS PASS
  TARGETS PASS
  scan_shift: 8 chains passed, 0 failed
  scan_shift: 74 chains passed, 0 failed
  fourstate: PASS
  flat timing: PASS, 4 runs
  ir: PASS, 8 instances, 2 rails
  check-scan-bad: both bad netlists failed as expected
  check-fourstate-bad: failed as expected
  check-flat-bad: both bad inputs failed as expected
  check-ir-bad: both bad voltage files failed as expected

Worst slack of each level, mode and corner at sign-off, on sign-off's extraction with
5% OCV:

==========  =====  ======  ==============  ==============
Level       Mode   Corner  Setup WNS (ps)  Hold WNS (ps)
==========  =====  ======  ==============  ==============
sq_tile     func   SS                +8.3           +29.3
sq_tile     func   TT              +206.7           +16.0
sq_tile     func   FF              +243.0            +7.4
sq_tile     shift  SS             +5871.0           +29.3
sq_tile     shift  TT             +6124.0           +16.0
sq_tile     shift  FF             +6270.2            +7.4
mouhoun_sq  func   SS               +35.4            +6.2
mouhoun_sq  func   TT              +174.1            +2.8
mouhoun_sq  func   FF              +231.8            +1.9
mouhoun_sq  shift  SS             +5246.9            +5.2
mouhoun_sq  shift  TT             +5528.8            +2.8
mouhoun_sq  shift  FF             +5689.6            +1.5
==========  =====  ======  ==============  ==============

Tile
----

The tile's stages gave the same figures as release-7's (runs/release_7.rst), which ran
the same tile inputs: 52.0% at floorplan, SS setup -2.3 ps at global route with no
slew pin, 0 violations after detailed route, +8.3 ps after 8 threshold swaps in the
ECO, which needed no new cells.

Top
---

The 3.24 um strips at the die edges hold the port buffers, and global route had no
overflow (14 extra iterations)::

  M5              643516        139649           21.70%             0 /  0 /  0
  M7              680566          5625            0.83%             0 /  0 /  0
  Total          4209593       1333243           31.67%             0 /  0 /  0

==========================  ======================  ======================
Top at SS, func             release-5b              release-8
==========================  ======================  ======================
after the tree              --                      setup +13.5, hold +8.8 ps
port registers (tree)       41.9 ps                 23.5 ps
global route, after repair  -27.4 ps                -14.4 ps, 0 slew pins
detailed route              0 violations            0 violations
routed, before the ECO      +38.6 ps                +35.4 ps, hold +6.2 ps
after the ECO               63 hold buffers         no change (0 swaps), hold +1.9 ps at FF
==========================  ======================  ======================

At the ECO's first corner (SS) the extraction showed 26 slew pins, 16 after one
threshold swap. The ECO's new repair on the routed database mended them::

  ECO: 1 threshold swaps
  [INFO RSZ-0034] Found 6 slew violations.
  [INFO RSZ-0038] Inserted 1 buffers in 6 nets.
  setup 35.4 ps, hold 6.2 ps, slew violations 0, capacitance violations 0
  ECO: 2 nets to route again

Its incremental route went from 80 violations to 0 in six rounds. The FF session
found nothing to change (hold +1.9 ps).

The top's sign-off (``signoff run signoff/mouhoun_sq.toml -j 4 --record``)::

  PASS  slack        30 of 30 items passed
  PASS  clocks       13 of 13 items passed
  PASS  electrical   13 of 13 items passed
  PASS  drc          3 of 3 items passed, 3222 s
  PASS  levels       1 of 1 items passed

Its worst paths: setup +35.4 ps at SS from ``drain_ready`` to
``u_store_control/head[7]``, hold +1.5 ps at FF in shift from ``scan_in[64]`` to the
first flop of its chain. The port registers lie within 43.6 ps of the mean at SS
(limit 58.8 ps), clock slew 39.9 ps at TT, worst slew 291.5 ps, static drop 1.04%
(VDD) and 0.96% (VSS) of the top's own 2.0% share, power 68.95 mW at TT.

A trial of the same top flow (top-e2) on release-7's tile, at six threads and outside
``make signoff``, gave the same figures at every stage (global route -14.4 ps,
routed +35.4 ps, hold +1.9 ps at FF), and its sign-off run showed the top's checks
passing an hour before release-8 reached them.

Exit criteria
-------------

1. Clean sign-off of both levels from one clean build, in both modes: SIGNOFF PASS at
   ``sq_tile`` and ``mouhoun_sq`` (above), func and shift at SS, TT and FF.
2. Static drop per rail and tile instance at 1.25 times the workload's power, within
   3% (``make check-ir``). The power is sign-off's 68.95 mW at TT for the top, each
   tile at its own 6.23 mW, with the activity of the workload run (test=workload,
   seed=1, its measured window from 212.1 to 1976.1 ns); the top's drop at each
   instance and the tile's own are added, then scaled by 1.25:

   ====================  ==================================  ==================================
   Tile instance         VDD: top + tile, x1.25              VSS: top + tile, x1.25
   ====================  ==================================  ==================================
   g_segment[0].u_tile   7.28 + 1.99 mV, 11.58 mV 1.65%      3.15 + 1.87 mV, 6.28 mV 0.90%
   g_segment[1].u_tile   7.25 + 1.99 mV, 11.55 mV 1.65%      3.17 + 1.87 mV, 6.31 mV 0.90%
   g_segment[2].u_tile   7.29 + 1.99 mV, 11.59 mV 1.66%      3.20 + 1.87 mV, 6.34 mV 0.91%
   g_segment[3].u_tile   7.26 + 1.99 mV, 11.56 mV 1.65%      3.19 + 1.87 mV, 6.33 mV 0.90%
   g_segment[4].u_tile   7.29 + 1.99 mV, 11.59 mV 1.66%      3.19 + 1.87 mV, 6.33 mV 0.90%
   g_segment[5].u_tile   7.26 + 1.99 mV, 11.56 mV 1.65%      3.19 + 1.87 mV, 6.33 mV 0.90%
   g_segment[6].u_tile   7.28 + 1.99 mV, 11.58 mV 1.65%      3.16 + 1.87 mV, 6.30 mV 0.90%
   g_segment[7].u_tile   7.26 + 1.99 mV, 11.55 mV 1.65%      3.18 + 1.87 mV, 6.32 mV 0.90%
   ====================  ==================================  ==================================

   Worst 1.66% (VDD, segments 2 and 4).
3. The testbench on the final netlists. Sign-off's gate-level runs pass on the top's
   final netlist with the tile's RTL, and on the tile's final netlist inside the top's
   RTL, each run from three random starts and from all ones. The workload was also run
   on the top's final netlist with the tile's routed netlist in all eight copies, built
   with sign-off's own Verilator command and its flattened netlists of both levels
   (a project run, from a random start)::

     FIGURE searches_per_cycle 3.000
     FIGURE store_writes_per_cycle 1.000
     FIGURE drains_per_cycle 1.000
     FIGURE workload_start_ns 212.1
     FIGURE workload_end_ns 1976.1
     FIGURE load_latency_max 5
     FIGURE cycles 2100
     BENCH PASS

   The bench fails any load whose result is not back in 5 cycles, and any window
   with fewer than three searches a cycle.
4. Scan shift through every chain of the final netlists (``make check-scan-sq_tile``
   and ``check-scan-mouhoun_sq``): the tile's 8 chains (7 of 336 flops, one of 332)
   in the tile's netlist, and all 74 in the top's with the tile's netlist in each copy
   (chains 0 to 63 of 336 and 332 flops, chains 64 to 72 of 365, chain 73 of 362)::

     scan_shift: 8 chains passed, 0 failed
     scan_shift: 74 chains passed, 0 failed

Hand-off
--------

``make handoff`` then ran in the same clone (16 s) on this build alone and checked the
set::

  check_handoff: 26 views in build/handoff, 0 problems: PASS

It holds, for each level, the GDS (the top with the tile merged into its eight
copies), the LEF abstract, the netlist, Liberty at SS, TT and FF (the tile's early
views too), sign-off's SPEF at each corner and the SDC of each mode.
``make check-handoff-bad`` failed the damaged copy as it must::

  handoff: sq_tile/sq_tile_TT.lib is empty
  handoff: mouhoun_sq/mouhoun_sq.gds has no structure sq_tile, so its layout is not merged
  handoff: mouhoun_sq/mouhoun_sq_FF.spef is missing
  check_handoff: 26 views in build/checks/handoff_bad, 4 problems: FAIL

Not run in this build: antenna checks (the kit has no antenna rules) and timing on
more than one set of extraction rules (the kit has one).

