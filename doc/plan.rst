Plan
====

Mouhoun-SQ is built in two levels. The segment tile ``sq_tile`` is hardened once and
placed eight times, in two rows of four, and the top ``mouhoun_sq`` holds the spine
logic between the rows. The target is ASAP7 at 850 MHz at the slow corner (SS,
0.63 V, 100 C) with no memory macros. The behaviour at the ports is given in the
interface specification, and the pipeline, the tile's ports and the top's modules in
the microarchitecture note.

Levels
------

=============  ==============  =================  ======  ===========================
Level          Module          Planned cells      Copies  Layers
=============  ==============  =================  ======  ===========================
segment tile   ``sq_tile``     22,000             8       M1 to M6
top            ``mouhoun_sq``  14,000 of its own  1       M1 to M7, M8 and M9 power
=============  ==============  =================  ======  ===========================

The design therefore places about 190,000 cells, of which 36,000 are unique. The tile
is built first, and the top reads its abstract, Liberty and netlist.

Clocks and modes
----------------

=============  =====================================================  ========  ========
Clock          Source                                                 Period    Mode
=============  =====================================================  ========  ========
``clk``        port ``clk``                                           1.176 ns  ``func``
``axi_clk``    generated on the output of the AXI clock gate,         2.352 ns  ``func``
               edges 1, 2 and 5 of ``clk``
``scan_clk``   port ``clk``                                           10 ns     ``shift``
=============  =====================================================  ========  ========

Every clock has a setup uncertainty of 35 ps and a hold uncertainty of 8 ps.

* The AXI clock gate passes one pulse of ``clk`` in every cycle in which the input
  ``axi_clk_en`` is high. The clock controller drives it high in every other cycle,
  so ``axi_clk`` rises with a ``clk`` edge, falls half a ``clk`` period later and
  rises again two ``clk`` periods later. Its high time is 0.588 ns.
* Paths between ``clk`` and ``axi_clk`` are timed as synchronous. The tightest of
  them has one ``clk`` period, and none needs an exception or a synchronizer.
* ``func`` holds ``scan_en`` at 0 by case analysis, so the scan multiplexers and the
  clock gates' test enables are not timed in it. There is no test-mode pin.
* ``shift`` defines ``scan_clk`` on port ``clk`` and holds nothing. ``scan_en`` is
  an input timed against ``scan_clk``, so both the shift paths and the slow capture
  paths are timed. The clock gates pass the clock while ``scan_en`` is 1, and the
  AXI registers shift on ``scan_clk`` through their gate.

Resets
------

Both resets are active low and synchronous. No ASAP7 scan flop has an asynchronous
reset, so every flop with a reset takes it through its data input, and every clock
gate's enable includes its registers' reset and clears.

* ``rst_n`` is loaded into the core reset register in ``sq_reset`` only at ``clk``
  edges where ``axi_clk`` also rises, so both domains enter and leave reset on one
  edge. Each tile registers the core reset once more and leaves reset one cycle
  after the top. ``sq_ready`` rises only when every tile is out of reset.
* ``s_axi_aresetn`` is sampled on ``axi_clk`` edges and clears the AXI domain only.
* The minimum lengths are given in the interface specification (section Clocks and
  resets). The core reset's length covers the wait for an ``axi_clk`` edge and the
  cycle by which the tiles lag the top. Every pipeline register is cleared at the
  one edge that takes the reset, so the five-stage load pipeline adds no length.
* The reset nets are timed as data paths in ``func``. The top's core reset fans out
  to the top's flops and to eight tile pins only, because each tile rebuffers a
  registered copy.

Entries per tile
----------------

The number of entries per tile (``ENTRIES`` in the package of sizes) moves the
tile's size most. We plan 16. Of the range of 12 to 20 accepted after trial
synthesis, we keep only 12 to 16, for two reasons:

* The 8-bit age pointer is a wrap bit and a 7-bit index, so the queue can hold at
  most 128 entries. Twenty entries a tile would need a 9-bit pointer.
* At 20 entries the tile grows to about 26,000 cells, about 3,440 um² at the average
  cell area below. At 52% that needs 6,610 um², more than the 6,050 um² of the
  110 x 55 um footprint.

Only 16 gives the required 128 stores, so ``ENTRIES`` moves only if the first
synthesis is far off 22,000 cells, that is outside the window that fits the footprint
(see Floorplan). The first synthesis count is recorded in the run table and here.

========================================  ===================  =================
Figure                                    Plan (estimate)      Measured
========================================  ===================  =================
first synthesis of ``sq_tile``, cells     22,000               22,399
first synthesis of ``sq_tile``, flops     2,700                2,684
first synthesis of ``mouhoun_sq``, cells  14,000 of its own    21,460
first synthesis of ``mouhoun_sq``, flops  3,000 to 3,300       3,647
========================================  ===================  =================

Floorplan
---------

The die is 440 x 165 um. Bumps lie on a 55 um grid at x = 27.5 + 55i and
y = 27.5 + 55j (i from 0 to 7, j from 0 to 2), 24 in all, with VDD where i + j is
even. Each tile has a footprint of 110 x 55 um, its outline plus channel, which is two
bump pitches across and one up. Eight footprints fill the north and south rows, and the
spine takes the middle row. Each tile row lies 3.24 um from its die edge, so the spine
runs from y = 57.24 to 107.73 um.

Tile outline
~~~~~~~~~~~~

The outline follows from the tile's cell area at 52% utilization and an aspect near
2:1. Until the first synthesis we estimate the cell area from the planned count:

* about 2,700 flops (1,840 in 16 entries of 115 bits, 462 input registers, 264
  candidate and 115 read registers) as ``SDFHx1`` at 1.35 x 0.27 um, 0.365 um² each,
  which is 980 um²,
* about 19,300 other cells at about 0.10 um², a typical ASAP7 average once the thin
  and fractional drives are barred (``INVx1`` is 0.044 um², ``NAND2x1`` 0.087 um²,
  ``XOR2x2`` 0.160 um²), which is 1,930 um²,
* so 2,910 um² in all, or 0.132 um² a cell.

At 52% the core needs 5,590 um². The floorplan script rounds the core to row pairs
(0.54 um) in height and 0.432 um steps in width at 2:1, and adds one step and one row
pair on each side. At the estimate that gives a core of 105.8 x 52.9 um and an
outline of 106.7 x 54.0 um. The script redraws it from the synthesized area.

The outline fits the footprint for a cell area from about 2,500 to 3,000 um², with
outlines from 98.5 x 50.2 to 108.9 x 54.5 um and channels from 11.5 to 1.1 um. At
0.132 um² a cell that is about 18,900 to 22,700 cells. The planned 22,000 cells sit
near the top of this window, so the tile has little room to grow at 52%, and the
first synthesis area is the first figure we check.

