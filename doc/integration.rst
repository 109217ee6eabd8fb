Integration notes
=================

Mouhoun-SQ is delivered as one hard block of 440 x 165 um, the top ``mouhoun_sq`` with
eight placed copies of the segment tile ``sq_tile``. It connects to the core's load
pipeline on the west edge, to the store data path and reorder buffer on the south
edge, to the L1 data cache on the east edge and to an AXI4-Lite master on the north
edge. The ports, their rules and the register map are in the interface specification.
This note lists what the chip around the block must do to meet that specification.

Core
----

The core keeps a copy of the queue's pointers from its own allocations, retires and
flushes, and must follow these rules of the interface specification:

* A load's ``ldN_age`` is the pointer that the first store younger than the load
  takes. In a bundle that mixes stores and loads, the core adds the older stores of
  the same bundle to the tail (section The load's age).
* The core registers ``st_free``, because its port budget leaves no time for the
  allocation logic in the same cycle. In cycle ``c+1`` the core allocates at most
  ``st_free`` of cycle ``c`` minus its allocations in cycle ``c`` (section Store
  writes).
* While ``sq_ready`` is 0 the queue ignores every load, store write, retire count and
  flush. The core resets its pointer copies when it sees ``sq_ready`` at 0 and starts
  again in the first cycle in which it is 1 (section Queue ready).
* Retire, flush and the store writes of one cycle take effect in that order. A flush
  drops the allocations and data writes presented in its own cycle, so the core must
  not count them in its tail (section Retire and flush).
* A result arrives five cycles after its load. The core takes the bytes with
  ``resN_hit`` set from the queue and the others from the L1, replays the load when
  ``resN_replay`` is set, and discards results of loads on a flushed path.
* A protocol error is counted and flagged but never stops the queue. A correct core
  causes none, so the flag is worth a check in the chip's tests.

L1 data cache
-------------

The drain port offers one committed store at a time with a valid and ready handshake.
A store retired with its data is offered six cycles after its retire, and with a
backlog the port drains one store a cycle, 0.9 a cycle under back-to-back entry
readouts (interface specification, section Drain). A drained store
stays searchable for ``K = 3`` cycles after its handshake. This is correct only under
two assumptions that the chip must hold (interface specification, section Drain):

* the L1 makes a store written by a drain handshake in cycle ``d`` visible to its
  reads from cycle ``d+3`` on, a write latency of at most 3, and
* the core reads the L1 for a load no earlier than the cycle in which it presents the
  load to the queue.

An L1 with a longer write latency needs ``K`` raised to match (``DRAIN_DELAY`` in the
package of sizes) and the block rebuilt. A larger ``K`` holds drained entries longer
and lowers ``st_free`` under sustained draining.

Clock controller
----------------

* ``clk`` enters at the south die centre. The clock tree of the block starts at that
  port, and the block's timing views include its insertion delay.
* ``axi_clk_en`` must be high in every other core cycle, without a gap, also during
  either reset. It sets the phase of ``axi_clk``, which rises at the ``clk`` edge that
  ends a cycle with ``axi_clk_en`` high. The core reset is taken only at such edges,
  so a stopped ``axi_clk_en`` also stops the core reset.
* The AXI master must run on a clock with the edges of ``axi_clk``. The AXI ports have
  1.1 ns each way against ``axi_clk``.

The port budgets (plan, section Port budgets) count from the mean clock arrival at
the top's own registers, so the chip's clock must reach ``clk`` early by that
insertion delay for the budgets to hold against its own registers:

======  ============  ==========  ==========
Corner  Mean (ps)     Earliest    Latest
======  ============  ==========  ==========
SS      584.0         525.1       691.8
TT      434.3         392.0       507.8
FF      349.8         315.4       403.3
======  ============  ==========  ==========

The figures are the routed top's in release-14 (release 1.2.2), from ``clk`` to the
clock pins of its 3,552 own clocked registers, with the flow's extraction, one
corner a session (``make insertion-delay``).

Resets
------

``rst_n`` and ``s_axi_aresetn`` are active low and synchronous, and may be asserted
alone or together, in any order. Their minimum lengths, and what each reset alone
clears, are in the interface specification (section Clocks and resets). The master
holds its valids low while ``s_axi_aresetn`` is low. An entry readout that was
accepted and still waits when the core reset is taken completes with ``SLVERR`` and
zero data, so the master is never left waiting.

Scan
----

* The block has 74 scan chains on ``scan_in[73:0]`` and ``scan_out[73:0]``, 64 in
  the tiles and 10 in the top, each of at most 400 flops. The scan pins are split
  between the north and south edges.
* ``scan_en`` selects shift and also opens every clock gate. It must be held at 0 in
  functional operation, because the functional timing assumes it constant.
* Shift runs at up to 100 MHz on ``clk``. Every chain inverts at each flop, so the
  pattern on ``scan_out`` is the pattern shifted in, inverted once per flop of the
  chain. The stitched order of each chain is in the final netlist.

=============  ===========================  ============  ===========
Chains         Flops                        Length        At scan_out
=============  ===========================  ============  ===========
8s to 8s+7     tile of segment s (s = 0-7)  336, the      as shifted
                                            eighth 332    in
64 to 72       the top's own, west to east  367           inverted
73             the top's own, east end      359           inverted
=============  ===========================  ============  ===========

The lengths and the inversion at ``scan_out`` are those of release-14's final
netlists (release 1.2.2), where every chain shifted in simulation. The spare flops
(24 in each tile, 72 in the top) are on no chain.

Pins
----

The `Pin map <pin_map.rst>`_ in ``doc/`` lists every signal port of the block by edge
and layer, and ``make pin-map`` generates it with ``scripts/pin_map.tcl`` from the
top's power grid database.

Power
-----

Bumps lie on a 55 um grid at x = 27.5 + 55i and y = 27.5 + 55j over the whole block,
VDD where i + j is even and VSS elsewhere, 12 of each. The block's top power layers
are M8 and M9, and its M9 straps run under every bump, so each bump pad lands on M9
straps of its own rail. The block's drop limit of 3% is met with the supply ideal at
those points, so the package and bump drop are the chip's. The grid is sized for
12 mA a bump at 1.25 times the peak workload. Release-14's sign-off (release 1.2.2)
gives 69.40 mW at TT in the workload (each tile 6.23 mW), which is 8.3 mA a VDD bump
at 0.7 V and 10.3 mA at 1.25 times. The chip must route no signal over the block on M8 or M9.

Hand-off views
--------------

``make handoff`` gathers the views of both levels in ``build/handoff``, in one folder
for each level (``sq_tile`` and ``mouhoun_sq``), and then checks the set. Every view
comes from the final databases of one build. The parasitics are the sign-off run's own
extraction of each level at its three corners, so the target stops when a level has no
sign-off run or when its parasitics are older than its final database. In the file
names below, LEVEL is ``sq_tile`` or ``mouhoun_sq`` and CORNER is ``SS``, ``TT`` or ``FF``.

================  =============================  ================================================
View              Files                          Contents
================  =============================  ================================================
GDS               ``sq_tile.gds``,               the tile with the kit's cells, and the top with
                  ``mouhoun_sq.gds``             the tile's layout merged into its eight copies
LEF               ``sq_tile.lef``,               the tile abstract with its M6 straps as power
                  ``mouhoun_sq.lef``             pins and its open M6 bands, and the top abstract
                                                 with its M9 straps as power pins
Liberty           ``LEVEL_CORNER.lib``           SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
                                                 (0.77 V, 0 C), ``func`` mode
Liberty, early    ``sq_tile_CORNER_early.lib``   the tile's clock-to-output arcs at the early
                                                 arrival, which the top reads for hold
netlist           ``LEVEL.v``                    Verilog after routing, with scan stitched
SPEF              ``LEVEL_CORNER.spef``          sign-off's extraction at SS, TT and FF, copied
                                                 from ``build/signoff/LEVEL/parasitics``
SDC               ``LEVEL_func.sdc``,            ``func`` and ``shift`` of each level, and the
                  ``LEVEL_shift.sdc``,           top's ``mouhoun_sq.sdc``, which reads the mode
                  ``mouhoun_sq.sdc``             file that ``SIGNOFF_MODE`` names
================  =============================  ================================================

Each mode file is complete in itself. ``mouhoun_sq.sdc`` sources its mode file from its
own folder and takes ``func`` when ``SIGNOFF_MODE`` is unset, so the three top files must
stay together. Every mode file sources ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``,
which sets the port budgets against the mean clock arrival at the registers, so that
file must be present where the constraints are read.

The timing views are written from the flow's own extraction of the same final
databases, with the kit's one set of extraction rules. Each input's setup constraint
holds for any edge up to 320 ps and its hold constraint for any edge down to a sharp
one. Every pin carries ``max_transition`` 320 ps and each output with an arc
``max_capacitance``: the level that places the block must drive and load its pins
within them.

The top's Liberty views carry no arc for any AXI4-Lite port (the 41 outputs and 66
inputs of ``s_axi_*``): those ports are timed against ``axi_clk``, a clock generated
at the AXI clock gate inside the top, which ``write_timing_model`` does not carry
into the view. Their pins have ``max_transition`` and no ``max_capacitance``. A user
times them with the top's SDC and its budgets against ``axi_clk`` (plan, section Port
budgets), not with the views.

