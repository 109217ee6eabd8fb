Release-4: one whole ``make signoff`` from a clean clone
=========================================================

Release-4 is the first ``make signoff FLOW_THREADS=8 THREADS=4`` to run to its end in
one piece: a fresh clone of commit 1388cb7, inside the work folder so that the
sign-off command compares the locked limits, with an empty build folder. It started
at 16:46 and ended at 19:40 (2 h 54 min): both levels from synthesis to GDS and views
in 1 h 36 min, then the sign-off command at each level and every project check with
its bad-input case. Nothing was reused from an earlier run.

The flow repeats exactly at a fixed thread count: every figure below equals
release-3's (runs/release_3.rst), which had reused release-2's tile stages up to
detailed route and run the sign-off command and the checks as separate targets.

Make's summary::

  signoff: failed: none

The command ends without an error when each miss that it finds stands in
signoff/pending (its verdict is then SIGNOFF OPEN), so this summary did not show that
neither level is signed off. From the next commit on, ``make signoff`` also fails
unless both levels say SIGNOFF PASS.

Sign-off command
----------------

Tile (``signoff run signoff/sq_tile.toml -j 4 --record``, 733 s)::

  OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 76 pins over; worst _33407_/A1 0.4339 ns (at most 0.32)
        fail slew/shift/SS: 76 pins over; worst _33407_/A1 0.4339 ns (at most 0.32)
  SIGNOFF OPEN sq_tile (not signed off): 25 passed; open: electrical; not
  applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  figures: setup_slack_ns=0.00827 hold_slack_ns=0.00369 power_mw=6.2755
           cell_area_um2=3306.3 wire_length_um=2.5899e+05 timed_endpoints=14290

Top (``signoff run signoff/mouhoun_sq.toml -j 4 --record``, drc 2,514 s)::

  OPEN  clocks       12 of 13 items passed
        fail port_skew/func/SS/clk: 0.065233 ns (at most 0.0588),
        u_drain/read_pointer[0]$_SDFF_PN0_/CLK at 0.4964, mean 0.5617; 30 of 1249
        port registers over
  OPEN  levels       0 of 1 items passed
        fail sq_tile: build/signoff/sq_tile/report.json says OPEN
  SIGNOFF OPEN mouhoun_sq (not signed off): 27 passed; open: clocks, levels; not
  applicable: frozen, antenna, rebuilt, faults, record
  figures: setup_slack_ns=0.029085 hold_slack_ns=0.007998 power_mw=71.316
           cell_area_um2=3932.4 wire_length_um=7.8306e+05 timed_endpoints=26753

Every other check passed at both levels, drc, lvs, equivalence, RTL, bench, gatesim,
mutants and coverage among them. Both misses stand in signoff/pending with these
figures. runs/signoff.csv, written by ``--record`` in this run, has the same rows as
release-3's.

Project checks
--------------

Run by the same make, each with its bad-input case:

* Targets: tile utilization 55.8% at floorplan against 52% (open, listed); SLVT 16.4%
  of the routed tile and 18.6% of the routed top; 8 tile chains, the longest 336; 10
  top chains, the longest 365; channels 6.05 um.
* Scan shift: all 8 tile chains and all 74 chains of the top with its tiles pass;
  ``check-scan-bad`` failed on both bad netlists.
* Four-state simulation passes; the bad case failed.
* Flat timing passes in all four runs: register setup +8.3 ps at SS, register hold
  +1.0 ps at FF. Port paths are reported apart; the worst is scan_in[48] to a tile's
  scan input at FF, -5.7 ps in func and -5.9 ps in shift, and the top's sign-off run,
  which judges port timing, passes. Both bad inputs failed.
* Drop per tile instance: 1.70% of VDD at worst at 1.25 times the workload, against
  3%; both bad voltage files failed.

Split pick, routed
------------------

``make top-report-final`` on release-4's final top (SS, its own extraction): the worst
S3 to S4 path has +178.4 ps (east group; west groups +384.5 and +611.5 ps) and the
worst S4 to S5 path +189.7 ps (east; west +219.9 and +288.0 ps).

What came after
---------------

Commit 83844c1, made while release-4 ran, changes the flow for both misses; its
trials are in runs/release_4_trials.rst.