Rows, channels and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The north row is placed R0 and the south row MX, so every tile's pin edge faces
  the spine. Each outline abuts the spine and is centred across its footprint.
* The plain channels between tiles are 3.3 um across at the estimate, with no cells,
  within the 12 um limit. The floorplan script lets the outline reach 107 x 54 um.
* Between each tile row and its die edge we keep a 3.24 um strip of eight rows for
  the buffers of the north and south ports, and the spine gives up the 2.2 um that
  this takes from each footprint's height. Release-7 tried the buffers at the spine's
  edge instead, with the tiles 1.08 um from the die edge. Every M3 and M5 pin there
  had to reach M7 within that gap, in front of the tile's obstruction, and global
  route overflowed by 1,345 along the store-write pins of the south edge
  (runs/release_7.rst). From a buffer in the strip the wire runs along the strip to
  a channel or crosses the tile rows on M7.
* Segment ``s`` sits in column ``s >> 1`` (column 0 at the west end) and in the north
  row when ``s`` is odd:

  ==========  ========  ========  ========  ========
  Row         Column 0  Column 1  Column 2  Column 3
  ==========  ========  ========  ========  ========
  north (R0)  1         3         5         7
  south (MX)  0         2         4         6
  ==========  ========  ========  ========  ========

* Tile pins, 475 inputs and 387 outputs, lie on the pin edge on M3 and M5, ordered by
  byte lane, lanes 0 to 3 west and 4 to 7 east of the address and control pins in the
  middle. The 106 um edge has 2,960 M3 tracks at 36 nm and 2,220 M5 tracks at 48 nm,
  so the pins take about one track in six.

Spine
~~~~~

From west to east the spine holds the load path (S1 registers, same-cycle bypass, the
S4 pick groups of columns 0 and 1, S5 results), the store control, the east pick group
at the middle (x = 220 um), the AXI block and counters, and the drain with its buffer
at the east end. It is 50.5 um high because of the bump pitch, not its cell area, and
it is bound by routing. Its cell utilization will be low.

A drain or readout read runs from the east end to the far column and back along the
OR chain, about 970 um with decode and multiplexer, which does not fit one cycle. The
read is therefore pipelined through the tile's input and read registers and issued
from a pointer that runs ahead of ``head``. The drain buffer holds at least three
entries, one for each read in flight, to sustain one drain a cycle.

The heaviest crossing is the boundary between columns 0 and 1 (x = 110 um), estimated
from the microarchitecture's buses:

==========================================================  =========  ======
Bus                                                         Direction  Bits
==========================================================  =========  ======
load broadcast (3 x valid, word address, mask, age) and     east       182
``search_head``
partial picks of segments 2 and 3 and of segments 4 to 7    west       672
(24 bytes x hit, ready, data, 4-bit rank)
store write, flush, release and read buses                  east       279
read return (OR chain)                                      east       115
total                                                                  1,248
==========================================================  =========  ======

The load path's buses alone are about 850 bits, about 900 with their controls. The
spine's horizontal tracks are 1,052 on M4 (48 nm pitch) and 789 on M6 (64 nm),
1,841 in all before power straps, and the M6 bands that the tiles leave open add
about 560 more (below). The worst crossing thus uses about 68% of the spine's
tracks, or 52% with the bands. M3, M5 and M7 carry the vertical drops to the tile
pins.

Top pin edges
~~~~~~~~~~~~~

=======================================================  =====  ====  ===========================
Ports                                                    Edge   Pins  Placement
=======================================================  =====  ====  ===========================
load requests and results                                west   405   spine span, M4 and M6
store writes, ``st_free``, ``sq_ready``, retire, flush   south  258   below the store control
``clk``, ``axi_clk_en``, ``rst_n``                       south  3     die centre, x = 220 um
drain                                                    east   115   spine span, M4 and M6
AXI4-Lite and ``s_axi_aresetn``                          north  107   above the AXI block
``scan_en``, ``scan_in``, ``scan_out``                   north  145   split between the edges
                                                         and
                                                         south
=======================================================  =====  ====  ===========================

The west and east pins fit within the spine's 50.5 um of edge, so they never cross a
tile. North and south pins reach the spine through the channels and over the tiles on
M7, where a tile's width holds about 1,660 tracks.

Layers
------

* The tile routes M1 to M6. Its grid is M1 and M2 rails, M5 vertical and M6
  horizontal straps, and the M6 straps are its power pins. One third of its M6 tracks,
  281 of the 843 over the outline, are left to the top as bands that the abstract
  leaves open. The byte multiplexers are wire-bound, and the utilization of 52%
  allows for the lost M6.
* The top routes signals up to M7. M7 vertical straps drop from the mesh to the
  tiles' M6 pins and to the spine's grid.
* M8 horizontal and M9 vertical straps carry power only.

Power grid and bumps
--------------------

The spine's centre line (y = 82.5 um) is a bump row, and the two tile rows lie
symmetrically about it. Every tile, mirrored or not, therefore has its VDD bump
25.8 um and its VSS bump 80.8 um from its west edge, both 29.8 um from its pin edge,
and all instances share one grid pattern. A footprint 55 um across would
swap the rails between neighbours, which is why the tiles are wide rather than tall.

* M9 straps run under each bump column and M8 straps under each bump row, in VDD and
  VSS pairs fine enough that every bump pad lands on straps of its own rail. Sign-off
  feeds each rail at points on the M9 straps under each pad.
* The first estimate of power at the typical corner is 40 to 80 mW. Over 12 VDD
  bumps at 0.7 V that is 4.8 to 9.5 mA a bump, and up to 11.9 mA at 1.25 times.
  M8, M9 and the V7 and V8 arrays are sized for 12 mA a bump. The first sign-off
  power figure replaces this estimate.
* The peak workload is the testbench's sustained run (three searches, one store
  write and one drain per cycle with the queue full), whose activity feeds the drop
  analysis.

The drop limit is 3% of the supply at 1.25 times the peak workload's power. Drop
scales with current, so the limit is 2.4% at the workload's power. Because the
drops of the two levels add, we share it out:

==========  =====  ===================================================================
Level       Share  Basis
==========  =====  ===================================================================
tile        0.4%   tile grid, fed ideally at its M6 pins
top         2.0%   each bump's current spread over 6,050 um² from bumps of one rail
                   78 um apart, up to the tiles' M6 pins
==========  =====  ===================================================================

A project script adds the tile's drop to the top's drop at the pins of each of the
eight instances and holds the sum within 2.4%.

