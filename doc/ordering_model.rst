Ordering and replay model
=========================

The ordering and replay rules of the store queue are checked in two Murphi models
before the age and pick logic is written. The message model holds the queue as the
interface specification states it, with the core and the L1 data cache around it,
and checks that the rules of allocation, retire, flush, drain and the search window
fit together. The pipeline model holds the load search pipeline of the
microarchitecture cycle by cycle and checks every load result against a reference
taken from the specification. Both run at the smallest size at which requests meet:
two segments of two entries, pointers of a wrap bit and a two-bit index, and two
bytes per word.

``make -C model model`` compiles each model with rumur, builds the verifier with
``gcc -O2 -mcx16`` and runs it on one thread. It fails when a verifier finds an
error or runs past 300 s. It is not part of CI.

Message model
-------------

Every entry has a state, and every message is checked against it. A message that
the entry's state does not expect stops the run.

=============  ==========================================  =====================
State          Entered by                                  Messages expected
=============  ==========================================  =====================
``FREE``       reset, flush, release from the window       allocation
``PENDING``    allocation without data                     data write, retire,
                                                           flush, search
``READY``      allocation with data, data write            data write, retire,
                                                           flush, search
``RETIRED``    retire of a ``PENDING`` store               data write, search
``COMMITTED``  retire of a ``READY`` store, late data      drain handshake,
                                                           search
``DRAINED``    drain handshake                             release, search
=============  ==========================================  =====================

One rule is one cycle. It takes the drain handshake, the retire count (0 to 3), the
flush and both store ports, in the order that the specification gives, and then
moves the search window and the L1 on by one cycle. The core acts on its own view:
its mirrored tail and commit, the stores that it owns, and a credit of the
registered ``st_free`` minus its own allocations of the last cycle. It may retire a
store before its data write, which the specification counts as a protocol error
and still defines. The L1 makes a drained store readable ``W = 3`` cycles after the
handshake, and ``drain_ready`` is free in every cycle.

