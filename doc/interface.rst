Interface specification
=======================

Mouhoun-SQ is the store queue of one out-of-order core. It holds 128 stores in
circular age order and forwards their data to three loads every cycle. This note
gives everything that is seen at the top's ports and registers, fully enough to
verify the block from. Cycle ``c`` is the clock period whose ending rising edge of
``clk`` samples the inputs presented in it.

Clocks and resets
-----------------

===================  ====  ==============================================================
Port                 Dir   Meaning
===================  ====  ==============================================================
``clk``              in    core clock, 1.176 ns
``axi_clk_en``       in    phase of the AXI clock: high in every other core cycle
``rst_n``            in    core reset, active low, synchronous to ``clk``
``s_axi_aresetn``    in    AXI reset, active low, sampled on ``axi_clk`` edges
``scan_en``          in    scan shift enable; 0 in functional operation
``scan_in[73:0]``    in    scan chain inputs
``scan_out[73:0]``   out   scan chain outputs
===================  ====  ==============================================================

The AXI clock ``axi_clk`` is ``clk`` through an integrated clock gate enabled by
``axi_clk_en``. It rises at the ``clk`` edge that ends a cycle in which
``axi_clk_en`` is 1. The clock controller must drive ``axi_clk_en`` high in every
other cycle, so that ``axi_clk`` runs at half the core clock (2.352 ns). Both domains
are synchronous and the crossings between them need no synchronizer.

The core reset is taken only at ``clk`` edges where ``axi_clk`` rises. ``rst_n`` is
sampled at those edges into the core reset register. Both domains therefore enter and
leave reset on one edge.

* ``rst_n`` must be held low for at least 4 ``clk`` cycles. That spans at least one
  ``axi_clk`` edge, at which the core reset is taken, and the one cycle that the
  tiles' own reset registers lag the top.
* ``s_axi_aresetn`` must be held low for at least 2 ``axi_clk`` cycles (4 ``clk``
  cycles). As AXI requires, the master drives ``s_axi_arvalid``, ``s_axi_awvalid``
  and ``s_axi_wvalid`` low while ``s_axi_aresetn`` is low.
* The two resets may be asserted alone or together, in any order. At power-up both
  resets must be asserted.

A core reset alone (``rst_n`` low) empties the queue: pointers, valid bits, drain
buffer, pipelines, counters and the protocol error flag are cleared. Loads presented
within the five cycles before the core reset is taken get no result. The AXI
registers of the AXI domain (forwarding disables, readout index) keep their values.
An AXI read that was accepted and still waits for an entry readout when the core
reset is taken completes with ``SLVERR`` and zero data. An entry read whose
``s_axi_rvalid`` rises at that edge completes with ``OKAY`` and its data. A read of any
other register completes at its address handshake. The AXI port accepts no address or
write data while the core is in reset.

An AXI reset alone (``s_axi_aresetn`` low) clears the AXI domain: the forwarding
disables (forwarding enabled on every port), the readout index, and any transfer in
progress. The queue goes on working, and loads presented before the first
``axi_clk`` edge that samples the reset keep the disables that they took. An entry
readout that was in progress in the core domain is completed there and its data is
dropped.

Queue ready
~~~~~~~~~~~

``sq_ready`` is a registered output. It is 0 from the edge that takes the core reset
until every tile is out of reset, and rises at the ``clk`` edge after the one that
samples ``rst_n`` high. While ``sq_ready`` is 0:

* ``st_free`` is 0,
* load requests, store writes, retire counts and flushes are ignored, and a load
  presented then gets no result,
* no drain is offered (``drain_valid`` is 0).

The core resets its own copies of the pointers when it sees ``sq_ready`` at 0. In
the first cycle in which ``sq_ready`` is 1 every port works normally, with all
pointers at 0.

Load search
-----------

Each of the three load ports takes a request in every cycle, and its result leaves the
block exactly 5 cycles later. Release 1.0's testbench measured 3.000 searches a cycle
and a latency of 5 for every load, on the RTL and on both final netlists, and release
1.0.1's final netlists gave the same.