The timing and IR drop reports are not part of the set. They stay with each level's
sign-off run in ``build/signoff/LEVEL``.

``make check-handoff`` runs ``scripts/check_handoff.py`` on the set. It fails on a view
that is missing or empty, and on one that is plainly another:

* a GDS without its level's structure, or a top GDS without the tile's structure and
  its eight copies
* a LEF without its macro, its pins or power pins on M6 (tile) or M9 (top), or a
  tile LEF without an open M6 band
* a Liberty view of another cell or corner
* a netlist without its module
* a SPEF of another design, without nets or cut short
* an SDC that creates no clock or sources a file that is not there

``make check-handoff-bad`` shows it failing on a damaged copy of the set.

Spare cells
-----------

Both levels hold groups of spare cells for a later fix in metal alone: 12 groups of
21 cells in each tile and 36 in the top's spine. A group has two scan flops of the
design's own type, gates for a select, a qualifier, a compare bit and a polarity
fix, two buffers and three tie cells (plan, section Spare cells). Every spare input
is tied low within its group, every output is open, and no spare flop is on a scan
chain, so the scan table above is unchanged by them. Spares are named
``spare_GG_TYPE_N`` and keep their names when a change uses them. The
`Spare-cell map <spare_map.rst>`_ lists each group by level with its centre, size and
cells, and ``make spare-map`` generates it with ``scripts/spare_map.tcl`` from the
final databases.

Known limits
------------

* The top's hold margin is +7.3 ps (SS, shift) and +8.0 ps (FF, both modes) at
  release 1.2.2, and the tile's +5.3 ps at FF, inside the constraints' 8 ps of hold
  uncertainty, so the chip's clock must arrive with the insertion delay above and
  its own skew to the block's port registers kept within the budgets.
* ``scan_en`` is held at 0 in ``func`` timing. Shift is signed off at 100 MHz only.
* The hand-off SDC files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``,
  so they need that file where they are read.
* The kit has one set of extraction rules, so the SPEF files of the three corners
  carry the same parasitics (141.7 pF of wire on the top at each in release 1.2.2).

