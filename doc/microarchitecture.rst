Microarchitecture
=================

This note fixes the internal structure that the RTL follows: the package of sizes, the
load search pipeline stage by stage, the segment tile's ports and behaviour, and the
timing of the store, clear and read buses between the top and the tiles. The
behaviour at the top's ports is in the interface specification.

Sizes
-----

``rtl/sq_pkg.sv`` holds the sizes. Both levels import it, so the tile is instantiated
with no parameter override. The synthesized and placed cell counts of both levels are
in the README's targets table.

=================  =====  ==========================================
Name               Value  Meaning
=================  =====  ==========================================
``ENTRIES``        16     entries per segment tile
``SEGMENTS``       8      segment tiles
``QUEUE``          128    entries in the queue
``LOADS``          3      load ports
``STORE_PORTS``    2      store write ports
``WORD_BITS``      41     word address, ``addr[43:3]``
``ENTRY_BITS``     115    valid, data-ready, word address, mask, data
``DRAIN_DELAY``    3      K, cycles from a drain handshake to the
                          release of the entry from the search window
=================  =====  ==========================================

Every pointer is 8 bits: bit 7 is the wrap bit and bits 6:0 the entry index. An entry
index is ``{segment[2:0], slot[3:0]}``. That index fills the 128 entries only at 16
entries a tile, so the RTL is built and verified at ``ENTRIES`` = 16 alone. A smaller
tile would leave holes in the index, which the pointers would have to skip. The distance from pointer ``a`` to pointer
``b`` is ``b - a`` in 8-bit arithmetic, which runs from 0 to 128 for any two legal
pointers, so a full queue (distance 128) is never read as empty (distance 0).

Cycle numbering
---------------

A request presented on a port in cycle ``t`` is sampled at the clock edge that ends
cycle ``t``. "Registered at the end of ``t``" means the flop's output changes at that
edge and is seen during ``t+1``.

Load search pipeline
--------------------

=====  ===============================  ============================================
Stage  Register at the end of cycle      Work in the cycle before the register
=====  ===============================  ============================================
S1     ``t``, top, west end              none (load ports; the top also captures
                                         ``search_head`` and the forwarding disable)
S2     ``t+1``, tile input               broadcast along the spine; in the top, the
                                         same-cycle store bypass (below)
S3     ``t+2``, tile candidates          16-entry compare, age mask, per-byte
                                         youngest-older select
S4     ``t+3``, spine                    partial picks: segments 0 and 1, segments 2
                                         and 3, segments 4 to 7
S5     ``t+4``, top, west end            last pick, bypass override, byte merge, hit
                                         mask, replay, forwarding disable
=====  ===============================  ============================================

The result registers drive the result ports, so a load presented in cycle ``t`` has
its result on the port during cycle ``t+5``.

Each load carries the ``search_head`` value of the cycle in which it was presented.
Entry writes, flush clears and releases reach the tile's entries two cycles after
their request was presented (S1 register, tile input register, entry), which is the
same distance as the compare. A load presented in cycle ``t`` therefore sees every
entry update that was presented in cycles before ``t`` and none presented in ``t``
or later. The one update of cycle ``t`` that a load must see is an allocation of an
older store in the same bundle. The top compares each S1 load with the S1 store
writes in the same cycle and carries the result to S5 beside the tile candidates:

* A store write is older than a load when it allocates pointer ``p`` and the
  distance from ``p`` to the load's age is 1 to 128.
* For each load and byte, the bypass candidate is ``st1``'s if it is older, matches
  the word address and writes the byte, else ``st0``'s on the same terms.
* At S5 a bypass candidate outranks every tile candidate for its byte.

Segment placement and pick groups
---------------------------------

Segment ``s`` sits in column ``s >> 1`` (0 at the west end) and in the north row
when ``s`` is odd. The S4 groups are therefore one per west column (segments 0 and
1, segments 2 and 3), each registered in its column, and the east half (segments 4
to 7) registered at the middle of the spine.

For a load with age ``a``, let ``sa`` be the segment that holds ``a - 1`` (index
bits 6:4 of ``a - 1``). A candidate's rank is ``(sa - s) mod 8`` for a candidate of
segment ``s`` without the wrap flag, and 8 for one with the wrap flag. The lowest
rank with a hit wins. Ties cannot occur, because each segment returns one candidate
per load and byte. A partial pick keeps the winning candidate and its rank (4 bits),
so that the picks merge in any grouping.

