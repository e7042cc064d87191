=========================================================
Windward-FSQ fault-stall write queue: microarchitecture
=========================================================

1 Design
========

The queue is built from six core units, each a module with its own clock
gate and reset stage, and the register port. The ingress takes AXI4 writes
and their TLB responses and decides one write per cycle. Passed writes wait
in the egress pass queue, and their W beats in the pass data FIFO. Parked
writes store their beats in the stall buffer, their AW fields in the tag
SRAM and their place in the stream in the link SRAM, and the context tracker
holds each stream's head, next write and tail in flops. The release engine
picks one ready context per cycle, reads its tag and then its data, and hands
both to the egress, which issues passes, releases and aborts through one AW
issue point. The page-request unit opens and coalesces page groups, sends
the page requests and checks the responses.

This document describes the RTL as built: the pipeline stages of each unit,
the queues and their depths, and the choices made where the specification
left them open. The ports and registers are given in the interface
specification, and the ordering model and memory plan in the specification.

2 Units and clocks
==================

Every unit runs on ``core_clk`` behind a coarse clock gate whose enable is
built from flops only, so that the gate can sit at the top of the unit's
clock subtree. The table lists the units, their finer gates and the
condition that opens the coarse gate.

=================== ======================= ============================ ===========================================
Unit                Module                  Finer gates                  Coarse gate open while
=================== ======================= ============================ ===========================================
Ingress             ``ingress``             none                         Any slice, FIFO or decision register
                                                                         holds a write
Stall buffer        ``stall_buffer``        Per write-queue entry,       A write is being decided, a beat is routed,
                                            slot state                   a tag is queued, a slot frees or a
                                                                         completion is pending
Context tracker     ``context_tracker``,    One per context              A write is being decided, a context is
                    ``stream_context``                                   eligible or busy, a broadcast or link word
                                                                         arrives, or a release waits for issue
Release engine      ``release_engine``      Per data-FIFO entry          A context is eligible, or a tag, read or
                                                                         data entry is in flight
Page-request unit   ``page_request_unit``   One per page group           A write is being decided, a request or
                                                                         response is in flight, or a member leaves
Egress              ``egress``              Per pass-data entry          Any queue, slice or abort entry is
                                                                         occupied
=================== ======================= ============================ ===========================================

The slices that take a transfer from a port are clocked by ``core_clk``
ahead of the unit gates. These are the AW, W and TLB response slices of the
ingress, the page response slice of the page-request unit and the NoC
response slice of the egress. The gate of a unit sits at the top of its
clock subtree and sees the clock several hundred picoseconds before the
flops below it, so a port input, which is timed against the flops, cannot
reach a gate enable in time. The unit's gate opens instead on the slice's
registered valid, in the cycle after the handshake, which is the first
cycle in which the unit reads the transfer. Only the valid, spare and ready
flops of these slices are clocked in every cycle. Their data flops are
gated by the fine gates that synthesis infers from the load enables.

The core reset from the synchronizer passes one register stage per unit
before it reaches the unit's flops. Each gate enable includes that unit reset
and one further cycle after it, so every flop behind a gate is reset and the
ready flop of every inner slice is set without waiting for traffic. The port
slices take the same unit reset on their ungated clock. Every ``valid`` and
``ready`` of the AXI4, TLB and page-request ports is the output of a flop
cleared by the unit reset, with no logic between the flop and the port.

Flops that carry only data, such as FIFO entries and stored slot or group
numbers, have no reset. Every decoder addressed by such a number has the
number masked by the decoder's valid bit, so that no unknown value reaches
control state after reset.

3 Ingress
=========

3.1 Pipeline
------------

A write passes the stages below. The TLB request and the pairing FIFO are
loaded in the same cycle, so every accepted AW issues one TLB request.

===== ============================ ==================================================
Stage Register                     Work
===== ============================ ==================================================
A     AW slice (2 entries)         Port register of ``s_axi_aw*``
B     Pending FIFO (4), TLB        Supported-burst test; one TLB request per AW
      request slice (2)
T     TLB response slice (2)       Port register of ``tlb_rsp_*``
L     none                         Stream lookup over the contexts, PASID compare,
                                   stall enable, taken with the pending FIFO head
D     Decision register            Decision by the table of the interface
                                   specification, section 3.2
E     Decision event               Route, pass-queue, tag and link pushes, context
                                   append, group open or join, fault count
===== ============================ ==================================================

