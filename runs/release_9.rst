Release-9: release 1.0.1, both levels from one clean build
==========================================================

Release-9 ran ``make signoff FLOW_THREADS=8 THREADS=4`` in a fresh clone of 34d8f07
with an empty build folder, from 09:05 to 12:46 (UTC). It built the tile and the top
to GDS and views, ran ``signoff run --record`` at each level and every project check,
and then ``make handoff`` in the same clone. Release-9b, a second build of the same
commit in another folder, ran beside it and gave the same result at every stage
(runs/reproducibility.rst).

What 34d8f07 changed from release 1.0 (93abad0): ``optimize_mirroring`` runs in a
session of its own after each stage that legalizes; the top repairs hold again after
its last global route, to 12 ps at FF; and the ECO stage takes hold as met only at
its 5 ps margin (doc/plan.rst, sections Repeatable builds and Hold margins). The RTL,
the constraints and the locked limits did not change.

The sign-off command's verdicts::

  SIGNOFF PASS sq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
  levels, faults, record
  figures: ... cell_area_um2=3313.9 wire_length_um=2.5193e+05 power_mw=6.2324
           period_ns=1.176 setup_slack_ns=0.008314 hold_slack_ns=0.00741
  SIGNOFF PASS mouhoun_sq: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
  record
  figures: ... synth_cells=21452 die_area_um2=72600 core_area_um2=71969
           cell_area_um2=3864.7 wire_length_um=7.7521e+05 power_mw=68.942
           period_ns=1.176 setup_slack_ns=0.033493 hold_slack_ns=0.008218
           timed_endpoints=26753 exceptions=1 excepted_endpoints=0

The record check wrote runs/signoff.csv from this run: the tile's rows are release-8's
unchanged, and the top's moved in cell area, hold and setup slack, power and wire
length. The top's ``drc`` took 3,500 s.

The make ended with ``signoff: failed: none``. Every project check passed on the same
build, each bad input failed as it must::

  TARGETS PASS    (tile at floorplan: utilization 52.0%, limit 52%)
  TARGETS PASS    (tile routed: SLVT 16.2%, longest chain 336)
  TARGETS PASS    (top at floorplan)
  TARGETS PASS    (top routed: SLVT 19.0% of 29,292 cells, longest chain 365)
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
mouhoun_sq  func   SS               +33.5           +18.4
mouhoun_sq  func   TT              +188.6           +15.3
mouhoun_sq  func   FF              +251.5            +8.2
mouhoun_sq  shift  SS             +5230.1            +8.5
mouhoun_sq  shift  TT             +5500.4           +15.3
mouhoun_sq  shift  FF             +5662.6            +8.2
==========  =====  ======  ==============  ==============

Tile
----

Every stage database, view and sign-off figure of the tile equals release-8's
(``scripts/compare_builds.py`` on the two builds): mirrored alone, its placement
gave the 8,750 flips and the clock tree stage the 9,808 that release-8 made inside
its sessions. Its global route read +10.1 ps of hold at FF, above its 10 ps margin,
so the new hold step after global route changed nothing; the ECO made 8 threshold
swaps (+8.3 ps at SS) and needed no new cells, hold +7.4 ps at FF being over its 5 ps.

Top
---

========================================  ======================  ======================
Top                                       release-8               release-9
========================================  ======================  ======================
placement, mirrored cells                 9,969 (in session)      9,969 (alone)
after the tree, SS / FF                   setup +13.5, hold +8.8  setup +10.9, hold +9.5;
                                                                  FF hold +10.0
hold buffers after the tree (SS, FF)      1,139 and 1,527         1,139 and 1,583
global route, SS setup after repair       -14.4 ps                -11.6 ps
global route, FF hold                     +5.9 ps                 +6.7 ps, then +12.0 ps
                                                                  (243 buffers)
global route overflow                     0                       0
routed, before the ECO                    SS +35.4, FF hold +1.9  SS +33.5, FF hold +1.7
ECO                                       SS: 1 swap, 1 buffer    SS: none; FF: 82 hold
                                          for slew; FF: none      buffers, 158 nets
                                                                  routed again
sign-off hold at FF, func / shift         +1.9 / +1.5 ps          +8.2 / +8.2 ps
========================================  ======================  ======================