Segment tile ``sq_tile``
------------------------

The tile holds ``ENTRIES`` entries, compares them with three loads a cycle, takes
entry writes, clears and one read a cycle, and returns registered results. Every
input is registered at the tile's pin edge and every output comes from a register,
so the tile's port budgets leave most of the cycle to the spine.

Ports
~~~~~

Load ``k`` uses bits ``[41k+40:41k]`` of ``ld_addr``, ``[8k+7:8k]`` of ``ld_mask``
and ``ld_age``. Store port ``k`` uses bits ``[7k+6:7k]`` of ``wr_index``,
``[41k+40:41k]`` of ``wr_addr``, ``[8k+7:8k]`` of ``wr_mask`` and
``[64k+63:64k]`` of ``wr_data``. Candidate bit ``8k+b`` is load ``k``, byte ``b``,
and candidate data bits ``[64k+8b+7:64k+8b]`` its data.

==================  =====  ===  ==================================================
Port                Width  Dir  Meaning
==================  =====  ===  ==================================================
``clk``             1      in   core clock
``rst_n``           1      in   synchronous reset, active low, from the top's core
                                reset register; registered once in the tile
``segment``         3      in   this tile's segment number, from tie cells
``scan_en``         1      in   scan shift enable, also the clock gates' test enable
``scan_in``         8      in   scan chain inputs
``scan_out``        8      out  scan chain outputs, tied low until stitching
``ld_valid``        3      in   load valid
``ld_addr``         123    in   load word addresses (``addr[43:3]``)
``ld_mask``         24     in   load byte masks
``ld_age``          24     in   load age pointers
``search_head``     8      in   the ``search_head`` captured with the loads
``wr_valid``        2      in   entry write, store port 0 and 1
``wr_alloc``        2      in   1: allocation (address, mask, valid set); 0: data
                                write
``wr_data_valid``   2      in   the write carries data: data written, data-ready set
``wr_index``        14     in   entry index of each write (the top resolves the
                                allocation index)
``wr_addr``         82     in   word addresses
``wr_mask``         16     in   byte masks
``wr_data``         128    in   data
``flush_valid``     1      in   clear the valid bits of entries in [``flush_from``,
                                ``flush_to``)
``flush_from``      8      in   first pointer of the flushed range
``flush_to``        8      in   pointer after the flushed range
``release_valid``   1      in   clear the valid bit of entry ``release_index``
``release_index``   7      in   entry that leaves the search window
``rd_valid``        1      in   read request
``rd_index``        7      in   entry to read
``rd_entry``        115    out  ``{valid, data_ready, addr[40:0], mask, data}`` of
                                the entry read, or zero when the entry is not in
                                this segment or no read was requested
``cand_hit``        24     out  candidate found, per load and byte
``cand_ready``      24     out  the candidate's data is ready
``cand_wrap``       24     out  the candidate lies above ``a-1`` in segment ``sa``
``cand_data``       192    out  the candidate's data byte
==================  =====  ===  ==================================================

Timing inside the tile
~~~~~~~~~~~~~~~~~~~~~~

* End of cycle ``n``: every input except ``clk`` and the scan pins is registered (the
  tile input registers, S2 for the loads). ``segment`` is registered too, although it
  comes from tie cells, so that its paths into the decode are timed like any other.
* Cycle ``n+1``: the compare runs on the registered loads against the entries as
  they stand in ``n+1``. The entries take the registered writes, clears and releases
  at the end of ``n+1``. The read selects the entry as it stands in ``n+1``.
* End of cycle ``n+1``: the candidate registers (S3) and ``rd_entry`` are loaded.

Entry updates at the end of cycle ``n+1``, from the registered inputs:

* A write whose index is in this segment writes that entry. An allocation writes the
  address and mask, sets valid, and sets data-ready to ``wr_data_valid``. A write
  with ``wr_data_valid`` writes the data. Port 1 wins over port 0 on the same entry
  for each field that both write. The top never sends an allocation and a clear for
  one entry in the same cycle.
* A flush clears valid in [``flush_from``, ``flush_to``) and a release clears the
  valid bit of one entry. A write in the same cycle to the same entry wins.