The W beats have their own port slice of two entries. A beat leaves the slice
only when the route of its write exists, so W waits behind its AW.

3.2 Decision
------------

The lookup compares the response's stream with every valid context in stage
L and stores the match, the context, the PASID comparison and the bank
pointer in the decision register. A write decided in the same cycle on the
same stream is not yet visible to the lookup, so the decision register then
takes the context, PASID and bank pointer from that decision instead. In
stage D only the context's live bit is read again, because the context may
have freed while the write waited. The stall enable is sampled into the
decision register in every cycle, so a held write decides on the current
value. Its 256-way select is addressed from a copy of the stream register
of its own, which keeps that load off the decision logic.

A write is held in stage D while its stream is live with another PASID, or
while a resource that its outcome needs is missing. The table gives the
resources of each outcome.

=================== ===================================================================
Outcome             Needs
=================== ===================================================================
Pass, pass abort    Room in the pass queue and the route FIFO
Park (fault)        A slot in a usable bank, room in the tail's link queue, a free context
                    when the stream is not live, a free group and room in the request
                    FIFO when no open group of its page is found
Follower, park      A slot in a usable bank and room in the tail's link queue
abort
=================== ===================================================================

A bank is usable when it has a free slot, its beat count leaves room in its
write queue for the write's beats, and the tag queue of the slot's tag bank
has room. Banks follow one another in the order 0, 2, 1, 3, so that
successive writes of a stream change half (banks 0 and 1, banks 2 and 3). The
search starts at the context's bank pointer, or for a new context at the bank
after the last one given to a new context, in the other half when the last
two parked writes took the pointer's half, and tries the other bank of the
same half next and the other half last. The bank after the chosen one becomes
the pointer. The half that the pointer does not name is the half of the
stream's tail, and its link queue must have room for a parked write of a live
stream (section 5.4). The ingress gives the stall buffer the
write's beat count (one or two, none for a parked abort), formed from the
decision register alone.

3.3 W routes
------------

Each decision pushes one route entry, and the route FIFO holds 8. The table
gives what a beat does on each route.

================ ============================================================
Route            Beat
================ ============================================================
Pass             Into the pass data FIFO of the egress
Park             Into the write queue of bank ``slot[1:0]``, at word
                 ``{slot[8:2], beat}``
Drain, pass      Discarded; WLAST counts one drained pass abort at the egress
Drain, park      Discarded; WLAST marks the slot's data written
================ ============================================================

4 Stall buffer
==============

4.1 Banks
---------

Each of the four banks has two data macros side by side and a strobe macro
on one address. A release read has the macro in its cycle, and a parked beat
then stays in the bank's write queue of two entries. A queue entry holds the
word address, 256 data bits, 32 strobe bits and WLAST, and its last beat
marks the slot's data written when it leaves for the macro. Read data leave
the bank in the next cycle and are selected by the registered bank number.

Each bank keeps a 2-bit count of the beats given to it and not yet written to
its macros. A slot taken from the bank adds the write's beats, and every beat
that leaves the queue for the macro takes one away. A bank is offered to the
decision only while the count and the write's beats fit in the queue, so a
parked beat always finds an entry and ``park_beat_ready`` stays high. The
macro address and write enable do not depend on the count.

4.2 Slots
---------

Each bank keeps a free bitmap of its 128 slots. A tree search finds the
lowest free slot, which moves into a prefetch of two entries and leaves the
bitmap, so the decision takes a slot from a register. Freed slots return to
the bitmap. Up to two slots free per cycle, one from an aborted pick and one
from the last data read of a release.

4.3 Completion
--------------

Every slot has a tag-written bit, a data-written bit and a pending bit. The
slot is complete when both written bits are set, and the pending bit is set
in that same cycle. Pending slots are reported one per cycle, round robin
over 16 groups of 32 slots and lowest first within a group, as a registered
completion event that every context compares with its head and next slots.
The complete vector itself is read when a link word brings a new next slot.
All three bits clear when the slot frees.

Each group of 32 slots also has a flop that is set while any of its slots is
pending, written in the same cycle as the pending bits. The round robin and
the unit's coarse gate read these 16 flops, because a reduction over all 512
pending bits is too slow for the gate enable.

5 Context tracker
=================

5.1 Context
-----------

A context is one ``stream_context`` instance with its own clock gate. The
table gives its fields.