A load is presented at the start of a cycle with any age in [``commit``, ``tail``],
with ``commit`` as it stands before the retire of its own cycle and ``tail`` after its
allocations (interface specification, section The load's age). It searches the
window [``search_head``, age) as the specification states and replays when a byte's
youngest older store has no data. For each byte without a hit it later reads the L1,
``R >= 0`` cycles after it was presented. The core retires no store younger than a
load before that load's L1 read, and a flush ends a pending load that is younger than
the new commit.

Properties:

* Drain window. A byte without a hit finds every drained store to it readable in the
  L1 at the load's L1 read.
* Ownership. An allocation finds its entry ``FREE``, so no entry in
  [``search_head``, ``tail``) is reallocated, and the window never holds a free
  entry. The core's credit never exceeds the free entries.
* Order. Entry states follow the pointers (``DRAINED`` below ``head``, retired below
  ``commit``, unretired below ``tail``), and only a ``COMMITTED`` head entry takes a
  handshake.
* Deadlock, as two liveness properties. From every state the retired stores can all
  drain, and the queue can empty with the full credit returned.

Pipeline model
--------------

The model holds these registers, with the timing of the microarchitecture.

==================  =========================================================
Register            Contents
==================  =========================================================
S1 store, clear     the store writes of the cycle, resolved to entry index and
                    pointer, the flush range and the release
tile input          the same, one cycle later
tile entries        valid, data-ready, mask and data of each entry
S1 load             age and ``search_head`` of the cycle, and the reference
                    result
S2                  the load at the tile input, and the bypass candidate from
                    the S1 store registers
S3                  per segment and byte: hit, data-ready, wrap flag, data
S4                  per pick group and byte: winner and its rank
S5                  last pick, bypass override, merge, replay
==================  =========================================================

A store write, flush clear or release presented in cycle ``t`` reaches the tile
entries at the end of ``t+2``, and a load presented in ``t`` compares in ``t+2``
against the entries as they stand then. The bypass of ``st1`` over ``st0`` over the
tiles, the wrap pass inside the segment of ``age - 1``, and the rank
``(sa - s) mod SEGMENTS``, or ``SEGMENTS`` with the wrap flag, are modelled as the
microarchitecture states them. The top resolves allocation pointers and the
acceptance of data writes in the cycle in which they are presented. A drain
handshake in cycle ``d`` moves ``search_head`` at the end of ``d+2`` and puts the
release on the clear bus at that edge. There are no stalls, because the plan states
none.

Store data is written as the store's own pointer, so a result from a wrong or stale
store never matches. The tiles' stale fields are left undefined, and reading one
stops the run. At each result the model asserts that replay, hit and data agree with
the reference. It also asserts that an allocation reaches a tile entry whose valid
bit is clear and that no write and clear meet on one entry.

The model runs twice: at two segments of two entries, where the wrap flag matters,
and at four segments of one entry in pick groups of two, where the rank order
matters. At two segments ``(sa - s) mod 2`` reads the same in both directions.

Results
-------

=======================  ==========  ===========  =====  ==================
Run                      States      Rules fired  Time   Result
=======================  ==========  ===========  =====  ==================
message, 2 x 2           44,336      3,597,824    122 s  no error, liveness
                                                         proved
pipeline, 2 x 2          188,804     1,707,436    194 s  no error
pipeline, 4 x 1          188,804     1,707,436    224 s  no error
=======================  ==========  ===========  =====  ==================

The times include the liveness pass of the message model. To see that the checks
bite, we ran the models with one fault each.

==========================================  =========================================
Fault                                       First check that fails
==========================================  =========================================
L1 write latency 4 (message)                drain window, load at ``d+3``
``K = 2`` with ``W = 3`` (message)          drain window, load at ``d+2``
``st_free`` counted from ``head``           credit exceeds the free entries
(message)
entry updates one cycle early (pipeline)    replay differs, data write seen in its
                                            own cycle
no same-cycle bypass                        replay differs
release one cycle early                     hit differs, load at ``d+2``
no flush clear in the tiles                 replay differs, flushed store picked
wrap candidate not ranked last              replay differs
rank order reversed                         passes at 2 x 2, fails at 4 x 1
==========================================  =========================================

Decisions for the specification
-------------------------------

The models needed these rules, and each now stands in the interface specification.

* Two data writes to one store retired without data, in one cycle, met two rules
  of the specification that disagreed. The specification now keeps the order of the
  store ports: ``st0``'s write makes the store data-ready, and ``st1``'s is ignored
  as a protocol error. The message model holds no data values, so its states are the
  same under either reading.
* In a flush cycle a load's age is bounded by the tail before the flush. Only then
  can a load presented in the flush cycle forward from a flushed store, as the
  specification says it can.
* The drain window rests on a third assumption about the core: it retires no store
  younger than a load before that load has read the L1. Without it the L1 read can
  return a younger store's data for a byte without a hit. It also bounds a load's
  age below by ``commit``.
* The release of a drained entry is put on the clear bus at the edge at which
  ``search_head`` passes it (the end of ``d+2``). It clears the tile at the end of
  ``d+4``, the cycle in which a load presented in ``d+2`` compares. This is the
  earliest edge that works.
* A flush clear reaches the tiles at the end of ``c+2`` for a flush in ``c``, one
  cycle before the first load that can see an allocation into a flushed entry
  compares. The clear is needed, because that load's window covers the entry.

Left out
--------

* Sizes beyond four entries, and addresses other than one word. The address compare
  is an equality, and a store that does not write a byte stands for a store to
  another word. Store masks are 01 and 11, and 10 follows by symmetry. Loads read
  both bytes.
* The forwarding disable, the AXI entry readout, resets and the protocol errors that
  a correct core never causes (allocation when full, retire beyond the unretired
  entries, data write to a free entry). Only retire before the data write is taken.
* In the pipeline model: the run-ahead drain read, the drain buffer and
  ``drain_ready`` low (the L1 takes every drain at once), data overwrites, retire
  before data, and the registered ``st_free`` (the core may allocate every free
  entry, which covers more cases). A retire is presented alone, and a flush without
  store writes or retire, since those are dropped or cannot reach the tiles.
* Store writes presented while a load is in flight. Loads are run on a copy of the
  state, three at a time on the three ports, with idle cycles to their results. A
  fault in which a later write reaches an earlier load would not be seen. The plan
  has no such path.
* The latency from a retired, data-ready head to ``drain_valid``, which the
  specification bounds (section Drain). The message model offers the drain in the
  next cycle.
* The drain read must not reach an entry before the data write that made it
  data-ready. With a scoreboard set at the end of the write's cycle, this holds when
  the read request passes the same two registers as the entry writes. It is not
  modelled.

Bench cases
-----------

Each failure above, and each conflict of the specification, is written below as a
cycle-by-cycle case. Each case is a directed sequence of the testbench, inside the run
given in the table after the list. The reference model checks every result, drain and
register read of the sequence as in the rest of the run, and the sequence also checks
the outcome that the case states. It then prints a line such as ``CASE ordering-2 drain
window: pass``. Cycles are numbered from the first request, ``p`` is the tail at its
start, and every load reads bytes 0 and 1 of the stores' word.

1. Two data writes after a late retire. Cycle 0: allocate A at ``p`` without data.
   Cycle 1: retire 1 (protocol error). Cycle 2: ``st0`` and ``st1`` write A's data,
   D0 and D1. A drains with D0, and ``PROTOCOL_ERRORS`` counts two.
2. Drain window. Cycle 0: allocate A, byte 0, with data D. Cycle 1: retire 1.
   Cycle 2: drain handshake (``d``). Loads presented in cycles 3 and 4 hit byte 0
   with D. A load in cycle 5 gets no hit, and the bench L1, of write latency 3,
   returns D to its read in cycle 5.
3. Window and ``st_free``. With the queue full, drain the oldest store in cycle
   ``d``. ``st_free`` stays 0 in ``d+1`` and ``d+2`` and reads 1 from ``d+3``.
4. Flush and reallocation. Cycle 0: allocate A at ``p``, bytes 0 and 1, without
   data. Cycle 1: flush. Cycle 2: allocate B at ``p``, byte 0, with data, and a load
   with age ``p+1``. The load hits byte 0 with B's data, misses byte 1 and does not
   replay.
5. Data write and load in one cycle. Cycle 0: allocate A without data. Cycle 1:
   write A's data, and a load with age ``p+1``, which replays. Cycle 2: the same load
   hits.
6. Same-cycle bypass. Cycle 0: allocate A with data and a load with age ``p+1``. The
   load hits.
7. Wrap candidate last. The window holds, from the oldest, A (bytes 0 and 1, no
   data) in the top slot of segment ``s``, B (bytes 0 and 1, data) in segment
   ``s+1``, and C (byte 0, no data) after it. In one cycle D (byte 0, data)
   takes slot 0 of segment ``s`` and a load has age D+1. The load hits byte 0 with
   D and byte 1 with B, and does not replay.
8. Rank order. Segments ``sa-2`` and ``sa-1`` hold A (bytes 0 and 1, no data) and B
   (bytes 0 and 1, data). In one cycle C (byte 0, data) is allocated in segment
   ``sa`` and a load has age C+1. The load hits byte 0 with C and byte 1 with B, and
   does not replay.

====  =============================  ================  =====================================
Case  Name                           Run               Notes
====  =============================  ================  =====================================
1     two data writes after a late   ``test=collide``  ``PROTOCOL_ERRORS`` is read before
      retire                                           and after, and must rise by two
2     drain window                   ``test=drain``    ``d`` is the first cycle with
                                                       ``drain_valid``, with ``drain_ready``
                                                       held high from cycle 2
3     window and ``st_free``         ``test=drain``    ``st_free`` checked in ``d`` to
                                                       ``d+4``
4     flush and reallocation         ``test=flush``
5     data write and load            ``test=collide``
6     same-cycle bypass              ``test=collide``
7     wrap candidate last            ``test=wrap``     once for each segment ``s``, 0 to 7
8     rank order                     ``test=forward``  once for each segment ``sa``, 0 to 7,
                                                       with A, B and C in random slots
====  =============================  ================  =====================================

The specification bounds no latency from a retired, data-ready head to ``drain_valid``,
so case 2 counts from the handshake rather than from cycle 2. Every load of the cases is
presented on all three load ports.
