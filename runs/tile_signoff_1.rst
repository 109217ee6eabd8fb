First sign-off of the segment tile
==================================

The tile was rebuilt from synthesis to GDS and views with the stages of 8c5ec4b and the
global-route capacitance scale of 88fb20e (run route-2, eight threads), and the whole
sign-off command ran on it (``signoff run signoff/sq_tile.toml``). It gave SIGNOFF
FAIL with 22 checks passed. Bench, coverage, mutants, gate-level runs, equivalence,
crossings, LVS and DRC passed. The misses were these::

  FAIL  slack     setup/func/SS: -0.008473 ns, ld_addr_q[2]$_DFF_P_/QN to cand_data[54]$_DFF_P_/D
  FAIL  electrical slew/func/SS: 33 pins over; worst _30642_/A1 0.3917 ns (at most 0.32)
  FAIL  clocks    slew/func/TT: 66.617 ps (at most 60), g_entry[1].u_entry.mask[3]$_DFF_P_/CLK
  FAIL  ir        drop/VSS: 0.465 % (at most 0.4), 3.25 mV at hold3782 (102.789, 2.16)
  ERROR record    runs/signoff.csv has no row for sq_tile

==========================  ===============  ==========================================
Figure                      route-2          Cause and fix
==========================  ===============  ==========================================
setup WNS at SS             -8.5 ps          2 endpoints; the ECO stage now mends slack
                                             under 5 ps on the extracted route
slew over 320 ps at SS      33 pins          repair at global route left nets just under
                                             the limit; it now keeps 20% in hand, and the
                                             ECO repairs slew on the extraction
clock slew at TT            66.6 ps          a leaf net of 12 registers over 50 um with
                                             18 ps of wire delay; clusters are now of 20
                                             registers within 25 um
static drop                 0.465%           the M5 straps ran from the west edge and
                                             left the east 5 um without one; they are now
                                             centred at a 4.32 um pitch
hold WNS                    +3.9 ps          --
power (workload, TT)        6.27 mW          0.86 mW of it in the clock
utilization                 64.0%            placed and routed, fillers aside
==========================  ===============  ==========================================

The drop peaked at x = 98 to 103 um, 3.2 mV against 1.4 to 2.5 mV across the rest of
the tile, which pointed at the strap pattern rather than the straps' width.

Flat timing of the trial top with this tile read the same -8.5 ps inside the tile, and
hold on tile outputs into the top's pick registers 8 to 13 ps short at FF, where the
top with the tile's views read +10 ps. The top's flow now repairs hold with that
margin.

A rebuild with the fixes (release-1) did not finish in this session: its global route
stage lost setup after hold repair (-174 ps at SS) and took over 45 minutes for each
incremental route. Not run on the fixed tile: sign-off, and the record row.
