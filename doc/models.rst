=====================================================
Windward-FSQ fault-stall write queue: protocol models
=====================================================

1 Design
========

Two Murphi models check the ordering and replay rules of the queue before the
stream-context tracker and release engine are written. The message model
treats each port transfer as one atomic step and covers the decision table,
page groups, the pass queue, the AW issue point and the B path. The
release-pipeline model steps the tracker one core clock cycle at a time, with
its context registers, slot and link tables, write queues and the response
pipeline. Both are checked with Rumur, and ``make model`` builds and runs them
outside CI.

Both models check four properties, each as an assertion at the port where a
transfer leaves or as an invariant over the tables:

* Ownership. A slot is on exactly one chain while it is held, a stream has one
  context, and a parked member belongs to a group of its own context that is
  not free.
* Data. A released write carries its own W data, and only a complete slot is
  released.
* Order. Writes of a stream pass the AW issue point in ingress order, aborts
  included, and B responses of an AWID leave in ingress order. No SLVERR is
  given before the last W beat of its write has been accepted.
* Deadlock. The verifier reports a state from which no step changes anything.
  The message model also proves that every write can still finish from every
  reachable state.

2 Message model
===============

2.1 Scope
---------

The DMA cluster issues writes with a stream, page and burst type, and sends
one W beat with WLAST per write, in AW order. The TLB answers in order with a
free choice of the fault flag. Each write is decided when its TLB response is
taken, by the table of the interface specification, section 3.2. The page
request link carries requests in group order, and software answers every
request once with success, invalid or failure, and can send one stale
response with the wrong generation. The NoC accepts AW and W when it chooses
and answers each AWID in order.

A message that its receiver does not expect stops the check, for example a B
for a write that is not outstanding, a second W at the NoC, or a page request
for a group that software already holds.

2.2 Sizes
---------

The sizes are the smallest at which two writes meet on every shared resource.
The table gives them.

=============================== ======= ==================================
Item                            Size    Note
=============================== ======= ==================================
Streams                         2       AWID equal to the stream
Writes in flight                2       A write retires at its B response
Slots                           2
Contexts                        2, 1    Second run with one context
Page groups                     2       With a generation bit
Pages                           2       Supported writes only
Page request queue              1
Pass queue                      2
B FIFO                          2
SLVERR countdown registers      1
=============================== ======= ==================================

2.3 Left out
------------

Three writes in flight ran past five minutes, so the model keeps two, and the
case of a younger pass write issued between an older NoC write and an abort
of the same AWID is left to the release-pipeline model and the testbench.
Stall enables are fixed at one, so rows 4 and 5 of the decision table are
covered through rows 2 and 3, which take the same path. PASID is left out, so
row 1 is not modelled, and the 16-entry coalescing window is covered only in
the sense that both groups are always within it.

3 Release-pipeline model
========================

3.1 Scope
---------

One rule is one core clock cycle. In each cycle at most one outside event
happens: an ingress write (clean, fault or unsupported), the last W beat of
the oldest write still waiting for data, a page group response, or a NoC B
response. Inside the cycle the model runs every stage the architecture plan
names in sections 3 to 5:

* the next slot from last cycle's link read, with its ready bit,
* the NoC response and any SLVERR it releases,
* the AW issue point, a 2-entry FIFO, fed by the tag read stage ahead of the
  pass queue,
* the pick over contexts with a ready head, round robin,
* the ingress decision and the append at the tail,
* the head advance with the link read of the new next slot,
* the link write queues, one entry per bank, which drain when the release does
  not read the bank,
* slot completion and the ready bits of head and next,
* the response pipeline: port register, group state, then ready bits.

3.2 Sizes
---------

The model runs in two configurations, because two streams with three slots
ran past five minutes. The table gives them.

=============================== =============== ===============
Item                            One stream      Two streams
=============================== =============== ===============
Streams and contexts            1               2
Slots                           3               2
Link banks (slot bit 0)         2               2
Link write queue per bank       1               1
Page groups                     2               2
Pass queue                      1               1
AW FIFO at the issue point      2               2
NoC writes per AWID             1               1
=============================== =============== ===============

Three slots on one stream are the least for a link read, because the link of
the new head is read only when two writes remain after the advance. Two
streams cover the pick between contexts, the issue point shared by two
AWIDs and the countdown of one AWID while the other proceeds.

3.3 Left out
------------

The tag write queue is left out. A slot is complete only once its tag has been
written, so a tag read never meets a queued tag, and the slot's last W beat
stands for the data write queues. Data banks, the bank pointer and the W
ordering FIFO at the egress are not modelled, so the data check compares the
stream that the data belongs to. The two-stream run has no link reads. Slots
are allocated lowest first. The pipeline model has no liveness check, because
it took longer than the state search.

4 Findings and decisions
========================

Each rule below was either needed to pass a check or chosen where the plan
left a choice. The RTL must follow them.

4.1 Slots, ready bits and the pick
----------------------------------