==================  =====  ===  ===============================================
Port                Width  Dir  Meaning
==================  =====  ===  ===============================================
``ldN_valid``       1      in   load request ``N`` (0 to 2)
``ldN_addr``        44     in   physical byte address; bits 2:0 are not used,
                                because the byte mask gives the bytes
``ldN_mask``        8      in   bytes read within the 8-byte word
``ldN_age``         8      in   pointer of the first store younger than the load
``resN_valid``      1      out  result of the load presented 5 cycles earlier
``resN_data``       64     out  forwarded bytes, zero in bytes not forwarded
``resN_hit``        8      out  bytes forwarded
``resN_replay``     1      out  the load must be replayed
==================  =====  ===  ===============================================

A load presented in cycle ``c`` with ``ldN_valid`` set, while ``sq_ready`` is 1, has
its result on ``resN_*`` during cycle ``c+5`` with ``resN_valid`` set. In every other
cycle ``resN_valid``, ``resN_hit``, ``resN_replay`` and ``resN_data`` are 0. The three
ports are independent, so three loads are searched every cycle.

The load's age
~~~~~~~~~~~~~~

``ldN_age`` is the pointer that the first store younger than the load, in program
order, takes. In a bundle that mixes stores and loads this is the tail plus the
stores of the same bundle that are older than the load. A load's age must lie in
[``commit``, ``tail``], with ``commit`` as it stands before the retire of its own cycle
and ``tail`` after its allocations. In a flush cycle the
bound is the tail before the flush, because such a load is answered from the queue
as it stood before the flush.

The stores older than the load are the valid entries in [``search_head``, age).

Result rules
~~~~~~~~~~~~

For each byte ``b`` set in ``ldN_mask``, the queue finds the youngest store that is
older than the load, has the load's word address (``addr[43:3]``) and writes byte
``b``. The bytes are independent, so a result can merge bytes of several stores.

* A byte whose youngest older store has its data: ``resN_hit[b]`` is 1 and the byte
  of ``resN_data`` is that store's byte.
* A byte with no such store: ``resN_hit[b]`` is 0 and the data byte is 0. The core
  takes that byte from the L1.
* A byte whose youngest older store has no data yet: ``resN_replay`` is 1.
* While forwarding is disabled on the load's port (``CONTROL``, see Register map),
  any byte that has a youngest older store sets ``resN_replay``.
* Whenever ``resN_replay`` is 1, ``resN_hit`` and ``resN_data`` are 0.

The queue state that a load sees is fixed by the cycle ``c`` in which it is
presented:

* every store write, retire, flush and drain presented in a cycle before ``c``,
* the allocations presented in cycle ``c`` on ``st0`` and ``st1`` that are older than
  the load (by ``age``); data writes presented in cycle ``c`` are not seen,
* the forwarding disables as they stand during cycle ``c``,
* the search window of cycle ``c`` (``search_head`` during cycle ``c``).

Store writes
------------

=====================  =====  ===  ==============================================
Port                   Width  Dir  Meaning
=====================  =====  ===  ==============================================
``stN_valid``          1      in   store write on port ``N`` (0 or 1)
``stN_alloc``          1      in   1: allocate at the tail; 0: data write
``stN_index``          7      in   entry of a data write
``stN_addr``           41     in   word address (``addr[43:3]``) of an allocation
``stN_mask``           8      in   byte mask of an allocation
``stN_data``           64     in   store data
``stN_data_valid``     1      in   ``stN_data`` is valid
``st_free``            8      out  entries the core may still allocate (below)
``sq_ready``           1      out  queue out of reset (above)
=====================  =====  ===  ==============================================

The store writes of one cycle take effect in order, ``st0`` then ``st1``:

* An allocation (``alloc`` set) takes the entry at ``tail``, writes address and
  mask, and sets the entry valid. With ``data_valid`` set it also writes the data and
  sets data-ready, else data-ready is 0. ``tail`` then moves by one. ``stN_index`` is
  not used.
* A data write (``alloc`` clear, ``data_valid`` set) writes the data of entry
  ``index`` and sets its data-ready. It is accepted when the entry lies in
  [``head``, ``tail``) (including an allocation by ``st0`` in the same cycle) and is
  not both retired and already data-ready. Otherwise it is ignored and counted as a
  protocol error. A data write to an unretired entry that already has its data
  overwrites the data.