* Reset clears valid and data-ready of every entry, and every candidate and read
  register.

Entry flops are clock-gated per entry: one gate for the address and mask (enabled by
an allocation to the entry) and one for the data (enabled by a write with data).
Valid and data-ready are not gated, because every kind of update touches them.

Compare and select, for load ``k`` and byte ``b``:

* An entry is older than the load when it is valid and its index lies in
  [``search_head``, ``ld_age``). The range is empty at distance 0 and holds the whole
  queue at distance 128.
* It matches byte ``b`` when it is older, its word address equals the load's, both
  masks have bit ``b``, and the load is valid.
* In the segment ``sa`` that holds ``ld_age - 1``, slots at or below the slot of
  ``ld_age - 1`` are searched first, highest first. If none matches, the slots above
  it are searched, highest first, and the candidate has ``cand_wrap`` set. In every
  other segment, the highest matching slot wins and ``cand_wrap`` is 0.
* A load that is not valid gives no candidates. Outputs of a byte without a candidate
  are zero.

Top partition ``mouhoun_sq``
----------------------------

The top's logic is split into modules that follow the spine's floorplan. Each is
placed by the floorplan scripts, which find it by its instance name.

==========================  ===================  ========================================
Module                      Instance             Contents
==========================  ===================  ========================================
``mouhoun_sq``              (top)                ports, ties for segment numbers, eight
                                                 ``sq_tile`` copies (``g_segment[s].u_tile``),
                                                 the AXI clock gate, wiring
``sq_reset``                ``u_reset``          phase-aligned core reset register,
                                                 ``sq_ready``
``sq_load_path``            ``u_load_path``      S1 load registers, same-cycle store
                                                 bypass, S4 pick groups, S5 results
``sq_pick_group``           ``u_pick_west0``,    one partial pick each: segments 0-1,
                            ``u_pick_west1``,    2-3 and 4-7 (inside ``u_load_path``)
                            ``u_pick_east``
``sq_store_control``        ``u_store_control``  S1 store, retire and flush registers,
                                                 pointers, allocation, ``st_free``,
                                                 data-ready scoreboard, protocol checks,
                                                 tile write, flush and release buses
``sq_drain``                ``u_drain``          run-ahead read pointer, read issue,
                                                 return OR chain, drain buffer, drain
                                                 port
``sq_axi``                  ``u_axi``            AXI4-Lite slave on ``axi_clk``,
                                                 ``CONTROL``, ``READ_INDEX``, readout
                                                 requests, response mux
``sq_counters``             ``u_counters``       event counters and the protocol error
                                                 flag, core domain
==========================  ===================  ========================================

Interface of ``sq_load_path``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Segment ``s`` of the ``cand_*`` buses uses bits ``[24s+23:24s]`` (data
``[192s+191:192s]``), in the order of the tile's own candidate ports.

=====================  =====  ===  ============================================
Port                   Width  Dir  Meaning
=====================  =====  ===  ============================================
``clk``                1      in
``rst_n``              1      in   core reset (from ``sq_reset``), active low
``sq_ready``           1      in   loads are ignored while 0
``ldN_*``              --     in   the three load request ports, as at the top
``search_head``        8      in   current ``search_head``
``forward_disable``    1      in   ``CONTROL`` bit 0 as it stands
``bypass_alloc``       2      in   allocation kept, per store port, for the
                                   stores presented in the previous cycle
``bypass_pointer``     16     in   pointer each of them took
``bypass_addr``        82     in   their word addresses
``bypass_mask``        16     in   their masks
``bypass_data``        128    in   their data
``bypass_data_valid``  2      in   their data is valid
``cand_hit``           192    in   tile candidates, all segments
``cand_ready``         192    in
``cand_wrap``          192    in
``cand_data``          1536   in
``tile_ld_valid``      3      out  S1 registers, broadcast to every tile
``tile_ld_addr``       123    out
``tile_ld_mask``       24     out
``tile_ld_age``        24     out
``tile_search_head``   8      out
``resN_*``             --     out  the three result ports
=====================  =====  ===  ============================================

The bypass signals come from the S1 store registers of ``u_store_control`` during the
cycle after the stores were presented, which is the cycle in which the S1 load
registers hold the loads of that same cycle.