==================== ===== ======================================================
Field                Bits  Use
==================== ===== ======================================================
Valid, dying         2     Allocation, and the cycle before a free
Stream, PASID        28    Loaded while the context is free, kept once valid
Pass-queue mark      4     Pass decisions before the allocation, modulo 16
Mark passed          1     Set when the pass issue count equals the mark
Bank pointer         2     Bank of the stream's next parked write
Count                10    Writes parked and not yet picked, 0 to 512
In flight            3     Writes picked and not yet through the issue point
Head                 23    Slot, group, follower, abort, two beats; complete,
                           answered, success
Next                 23    As the head
Link pending         1     The link word of the new head arrives this cycle
Tail                 9     Slot of the last parked write
Eligible             1     Ready head and mark passed, precomputed for the pick
==================== ===== ======================================================

A head or next write is ready when it is complete and is a follower, an abort
entry, or a member of an answered group. The complete, answered and success
bits of head and next are updated by the completion event and by the answer
broadcast of the page-request unit. A write that enters head or next from a
link word takes these bits from the complete vector and the group state,
which already hold every event that has not yet been broadcast. A write
joins only a group that is still unanswered at the end of its decision
cycle, so a write that enters head or next from the decision event starts
unanswered and waits for the broadcast.

The eligible bit is prepared for both outcomes of the pick, because the
grant arrives late in the cycle. If the context is not picked, the bit is
the ready bit of the head. If it is picked, the bit is the ready bit of the
write behind the head, taken from the link word when that word arrives in
the same cycle. The grant then only selects between the two. Count and
in-flight count are prepared in the same way. The ready bit of a link word
is formed once in the tracker, and the queued word and the macro word are
looked up separately, so that the macro output meets only the final select.

5.2 Chain update
----------------

An appended write comes from the decision event, one cycle after its
decision. The table gives the head and next after a cycle, by the count at
its start, whether the context is picked and whether a write is appended.

===== ====== ====== ======================= ======================= ================
Count Picked Append Head                    Next                    Link
===== ====== ====== ======================= ======================= ================
0     no     yes    Appended write          none                    none
1     no     yes    unchanged               Appended write          none
1     yes    yes    Appended write          none                    none
2     yes    yes    Next                    Appended write          Write at tail
2     yes    no     Next                    none                    none
3+    yes    any    Next                    Link word, next cycle   Read at new head,
                                                                    write at tail if
                                                                    appended
2+    no     any    unchanged               Link word if pending    Write at tail if
                                                                    appended
===== ====== ====== ======================= ======================= ================

With a count of one the tail is the head, whose link is never read, so no
link is written.

A context picked again in the cycle its link word arrives takes that word as
its new head, and the next link read is addressed from the word itself.

5.3 Lifetime
------------

A context is allocated from a free pool with a two-entry prefetch. It becomes
dying one cycle after its count and in-flight count are both zero, and frees
in the following cycle unless a write was appended in between. The lookup
stops seeing a dying context one cycle before it frees, so a decision never
appends to a context that frees in the same cycle.

5.4 Links
---------

The link of slot ``s`` is held in link bank ``s[1]`` at word
``{s[8:2], s[0]}``. A stream's writes change half with every write (section
3.2), so its link writes and its link reads each take the two banks in turn.
Each link bank has a write queue of 16 entries, kept as a ring. An
append marks any queued word for the same slot as superseded, so at most one
queued word matches an address. The link read is compared with its bank's
queue in the cycle of the read, against the queue as it will stand when the
data return, and in that cycle a matching queued word replaces the macro
data. Each link is read once, so a forwarded word is then dropped from the
queue instead of being written. A decision on a live stream is held while
the queue of its tail's bank could overflow, counting the append of the
decision before it, whose bank is not decoded in time.

6 Release engine
================

6.1 Release loop
----------------

The pick, the head advance and the link read close in one cycle. The table
gives the stages of a release.

===== ====================================================================
Stage Work
===== ====================================================================
0     Round-robin pick over the eligible contexts; the picked head slot
      addresses its tag bank, and the new head's link word is read
1     Tag data, with the context's stream and PASID, enter the issue FIFO;
      a release enters the read queue, an abort frees its slot; a group
      member reports its departure to the page-request unit
2+    One data beat read per cycle, two for a two-beat write, into the
      release data FIFO in the following cycle
===== ====================================================================

