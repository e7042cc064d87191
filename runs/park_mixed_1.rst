==================================================================
Park rate with one-beat writes of many streams in mixed order
==================================================================

1 Question
==========

The interface specification (section 4.3) states that the queue parks one W
beat and releases one W beat in every cycle, as long as page groups are
opened no more than once in three cycles on average. One-beat writes at that
rate read and write both link banks in every cycle, and a link is written in
the bank of its stream's old tail (specification, section 3.3), so the rate
was suspected to fall with many streams in mixed order. No testbench run
covered that case.

2 Test
======

``park_mixed`` stands apart from the twelve runs, and ``make
sim-park-mixed`` runs it once for each stream count in
``PARK_MIXED_STREAMS`` (8, 16 and 40). Each stream parks a faulting head,
and 360 one-beat writes then arrive back to back, each of a stream drawn at
random. The heads' groups are answered while 400 more writes arrive, and the
chains release. Up to 16 streams the writes fault on pages whose groups are
open and join them. With 40 streams a stream's group leaves the 16 most
recent ones before its next write, so its writes are mapped and park as
followers. The NoC takes every beat and answers in one cycle, and the DMA
cluster takes every B response.

Two windows of 256 cycles are measured as in ``park_release``, one while the
writes park alone and one while the chains release. The DMA cluster still has
writes queued at the end of each. No page request leaves in either window,
so the condition of section 4.3 holds and any rate below 100% fails the
test. With ``PARK_MIXED_ARGS=:mixed_in_turn`` the streams take turns, and
``PARK_MIXED_ARGS=:seed=N`` draws another order.

3 Results
=========

The table gives the rates of each window on the RTL of commit b44f0d4, with
the default seed and the range over seeds 1 to 5, and the rates with the
streams in turn (run ``park-mixed-1``, testbench of commit edf3eae).

======= ============ ======================== ========== ====================
Streams Parked alone Parked while releasing   Released   In turn, parked and
                     (seed 1; seeds 1 to 5)              released
======= ============ ======================== ========== ====================
8       100%         85.5%; 80.9% to 85.5%    100%       100%, 100%
16      100%         80.5%; 73.4% to 82.4%    100%       100%, 100%
40      100%         77.0%; 75.0% to 81.2%    100%       100%, 100%
======= ============ ======================== ========== ====================

Release stays at one beat per cycle, and parking gives way. Every write got
its B response in the drain and the reference model reported no error, so
only the rate is short. The test fails in every random order and passes in turn:

.. code-block:: text

   park_mixed 40 streams releasing window: 197 beats parked (77.0%) and 256
     released (100.0%) in 256 cycles, s_axi_wready low in 59
   park_mixed 40 streams releasing: 0 page requests in the window, rate judged
   %Error: fault_stall_queue_tb.sv:2044: Assertion failed in
     fault_stall_queue_tb.test_park_mixed: one-beat writes in mixed order
     below one beat per cycle: 40 streams 100.0% parked alone, 77.0% parked
     and 100.0% released;

4 Cause
=======

A scratch copy of the testbench, not kept, counted in the release window the
cycles in which the ingress held a decision, and why. Every held cycle had
``link_queue_room`` low while a data bank, its tag queue and the route FIFO
had room. The link write queues of the tracker hold the rate:

* ``rtl/context_tracker.sv``, line 380: a decision needs room in both link
  banks (``link_queue_room = bank_room == 2'b11``), and ``rtl/ingress.sv``,
  line 345, holds the decision without it.
* Line 314: a bank has room while its queue of four (``LINK_DEPTH``, line
  70) holds at most two entries besides the decision in flight.
* Line 310: a queued link is written only in a cycle in which the release
  does not read that bank.
* Line 238: the append goes to the bank of the stream's old tail, and
  ``rtl/stream_context.sv``, line 225, reads a link at every head advance of
  a stream with three writes or more.

The table gives the link accesses of each bank in the release window (seed
1) and the decisions held for link room.

======= ======== ================ ================== ==============
Streams Order    Reads, bank 0/1  Appends, bank 0/1  Decisions held
======= ======== ================ ================== ==============
8       random   131 / 125        109 / 110          37
16      random   129 / 127        101 / 104          51
40      random   125 / 129        93 / 104           59
8       in turn  128 / 128        128 / 128          0
40      in turn  128 / 128        128 / 128          0
======= ======== ================ ================== ==============

5 Condition of the RTL
======================

At one beat parked and one released per cycle, one-beat writes need two link
accesses in every cycle, the read of a head advance and the write of an
append, and the two single-port link banks give exactly two. Each bank must
therefore take one access in every cycle. Over any run of L cycles, the reads
and appends of each link bank must not exceed L by more than two, the
entries that its queue holds beside the decision in flight before the next
decision is held.

Streams in turn meet this: each bank took 128 reads and 128 appends in the
256 cycles, and no decision was held. It does not need the appends to avoid
the bank read in the same cycle, since 244 of 256 appends fell in that bank
with 40 streams in turn. With the streams drawn at random, an append goes to
the bank of its stream's previous write and a read to the bank of the
released stream's next write, both set by the draw, and decisions were held
for link room in 37 to 59 of the 256 cycles (seed 1). Two-beat writes make one link
access a cycle between the two banks, half of what they give, and are not
affected.

At full rate no bank has a spare cycle in which to drain, so a deeper queue
can shrink the loss but not remove it. A scratch copy of the RTL with 16
entries a link bank (``LINK_DEPTH``), not kept, parked 98.4% to 100% while
releasing in the same fifteen runs (three stream counts, seeds 1 to 5), and
below 100% in 12 of them.

6 Not run or open
=================

* The RTL is frozen and unchanged, and the deeper queue was a probe only.
  The shortfall stands until the interface specification states the
  condition or the link banks gain bandwidth.
* Only one-beat writes were measured. Random mixes of one-beat and two-beat
  writes, and windows longer than 256 cycles, were not run. The slots bound
  the window, since the chains parked before the answers must outlast it.
* Seeds 1 to 5 only, in the RTL. No netlist was run with this test.