* A write with ``alloc`` clear and ``data_valid`` clear does nothing.

Allocations are limited by ``st_free``. ``st_free`` during cycle ``c`` is the number of
free entries, ``128 - (tail - search_head)``, after every allocation, retire and flush
presented before ``c`` and the releases of the search window up to ``c``. The core
registers ``st_free``: in cycle ``c+1`` it may allocate at most ``st_free`` of cycle
``c`` minus the allocations that it presents in cycle ``c``. That bound never exceeds
the free entries, because the window only grows. An allocation when no entry is free
is dropped and counted as a protocol error; when only one entry is free, ``st0``'s
allocation is kept and ``st1``'s dropped.

Retire and flush
----------------

=======================  =====  ===  =============================================
Port                     Width  Dir  Meaning
=======================  =====  ===  =============================================
``rob_retire_count``     2      in   stores retired this cycle, 0 to 3
``rob_flush``            1      in   flush every unretired store
=======================  =====  ===  =============================================

The events of one cycle take effect in this order: retire, flush, then the store
writes.

* Retire moves ``commit`` by ``rob_retire_count``. A count beyond the unretired
  entries (``tail - commit``) moves ``commit`` to ``tail`` and is counted as a
  protocol error. Retiring a store whose data is not ready is a protocol error,
  counted and flagged. The store is retired all the same, and drain waits for its
  data write.
* Flush moves ``tail`` back to ``commit`` (after the retire of the same cycle) and
  clears the valid bits of the flushed entries. A flush drops the allocations and
  data writes presented in its own cycle; they are not counted as errors.
* Loads in flight are answered from the state of the cycle in which they were
  presented (see the load search). A load presented in the flush cycle or before it
  can therefore forward from a store that the flush removes. The core discards such
  wrong-path results.

Drain
-----

======================  =====  ===  ============================================
Port                    Width  Dir  Meaning
======================  =====  ===  ============================================
``drain_valid``         1      out  a committed store is offered
``drain_addr``          41     out  its word address (``addr[43:3]``)
``drain_mask``          8      out  its byte mask
``drain_data``          64     out  its data
``drain_ready``         1      in   the L1 data cache takes it
======================  =====  ===  ============================================

Stores are drained in order, one per handshake (``drain_valid`` and ``drain_ready``
both 1 at an edge). The head entry is offered once it is retired and its data is
ready. ``drain_valid`` stays 1 with the payload unchanged until the handshake.

The drain reads the tiles ahead of the offer, so a newly retired store waits:

* A store retired in cycle ``c`` with its data already written is offered in cycle
  ``c+6``, or in the cycle after the handshake of the store ahead of it if that is
  later.
* A store whose data write comes after its retire, in cycle ``d``, is offered in cycle
  ``d+7``.
* An entry readout can delay the offer by one cycle.

With a backlog the queue drains one store every cycle. Each entry readout takes the
tiles' read port from the drain for one cycle, so back-to-back readouts lower the rate
to 0.9 a cycle.

A drained store stays searchable for ``K = 3`` cycles. After a handshake in cycle
``d``, loads presented in cycles up to ``d+2`` still see the store, and
``search_head`` passes it at the start of cycle ``d+3``; its entry is free from then
on. This rests on two assumptions about the L1, which the integrator must hold:

* the L1 makes a store written by a drain handshake in cycle ``d`` visible to its
  reads in cycle ``d+3`` and later (a write latency of at most 3), and
* the core reads the L1 for a load no earlier than the cycle in which it presents the
  load here, and
* no store younger than a load is retired before that load's L1 read.

A load presented in cycle ``c`` that reads the L1 in cycle ``c + R``, with ``R`` at
least 0, misses the store in the L1 only while ``c + R < d + 3``, that is for
``c`` up to ``d+2``, and exactly those loads still find it here. The core merges by
byte: a byte with ``resN_hit`` set is taken from the queue, the others from the L1.
A faster L1 or a later L1 read only widens the overlap.

Pointers
--------