The round robin keeps a mask of the contexts above the last pick in flops.
The grant is formed one-hot from a prefix OR over the masked and the
unmasked eligible bits, so no context index is encoded inside the loop. The
same prefix gives the mask for the next pick.
Picks stop while the issue FIFO or the read queue could overflow with the
pick already in stage 1. Tag reads need no forwarding, because a slot is
complete only after its tag has left the tag queue.

6.2 Tags
--------

Each tag bank has a write queue of four entries, loaded from the decision
event. Its room counts the decision in flight only when that decision's tag
goes to this bank. A tag holds the AWID, address, size, burst, cache, protection, QoS and
a two-beat bit in its low 73 bits, and the upper 55 bits are written as
zero.

7 Page-request unit
===================

7.1 Groups
----------

Group numbers come from a free pool with a two-entry prefetch. Each group has
an in-use, answered, success and generation bit and the slot of its last
member, behind a clock gate of its own. A group's members belong to one
stream and are picked in stream order, and only after the answer, so the
group is done when the member that joined last leaves. Its number then
returns to the pool. The 16 most recently opened groups are kept with their
stream, page and generation, and an answer closes its entry.

7.2 Table port
--------------

The page-group table holds PASID, stream and page of every open group. Its
single port serves, in this order of priority, the write at a group open,
the read for a response check and the read for a page request, so the table
works in every cycle in which it has work. A request read lands in the
two-entry output slice a cycle later. It may follow another read when
``page_req_ready`` is high, since the slice's output then moves on, or when
the slice is empty, and the slice has room for it in either case.

7.3 Responses
-------------

A response is taken into a two-entry port slice and reads the table in the
first cycle in which no group open writes it. It is checked in the cycle
after the read. It is applied when its group is in use and unanswered, the
generation matches and stream and PASID equal the table's. The group state is
then updated, the entry among the recent groups is closed, and the answer is
broadcast to the tracker in the cycle after. Any other response is counted
as dropped.

A group is closed to joins from the cycle after its response is taken,
however long the table read waits. Every response that has been taken and
not yet checked is compared with the recent entries, in its handshake cycle
on the port and afterwards in either entry of the port slice. The result is
registered in one flop per response and entry, for group number and
generation, and in two flops per response for stream and PASID, one against
the write held in the decision register and one against the write entering
it. A flop that records whether the decision register was loaded chooses
between the two in the next cycle. A write that can join holds the stream and
PASID of the group, so these stand in for the table word, and a response that
will be dropped closes nothing. The flops for the port run on ``core_clk``
ahead of the unit gate, because the gate can still be closed in the
handshake cycle. An entry that was inserted in the cycle before holds another
group and is not closed by them.

The table gives the outcome for a faulting write on the page and stream of an
open recent group, by its decision cycle D and its TLB response cycle T,
counted from the handshake cycle H of a response that is applied to that
group. A write is decided two cycles after its TLB response at the earliest.

=================================== ==========================================
Write                               Outcome
=================================== ==========================================
D at or before H                    Joins, and follows the answer
D after H                           Opens a new group and page request
T at or after H                     Opens a new group, because D is after H
=================================== ==========================================

8 Egress
========

8.1 Issue point
---------------

The issue point takes one entry per cycle from the head of the pass queue or
of the release issue FIFO, alternating when both are ready. A pass abort is
ready only once its last W beat has been drained, which a counter of drained
pass aborts tracks. A release or pass enters the AW port slice, adds one to
the count of its AWID at the NoC and records its W source in the W order
FIFO. An abort enters the abort table with a copy of its AWID's count, less
one if a NoC response of that AWID is taken in the same cycle. The count is
looked up for both queue heads in every cycle, and the issue choice selects
one of the two results, so that the choice and the 256-way count select
run side by side. The AWIDs of both heads are decoded in the same way, and
the choice only selects the counter to raise, which keeps the counters'
enables early enough for their clock gates. A release entry, issued or
aborted, lowers its context's in-flight count.

8.2 B return
------------

NoC responses enter a port slice. Each cycle the oldest abort whose count is
zero gives its SLVERR, and otherwise the NoC response at the slice head goes
out and lowers its AWID's count and the copies of that AWID in the table.
Both go to the slave through a two-entry port slice.

9 Queues
========

The table lists every queue with its depth and the reason for it.