Port budgets
------------

Budgets are in ns from the mean clock arrival at the port registers. Every top port
has a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF load, and every minimum delay is 0.

=======================================  =====  =========================================
Top ports                                Edge   Budget in ``func``
=======================================  =====  =========================================
load requests                            west   input 0.53
results                                  west   output 0.59
store writes                             south  input 0.47
retire and flush                         south  input 0.41
``st_free``, ``sq_ready``                south  output 0.47
drain                                    east   0.47 each way
AXI4-Lite                                north  1.1 each way against ``axi_clk``
``axi_clk_en``, ``rst_n``, scan          south  input 0.47, output 0.47
                                         and
                                         north
=======================================  =====  =========================================

In ``shift`` every port of both levels has 3.0 ns each way against ``scan_clk``.

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile input is registered at the pin edge, and every tile output comes from a
register. The tile therefore needs only a short piece of each cycle, and most of it is
given to the spine.

============  ======================  ===============  =====================================
Tile ports    Top's share (budget)    Left in tile     Top's path in its share
============  ======================  ===============  =====================================
inputs        0.70 ns                 0.476 ns         clock-to-output of the S1, store or
                                                       read registers, then up to about
                                                       440 um of buffered spine wire
outputs       0.80 ns                 0.376 ns         about 165 um of spine and two merge
                                                       levels to the S4 pick registers
============  ======================  ===============  =====================================

The time left in the tile includes the 35 ps setup uncertainty. The read return from a
column-0 tile runs about 400 um along the OR chain to the drain buffer at the east end
within the same 0.80 ns, with more wire than the picks and fewer logic levels. The
budgets are checked at each level and, by a project script, on flat paths across the
hierarchy.

The tile is closed with each input driven by a ``BUFx4_ASAP7_75t_L``, a sharp edge,
and each output loaded with 10 fF. Its timing views carry that boundary to the top:

* each input's setup constraint is written at a 320 ps edge, the slew limit, and its
  hold constraint at a sharp edge, so the top's timing of a tile input is bounded on
  both sides for any edge within the limit;
* every pin has ``max_transition`` 320 ps, and each output ``max_capacitance`` at the
  largest load of its tables less the pin's own capacitance, which is the driver's
  limit in the kit; the top's repair and sign-off's electrical check at the top hold
  the tile pins to these.

At SS the 320 ps edge costs a tile input 59 to 64 ps of setup against a sharp edge
(TT 43 to 56 ps, FF 28 to 44 ps; the tile views of release-14). The views of the top
are written the same way. The flat check reads the slew at every tile input pin at the
cells it drives inside the copy, and every cell pin of both levels against the kit's
limits.

Split pick
~~~~~~~~~~

The cross-segment pick does not fit one cycle at SS. Four merges and 330 um of spine
are estimated at about 1.3 ns against 1.176 ns, so the pick is split over S4 and S5:

====================  ===================  =============  ============================
Path                  Capture              Wire           Logic
                                           (estimate)
====================  ===================  =============  ============================
S3 to S4, columns     pick register in     under 60 um    one two-way merge
0 and 1               the tile's column
S3 to S4, columns     east pick register   about 165 um   two two-way merge levels
2 and 3               at x = 220 um
S4 to S5              result registers at  up to 220 um   merge of three partial picks,
                      the west end                        bypass override, byte merge,
                                                          hit mask, replay
====================  ===================  =============  ============================

Each path has one cycle less the 35 ps uncertainty. The boundary between S4 and S5 is
tuned from placed timing, and the latency stays at five cycles.

Clock tree
----------

One tree runs from port ``clk`` at the south die centre to the top's flops, the AXI
clock gate and the eight tile clock pins. Its trunk runs north through the channel
between columns 1 and 2, which lies on the die centre, and branches east and west
along the spine. Each tile's tree is built when the tile is hardened. The
top's tree allows for the tiles' insertion delay from their timing views, so the
tile registers and the top's registers see one arrival. The AXI clock gate sits
beside the AXI block, and its output tree is balanced with the rest.

The tree builder needed four settings that the first top tree showed:

* The tiles are clustered in pairs across the spine. In the builder's own clusters
  of four, 200 um across, one leaf buffer reached a tile over 86 ps of wire.
* ``axi_clk`` is removed while the tree is built and created again for repair. With
  it defined, the builder counted its source latency twice and clocked the AXI
  registers about 600 ps after the core registers.
* Leaf clusters hold at most 20 registers within 25 um, and leaf wires over 40 um
  are buffered. The top's sparse port registers otherwise shared leaf nets up to
  150 um long, with up to 88 ps of clock slew at TT.
* A script moves a late port register's clock gate, or else its leaf buffer, one
  level up the tree, until every port register lies within 25 ps of the mean
  arrival at SS. Routing adds about 17 ps to that spread.

Timing repair of the top loads one corner a session, SS and then FF. With several
corners loaded, OpenSTA gives the generated ``axi_clk`` the slow corner's source
latency at the fast corner too, and hold repair then chases misses that do not
exist. The tile has no generated clock and is repaired at SS, TT and FF together.

Repeatable builds
-----------------

