Design review
=============

The plan was reviewed before design work by working concrete cases through it, and
every fault that a case showed is listed below with the fix now in the specification.
Rows 16 to 19 come from a second review of the plan, and each of those faults was
confirmed. Rows 21 to 27 come from a review of release 1.1's plan (plan, section
Release 1.1), made before its RTL patch and ECO script were written. Rows 28 to 40
come from a review of release 1.2's plan (plan, section Release 1.2), made before its
spare-cell scripts ran. Tests are runs of the top-level testbench, which passed on
the RTL at the commit that added it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - With only the load's age, a tile cannot tell older stores from younger. A load
       with age 0 in an empty queue, then a younger store to its address at entry 0,
       makes the load replay forever.
     - serious
     - The top broadcasts ``search_head``, and an entry is older when it is valid and
       lies in [``search_head``, age) (interface specification, section The load's
       age).
     - test=forward, test=wrap
   * - 2
     - In a bundle of store A, load L and store B at tail 10, the tail at dispatch
       gives L an age of 10 or 12 instead of 11.
     - serious
     - The age is the pointer that the first store younger than the load takes
       (interface specification, section The load's age).
     - test=bursts, test=forward
   * - 3
     - A store drained in cycle ``d`` and cleared from ``d+1`` is missed by a load
       presented in ``d-1`` or ``d`` whose L1 read ran before the L1 write.
     - serious
     - ``search_head`` trails ``head``, and a drained entry stays searchable for
       ``K`` cycles. The L1 assumption is stated at the drain port (interface
       specification, section Drain).
     - test=drain
   * - 4
     - With pointers modulo 128, 128 allocations give head 0x00 and tail 0x80, the
       queue reads empty and the 129th allocation overwrites the oldest store.
     - serious
     - Pointers carry a wrap bit, and a distance runs from 0 to 128 (interface
       specification, section Pointers).
     - test=wrap
   * - 5
     - ``rst_n`` sampled low between two ``axi_clk`` edges lets an AXI read complete
       while the core logic is in reset.
     - serious
     - The core reset register loads ``rst_n`` only on ``clk`` edges where
       ``axi_clk`` rises, and the AXI readies follow it (plan, section Resets).
     - test=reset_transfer, test=reset_core
   * - 6
     - After ``rst_n`` low for 3 cycles in mid-traffic, ``st_free`` reads 128 and two
       allocations are dropped, so the core's tail is two entries off for good.
     - serious
     - ``sq_ready`` is 0 through the reset, with ``st_free`` at 0 and every core-side
       input ignored (interface specification, section Queue ready).
     - test=reset_core, test=reset_axi, test=random
   * - 7
     - From a column-3 tile's S3 register, four merges and 330 um of spine take about
       1.3 ns at SS against 1.176 ns.
     - serious
     - S4 registers the east half's pick at the middle of the spine and each west
       column's pair pick, and S5 merges them (plan, section Split pick).
     - placed timing of the split pick (runs, trial netlist); routed, the worst
       S3 to S4 path has +178.4 ps and the worst S4 to S5 path +189.7 ps at SS on
       release-4's top, timed on its own extraction (runs, release-4; top-2 read
       +273 ps and +171 ps)
   * - 8
     - 80 mW at 0.7 V over 12 VDD bumps is 9.5 mA a bump, not 5 mA, and the top's
       drop of 2.2 to 2.9% exceeds its share of 1.8%.
     - serious
     - M8, M9 and the V7 and V8 arrays are sized for 12 mA a bump, and the 2.4% is
       shared as 0.4% in the tile and 2.0% in the top (plan, section Power grid and
       bumps).
     - sign-off of the routed top: 71.4 mW at TT, 6.0 mA a VDD bump, top drop
       1.07% and tile drop 0.465% (over its 0.4% share) in route-2; with the M5
       straps centred the routed tile of release-2 read 0.293% (runs, release-2);
       in release-3 the top drew 71.3 mW with a top drop of 1.07%, and the
       per-instance sum at 1.25 times was 1.70% at worst (runs, release-3)
   * - 9
     - With head 0 and tail 126, two allocations in each of two cycles on one reading
       of ``st_free`` overwrite entries 0 and 1.
     - minor
     - ``st_free`` in cycle ``c`` counts every allocation presented before ``c``
       (interface specification, section Store writes).
     - test=bursts
   * - 10
     - An allocation in a flush cycle leaves a wrong-path store valid at ``commit``,
       and later data writes land one entry off.
     - minor
     - A flush drops the allocations and data writes of its own cycle (interface
       specification, section Retire and flush).
     - test=flush
   * - 11
     - A store retired before its data write is drained with stale data, and the
       late write lands on a free entry.
     - minor
     - Drain waits for retired and data-ready, and retiring a store without data is a
       counted protocol error (interface specification, section Drain).
     - test=flush, test=collide
   * - 12
     - ``head``, gated by the drain handshake, keeps 0x37 through ``rst_n`` while
       ``drain_ready`` is low.
     - minor
     - Every clock gate's enable includes its registers' reset and clears (plan,
       section Resets).
     - test=reset_core with ``drain_ready`` low; the four-state simulation
       (``make check-fourstate``) finds no control output unknown after either reset
   * - 13
     - A drain read from a column-0 tile back to the east end is about 970 um of wire
       plus decode and multiplexer, 1.25 to 1.41 ns.
     - minor
     - The read is pipelined through the tile's registers from a pointer that runs
       ahead of ``head``, and the drain buffer holds at least three entries (plan,
       section Spine).
     - test=workload, test=drain
   * - 14
     - ``scan_en`` timed in ``func`` reaches about 2,300 SE pins a tile and every
       clock gate's test enable with about 15 ps to spare.
     - minor
     - ``func`` holds ``scan_en`` at 0 by case analysis, and ``shift`` times it
       against ``scan_clk`` (plan, section Clocks and modes).
     - sign-off timing in func and shift at SS and FF on both levels: no
       ``scan_en`` path misses; shift's one miss is the 2.2 ps hold path that func
       shares (runs, sign-off of the routed top)
   * - 15
     - Twenty entries a tile need a 9-bit pointer and about 26,000 cells, which do not
       fit the footprint at 52%, and fewer than 16 give fewer than 128 stores.
     - minor
     - ``ENTRIES`` stays 16 unless the first synthesis is far off 22,000 cells, and
       moves only within 12 to 16 (plan, section Entries per tile).
     - first synthesis of ``sq_tile``: 22,399 to 23,786 cells, so ``ENTRIES`` stays 16
       (runs, trial netlist)
   * - 16
     - A load misses an older store of its own bundle, because the store's entry
       write reaches the tile after the load's compare.
     - serious
     - A same-cycle bypass in the spine compares each load with the store writes of
       its cycle, and its candidate outranks the tiles' at S5 (microarchitecture,
       section Load search pipeline).
     - test=bursts, test=forward, test=collide
   * - 17
     - With ``K`` set from the L1 write latency alone, a load presented in the drain
       cycle reads the L1 before the write and compares two cycles later, after the
       store has left the window.
     - serious
     - Each load carries the ``search_head`` of its own cycle. The specification
       states that the L1 is read no earlier than the load's presentation and derives
       ``K = 3`` from a write latency of 3 (interface specification, section Drain).
     - test=drain (loads in cycles d-2 to d+5 against an L1 of write latency 3)
   * - 18
     - ``st_free`` arrives too late in its cycle for the core to decide that cycle's
       allocations from it.
     - minor
     - The core registers ``st_free`` and allocates in ``c+1`` at most ``st_free(c)``
       minus its allocations in ``c`` (interface specification, section Store
       writes).
     - test=bursts
   * - 19
     - A core reset taken while an accepted AXI read waits for its entry readout
       leaves the master waiting for ``s_axi_rvalid``.
     - serious
     - The state of an accepted access lives in the AXI domain, and the read
       completes with ``SLVERR`` and zero data (interface specification, section
       Clocks and resets).
     - test=reset_transfer (SLVERR at every offset of an entry read)
   * - 20
     - The top's first synthesis has 3,647 flops, so its 8 chains would hold 456
       flops each against the limit of 400.
     - minor
     - The top has 10 chains of its own, so the block has 74 scan ports each way
       (interface specification, section Clocks and resets).
     - target check of the routed top: 10 chains of its own, longest 365 flops, and
       scan shift simulation through all 74 chains (runs, sign-off of the routed
       top)
   * - 21
     - The plan put 9 new flops on one ``clk`` leaf (20 sinks to 29) and timed only
       the new nets, so the added load could delay the leaf's 20 existing registers
       by a few picoseconds against 8.2 ps of hold at FF, unseen until sign-off.
     - serious
     - Each new flop joins the nearest leaf of its clock, with at most 3 new sinks a
       leaf. After routing, every endpoint on a touched leaf is timed, and one under
       the released flow's own 5 ps gets a buffer (plan, Release 1.1, ECO method,
       steps 4 and 6).
     - ECO record (sinks and arrival change per touched leaf); sign-off of
       ``mouhoun_sq_eco``, hold at FF in both modes
   * - 22
     - Hold on the new paths was judged on placement estimates only. A new scan hop
       at +8.5 ps before routing could lose 10 ps to the route, as release-9's pick
       registers did, and miss at sign-off.
     - serious
     - Hold is repaired on the extracted route, to 12 ps, and again to 8 ps on the
       route that the first repair left (step 6).
     - ECO record (hold at FF after the route); sign-off of ``mouhoun_sq_eco``
   * - 23
     - The plan named no testbench or model change. The released AXI run would fail
       once bits 3:1 read back, and mutants such as two ports' bits swapped at the
       merges or a capture a cycle late would survive.
     - serious
     - The model and a new run ``test=port_disable`` cover the cases of the plan
       (section Testbench change), and ``test=axi`` reads the bits back.
     - test=port_disable, test=axi; coverage and mutants on the patched RTL
   * - 24
     - With every existing cell locked and the rows full of filler cells, a
       legalizer finds no free site, and the count of removed fillers in the goals
       (60) was far too low: fillers are two sites wide, and a flop takes 25 sites.
     - minor
     - A script finds the nearest span of filler cells wide enough for each new cell
       and removes only those (step 3). The frozen comparison counts no filler
       cell, so ``cells_removed`` is bounded at 0 and ``cells_added`` at 80.
     - sign-off of ``mouhoun_sq_eco``, frozen placement and goals
   * - 25
     - Slew was to be repaired by larger drivers, but a wider cell beside a locked
       one cannot grow without moving it.
     - minor
     - A slew miss on a changed net gets a buffer or a threshold swap, which keeps
       the footprint (step 6).
     - sign-off of ``mouhoun_sq_eco``, frozen placement and slew
   * - 26
     - The scan order could be read port by port, which crosses clock nets seven
       times, and only the AXI flops had a scan enable named.
     - minor
     - The new flops are stitched stage by stage, the S4 flop nearest the chain's
       next flop last, and each takes its nearest sibling's scan enable (step 5).
     - scan shift simulation through all 74 chains on the ECO netlist (chain 69,
       380 flops)
   * - 27
     - The first text of the specification change left out which edge completes a
       write whose address and data come apart, bit 0's read-back, the reset and
       request-case sections, and said wrongly that a load forwards as soon as its
       port is enabled again.
     - minor
     - The interface specification now states these (sections Clocks and resets,
       AXI4-Lite port, Register map, Result rules, Cases where requests meet).
     - test=port_disable, test=axi, test=reset_axi
   * - 28
     - Spare flops are registers that neither the RTL nor the synthesized netlist has,
       with a tied clock and an open output; if equiv or rtl reject them, release 1.2
       cannot sign off.
     - serious
     - A probe on a copy of release 1.0.1's routed tile with a spare group added runs
       sign-off's equiv, rtl, structure and constrained checks before the build. If the
       command rejects an unobservable register, the item is pending with a 'tool:'
       reason as the plan says, and the spares stay.
     - probe on release 1.0.1's tile; sign-off equiv, rtl and structure of release 1.2
       at both levels
   * - 29
     - A later change that uses spare flop ``spare_03_sdfh_1`` as a new register leaves
       a register named unlike the RTL's, and renaming the instance counts as one cell
       removed and one added under ``base_layers``.
     - serious
     - Spares keep their names when used; equiv pairs renamed registers by function
       (plan, section Later metal-only change). The later change's first run shows its
       equiv and frozen checks on one rewired spare flop.
     - first run of the later metal-only change (not run in release 1.2)
   * - 30
     - The plan said ``base_layers`` holds fillers, while release 1.1 found that the
       frozen placement comparison counts no filler cell.
     - minor
     - The later change's first run must show its frozen comparison failing on a copy
       with one filler moved, before it is relied on.
     - first run of the later metal-only change (not run in release 1.2)
   * - 31
     - In the top, a window of 4 um in x and 3 um in y on a 31.4 by 25.2 um grid leaves
       a register at a grid cell's corner 25.2 um from a group moved to the far corner
       of its window.
     - minor
     - The top's window is 3 um either way in x and y (20.2 + 4.3 um), and the insertion
       script stops with an error if any register lies over 25 um from a group.
     - insertion log of both levels; targets spare_distance
   * - 32
     - A group placed inside a pick group's fence is a FIRM cell of no region inside an
       exclusive region, and the fences cover 200 of the spine's 440 um.
     - minor
     - A group that falls inside a fence joins that fence's region.
     - placement and check_placement of the top; sign-off placement
   * - 33
     - Scored by cell area alone, a group goes where a routability-driven placer spread
       the cells of the wire-bound byte multiplexers, which is where the tracks are
       busiest.
     - minor
     - The search counts the pins under the group and its halo first, as a measure of
       the wiring there, and cell area second.
     - insertion log; tile global route overflow and detailed route of release 1.2
   * - 34
     - One more term in the tile's search compare needs an RVT ``XNOR2x2`` of 38 to 50
       ps at SS on paths with 8.3 ps of setup slack.
     - minor
     - The plan says that the search paths cannot take a change in metal; the tile's
       ``AND4x1`` spare becomes a third ``AO22x1``.
     - none needed; plan, section Spare cells
   * - 35
     - Spare flops with a tied clock could be unconstrained endpoints or unclocked pins,
       and CI was thought to stop before the spares are placed.
     - minor
     - CI runs the tile's placement, which inserts the spares, with sign-off's early
       checks and the spare rule on it; the probe runs constrained.
     - CI (tile placement, early checks, targets); probe; sign-off constrained at both
       levels
   * - 36
     - The spare rule compared only places, so a buffered tie net or a spare pin rewired
       would pass, and removing a group fails on the count alone.
     - minor
     - The rule also checks that every input is tied by a tie of its own group with at
       most 20 loads, every output is open and every spare is FIRM; a second bad input
       moves one spare by a site and resizes another.
     - targets-spares-bad (group removed at both levels, a spare moved and one resized
       in the tile)
   * - 37
     - The extra groups followed the plan's guess, while release 1.1 put 12 of its 15
       flops at the load path's forward disables from S1 to S4, where no extra group
       was.
     - minor
     - Two more groups at the load path's forward-disable registers, 36 in the top.
     - targets spare_groups; spare-cell map
   * - 38
     - With the list going on after an error limit, the next test can start in the
       middle of an AXI handshake, with the model diverged and ``CONTROL`` bits left
       set.
     - minor
     - Each test of a list starts from a new bench object with its own model and reset;
       a failing ``axi`` is forced once to show that ``port_disable`` still gives its
       own result.
     - bench list with a planted AXI fault (runs/ record of release 1.2)
   * - 39
     - A used spare flop can lie 24 um from the nearest register, so its leaf wire can
       pass the tree's 40 um limit, and an entry bit in the tile must join its entry's
       gated branch.
     - minor
     - A spare flop joins a leaf only where the added wire stays within 40 um, and an
       entry bit joins its entry's branch (plan, section Later metal-only change).
     - first run of the later metal-only change (not run in release 1.2)
   * - 40
     - The plan's bases of 24,600 and 29,300 cells did not say which count they are, the
       distances were rounded down, and the west and east halves of a block's registers
       were not defined.
     - minor
     - The bases are the routed cell counts of release 1.0.1, the distances are 16.1 and
       20.2 um, the halves are split by x, and every score is in database units.
     - plan, section Spare cells