=========================== ====== ============================================================
Queue                       Depth  Reason
=========================== ====== ============================================================
Port slices                 2      Full rate with a registered ready
Pending AW FIFO             4      TLB round trip of three cycles at one write per cycle
Route FIFO                  8      AW ahead of W
Bank write queue            2      Beats counted at the decision (specification, section 3.3)
Tag write queue, per bank   4      Picks reading the bank in successive cycles
Link write queue, per bank  16     Links of many streams out of turn (specification, section 3.3)
Release issue FIFO          4      Repick at one per cycle while AW drains
Read queue                  4      Single-beat releases picked faster than data return
Release data FIFO           2      One beat per cycle, counting the beat that leaves
Pass queue                  4      Passes held by a low ``m_axi_awready``
Pass data FIFO              2      One beat per cycle
W order FIFO                8      AW ahead of W at the NoC
Abort table                 4      Aborts waiting on slow NoC responses
Request FIFO                32     Bursts of group opens (specification, section 3.3)
Recent groups               16     Coalescing window of the interface specification
=========================== ====== ============================================================

10 Latency
==========

The table counts the path from a page response to the first egress AW of its
group, without contention, as built. The testbench measures 7 cycles.

===== ====================================================================
Cycle Step
===== ====================================================================
0     ``page_rsp_valid`` and ``page_rsp_ready`` high
1     Response in the port slice, page-group table read
2     Owner and generation check, group state updated
3     Answer broadcast, ready bits of head and next updated
4     Pick, tag SRAM addressed
5     Tag read into the issue FIFO
6     Issue point, AW port slice loaded
7     ``m_axi_awvalid`` high
===== ====================================================================

A stream whose write is picked in one cycle can be picked again in the next,
because its new head and the head's ready bit are in flops and the link word
behind it is bypassed into the head.

11 Decisions
============

The table lists the choices made in the RTL and their reasons.

==== ===================================================== ===================================================
No.  Choice                                                Reason
==== ===================================================== ===================================================
1    The TLB response is taken into a port slice and the   Registered ports; up to two responses can be taken
     write is decided from there                           ahead of a write that is held
2    Tag reads are not compared with the tag queue         A slot is picked only after its tag was written
3    A group frees when its last-joined member leaves      Same rule as a member count, at 9 bits per group and
                                                           no adder
4    A context frees after its last write has passed the   The issue point alternates between the pass queue
     issue point                                           and the release FIFO
5    A pass abort waits at the pass-queue head until its   SLVERR never precedes WLAST, and the beats are
     beats are drained, which they are as they arrive      drained at once so nothing waits on the abort
6    Outstanding counts per AWID have 4 bits, and an AW    Cost of 256 counters; 15 writes cover a NoC round
     whose AWID has 15 at the NoC waits                    trip of 30 cycles for one stream at full rate
7    A NoC response waits while any abort has a count of   One entry into the B slice per cycle
     zero
8    Stall enable sampled into the decision register       A held write decides on the current value
9    A free context loads stream, PASID and mark in every  The allocation needs no enable from the decision
     cycle it is clocked
10   Coarse gate enables use flops only                    The gates sit high in the clock tree, where a late
                                                           enable would not meet its setup
11   Port slices run on ``core_clk`` ahead of the coarse   Their registered valids open the gates in time, and
     gates                                                 only their control flops run in every cycle
==== ===================================================== ===================================================

12 Register port
================

The register port (``csr_port``) carries each register transfer from
``reg_clk`` to ``core_clk`` and back. It holds one request at a time. The
request crosses into the core domain through a two-flop synchronizer, and the
acknowledge returns on one of two lines, each through its own two-flop
synchronizer. Every transfer carries a one-bit tag, and the acknowledge
returns on the line of that tag, so the register side can tell the
acknowledge of its own request from that of the transfer before it. The
access itself runs in ``csr_registers`` in the core domain.

12.1 Handshake
--------------

The register side samples ``csr_req`` at every edge. A request is launched at
an edge at which ``csr_req`` is high and was also high at the edge before,
when the port is armed, no request is up and neither acknowledge line is high
after its synchronizer. The launch loads ``csr_write``, ``csr_addr`` and
``csr_wdata`` into the held fields and takes the other tag. Because both
edges see ``csr_req`` high, the fields always come from a cycle in which the
request was presented.

The core side starts the access in the cycle after it sees the synchronized
request rise, and captures the tag with it. A read loads the read register
two cycles later, and the acknowledge line of the captured tag rises in the
same cycle. The line stays high while the synchronized request is high.