Every pointer is 8 bits: bit 7 toggles each time the index in bits 6:0 wraps past 127.
The distance from pointer ``a`` to pointer ``b`` is ``b - a`` in 8-bit arithmetic and
runs from 0 to 128.

==================  =============================================================
Pointer             Meaning
==================  =============================================================
``head``            oldest store not yet drained
``commit``          first store not retired
``tail``            next entry to allocate
``search_head``     oldest store still searchable; trails ``head`` by ``K`` cycles
==================  =============================================================

``search_head`` <= ``head`` <= ``commit`` <= ``tail`` hold in circular order, and
``tail - search_head`` is at most 128. All four are 0 after a core reset.

AXI4-Lite port
--------------

The AXI port is a 32-bit AXI4-Lite slave with a 12-bit address, on ``axi_clk``, with
the usual signals ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``. It has no protection signals.

* One transfer at a time in each direction. A write needs both the address and the
  data; the slave may take them in either order or together. The write handshake
  completes at the edge that takes the later of the two, and the register is written
  at that edge.
* Address bits 1:0 are ignored. Unmapped addresses read as zero. Writes to read-only
  registers and to unmapped addresses are ignored, with an ``OKAY`` response.
* ``s_axi_wstrb`` selects the bytes written; a register bit is written only when the
  strobe of its byte is set.
* ``s_axi_awready`` and ``s_axi_wready`` are 1 while no write is held or waiting for
  its response, and ``s_axi_arready`` is 1 while no read is in progress or waiting for
  its response, except while a reset is in effect. A reset is in effect from the
  ``axi_clk`` edge that samples it asserted up to and including the first ``axi_clk``
  edge that samples it released, and the readies are 0 then.

Register map
~~~~~~~~~~~~

=======  ======================  ====  ==========================================
Offset   Name                    Type  Contents
=======  ======================  ====  ==========================================
0x000    ``CONTROL``             RW    bit 0: forwarding disable, all load
                                       ports; bits 3:1: forwarding disable of
                                       load ports 0 to 2 (release 1.1)
0x004    ``POINTERS``            RO    ``head`` [7:0], ``commit`` [15:8], ``tail``
                                       [23:16], ``search_head`` [31:24]
0x008    ``ERROR``               W1C   bit 0: protocol error flag
0x00C    ``READ_INDEX``          RW    bits 6:0: entry for the readout
0x010    ``ENTRY_DATA_LO``       RO    data [31:0] of the readout entry
0x014    ``ENTRY_DATA_HI``       RO    data [63:32]
0x018    ``ENTRY_ADDR_LO``       RO    word address [31:0] (``addr[34:3]``)
0x01C    ``ENTRY_STATUS``        RO    word address [40:32] in [8:0], mask in
                                       [23:16], valid in bit 24, data-ready in
                                       bit 25
0x040    ``LOADS``               RW    valid loads searched
0x044    ``FORWARDS``            RW    loads with at least one hit byte
0x048    ``REPLAYS``             RW    loads with ``replay``
0x04C    ``ALLOCATIONS``         RW    stores allocated
0x050    ``DRAINS``              RW    stores drained
0x054    ``FLUSHES``             RW    flushes taken
0x058    ``PROTOCOL_ERRORS``     RW    protocol errors
=======  ======================  ====  ==========================================

Bits that the register map does not list are reserved, ignored when written and read
as 0.

* Bits 3:0 of ``CONTROL`` read back as written. They change together at the edge
  that completes the write handshake, when ``s_axi_wstrb[0]`` is set. A load
  presented in the cycle that ends at that edge uses the old values, and a load
  presented in any later cycle uses the new ones.
* Forwarding is disabled on load port N while bit 0 or bit N+1 of ``CONTROL`` is set.
  A load presented on a disabled port replays whenever any byte of its mask has a
  youngest older store, with or without data (section Result rules), and the other
  ports forward as before. With bit 0 and a port's bit both set, clearing bit 0
  leaves that port disabled. Releases 1.0 and 1.0.1 have bit 0 alone, and bits 3:1
  read as 0 there.
