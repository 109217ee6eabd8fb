Release-2: make signoff from a clean checkout
=============================================

``make signoff FLOW_THREADS=8 THREADS=4`` started in a fresh clone of 6a27b50 with an
empty build folder. The tile went from synthesis through detailed routing; its ECO
stage then met a detailed route that did not converge. The ECO script was changed
twice (2199703, aae798b) and the same ``make signoff`` was started again in the
clone each time, which redid the ECO stage alone, since no other stage's inputs had
changed. The third ECO was stopped with 2,361 violations left, so the top was not
built in this run, and runs/signoff.csv still has no row.

Tile stages
-----------

=======================  ==========================================================
Stage                    Result (OpenROAD in the flow; setup at SS, hold at FF)
=======================  ==========================================================
placement                8 chains of 332 to 336 flops, one clock net at a time
clock tree               skew 32.5 ps at SS; clock slew 27.0 ps at TT; 1,131 hold
                         buffers in repair; setup +130.5 ps, hold +9.3 ps
global route             before repair -47.0 ps, hold -9.1 ps; repaired +25.8 ps,
                         hold +10.0 ps, 49 hold buffers; after the new route
                         -25.1 ps, hold +4.1 ps; no overflow (M2 76%, M3 75%)
detailed route           0 violations; extracted -36.4 ps (TNS -583.5 ps), hold
                         +3.7 ps, 86 slew violations; 3,328 um2, 64% utilization
ECO, first (6a27b50)     repair to +8.3 ps with 11 resized cells, 13 buffers and
                         33 hold buffers; free legalization put 1,547 nets on the
                         router: 88,948 / 38,343 / 32,071 / 29,562 violations in
                         rounds of 13 minutes; stopped
ECO, second (2199703)    unchanged cells held in place: 126 nets; 14,834 down to
                         3,618 violations in nine rounds of about 3 minutes; stopped
ECO, third (aae798b)     threshold swaps keep their wires: 102 nets; 12,899 down to
                         2,361 violations in 14 rounds; stopped
=======================  ==========================================================

The first round of the third ECO's route already held shorts between nets that the
ECO had not touched (2,256 shorts, 1,924 end-of-line keep-outs and 495 spacing
violations on M2 and M3 in a trial of one round). Why the router's first round
breaks untouched nets here, where the route-2 ECO (11 nets) began at 227 violations
and ended clean in four rounds, is not known yet.

Sign-off of the routed tile without its ECO
-------------------------------------------

The routed database of release-2 (7_route.odb) was finished and streamed as it was,
in a separate work folder, and ``signoff run signoff/sq_tile.toml -j 4`` ran on it in
full. SIGNOFF FAIL, 21 checks passed::

  OPEN  slack       setup/func/SS: -0.036351 ns, segment_q[0]$_DFF_P_/QN to cand_data[79]$_DFF_P_/D; 42 of 5400 endpoints miss
  OPEN  electrical  slew/func/SS: 86 pins over; worst _32382_/B1 0.4756 ns (at most 0.32)
  OPEN  electrical  slew/func/TT: 1 pins over; worst _32382_/B1 0.3201 ns (at most 0.32)
  FAIL  clocks      pending/slew/*: nothing fails under the pending row sq_tile:clocks:slew/*: remove the row
  FAIL  ir          pending/drop/*: nothing fails under the pending row sq_tile:ir:drop/*: remove the row
  OPEN  record      runs/signoff.csv has no row for sq_tile
  PASS  design, lvs, routing, rtl, bench, parasitics, corners, coverage, exceptions,
        constrained, sdc, power, gatesim, mutants, drc and the rest

=========================  ============  ============  ===================================
Figure                     route-2       release-2     Cause
=========================  ============  ============  ===================================
setup WNS at SS            -8.5 ps       -36.4 ps      no ECO; the new route after repair
                                                       at global route costs 51 ps
slew over 320 ps at SS     33 pins       86 pins       no ECO
clock slew at TT           66.6 ps       58.4 ps       clusters of 20 within 25 um
static drop                0.465%        0.293%        M5 straps centred, 4.32 um pitch
hold WNS                   +3.9 ps       +3.7 ps       --
power (workload, TT)       6.27 mW       6.28 mW       --
clock skew                 --            44.7 ps       --
port registers from mean   34.3 ps       26.4 ps       --
cell area                  3,321 um2     3,306 um2     --
=========================  ============  ============  ===================================

The clock slew and drop rows were taken out of signoff/pending. The picture
runs/sq_tile_routed.png is this routed tile.

Not run in release-2: the top's stages, the top's sign-off, flat timing, drop per
tile instance, scan shift and the four-state simulation on new netlists, and the
record.