The register side takes only the synchronized acknowledge of its own tag.
It then raises ``csr_ack`` and loads ``read_data`` once, from the read
register for a read and with zero for a write. ``csr_rdata`` is
``read_data`` while ``csr_ack`` is high and zero otherwise, so no flop input
is reached both by ``csr_req`` and by the crossing from the read register.
``csr_ack`` stays high until ``csr_req`` is seen low, which also lowers the
request. The next launch waits until the core side has seen the request fall
and both acknowledge lines are low again.

The table lists the flops of the port.

======================= ======== ================ =================================================
Flop                    Clock    Reset            Function
======================= ======== ================ =================================================
``request_in``          reg      none             ``csr_req`` of the previous edge
``request_delayed``     reg      none             ``request_in`` one edge later, aligned with
                                                  ``reg_rst``
``armed``               reg      none             Set while ``csr_req`` is seen low, cleared by a
                                                  request seen high in ``reg_rst``
``request``             reg      ``reg_rst``      Request toward the core side
``request_tag``         reg      ``reg_rst``, 0   Tag of the request, toggled at each launch
``hold_*``              reg      none             Direction, address and write data, gated by
                                                  the launch
``csr_ack``             reg      ``reg_rst``      Acknowledge output
``read_data``           reg      none             Read data of the transfer, output as
                                                  ``csr_rdata`` while ``csr_ack`` is high
``u_ack_sync_zero``,    reg      none             Synchronizers of the two acknowledge lines
``u_ack_sync_one``
``u_request_sync``      core     none             Synchronizer of the request
``request_seen``        core     ``core_rst``     Synchronized request of the previous cycle
``access_strobe``       core     ``core_rst``     Access cycle, ``acc_valid``
``access_done``         core     none             Cycle after the access
``access_tag``          core     none             Tag captured with the access
``core_ack``            core     ``core_rst``     Acknowledge lines, one for each tag
``read_hold``           core     none             Read register, gated by a read's second cycle
======================= ======== ================ =================================================

12.2 Transfer timing
--------------------

The table counts rising edges of ``reg_clk`` from the edge at which a
requester on ``reg_clk`` flops raises ``csr_req`` (edge 0), for a requester
that lowers ``csr_req`` at the edge at which it samples ``csr_ack`` high and
no synchronizer stage that misses an edge.

===== ===================================================================
Edge  Step
===== ===================================================================
1     ``csr_req`` sampled
2     Launch: request, held fields and tag loaded
3     The core side has made the access and raised the acknowledge line,
      at most 5 ``core_clk`` cycles (4.4 ns) after edge 2, and the first
      synchronizer stage takes it
4     Acknowledge synchronized
5     ``csr_ack`` rises, with ``csr_rdata`` for a read
6     The requester samples ``csr_ack`` and lowers ``csr_req``
7     ``csr_req`` sampled low: ``csr_ack``, ``csr_rdata`` and the request
      fall
===== ===================================================================

A transfer therefore takes 7 ``reg_clk`` cycles from the rise of
``csr_req`` to the fall of ``csr_ack``. A synchronizer stage that misses an
edge can add one cycle in either direction, so a transfer takes up to 9
cycles. ``csr_ack`` never rises before edge 5.

12.3 Resets
-----------

``reg_rst`` clears the request, the tag and ``csr_ack``, and with it
``csr_rdata``. The held fields, the read register and ``read_data`` have no
reset, and ``reg_rst`` does not open the gate of the held fields, so an
access that the core side starts late still sees the fields it was launched
with. A request seen high during ``reg_rst`` clears ``armed``, and the port
waits until ``csr_req`` is seen low before it takes a request again. The tag restarts at 0, so the first launch after the reset
takes tag 1. An acknowledge of a request that the reset cut falls within the
minimum length of ``reg_rst_n``, and the launch waits for it in any case.

``core_rst`` clears the core side's record of the request and both
acknowledge lines. A request that is still up when the reset ends is carried
out once more, with its own tag. The register side lowers the request at the
first edge at which it samples ``csr_req`` low, so the core side repeats a
transfer only when ``csr_req`` was still high at the last ``reg_clk`` edge
before the core side leaves reset. The interface specification, section 6.1,
gives the resulting rule at the port.

A repeat of a transfer that the register side has already ended returns the
old tag on its line. The register side ignores it, and the next launch
waits until it has fallen, so a repeat can delay the next transfer but not
end it. A repeat of a read reloads the read register at least 20
``core_clk`` cycles after ``core_rst_n`` falls, which is more than 3 ns after
the last ``reg_clk`` edge at which an acknowledge cut by the reset can still
load ``read_data``.