At FF the ECO's new-cell step now runs below 5 ps of hold::

  FF setup wns 250.4 tns 0.0 hold wns 1.7 tns 0.0
  [INFO RSZ-0046] Found 83 endpoints with hold violations.
      final |       0 |      82 |            0 |    +0.0% |   8.011 |   0.000 | u_load_path/u_pick_east/pick_data[40]$_DFF_P_/D
  [INFO RSZ-0032] Inserted 82 hold buffers.
  ECO: 158 nets to route again

and its incremental route ended with 0 violations. The worst paths at sign-off: setup
+33.5 ps at SS from ``drain_ready`` to ``u_store_control/head[7]``, hold +8.2 ps at
FF from ``u_load_path/s4_bypass_data[188]`` to the scan input of
``u_load_path/u_pick_west0/pick_rank[92]``. Port registers within 37.5 ps of the
mean at SS (limit 58.8 ps), clock slew 39.5 ps at TT, worst slew 309.2 ps (limit
320 ps), static drop 1.04% (VDD) and 0.96% (VSS) of the top's own 2.0% share, power
68.94 mW at TT.

The project's flat timing (``make check-flat``)::

  flat SS func register setup wns 8.3 at 8.3 from g_segment[0].u_tile/ld_addr_q[90]$_DFF_P_/QN to g_segment[0].u_tile/cand_data[182]$_DFF_P_/D
  flat SS func port setup wns 36.2 at 36.2 from drain_ready to u_store_control/head[7]$_SDFF_PN0_/D
  flat FF func register hold wns 7.1 at 7.1 from u_store_control/g_store_payload[0].data[45]$_DFF_P_/QN to u_load_path/s2_bypass_data[45]$_DFF_P_/D
  flat FF func port hold wns 11.1 at 11.1 from ld2_addr[17] to u_load_path/g_s1[2].word[14]$_DFF_P_/D
  flat FF shift port hold wns 12.1 at 12.1 from ld2_addr[17] to u_load_path/g_s1[2].word[14]$_DFF_P_/D
  flat timing: PASS, 4 runs

(release-8: register hold +2.2 ps, port hold +1.8 ps at FF.)

Exit criteria
-------------

1. Clean sign-off of both levels from one clean build, in both modes: SIGNOFF PASS at
   ``sq_tile`` and ``mouhoun_sq`` (above), func and shift at SS, TT and FF.
2. Static drop per rail and tile instance at 1.25 times the workload's power, within
   3% (``make check-ir``), with the top's 68.94 mW and each tile's 6.23 mW at TT:
   every instance reads as in release-8, worst 1.66% on VDD (segments 2 and 4) and
   0.91% on VSS (segment 2); all eight pass on both rails.
3. The testbench on the final netlists. Sign-off's gate-level runs pass on the top's
   final netlist with the tile's RTL, and on the tile's final netlist inside the top's
   RTL. The workload was also run on the top's final netlist with the tile's routed
   netlist in all eight copies, built with sign-off's own Verilator command and its
   flattened netlists of both levels (a project run, from a random start)::

     FIGURE searches_per_cycle 3.000
     FIGURE load_latency_max 5
     FIGURE cycles 2100
     BENCH PASS

4. Scan shift through every chain of the final netlists: the tile's 8 (7 of 336
   flops, one of 332) and all 74 in the top's with the tile's netlist in each copy
   (chains 64 to 72 of 365 flops, chain 73 of 362)::

     scan_shift: 8 chains passed, 0 failed
     scan_shift: 74 chains passed, 0 failed

Hand-off
--------

``make handoff`` then ran in the same clone (16 s) and checked the set::

  check_handoff: 26 views in build/handoff, 0 problems: PASS

and ``make check-handoff-bad`` failed the damaged copy as it must (4 problems: an
emptied TT view, a missing FF SPEF, and a top GDS without the tile's structure).
``make pin-map`` regenerated doc/pin_map.rst unchanged, and ``make
insertion-delay`` gave the integration notes' table::

  SS clk: 3540 registers, latency mean 574.9 min 527.4 max 660.1, skew 132.6
  TT clk: 3540 registers, latency mean 426.8 min 392.7 max 491.5, skew 98.8
  FF clk: 3540 registers, latency mean 343.3 min 316.5 max 397.1, skew 80.6

(``make insertion-delay`` was added after 34d8f07; it was run on this build.)

Not run in this build: antenna checks (the kit has no antenna rules) and timing on
more than one set of extraction rules (the kit has one).