Every stage of the physical flow runs at a pinned thread count (``FLOW_THREADS``, 8),
and its result must repeat exactly from the same commit, in any checkout folder and
under any environment. Release 1.0 did not: a rebuild in another folder gave another
top (runs/reproducibility.rst). Synthesis, floorplan, scan and power grid repeated;
the first stage to part was the top's placement, and within it only the last step,
``optimize_mirroring``::

    [INFO DPL-0020] Mirrored 9969 instances     (release-8's folder)
    [INFO DPL-0020] Mirrored 9968 instances     (another folder)

One flop, ``u_load_path/u_pick_west1/pick_data[49]``, stood in orientation ``FS``
instead of ``S``, and every later stage followed from there. The same placement
session, run on this machine in a folder named as release-8's, gave release-8's
placement exactly, so the result follows the folder, not the machine. The step
judges each candidate on net boxes that earlier flips have changed, and the order of
the nets comes from a hash table keyed by their addresses (the public source of the
detailed placer keeps the boxes in a map keyed by the nets' pointers). In a long
session the addresses of nets made by buffering and repair depend on everything
allocated before them, the folder's path among it.

So no stage mirrors inside a long session. The tile's and the top's placement and the
clock tree stage write their databases unmirrored, and ``flow/common/mirror.tcl``
then reads the database alone and mirrors it. Run so on release-8's unmirrored top
placement, the step gave one result in nine sessions, in five folders of different
names and lengths, under three environments. ``make compare-builds
OTHER_BUILD=FOLDER`` compares two builds stage by stage (each stage database written
as DEF and as a netlist, the final views, each stage log's figure lines and
sign-off's figures) and names the first stage that differs; ``make
compare-builds-bad`` shows that it fails on a placement with one cell mirrored.

Hold margins
------------

Sign-off times hold at FF with 8 ps of hold uncertainty and 5% OCV, as the
constraints give them; the flow repairs hold with margins above that, since each
later stage reads it lower:

* the clock tree stage and the global route stage repair to 10 ps;
* the global route stage then legalizes every cell and routes again. On release-8's
  top this took the fast corner from +10.0 ps to +3.7 ps, detailed routing then to
  +1.9 ps on the flow's extraction, and sign-off read +1.5 ps (``shift``); the rebuild
  read +1.0 ps. So the slew repair session after the last global route repairs hold
  again, moving only its new cells, to 12 ps at the top and 10 ps in the tile:
  12 ps covers the 4.0 ps lost from there to the extraction, the 0.4 ps between the
  flow's extraction and sign-off's, and the 1.4 ps by which the rebuild's global route
  read below release-8's;
* the ECO stage takes hold as met at 5 ps, in both its entry test and its new-cell
  step, and then repairs to 8 ps.

The 12 ps alone did not hold through routing. In release-9 the margin repair added 243
buffers at FF (+6.7 ps to +12.0 ps on the global route), and the extracted route then
read +1.7 ps, on paths into the pick registers of ``u_load_path``: 10.3 ps lost, not
the 4.0 ps of release-8's worst path. The ECO stage then found 83 endpoints under its
margin and added 82 hold buffers (+8.0 ps in the flow), and its incremental route of
158 nets ended with no violation. Sign-off reads +8.2 ps at FF in both modes, against
+1.9 ps (``func``) and +1.5 ps (``shift``) in release-8, and setup +33.5 ps at SS
against +35.4 ps (runs/release_9.rst). The comment in flow/mouhoun_sq/setup.tcl gives
the estimate made before that run; it is left as the release built it, since the
stages read that file.

Scan
----

* Scan uses ``SDFH`` flops. The clock gates sit behind one wrapper around the ASAP7
  ICG, with the test enable tied to ``scan_en``.
* Each tile has 8 chains. At about 2,700 flops they hold about 340 flops each.
* The top adds 10 chains for its own flops, 74 in all, each of at most 400 flops. The
  plan had 8, from a count of 3,000 to 3,300 flops. The first synthesis of the top
  gave 3,647 flops, 456 a chain with eight chains, so we added two chains and two
  scan ports each way.
* ``SDFHx1`` has only a ``QN`` output, so a chain inverts at every flop. The scan
  shift simulation expects the pattern inverted once per flop.
* Chains are stitched after global placement, by location. The flops are split by x
  into strips of equal count, one chain a strip, and within each half strip a chain
  visits the flops of one clock net (one clock gate's branch, or the ungated
  registers) before those of the next. Stitched by location alone, a chain crossed
  between the entries' gated branches at almost every stage, and the skew between
  them took 1,678 hold buffers at the tile's clock tree stage and 298 at global
  route; grouped by clock net, the same placement took 1,131 and 49.
* Each tile chain is one chain of the top, between a ``scan_in`` port and the
  ``scan_out`` port of the same number.

Threshold voltages
------------------

Synthesis maps to LVT, RVT and SLVT cells. Flops, clock buffers and port drivers
are LVT, and SLVT is kept for the paths that need it. SLVT stays at most 35% of the
cells in the tile and, separately, of the top's cells outside the tiles. A project
script counts it on the routed design of each level.

Verification
------------

The top-level testbench drives the ports by the rules of the interface specification
and compares ``sq_ready``, ``st_free``, every result, the drain offer and every AXI
response with the reference model in each cycle. A load without its result 5 cycles
after the request fails the run. The bench has twelve runs:

====================  ================================================================
Run                   Cases
====================  ================================================================
``workload``          the sustained run with the queue full: three searches, one store
                      write and one drain a cycle, which gives the throughput figures
                      and the activity for power
``bursts``            two allocations a cycle down to ``st_free`` 0, mixed bundles
``forward``           younger stores at the load's age, rank order of the segments,
                      bytes merged from three stores, forwarding disabled at times
``wrap``              exactly 128 entries, a 129th allocation, wrap candidates in
                      each segment, several laps
``drain``             loads around a drain handshake against an L1 of write latency 3,
                      readout against drain, ``drain_ready`` toggled
``flush``             flush and retire with loads in flight, flush with allocations in
                      its cycle, retire before the data write
``collide``           the other rows of the cases where requests meet, protocol errors,
                      the error flag's clear, counter increment against clear
``axi``               register map, strobes, unmapped addresses, entry readout, counter
                      clears by byte strobe, random AXI timing
``reset_core``        core reset alone in mid-traffic in both phases of ``axi_clk_en``,
                      and an access in the first cycle after it
``reset_axi``         AXI reset alone and both resets together with transfers in
                      progress, and an access in the first cycle after them
``reset_transfer``    core reset asserted in every cycle of an AXI transfer
``random``            everything at random, with protocol errors, flushes, AXI traffic
                      and core resets
====================  ================================================================

Before the AXI run clears the counters, it brings every one of them above 0, flushes
and protocol errors included, because a clear of a counter at 0 shows nothing.

Mutants
~~~~~~~

Two of sign-off's mutants survive at the top:

* Bit 23 of ``FLUSHES`` stuck at 0. A write only clears a counter and cannot preset
  it, so bit 23 is first set after 2^23 flushes from a reset or clear. At one flush a
  cycle that is 8.4 million cycles, about 14 minutes at the bench's speed of about
  10,000 cycles a second, against about 40 seconds for all twelve runs, and far
  longer in the gate-level runs.
  The top bits of the other counters are out of reach for the same reason. Loading
  the counter near its carry from the bench would need a hierarchical reference to
  its register. The same bench runs on the RTL, on sign-off's flattened RTL for the
  mutants (the register becomes an escaped name at the top) and on both netlists,
  where the name is different again, so no one reference builds in all of them.
* In tile 0, bit 1 of ``first_segment`` inverted in ``segment > first_segment``, the
  start of the search window. The tile loads its segment number from the tie cells
  into a register at every ``clk`` edge, so in tile 0 that register is 0 from the
  first edge on, which lies inside the first core reset. Since ``0 > first_segment``
  is false for every value of ``first_segment``, the inverted bit never changes the
  compare, and the mutant is equivalent. The sign-off proof ran out of time on it.

Flat timing
~~~~~~~~~~~

``make check-flat`` times both levels' final netlists flat, each tile copy with the
tile's own extraction, at SS and FF in both modes. The top's SDC counts the port
budgets from the register nearest the mean clock arrival. Sign-off sees the tiles as
views and averages only the top's own registers, while the flat netlist holds the
tiles' 21,000 registers as well. The check therefore reads the SDC with its own
``top_reference`` in place of ``at_mean_arrival``, which ranks only the registers
outside the tiles, so that port paths are timed from sign-off's reference and judged
with the register paths.

RTL freeze
----------

RTL freeze is declared at commit fa2d1bd, the last commit that changed ``rtl/``. The
runs of the first full pass (route-2, top-1, top-2, release-1 and release-2 in
runs/runs.rst) called for no change to the RTL:

* The bench, coverage, mutants and gate-level runs pass at both levels, and no run
  showed a functional fault.
* The tile's setup-critical paths, from the registered tile reset and from the load
  address registers into ``cand_data``, were mended by timing repair in every run at
  global route (+25.8 ps in release-2); what routing takes back afterwards is for the
  global route and ECO stages.
* The other misses lie in the physical flow (clock slew after routing, slew on
  extraction, the strap pattern's drop, the ECO's detailed route) or in the tile's
  utilization, which the 128-store requirement fixes.

A later RTL change needs its reason from a report, a review finding or a failing
test, named in its commit message. The one change since is release 1.1's per-port
forwarding disable, taken into the RTL for release 1.2 (124291b).

Results of release 1.0
----------------------

Release 1.0 is commit 93abad0, and its figures come from release-8, one
``make signoff`` from a fresh clone with an empty build folder (runs/release_8.rst).

=================================  ==========================  ==========================
Figure                             ``sq_tile``                 ``mouhoun_sq``
=================================  ==========================  ==========================
sign-off                           SIGNOFF PASS                SIGNOFF PASS
setup WNS at SS, ``func``          +8.3 ps                     +35.4 ps
hold WNS, worst corner and mode    +7.4 ps (FF)                +1.5 ps (FF, ``shift``)
cells after synthesis              22,399                      21,452
outline                            106.70 x 54.00 um, 52.0%    440 x 165 um
power in the workload at TT        6.23 mW                     68.95 mW
static drop, own share             0.284%                      1.04%
SLVT share, routed                 16.2%                       19.2%
scan chains, longest               336                         365
=================================  ==========================  ==========================

What was run: the sign-off command at both levels with every check it makes, and the
project's own checks (targets, scan shift through all 74 chains on the final netlists,
the four-state simulation, flat timing at SS and FF in both modes, and the drop per
tile instance), each with its bad input. What was not run: antenna checks, since the
kit's technology file has no antenna rules, and no timing with more than one set of
extraction rules, since the kit has one. The gate-level runs use cells without delays,
so glitch power is left out of the power figure.

Results of release 1.0.1
------------------------

Release 1.0.1 is commit 34d8f07, and its figures come from release-9, one ``make
signoff`` from a fresh clone with an empty build folder (runs/release_9.rst). It
changed the flow alone (sections Repeatable builds and Hold margins); the tile is
release 1.0's in every stage and figure, and a second build in another folder
(release-9b) gave the same result at every stage of both levels
(runs/reproducibility.rst).

=================================  ==========================  ==========================
Figure                             ``sq_tile``                 ``mouhoun_sq``
=================================  ==========================  ==========================
sign-off                           SIGNOFF PASS                SIGNOFF PASS
setup WNS at SS, ``func``          +8.3 ps                     +33.5 ps
hold WNS, worst corner and mode    +7.4 ps (FF)                +8.2 ps (FF, both modes)
cells after synthesis              22,399                      21,452
power in the workload at TT        6.23 mW                     68.94 mW
static drop, own share             0.284%                      1.04%
SLVT share, routed                 16.2%                       19.0%
scan chains, longest               336                         365
=================================  ==========================  ==========================

What was run and what was not are as for release 1.0, with the stage-by-stage
comparison of two builds added.

Release 1.1: forwarding disable per load port
---------------------------------------------

Release 1.1 adds a forwarding disable for each load port. It is made as a functional
ECO on release 1.0.1's routed top database, so that release 1.0.1 stays buildable and
signed off unchanged. The tile is not touched. The patches and scripts named below
are in eco/ at 70648ac; release 1.2 took the change into the RTL, and they left the
main line.

Specification change
~~~~~~~~~~~~~~~~~~~~

``CONTROL`` gains bits 3:1, one forwarding disable for each load port, beside bit 0,
which still disables all three. The interface specification (sections Clocks and
resets, AXI4-Lite port, Register map, Result rules and Cases where requests meet)
gives the bits, their reset, read-back and write strobe, the edge at which they
change, the rule for a load presented in the cycle of the write, and the outcome of
bit 0 and a port's bit together.

RTL change
~~~~~~~~~~

* ``sq_axi``: a 3-bit register ``port_forward_disable`` beside ``forward_disable``,
  with the same reset, write enable (``CONTROL`` word, write strobe 0) and write data
  bits 3:1; the read data of ``CONTROL`` carries it in bits 3:1.
* ``mouhoun_sq``: the register goes from ``sq_axi`` to ``sq_load_path``.
* ``sq_load_path``: per port, ``s1_port_disable`` to ``s4_port_disable`` follow the
  load from S1 to S4 beside ``s1_forward_disable`` to ``s4_forward_disable`` (plain
  registers, no reset, as those are). Each port's merge takes
  ``s4_forward_disable | s4_port_disable[N]`` where it takes ``s4_forward_disable``
  now.
* ``sq_load_merge`` is unchanged. Released RTL stays as it is; the change is a patch
  in eco/ that make applies to a copy of rtl/ and tb/.

This adds 15 flops (3 in the AXI block, 12 in the load path) and some 30 gates.
Each port's merge takes the disable at two gates some 70 um apart, so the S4 flop's
output gets a buffer to the far one: a first routed trial, driven by the flop alone,
read 363 ps of slew there at sign-off against 320.

Testbench change
~~~~~~~~~~~~~~~~

The reference model takes the four bits and disables each port by bit 0 or its own
bit. A new run, ``test=port_disable``, covers each port disabled alone, two together,
bit 0 with a port's bit and then bit 0 cleared, ``CONTROL`` writes in the middle of
load traffic with matching loads on all three ports in the cycles around the write
edge (the load in the cycle of the write takes the old value), a port disabled while
a replayed load is re-presented until its store drains, and an AXI reset alone with
bits set and loads in flight. ``test=axi`` reads bits 3:0 back, with the reserved bits
written as 1 and a write without strobe 0. Like the RTL, the change is a patch in
eco/.

ECO method
~~~~~~~~~~

1. Finding the change. The patched RTL is synthesized with the top's own synthesis
   script. Its registers are listed by name against the released synthesized
   netlist, and the 15 new registers must be the only difference. The netlist change
   is then written by hand, statement by statement from the RTL patch, in a Tcl
   script that finds the existing nets from the pins of named registers and gates:
   the ``CONTROL`` write enable and the reset as ``forward_disable``'s next state
   takes them, ``write_data`` bits 3:1 as the read index register takes them, the
   read data registers' D pins and the address decode of the read, and the merges'
   ``forward_disable`` pins. Each new register takes the name that synthesis gives it.
2. Why it is complete. sign-off's equiv proves the ECO's netlist against the patched
   RTL's synthesized netlist register by register (every register's next state and
   every output), and rtl proves it against the patched RTL. A part of the change
   that is left out, or an existing function that is changed, fails them. Scan is
   outside both, and the scan shift simulation covers it.
3. Placement. Each new cell has a target: the AXI bits between ``forward_disable``
   and ``s_axi_rdata[3:1]``, ``s1_port_disable`` at ``s1_forward_disable``,
   ``s2`` and ``s3`` at ``s2_forward_disable``, each port's ``s4_port_disable`` and
   OR gate at that port's merge, the read-back gates at the read data registers.
   The rows are full of filler cells, so a script searches the rows around the
   target for the nearest span of filler cells, and empty sites, wide enough for the
   cell, outside placement blockages and the pick groups' fences, removes the filler
   cells in that span and places the cell there. No other cell moves, so no
   legalizer runs. Empty sites left over are filled again at the end.
4. Clock. Each new flop joins the nearest existing leaf net of its own clock
   (``axi_clk``'s register tree for the AXI bits, ``clk``'s for the load path),
   with at most 3 new sinks on any leaf. The load path's leaves near the targets hold
   20 sinks each today, so they get 21 to 23; the AXI leaf near the read data holds
   12. No clock buffer is added or moved. The ECO reports the arrival change at the
   existing sinks of every leaf it touches.
5. Scan. The 15 flops join top chain 69, which holds all the siblings, right after
   ``forward_disable``: the AXI bits, then the load path stage by stage, the S4 flops
   last with the one nearest the chain's next flop at the end, so that no hop is
   long, then the flop that followed ``forward_disable``. Each
   new flop's scan enable is its nearest sibling's net. The chain grows from 365 to
   380 flops (limit 400), and since every flop inverts, its pattern at
   ``scan_out[69]`` is no longer inverted. The scan shift simulation runs on the ECO
   netlist.
6. Timing. Setup has room: the path from ``s4_forward_disable`` to the result
   registers has 386 ps of slack at SS, and the read data path 461 ps. Hold at FF is
   judged in a session with FF alone (the AXI clock is generated), in a timing that
   leaves ``scan_en`` free, on the extracted route, in two rounds. In the first, every
   pin that a new flop or the read-back feeds, and every new flop's own D and SI,
   under 12 ps gets a chain of delay buffers on its own pin; in the second, on the
   route that the first left, under 8 ps. The other flops on a touched leaf are held
   to 5 ps, the margin to which the released flow's own ECO stage repaired them
   (sign-off read +8.2 ps at FF on that result). A slew miss on a changed net gets a
   buffer or a threshold swap, which keeps the footprint; no cell changes size.
7. Routing. Every net that gains or loses a pin loses its wires and is routed again
   by an incremental global route and a detailed route. Other nets keep their wires
   unless the router moves them.
8. Sign-off. ``signoff/mouhoun_sq_eco.toml`` (name ``mouhoun_sq_eco``) includes
   ``signoff/mouhoun_sq.limits.toml`` unchanged and uses the same SDC files; its
   files are the ECO's database and GDS and the patched RTL's synthesized netlist,
   and its design names the patched copy of the RTL and bench. Its ``[frozen]`` start
   is the released final top database, keeping ports, pins, pin_order, outline and
   placement. The check counts no filler cell, so the removed ones need no
   exception.
   netlist, logic, clock_tree and base_layers cannot hold: cells are added to the
   netlist, the clock tree gains sinks, and new cells change the base layers.

Goals set before the first ECO run. A first check of the netlist change alone
showed that the frozen comparison counts no filler cell, so the bounds count logic
cells only:

================  =====  =============================================================
Figure            Bound  Basis
================  =====  =============================================================
cells_added       80     15 flops and 34 gates and buffers, and up to 30 hold or
                         slew buffers
cells_removed     0      no cell of the released netlist is removed
cells_moved       0      no existing cell moves
cells_resized     10     threshold swaps on changed nets, which keep the footprint
nets_rerouted     300    about 50 new nets, some 35 changed ones, up to 60 for hold
                         buffers, and neighbours that the router moves (release
                         1.0.1's hold ECO moved 158 nets for 82 buffers)
================  =====  =============================================================

Results of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is commit 70648ac. Its figures come from release-10, a fresh clone with
an empty build folder in which ``make signoff`` signed off all three levels
(runs/release_10.rst) and also rebuilt and signed off release 1.0.1 unchanged.

==================================  =========================  =========================
Figure                              release 1.0.1              release 1.1
==================================  =========================  =========================
sign-off                            SIGNOFF PASS               SIGNOFF PASS
                                    (``mouhoun_sq``)           (``mouhoun_sq_eco``)
setup WNS at SS, ``func``           +33.5 ps                   +33.6 ps
hold WNS at FF, ``func`` and        +8.2 ps                    +8.1 ps
``shift``
cells added, moved, removed         --                         63, 0, 0
nets routed again                   --                         145
top registers                       3,647                      3,662
scan chains, longest                365                        380 (chain 69)
power in the workload at TT         68.94 mW                   68.97 mW
static drop, own share              1.04%                      1.04%
clock slew at TT                    39.5 ps                    39.5 ps
==================================  =========================  =========================

The new flops hang on eight existing clock leaves. At FF the released sinks of those
leaves are clocked 0.2 to 1.7 ps later than before (``make eco-leaves``), less than
the 3 to 6 ps that design review row 21 estimated for a weaker leaf driver, since
every leaf is driven by a ``BUFx12``.

Release 1.2: new base with spare cells
--------------------------------------

Release 1.2 is the next base of the block. It takes release 1.1's per-port
forwarding disable into the RTL, adds spare cells to the base layers of both levels
so that a later fix can be made in metal alone, and implements both levels again
from synthesis at the same locked limits. Releases 1.0.1 and 1.1 stay buildable from
their own commits.

Per-port disable in the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The RTL and testbench changes of release 1.1 (sections RTL change and Testbench
  change above) become ordinary changes of rtl/ and tb/, line for line. The RTL is
  otherwise frozen; the change is made for release 1.1's function alone.
* ``test=port_disable`` still runs in the same bench run as ``test=axi``, since
  sign-off allows twelve runs. A test that reaches its error limit now ends only
  itself, and the list goes on, so a failing ``axi`` can no longer leave
  ``port_disable`` unrun. Each test prints its own result, and the run fails if any
  test failed.
* Coverage and mutants run at their limits on the new RTL. A mutant that survives
  gets a better test.
* Release 1.1's ECO scripts, its patches and the ``mouhoun_sq_eco`` level leave the
  main line, since they work on release 1.0.1's database.

Spare cells
~~~~~~~~~~~

A spare group is a small cluster of unused cells that a later metal-only change can
wire into the logic around it. The mix covers the changes that we expect: a register
bit with its write enable and read-back, one more term in a compare or a merge, a
polarity fix, and a buffer on a long net. It follows each level's own netlist, whose
commonest cells are two-input ANDs, AOI21 and the AO and OA families in the tile,
and AND3, OR3 and OA211 in the top's controls.

==============  ====  ====  =============================================================
Cell            Tile  Top   Use
==============  ====  ====  =============================================================
``SDFHx1`` (L)  2     2     a register bit or a pipeline stage, the design's own scan flop
``AO22x1``      3     2     a two-way select, such as a read-back or a byte select
``AND2x2``      2     2     a write enable or a qualifier
``AOI21x1``     1     --    a compare or merge term
``AO21x1``      1     1     a set term or an OR with a qualifier
``OAI21x1``     1     --    inverted term
``AND3x1``      --    1     a decode
``OA211x2``     --    1     a control term
``XNOR2x2``     1     1     one compare bit off the search paths
``NAND2x1``     1     1     general
``NOR2x1``      1     1     general
``OR2x2``       1     1     general
``OR3x1``       --    1     general
``INVx1``       2     2     polarity, since ``SDFHx1`` has only ``QN``
``BUFx2``       1     1     a short net or a hold delay
``BUFx4f``      1     --    a long net in the tile
``BUFx6f``      --    1     a long net in the spine
``TIELOx1``     3     3     the low level for the inputs
cells           21    21
==============  ====  ====  =============================================================

The flops are LVT like every flop of the design, and the gates RVT. A threshold swap
changes implant layers, so a metal-only change must work with the spares as placed.
The tile's search paths, from the load address registers to ``cand_data``, have
8.3 ps of setup slack at SS, and an RVT ``XNOR2x2`` alone takes 38 to 50 ps there, so
a change on those paths cannot be made in metal. Tile spares serve the control and
read paths, and the tile's mix leans to selects and buffers.

Groups and places
^^^^^^^^^^^^^^^^^

* The tile gets 12 groups, 252 cells, about 1.0% of the 24,575 cells of release
  1.0.1's routed tile. Their nominal centres form a grid of 4 columns and 3 rows over
  the core (26.5 by 17.6 um), so no point of the core is more than 16.1 um from a
  nominal centre.
* The top gets 36 groups, 756 cells, about 2.6% of the 29,292 cells of release
  1.0.1's routed top outside the tiles. Its spine holds a grid of 14 columns and
  2 rows (31.4 by 25.2 um), no point more than 20.2 um from a nominal centre, and
  eight more groups where a change is likeliest: two each for the AXI block, the
  store control, the load path's forward disables from S1 to S4 (where release 1.1
  put 12 of its 15 flops) and the load merges' result registers. Each pair sits at
  the centres of the west and east halves of that block's registers, split by x
  from the placement.
* A group is placed as a block of cells on two adjacent rows. The script searches a
  window around the nominal centre, 4 um either way in x and 6 um in y in the tile
  and 3 um either way in both in the top, for the position with the fewest pins of
  globally placed cells under the group and a 2 um halo, as a measure of the wiring
  there, then the least cell area, so that in the tile a group moves off the densest
  rows of the byte multiplexers. Ties go to the position nearest the nominal centre,
  then to the lower and more westerly one. Every figure is in database units, so the
  choice is exact. The window keeps every register within 25 um of a group's centre
  (at most 16.1 + 7.2 um in the tile and 20.2 + 4.3 um in the top), and the script
  stops with an error if a register lies further away.
* Sites under a tap cell, a placement blockage or a fixed cell are skipped. In the
  top the window lies in the spine's rows, never in a channel between tiles or in the
  port-buffer strips along the north and south die edges. A group that falls inside
  a pick group's fence joins that fence's region, so the fence stays legal.
* Groups are placed in the order of the grid, west to east and south to north, then
  the six extra ones, and the cells of a group in the order of the table. Nothing
  depends on the order of objects in memory.

Ties, names and flow
^^^^^^^^^^^^^^^^^^^^

* Every input pin of a spare is tied low: each group has three ``TIELOx1`` cells, one
  for the two flops' ``CLK``, ``D``, ``SI`` and ``SE`` (8 pins) and two sharing the
  gates' inputs (at most 20 pins each). ``TIELOx1`` has no timing arc and no
  capacitance limit, and the SDC sets no fanout limit. Outputs are left open. The spare flops' clocks
  are tied low and they are not in any scan chain, so chain lengths stay as they are
  (tile about 340, top at most 367 of 400).
* Instances are named ``spare_GG_TYPE_N`` (``spare_07_ao22_1``) and their tie nets
  ``spare_GG_low_N``, with ``GG`` the group's number.
* Spares are inserted in the placement stage of each level, after global placement,
  scan stitching and the first design repair, and before detailed placement. They
  are placed on legal sites by the script and made FIRM, so the detailed placer,
  mirroring, the clock tree's legalization and the repairs of later stages leave
  them where they are; the gates and ties are also marked dont_touch, so no repair
  resizes or buffers them. The flops are left without dont_touch, because the tree
  builder stops on a dont_touch flop (ODB-0370); with a tied clock and open output
  they lie on no timed path, so no repair reaches them.
* The targets check compares every spare on the final database with the placement
  database (master, location, orientation and FIRM status), so a later stage that
  moves or resizes one fails it. CI runs the tile's placement, so the tile's
  insertion and spare rule run on every landing.

What sign-off sees
^^^^^^^^^^^^^^^^^^

* size counts the synthesized netlist, which has no spares, so the spares do not
  count against the planned cells. The README and the run record give each level's
  cell count with and without them.
* equiv, rtl and structure read the final netlist with the spares in it. The spare
  flops are registers that neither the synthesized netlist nor the RTL has; they
  have a constant clock and drive nothing. Where structure needs them listed
  (constant outputs), an ``[[allow]]`` entry names ``spare_*`` with its reason. If
  equiv or rtl cannot prove a design with open spares, the item stays pending with
  a reason starting 'tool:', a smaller check of our own stands in, and the spares
  stay.
* Before the build, a probe added one group of seven spares (two flops, three gates,
  two ties) to a copy of release 1.0.1's routed tile, routed their tie nets and ran
  sign-off's structure, equiv, rtl and constrained checks on it. All four passed
  (6, 5, 5 and 19 items), so no ``[[allow]]`` entry is needed.
* Timing sees the tie nets as constants. The spares add leakage to the power
  workload and to the drop (about 1% of the tile's leakage), and no switching.
* placement, routing, drc and lvs see them as ordinary cells.

Spare rule
^^^^^^^^^^

The targets check gains a spare rule at each level: the number of groups (12 in the
tile, 36 in the top) and the cells of each type in each group as in the table, every
input tied low by a tie of its own group with at most 20 loads and every output
open, the largest distance from a register (of the tile, or of the top's spine) to
the centre of its nearest group at most 25 um, no spare in a channel or a port-buffer
strip, and every spare where the placement put it. The check must fail on a copy of
each level's database with one group removed, and on the tile's with one spare moved
by a site and another resized. A script writes the spare-cell map of each level
(group, cell types, location) from the final database into the integration notes.

Later metal-only change
^^^^^^^^^^^^^^^^^^^^^^^

A change that uses the spares rewires only metal and vias. Its sign-off
configuration starts ``[frozen]`` at release 1.2's final database and keeps
``base_layers``, which holds every cell, spare and filler to its place. Spares keep
their names when they are used: equiv pairs a renamed register by its function, and a
renamed instance would count as one removed and one added. A spare flop that joins
the logic takes its clock from a leaf of its own register tree (an entry's bit in the
tile from that entry's gated branch), only where the added leaf wire stays within
the tree's 40 um, and its ``SI`` and ``SE`` from the chain it joins, which may then
grow by the flops that join it (33 more at most in the top's longest chain, limit
400). Hold at FF is repaired with the spare buffers of nearby groups, since no cell
can be added. That change's first run must show that its frozen comparison fails on
a moved filler and passes on its own rewiring.

Results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release-11 (runs/release_11.rst) built both levels with their spares from a fresh
clone and signed them off. The first top sign-off missed hold in shift on the AXI
reset input, which the flow had never timed in shift, so the top's ECO stage now
repairs hold on the shift constraints too.

==================================  ==================  ==================
Figure                              sq_tile             mouhoun_sq
==================================  ==================  ==================
sign-off                            SIGNOFF PASS        SIGNOFF PASS
setup WNS at SS                     +9.1 ps             +43.1 ps
hold WNS, func and shift            +5.3 ps (FF)        +8.7 ps
worst slew                          315.2 ps            302.1 ps
spare groups, cells                 12, 252             36, 756
farthest register from a group      18.1 um             21.2 um
spare cell area                     29.4 um²            86.6 um²
==================================  ==================  ==================

Release 1.2.1: planned size and channel rule
--------------------------------------------

Two checks were weaker than the requirements. Sign-off's size check held each level
to 1.5 times a planned size that was twice the requirements' figure, and the top's
channel rule judged the narrowest gap between tiles. The locked limits now give
22,000 cells for the tile and 14,000 for the top's own, so the top's synthesized
netlist must stay within 21,000 cells. At release 1.2 it had 21,282, of which 1,849
were buffers that ABC adds for its own load model and that the floorplan removed
before placement in every release. The top's synthesis step now removes them, and
the netlist keeps only the smallest buffer on a wire from one module port straight to
another. The channel rule now takes each gap between neighbouring tiles of a row and
between the end tiles and the die edges, as the floorplan script does, and judges the
widest; a bad input with one channel widened must fail it. The RTL is release 1.2's,
and both levels are implemented again.

Results of release 1.2.1
~~~~~~~~~~~~~~~~~~~~~~~~

Release-12 (runs/release_12.rst) built both levels from synthesis and signed them
off. The tile came out with release 1.2's figures at every stage that the run
records give.

==================================  ==================  ==================
Figure                              sq_tile             mouhoun_sq
==================================  ==================  ==================
sign-off                            SIGNOFF PASS        SIGNOFF PASS
synthesized cells (limit)           22,399 (33,000)     19,922 (21,000)
placed cells without, with spares   24,587, 24,839      29,478, 30,234
setup WNS at SS                     +9.1 ps             +24.7 ps
hold WNS, func and shift            +5.3 ps (FF)        +7.8 ps (FF)
worst slew                          315.2 ps            317.8 ps (FF)
widest channel                      --                  3.46 um
==================================  ==================  ==================

Flat timing fails at SS in func: a path from the store control into tile 7 misses
setup by 9.1 ps, where the top's own timing with the tile's view reads +84.4 ps. The
top drives that tile pin with a slew of 515.9 ps, and 1,239 tile input pins lie above
320 ps, because no limit holds the top's repair at the tiles' pins
(runs/release_12.rst). Release 1.2.2 sets that limit.

Release 1.2.2: the slew limit at the tile pins
----------------------------------------------

The tile's views carry its boundary (section Tile port budgets), the top's placement
gives each load of a tie cell a tie of its own, and the top's ECO stage buffers at its
pin an input port whose net still holds a pin over the slew limit. The flat check
reads every tile input pin's slew. The RTL, constraints and locked limits are release
1.2.1's; the top is implemented again from its floorplan.

Results of release 1.2.2
~~~~~~~~~~~~~~~~~~~~~~~~

Release-14 (runs/release_14.rst), one ``make signoff`` in a fresh clone with an empty
build folder. The tile came out with release 1.2.1's figures.

==================================  ==================  ==================
Figure                              sq_tile             mouhoun_sq
==================================  ==================  ==================
sign-off                            SIGNOFF PASS        SIGNOFF PASS
synthesized cells (limit)           22,399 (33,000)     19,922 (21,000)
placed cells without, with spares   24,587, 24,839      30,627, 31,383
setup WNS at SS                     +9.1 ps             +19.3 ps
hold WNS, func and shift            +5.3 ps (FF)        +7.3 ps (SS, shift)
worst slew                          315.2 ps            301.9 ps (SS)
widest channel                      --                  3.46 um
==================================  ==================  ==================

Flat timing passes in all four runs: paths across tile pins read +75.5 ps at SS, and
the slowest tile input pin 279.1 ps.