* Each read of an ``ENTRY_*`` word reads entry ``READ_INDEX`` as it stood before the
  address handshake, through the tiles' read port, which the readout shares with the
  drain. It returns the entry as it stands at one cycle between the address handshake
  and the data. A readout and a drain of the same entry may be in either order.
  ``s_axi_rvalid`` rises at the third ``axi_clk`` edge after the address handshake,
  also against a drain every cycle.
* A read of any other register returns it as it stands in the cycle that ends at the
  address handshake, and ``s_axi_rvalid`` rises at that handshake. Events reach the
  registers with a lag. ``head``, ``commit`` and ``tail`` show the events presented up
  to one cycle before that cycle, the counters up to two cycles before it (for the
  load counters, the cycle in which the result leaves), and the protocol error flag
  and ``PROTOCOL_ERRORS`` up to three cycles before it. ``search_head`` moves as the
  section Drain gives.
* ``LOADS``, ``FORWARDS`` and ``REPLAYS`` count results as they leave the result
  ports. ``ALLOCATIONS`` counts the allocations kept, ``DRAINS`` the handshakes and
  ``FLUSHES`` the flushes taken while ``sq_ready`` is 1.
* The counters are 32 bits, count in the core domain, and wrap. A write clears the
  bytes of a counter whose strobes are set, whatever its data. A counter increment in
  the cycle of that write is lost.
* The protocol error flag is set by every protocol error and cleared by writing 1 to
  bit 0 of ``ERROR``. An error in the cycle of that write keeps it set.

A protocol error is one of: an allocation with no free entry, a data write to an
entry that is free or retired and data-ready, a retire count beyond the unretired
entries, and retiring a store whose data is not ready. Each adds one to
``PROTOCOL_ERRORS``, even when several happen in one cycle: each dropped allocation,
each ignored data write, the retire overrun, and each store retired without data.

Cases where requests meet
-------------------------

===========================================  ========================================
Requests                                     Outcome
===========================================  ========================================
Allocation and a load in one cycle           The load sees the allocation when the
                                             store is older by age (same-cycle bypass)
Data write and a load in one cycle           The load does not see the data write; it
                                             replays if that store is its youngest
                                             older match
Store write and a search of the same entry   As the two rows above; a later load sees
in later cycles                              the write
Drain handshake and search                   The store stays visible to loads
                                             presented up to 2 cycles after the
                                             handshake cycle
Flush or retire with loads in flight         Loads are answered from the state of their
                                             own cycle
Retire and flush in one cycle                Retire first, then the flush moves
                                             ``tail`` to the new ``commit``
Flush and allocation in one cycle            The allocation and data writes of that
                                             cycle are dropped
Retire count beyond the unretired entries    ``commit`` stops at ``tail``; protocol
                                             error
Allocation when full                         Dropped; protocol error
Two allocations with one entry free          ``st0`` kept, ``st1`` dropped; protocol
                                             error
Data write to a free entry, or to a retired  Ignored; protocol error
entry that already has data
Data write to a retired entry without data   Accepted; the drain waits for it
Allocation by ``st0`` and a data write by    The data write lands on the new entry
``st1`` to its index
Two data writes to one entry in one cycle    ``st1``'s data is kept, except on a
                                             retired entry without data, where
                                             ``st0``'s write makes it data-ready
                                             and ``st1``'s is a protocol error
Forwarding disable changed with loads in     Each load uses the values during the cycle
flight                                       it was presented
``CONTROL`` write completed at the end of    The load uses the old values
a load's cycle
AXI reset with a port disabled and loads     Loads presented up to the reset edge use
in flight                                    the old values, later ones find
                                             forwarding enabled
Entry readout against drain                  Either order; the readout returns the entry
                                             as it stood at one cycle of the readout
``ENTRY_*`` read and a ``READ_INDEX`` write  The read uses the old index
completed at its address handshake
Core reset during an accepted entry          The read completes with ``SLVERR`` and
readout                                      zero data
Counter increment and counter clear in one   The clear wins
cycle
Read of ``ERROR`` or ``PROTOCOL_ERRORS``     The read returns the value from before
whose address handshake is at the first      the clear
``axi_clk`` edge after a write that clears
it
===========================================  ========================================