1. A slot is ready when it is complete and it is a follower, carries the abort
   flag, or its group has been answered. A slot is complete when its tag and
   its last W beat have left their write queues.
2. A ready bit is computed when a slot enters head or next, from the group
   state and complete bits. It is updated when the head or next slot
   completes, and by the third stage of the response pipeline for every
   context whose head or next slot belongs to the answered group. Both updates
   are applied after the head advance and append of the same cycle. Without
   the update of next, a ready bit stays low and the stream stalls.
3. Whenever no group response is in the response pipeline, every ready bit
   equals the value computed from the tables. The model holds this as an
   invariant, and the RTL can assert it.
4. The pick takes a context with a ready head and a pass-queue mark of zero.
   It is enabled while the tag read stage and the AW FIFO together hold fewer
   than three writes, so one pick per cycle continues while the NoC accepts
   one AW per cycle.

4.2 Links and forwarding
------------------------

5. The head advance moves next to head with its ready bit. If two or more
   writes remain, the link of the new head is read in the same cycle, and its
   data becomes next in the following cycle through a bypass from the macro
   output, so the stream can be picked again in that cycle.
6. If one write remains after the advance and the same cycle appends, the
   appended slot becomes next directly. The link read therefore never meets
   the append of its own cycle.
7. The link read must be forwarded from a queued link write to the same
   address. The failing case is head A, next B and tail C, where C's link
   write to B is still queued because the release read the bank in that cycle.
8. An append waits while the link queue of the old tail's bank is full. A
   queued link write whose slot has been released is dropped.

4.3 Pass queue, contexts and the issue point
--------------------------------------------

9. A context records the number of pass-queue entries at its allocation,
   counted after the entry that leaves in the same cycle. Every entry that
   leaves the pass queue counts it down, aborts included. A context whose
   mark is not zero issues nothing, neither a release nor an abort, because an
   abort would otherwise copy an AWID count that misses an older pass write.
10. A context frees in the cycle in which its chain is empty and its last
    picked write has entered the AW FIFO. A write of the stream decided in that
    cycle parks as a follower, because the decision reads the context at the
    start of the cycle.
11. The tag read stage has priority over the pass queue at the AW FIFO.

4.4 Aborts and the B path
-------------------------

12. An abort that finds no write of its AWID at the NoC gives its SLVERR at
    once. Otherwise it loads the SLVERR countdown register with that count,
    and the SLVERR follows the NoC response that takes the count to zero.
    There is one countdown register, and an abort that needs it while it is
    busy waits at the issue point.
13. A NoC response is taken only when the B FIFO has room for it and for the
    SLVERR that it releases. One countdown register keeps this at two
    entries.
14. A pass-queue abort leaves the pass queue only after its last W beat has
    been accepted. Its beats must be drained as they arrive. Draining them
    only at the issue point deadlocks, because the abort waits for the beats.
15. A group number is free when the group has been answered and its member
    count is zero. The count drops for released and aborted members alike.
16. A response to a group that is not outstanding, or with the wrong
    generation, changes nothing.

5 Broken rules
==============

Every check was seen to fail on a deliberately broken rule, which a define
selects (``make model-faults`` runs them and fails if one of them passes).
Each trace was turned into a test description in ``tests/cases``. The table
gives the results.

======================== ================ =========================================== ==============================
Define                   Model            Check that failed                           Test description
======================== ================ =========================================== ==============================
FREE_GROUP_AT_RESPONSE   message          Ownership: member of a free group           model_group_reuse
LEAK_ON_ABORT            message          Group reuse: member count                   model_group_count_on_abort
ABORT_WITHOUT_COUNT      message          Order: B of an AWID (DR-01)                 model_abort_b_order
ABORT_BEFORE_W_LAST      message          SLVERR before the last W beat               model_abort_w_before_b
NO_PASS_MARK             message          Order: stream at the issue point (DR-05)    model_pass_mark
COMPLETE_AT_PARK         message          Data: release without its data (DR-03)      model_release_needs_data
DRAIN_W_AT_ISSUE         message          Deadlock                                    model_abort_w_drain
NO_LINK_FORWARD          release pipeline Read of a link never written (DR-02)        model_link_forward
NO_PASS_MARK             release pipeline Order: stream at the issue point (DR-05)    model_pass_mark
NO_NEXT_UPDATE           release pipeline Ready bits exact                            model_next_ready
MARK_SKIPS_ABORTS        release pipeline Deadlock                                    model_mark_aborts
======================== ================ =========================================== ==============================

6 Runs
======

The models were run on two threads, compiled with ``-O2 -mcx16``. The table
gives the runs of ``make model``. No error was found in any of them.

============================== ============ ==========
Run                            States       Time (s)
============================== ============ ==========
messages                       4,972,506    161
messages, one context          2,266,930    66
release pipeline, one stream   242,267      4
release pipeline, two streams  7,549,638    206
============================== ============ ==========

Every broken rule gave its error trace within a few seconds, after at most 24
steps.
