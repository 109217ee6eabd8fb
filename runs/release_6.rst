Release-6: the 52% tile, the port reference and the tile views
==============================================================

Release-6 was a ``make signoff FLOW_THREADS=8 THREADS=4`` from a fresh clone of
e71030e with an empty build folder, started at 22:47. The machine stopped while the
tile was in detailed routing, and its build folder and logs went with it. The tile
figures below are the lines the stages printed, noted while they ran. The three
studies that led to 72ed9e4 and 3ca1ed4 ran on release-5's databases, which were
also lost, so their figures cannot be produced again from this build. Release-7
(runs/release_7.rst) repeats the whole run on the changes.

Tile at 52%
-----------

The tile's outline was drawn again from the scan netlist's 2,914 um2 of cells at
52% starting utilization: a 105.84 x 52.92 um core in a 106.70 x 54.00 um outline
(5,762 um2), with 3.3 um channels east and west and 1.0 um north and south. The
rows now fill the outline's height, so the top's north and south port buffers stand
at the spine's edge, where the AXI and store-write wires already come down on M7
across the tile rows (plan, section Rows and channels).

=========================  ======================  ============================
Tile (SS, func)            release-5 (55.8%)       release-6 (52.0%)
=========================  ======================  ============================
utilization at floorplan   55.8%                   52.0%
utilization after place    --                      55.4%
after the tree             --                      setup +119.7, hold +28.8 ps
global route, first        -25.1 ps                -112.9 ps
after the second route     --                      -41.7 ps, 9 slew pins
after the slew repair      +26.4 ps, 3 slew pins   -2.3 ps, 0 slew pins; FF hold +10.1 ps
detailed route             0 violations            44 violations when stopped
=========================  ======================  ============================

Hold at the top's input ports
-----------------------------

Release-5b's top missed hold from about 200 input ports to late port registers
(-32.9 ps at SS in sign-off), while the flow's ECO stage read the same path as met.
The port budgets count from the register whose clock arrival is nearest the mean
(``at_mean_arrival`` in the SDC), and the flow read the SDC before it loaded any
parasitics. The mean was then taken on an unloaded tree (446.0 ps at SS against
581.2 ps extracted), and the register it chose,
``u_store_control/g_scoreboard[4].segment_ready[0]``, was not sign-off's. The ECO
session then read hold on ``st1_addr[11]`` to ``u_store_control/g_store_payload[1].addr[8]``
as +20.5 ps. With the extraction loaded first, the same session printed::

  SS clk: mean arrival 581.2, port reference u_load_path/s2_bypass_data[47]$_DFF_P_/CLK at 581.1

and read that path at -32.9 ps. Sign-off's mean on that database is 581.2 ps, and its worst hold -32.9 ps. Every flow
session after the tree now loads parasitics (estimates, global-route estimates or the
extraction) before it reads the SDC, and prints the reference it took
(``report_reference``), so that hold repair at the tree, at global route and in the
ECO works against sign-off's reference.

===========================================  ==============  ==============
Release-5b's routed top, SS                  flow before     flow after
===========================================  ==============  ==============
mean clock arrival                           446.0 ps        581.2 ps
hold, st1_addr[11] path                      +20.5 ps        -32.9 ps
sign-off, same database                      -32.9 ps        -32.9 ps
===========================================  ==============  ==============

Tile views at the top
---------------------

Flat timing read hold from the tiles' outputs up to 13 ps worse than the top's flow
did through the tile views, which is why the top's SDC took the tiles' early arcs 15%
shorter. Two causes were measured on release-5's tile:

* ``write_timing_model`` counted the 10 fF ``set_load`` on the tile's outputs into
  every clock-to-output arc: 13.4 ps at FF and 27.7 ps at SS (median rise).
* It keeps only the latest path for each clock-to-output arc. Each output has one
  launching register, but the kit's pin capacitance ranges leave 6.0 ps (FF) to
  12.5 ps (SS) between the latest and earliest arrival (medians).

The views are now written from an SDC without ``set_driving_cell`` and ``set_load``,
one corner a session, and each corner also gets an early view whose clock-to-output
tables hold the earliest arrival. The top's flow reads the late view for setup and
the early one for hold, and the 0.85 derate went. Worst FF hold from the tiles'
outputs at the top, against flat timing of the same netlists:

=============================================  =====================
Tile view at the top (FF hold)                 error against flat
=============================================  =====================
late view, with load                           +18.1 ps (13.7 to 20.7)
late view with load, 0.85 early derate         -2.3 ps (-7.1 to +0.6)
late and early views, with load                +12.3 ps
late and early views, no load                  +0.5 ps (-4.7 to +3.1)
=============================================  =====================

A positive error is a view more optimistic than flat timing. The 3.1 ps left is
inside the top's 10 ps hold margin. Sign-off reads only the late view at every corner,
so at FF it stays 5 to 7 ps optimistic on those paths; the project's flat timing
check times them from both netlists.

Repeaters in the ECO stage
--------------------------

Release-5's one slew pin (``_32382_/B1``, 345.3 ps) sits on a net that the router
took the long way round, and its driver was SLVT already. The ECO stage could only
swap thresholds. It now runs ``repair_design`` at 10% margins when the swaps leave a
slew or capacitance miss, and hold repair when hold is missed, on placement
estimates of the nets it changes; new cells are legalized with every other cell
locked, and the changed nets are routed incrementally. On release-5's routed tile the
trial found 7 pins under the margin, added 2 buffers and routed 4 nets again; its
detailed route went from 785 violations to 20 in 15 rounds when the machine stopped,
so its end was not seen. Release-7 is its first whole run.
