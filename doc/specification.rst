=========================================================
Windward-FSQ fault-stall write queue: specification
=========================================================

1 Design
========

The fault-stall write queue (``fault_stall_queue``) is one of eight write ports
on the host interface of an AI training accelerator. It sits behind the SMMU,
between the DMA cluster and the NoC. Under SVM the devices work on process
virtual addresses, so a DMA write can reach a page that software has not mapped
yet. The queue does not abort such a write. It parks the write in an SRAM stall
buffer and sends a page request in PRI format to software. The page group
response then releases the parked writes in stream order, or aborts them with
SLVERR. Writes to mapped pages of streams with nothing parked pass straight to
the NoC.

The TLB response only classifies a write by stream, PASID and fault. The egress
forwards every write with the address it was received with and with its stream
and PASID on ``m_axi_awuser``, and the translation stage downstream translates
it. A released write is translated there after software has mapped its page.

The block is flat, on ASAP7, with 19 SRAM macros and 40 stream contexts. The
requirements estimate about 82,000 placed cells. The layout measures 107,039
placed cells and 134,529 after the clock tree, hold repair and routing, and
this specification plans the block at that size (section 2.3). The base
stepping is signed off at 1.15 GHz. The second stepping runs at
1.2 GHz and is reached by timing ECO rounds on the routed base database, as
section 11 describes. Everything that is seen at the ports and registers is
given in the interface specification, and this document does not repeat it.

2 Units
=======

2.1 Unit list
-------------

Every module is kept in its own file. The table lists the units with their
planned cells at 128 contexts. The cell figures are the planning estimates,
and section 2.2 gives what synthesis found.

================== ============================ ====== ===========================================
Unit               Module                       Cells  Function
================== ============================ ====== ===========================================
Ingress            ``ingress``                  6k     AXI4 slave register slices, TLB requests
                                                       and in-order pairing of responses, park or
                                                       pass decision, W beat routing, burst checks
Stall buffer       ``stall_buffer``             5k     Four data banks with a write queue each,
                                                       slot free lists, data-valid bits, release
                                                       read port
Control unit       ``context_tracker``,         40k    ``N_CONTEXTS`` stream contexts in flops,
                   ``release_engine``                  stream lookup, per-stream chains, pick,
                                                       head advance, ready recompute
Page-request unit  ``page_request_unit``        9k     Group allocation and coalescing, group
                                                       state, page-group table, PRI requests,
                                                       group responses
Egress             ``egress``                   7k     AW issue point for passes, releases and
                                                       aborts, W ordering FIFO, outstanding
                                                       counts per AWID, abort table, B return
Register port      ``csr_port``,                12k    Crossing from ``reg_clk``, stall enables,
                   ``csr_registers``                   fault counters, status
Wrappers           ``sram_*``, ``clock_gate``,  1k     SRAM, ICG and synchronizer wrappers
                   ``sync_cell``
Total                                           80k
================== ============================ ====== ===========================================

The page-request unit is planned above the first estimate of 6k because every
group keeps its state in flops (section 3.4).

2.2 Sizing parameter
--------------------

The number of stream contexts is the only sizing parameter. The table gives its
range and its value.

================ ========== ========== ================================================
Parameter        Range      Value      Set by
================ ========== ========== ================================================
``N_CONTEXTS``   40 to 144  40         The accepted size nearest 82,000 placed cells
================ ========== ========== ================================================

The value is meant to bring the placed design nearest 82,000 cells, counting
what placement adds to the synthesized netlist: hold buffers on the 1,730 SRAM
inputs and on scan paths, repair buffers and the clock tree (DR-11). The
planning figures put a context at about 310 cells (40k over 128) and pointed
to a value near 80.

Synthesis found the units outside the tracker far larger than planned. One RTL
synthesized to 94,277 cells at 40 contexts, 118,269 at 80 and 139,423 at 128,
so a context costs about 510 cells and the part that does not scale is about
74,000 cells. Placement added 11% at 40 contexts. The smallest accepted size
therefore already places above 82,000 cells, and the value is 40. A value below
the range would be allowed only if 40 synthesized above the 110,000 cells that
sign-off fits in one level, which it does not. The run records give the trials
and placements, and section 2.3 the size that the layout measures.

2.3 Planned size
----------------

The planned size is what the layout of the RTL at 40 contexts measures
(``repair-5`` in the run records): 96,357 synthesized cells, 107,039 after
placement and 134,529 standard cells in the routed layout, with the 19 SRAMs
besides. It replaces the estimate of about 82,000 placed cells, which the
units outside the tracker alone exceed. The first table gives the synthesized
cells of each unit, from a synthesis of the same RTL with the units kept apart
(``make synth-units``), which counts 94,859 cells against the 96,357 of the
flat netlist that the layout reads.

=================== ====================================== ========== ======== ======
Unit                Modules                                Cells      Flops    SRAMs
=================== ====================================== ========== ======== ======
Ingress             ``ingress``                            4,658      1,653    0
Stall buffer        ``stall_buffer``                       16,671     4,555    12
Control unit        ``context_tracker``                    22,989     5,364    2
                    ``release_engine``                     3,876      1,828    4
Page-request unit   ``page_request_unit``                  16,525     5,144    1
Egress              ``egress``                             14,219     2,973    0
Register port       ``csr_port``, ``csr_registers``        15,811     4,560    0
Top                 ``fault_stall_queue``                  110        11       0
Total                                                      94,859     26,088   19
=================== ====================================== ========== ======== ======

The layout adds cells in each step. The second table counts the routed
layout's cells by the step that added them (``make added-cells``, from the
names that the flow gives its cells).

============================== ========= =================================================
Cells of the routed layout     Count     Added by
============================== ========= =================================================
Netlist                        94,111    Synthesis, after the layout's resizing and
                                         removal of its buffers
Port and scan buffers          1,113     Placement: one buffer a switching port, the
                                         ``scan_en`` buffer and the 16 scan-in buffers
Design rule repair             386       Placement and global routing
Setup repair                   11,904    Placement, clock tree and global routing
Clock tree                     5,062     Clock tree
Hold buffers                   21,953    Clock tree and global routing; 14,862 of them
                                         end on scan inputs, 1,656 on SRAM inputs, 2,385
                                         on register data inputs and the rest inside
                                         logic cones
Total                          134,529   Standard cells, without taps and fillers
============================== ========= =================================================

The table derives the main sizes at 40 contexts from the current RTL.

========================== ================ ==============================================
Figure                     Value            Derivation
========================== ================ ==============================================
Context flops              4,280            40 contexts of 107 bits (section 4.5)
Synthesized cells          96,357           Standard cells, 26,088 of them flops
Cell area after scan       17,561 um2       15,659 um2 synthesized, plus 1,902 um2 for
                                            the scan flops
Core area                  54,103 um2       The outline frozen at RTL freeze
                                            (section 7.1)
Utilization at the outline 63.7%            Cells after scan and macros over the core area
Placed cells               107,039          11% above the netlist, with the taps and the
                                            19 macros left out
Routed cells               134,529          The table above
========================== ================ ==============================================

3 Memories
==========

3.1 Organization
----------------

All 19 macros are single-port ASAP7 fakeram views with a read latency of one
cycle, each behind an ``sram_*`` wrapper. The table gives the organization.

================= ==================== ===== ===== ================ ==================
Memory            Macro                Count Banks Macros per bank  Per bank
================= ==================== ===== ===== ================ ==================
Data              ``fakeram_256x128``  8     4     2, side by side  256 beats x 256 b
Strobes           ``fakeram7_256x32``  4     4     1                256 beats x 32 b
Tags              ``fakeram_256x64``   4     2     2, side by side  256 slots x 128 b
Links             ``fakeram7_256x34``  2     2     1                256 slots x 34 b
Page-group table  ``fakeram_256x64``   1     1     1                256 groups x 64 b
================= ==================== ===== ===== ================ ==================

The data macros hold 8 x 256 x 128 bits, which is 32 KiB, or 512 writes of 64
bytes. A write fills one slot of two 256-bit beats, and each data bank of 256
beats holds 128 slots. The strobe macros keep one bit per byte, 32 bits for
each beat. Tags and links have two banks of 256 words, one word for each of the
512 slots. A tag holds the AWID, the address and the burst fields, 73 of its
128 bits, with the length kept as one bit because a supported write has one or
two beats. Stream and PASID are kept in the context, not in the tag. A link
holds the next slot of the stream with that slot's group and its flags
(follower, abort, two beats), 20 of its 34 bits.

3.2 Slot mapping
----------------

A slot number ``s`` has 9 bits. The table gives the bank and word that hold
slot ``s`` in each memory.

================= ============ ====================
Memory            Bank         Word
================= ============ ====================
Data, strobes     ``s[1:0]``   ``{s[8:2], beat}``
Tags              ``s[0]``     ``s[8:1]``
Links             ``s[1]``     ``{s[8:2], s[0]}``
Page-group table  one macro    group number
================= ============ ====================

3.3 Port use
------------

The table gives who writes and who reads each memory.

================= ================================== ===================================
Memory            Written by                         Read by
================= ================================== ===================================
Data, strobes     Parked W beats, through the        Release, two beats per write
                  bank's write queue
Tags              Park, through the tag write queue  Pick, one slot per cycle
Links             Append at the old tail, through    Head advance
                  the link write queue
Page-group table  Group open                         Page request and group response
================= ================================== ===================================

The release read has priority at every macro, and a park write that meets it
waits in its queue. Tag and link reads can meet a write that is still queued
(DR-02). Every tag and link read is therefore compared with its bank's write
queue, and a matching queued entry is taken ahead of the macro's data. Data
reads need no such compare, because a slot is released only when it is complete
(section 4.2).

Each context has a bank pointer that sends the successive writes of its stream
to successive data banks (DR-08), in the order 0, 2, 1, 3, so that every write
changes half (banks 0 and 1, banks 2 and 3). An in-order release of one stream
then reads each bank for two cycles in turn. At full rate the data banks see one park
write and one release read per cycle, half of their four accesses. Streams
released in turn can still read one bank for much longer, because their heads
can share a bank. At 40 contexts one bank can be read for 80 cycles while
parked beats arrive for it, and a write queue sized to the release would need
80 entries.

The write queues therefore keep two entries, and the bank choice keeps them
from overflowing. Each bank counts the beats that decisions have given it and
that are not yet written to its macros. A decision skips a bank whose count,
with the beats of the write, would exceed two, as it skips a bank with no free
slot. A parked abort drains its beats and counts none. A parked beat then
always finds an entry, and no data bank holds ``s_axi_wready`` low.

The decision must still find a bank with room at the beat rate. A write's beats
reach its queue two and three cycles after its decision, and every bank that
the release does not read writes one queued beat per cycle. For two-beat
writes a decision comes every second cycle and needs a bank with no beats
outstanding. The writes decided two and four cycles earlier still hold their
banks. An older write holds its bank only if the release has read that bank in
all but one of the cycles since its first beat could be written, and two older
writes in different banks would need two reads in one cycle. At most three
banks are held, so the fourth takes the write. For one-beat writes a decision
comes every cycle and needs a bank with one beat outstanding at most. The
queued beats can grow only in a cycle in which all of them wait in the bank
being read, so at most three are queued at once. With the writes of the last
two cycles at most five beats are outstanding, and a bank without room holds
two, so some bank has room. When the W beats lag their AWs, the decisions run ahead and wait for
room, while the beats arrive at full rate for the writes already decided.

Two entries per bank are thus enough for one park beat and one release beat in
every cycle, with one-beat or two-beat writes and any order of streams, as
long as slots are free, the tag queues have room and nothing else holds the
decision. The eight entries of 297 bits stay as they were, where a depth sized
to the release would have cost 78 entries more per bank.

A decision held from outside the banks lets the W beats catch up with the
decided writes, and with two entries a bank takes only one two-beat write, so
the decisions run at most three writes ahead. The longest such hold comes from
the page-request FIFO. The page-group table has one port, which a group open
writes and a response reads first, and a page request reads it in any other
cycle in which the FIFO holds a group. A request read lands in the two-entry
output slice a cycle later, so it may follow another one only when the
slice's output moves on (``page_req_ready`` high) or the slice is empty, and
the slice then still has room when it lands. When the answers of several
streams arrive together, their responses read the table and the streams' next
writes open groups in successive decisions, so the table can have no free
cycle for requests while every open pushes one group into the FIFO. With 16
streams in turn and 64 writes to a page, a FIFO of 16 filled and held 48
decisions in 3,000 cycles, and a FIFO of 32 held 16 groups at most (record
``rates_2.rst``). The FIFO therefore holds 32 groups. Longer bursts wait, and the
sustained rate of opens is bounded by the table (interface specification,
section 4.3).

The derivation covers the data banks. Tags and links have two banks each, and
one-beat writes at full rate read and write each of these memories in every
cycle, which takes every access of both banks. A tag is written in bank
``s[0]`` of its own slot, which the decision chooses with the data bank, so it
can go to a tag bank whose queue has room. Each tag queue counts only the push
of the decision in flight that goes to it.

A link is written in the link bank of the stream's old tail and read in the
link bank of the stream's next write, both fixed when those writes were
decided, so only the decisions can keep the two link banks in step. Two rules
do this. Every write of a stream changes half, so the links that one stream
writes fall on the two link banks in turn while its chain holds more than one
write, and the links that it reads do so while its chain holds more than two.
No three parked writes in a row take one half: when the last two took the
half that the stream's pointer names, the search starts in the other half,
and that stream's next link then falls on the same bank as its last. When
neither data bank of the chosen half can take the write, it goes to the other
half in the same way. A link that is never read, the one of a tail that is
also the head, is not written.

Streams that take turns append in the order in which their tails were
decided, so the run rule acts on their link writes as on their decisions:
no three in a row fall on one bank, and in a stretch of L cycles a bank takes
at most two thirds of the writes. Their reads follow the order in which
their groups are answered. With up to eight writes to a page the groups are
answered in turn as well, a round's reads alternate like its writes, and in
the testbench's runs the 16-entry queues never filled (a decision on a live
stream waits only for the queue of its tail's bank). With 64 writes to a page a group takes as
many writes as arrive before its answer, the release reads each answered
group's writes back to back, and those reads can keep one bank busy while
the round's writes queue for it: eight streams in turn then hold 9 decisions
in 3,000 cycles on a full queue (record ``rates_2.rst``), short of the
requirements' rate. More than 16 streams in turn cannot join their groups,
since the recent-group table keeps 16, and then open a group with every
write, beyond the rate of opens that the table bounds. For streams in other
orders the rules give no bound, and the testbench measures the rate: random
and mixed orders of 8 to 40 streams park and release one beat in every
cycle. An order built to line up many streams' halves against both rules
can still fill a queue and hold a decision.

3.4 Other storage
-----------------

The main structures in flops follow from the figures above. The table gives
their sizes at 40 contexts.

========================== ======= ==== ===== =====================================
Structure                  Entries Bits Flops Contents
========================== ======= ==== ===== =====================================
Contexts                   40      107  4,280 Section 4.5
Group state                256     13   3,328 In use, answered, success,
                                              generation, slot of the last member
Recent groups              16      53   848   Stream 8, page 36, group 8, open
Outstanding counts by AWID 256     4    1,024 Writes at the NoC, 0 to 15
Abort table                4       13   52    AWID, count copy, valid
Link write queues          2 x 16  29   928   Valid, word address 8, link 20
Page-request FIFO          32      9    288   Group 8, generation
========================== ======= ==== ===== =====================================

A group needs no member count. Its members are writes of one stream, they are
picked in stream order, and none is picked before the answer. The group is
therefore done when the member that joined it last is picked, and only the
slot of that member is kept (section 4.6).

The outstanding count of an AWID holds the writes of that AWID issued to the
NoC and not yet answered. An AW whose count is at 15 waits at the issue point.
One stream at full rate issues a write every two cycles, so 15 outstanding
writes of one AWID cover a NoC round trip of 30 cycles (25 ns at 1.2 GHz)
before the count limits that AWID's throughput.

An abort waits in the abort table with its own copy of its AWID's count
(section 4.3). Every NoC response of that AWID lowers the copies of that AWID.
When the table is full the issue point holds the next abort, which can happen
only while aborts wait on a slow NoC. NoC responses and SLVERRs share the
two-entry output slice of the B channel. An abort whose count has reached zero
enters it first, and the NoC response at the head of the input slice waits a
cycle, so no response of the AWID passes the SLVERR.

The queues between the units, with their depths and reasons, are listed in the
microarchitecture document, section 9.

4 Ordering model
================

4.1 Orders kept
---------------

Writes of one stream leave on the egress AW channel in the order they were
accepted, and B responses of one AWID return in acceptance order (rules O1 and
O3 of the interface specification, section 4.1). The queue tracks order per
stream only. Order per AWID follows from it because the DMA cluster keeps all
outstanding writes of one AWID in one stream (DR-10). The queue does not check
that rule, and the testbench asserts it.

4.2 Park, pass and follow
-------------------------

Each write is decided once, in acceptance order, when its TLB response is
taken. A write is parked when its TLB response faults on a stream whose stall
is enabled, and also whenever its stream is live, that is when the stream holds
a context. Otherwise it passes to the egress through the in-order pass queue. A
parked write that did not fault is a follower. It holds no page group and is
ready as soon as it reaches the head of its stream.

A slot is complete when its tag and its last W beat have left their write
queues. Only a complete slot is picked, released, aborted or freed (DR-03).

4.3 Aborts
----------

Every abort keeps its place in its stream (DR-01). A write is aborted when it
faults on a stream whose stall is disabled, when its burst is unsupported, or
when its group is answered invalid or failure. On a live stream the abort is
parked as a tag-only entry with the abort flag set, and its W beats are
drained. A parked abort is complete once its last W beat has been drained. On a
stream that is not live the abort enters the pass queue in order, as an SLVERR
entry.

Passes, releases and aborts leave through one in-order AW issue point in the
egress. An abort reaches the issue point only after the last W beat of its own
write has been accepted (R2-2). A pass abort waits at the head of the pass
queue until its beats are drained, and a parked abort is not complete before
that. At its turn an abort issues nothing to the NoC. It takes a copy of its
AWID's outstanding count and waits in the abort table until that many further
NoC responses of its AWID have gone to the B channel. Its SLVERR then follows
them. Entries of one AWID leave the abort table in order.

4.4 Pass-queue mark
-------------------

No write is issued on the egress before an older write of its stream (DR-05). A
context records the pass-queue position at its allocation, and its first
release waits until the issue point has passed that position. An older pass
write of the stream that is held back by a low ``m_axi_awready`` therefore
leaves first. The mark is the count of pass decisions modulo 16, taken at the
allocation. The count of issued passes advances by at most one per cycle and
trails the decisions by no more than the four entries of the pass queue and
the decision register, so it reaches the mark before either count can wrap.
The context sets a mark-passed bit in that cycle and keeps it, so a long wait
for a page response cannot wrap the comparison.

4.5 Context lifetime
--------------------

A context is allocated at the first parked write of a stream. It is freed only
when its last write has passed the AW issue point, so a later write of the
stream parks behind writes that are still inside the release pipeline and
cannot overtake them. A write of a live stream with another PASID, or of a new
stream when every context is in use, holds AW until a context frees. AW is also
held while all 512 slots or all 256 groups are in use.

The table gives the fields of a context, with widths that follow from the
memory sizes.

========================== ==== ================================================
Field                      Bits Range or use
========================== ==== ================================================
Valid, dying               2    Allocation, and the cycle before the context frees
Stream                     8    Stream ID
PASID                      20   PASID of every write of the context
Head, next                 46   Slot 9, group 8, follower, abort and two-beat
                                flags, and complete, answered and success bits,
                                for each of the two
Tail                       9    Slot of the last parked write
Link pending               1    The link word of the new head arrives
Eligible                   1    Head ready and mark passed, precomputed (section 5)
Count                      10   Parked writes not yet picked, 0 to 512
In flight                  3    Picked writes not yet through the issue point
Bank pointer               2    Data bank of the next parked write
Pass-queue mark            4    Pass decisions before the allocation, modulo 16
Mark passed                1    Set once the issued passes reach the mark
========================== ==== ================================================

At 40 contexts the 107 bits come to 4,280 flops, which with their compare and
update logic make up most of the tracker.

4.6 Page groups
---------------

A faulting write joins an open group of its stream and page when that group is
among the 16 most recently opened, which the page-request unit keeps with their
pages in flops (DR-09). A live stream has one context, so this is the group of
its context. Otherwise it opens a new group and sends a new page
request. Groups are numbered 0 to 255, and the 9-bit group index of the
page-request link adds a generation bit that toggles at each reuse of a number.

A number is freed only when its group has been answered and its last member has
been released or aborted (R2-1). The group keeps the slot of the member that
joined it last, and its number returns to the free pool when that member is
picked. The members are picked in stream order and only after the answer, so
every other member has left by then. A group answered success makes its
members ready. A group answered invalid or failure turns its members into
aborts, which keep their places in their streams.

5 Release loop
==============

5.1 Pick and head advance
-------------------------

The release loop closes in one cycle. In that cycle the release engine picks
one ready context, advances its head, and starts the ready recompute for its
new next slot. Each context keeps its head slot and its next slot in flops,
each with a precomputed ready bit, and the pick needs no SRAM data. A slot is
ready when it is complete and is a follower, an abort, or a member of a group
answered success. A context whose pass-queue mark has not been passed is not
picked.

The pick is round-robin over the contexts, and no ready context waits more than
``N_CONTEXTS - 1`` picks. The head slot of the picked context drives the tag
SRAM address directly. The link word of the new head is read in the same cycle
to find the slot after it. The link data arrives in the next cycle, where a
queued write of the same word takes its place, and becomes the next slot with
its ready bit. A group response updates the ready bits of every context whose head or
next slot belongs to that group, and the completion of a slot updates them in
the same way.

5.2 Repick
----------

A stream released in one cycle can be picked again in the next cycle, because
its new head and the head's ready bit are already in flops. Release of one
stream at full rate needs only one pick every two cycles, since each write has
two beats. The pick loop uses no tag data. If the tag address path misses
timing, the address can be registered at the cost of one cycle of resume
latency, which the budget below allows.

5.3 Resume latency
------------------

A page group response must reach the first egress AW of its group within 12
cycles, without contention. The table counts the planned path from the cycle of
the ``page_rsp`` handshake.

===== ==========================================================================
Cycle Step
===== ==========================================================================
0     ``page_rsp_valid`` and ``page_rsp_ready`` are both high
1     The response is held in the port register
2     The group state is updated with the answer
3     The ready bits of contexts whose head or next slot is in the group are
      updated
4     The context is picked, and its head slot addresses the tag SRAM
5     The tag is read, or taken from the tag write queue, and loaded into the
      egress AW register
6     ``m_axi_awvalid`` is high with the first write of the group
===== ==========================================================================

The planned path takes 6 cycles and leaves 6 cycles of margin against the
limit. A registered tag address would use one of them. The count assumes that
no other context is ready, the pass queue has issued past the context's mark,
the first member of the group is complete and ``m_axi_awready`` is high. As
built the path takes 7 cycles, because the tag enters a release issue FIFO
before the AW issue point, and the latency run of the testbench measures 7.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The design has two clocks, asynchronous to each other. ``core_clk`` is one
eighth of the HBM3E pin rate, which is 9.2 Gb/s for the base stepping and
9.6 Gb/s for the second. The table gives the periods and uncertainties in each
mode.

============== ====== ================================= ================== =================
Clock          Mode   Period                            Setup uncertainty  Hold uncertainty
============== ====== ================================= ================== =================
``core_clk``   func   0.8696 ns base, 0.8333 ns final   26.1 ps            8 ps
``reg_clk``    func   5.0 ns                            150 ps             8 ps
Both           shift  10.0 ns                           300 ps             8 ps
============== ====== ================================= ================== =================

The setup uncertainty of ``core_clk`` is 3% of the base period. It is kept at
26.1 ps at 1.2 GHz, where it is 3.1% of the period.

6.2 Modes
---------

The design has two modes, ``func`` with ``scan_en`` low and ``shift`` with
``scan_en`` high and both clocks at 100 MHz. Full scan uses mux-D flops in 16
chains, stitched by location, with a lockup latch wherever a chain passes from
one clock to the other. ``scan_en`` drives the test enable of every clock gate,
so every gate is open during shift. It is distributed by a buffer tree of its
own.

6.3 Resets
----------

``core_rst_n`` and ``reg_rst_n`` are asynchronous, active-low inputs. No ASAP7
scan flop has an asynchronous reset, so each reset is synchronized in its own
domain by a two-flop ``sync_cell`` and applied synchronously, assertion
included. The core reset then passes one register stage in each unit, which
keeps its fanout within one cycle at 1.2 GHz. The register-port reset drives
its few flops straight from its synchronizer.

Every clock gate of a domain is forced open while that domain's reset is
asserted, by an OR of the reset into the gate's enable. A synchronous reset
acts only on a clock edge, and a flop behind a closed gate would otherwise keep
its state through the reset. A context waiting behind a closed gate would then
still claim its stream and its head slot (DR-04).

Every ready and valid output of the AXI4, TLB and page-request interfaces is a
flop cleared by the core reset, so no port accepts a transfer while the logic
behind it is in reset. The behaviour of each reset alone is given in the
interface specification, section 6.

6.4 Minimum reset lengths
-------------------------

The minimum lengths of the interface specification (section 6) follow from the
synchronizer, gate and pipeline depths. The table counts the rising edges of
``core_clk`` after ``core_rst_n`` changes. The first edge can be lost to a
metastable first synchronizer stage.

===== =========================================== ===========================================
Edge  Entry, after ``core_rst_n`` falls           Exit, after ``core_rst_n`` rises
===== =========================================== ===========================================
1     First stage may miss the change             First stage may miss the change
2, 3  Synchronizer output asserted                Synchronizer output released
4     Unit reset registers asserted, every gate   Unit reset registers released
      enable rises
5     Every gate is open and every flop loads     Flops leave reset, ready outputs are set
      its reset value
6                                                 First transfer can be accepted
===== =========================================== ===========================================

Entry takes at most 5 edges, and the minimum of 16 ``core_clk`` cycles leaves
11 cycles of margin. A transfer can be accepted from the fifth edge after the
reset ends, or the sixth when the first synchronizer stage misses the change,
two edges inside the eighth that the interface specification allows.

The register-port reset must also outlast the acknowledge from the core side,
because the acknowledge synchronizer would otherwise pick up a stale
acknowledge when the reset ends. The table counts rising edges of ``reg_clk``.

===== =========================================== ===========================================
Edge  Entry, after ``reg_rst_n`` falls            Exit, after ``reg_rst_n`` rises
===== =========================================== ===========================================
1     First stage may miss the change             First stage may miss the change
2, 3  Synchronizer output asserted                Synchronizer output released
4     ``csr_ack``, ``csr_rdata`` and the request  ``csr_req`` is sampled, and a request is
      toward the core are cleared                 accepted
6     The core side has seen the request fall
      and dropped its acknowledge
===== =========================================== ===========================================

The core side sees the request fall within 3 ``core_clk`` cycles and drops its
acknowledge one cycle later. A request that rose just before the reset may
first be carried out, which takes about 8 ``core_clk`` cycles (7 ns) in all, so
the acknowledge is low by the sixth ``reg_clk`` edge. The minimum of 8
``reg_clk`` cycles leaves 2 cycles of margin.

6.5 Clock gating
----------------

Clock gates are ``clock_gate`` wrappers around the kit's ICG cells, with the
test enable on ``scan_en``. Each unit has one coarse gate at the top of its
clock subtree, with finer gates per context and per register group below it. An
idle port then stops almost every flop and clock buffer, which the idle power
target needs. The gates sit high in the tree and are frozen with it, so the ECO
cannot move them.

6.6 Register-port crossing
--------------------------

The register port crosses to ``core_clk`` by a four-phase request and
acknowledge, with a two-flop synchronizer on the request into ``core_clk`` and
on each of two acknowledge lines into ``reg_clk``. Each request carries a
one-bit tag that alternates from one transfer to the next, and the core side
answers on the acknowledge line of that tag, so the register side never takes
the acknowledge of an earlier transfer that a core reset repeated. Address,
data, direction and tag are stable while the request is high, and read data
while the acknowledge is high, so they cross without synchronizers. The register access itself runs in the core
domain.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle 1.6 times as wide as it is tall. Its core area is
the standard-cell area after scan replacement plus the macro area, over the
starting utilization of 62%. The outline is fixed at RTL freeze from the
synthesized area. Scan replacement raises the area of each flop by a quarter
(``DFFHQNx1`` at 0.29 um2 to ``SDFHx1`` at 0.36 um2), and the area is taken
from the scan netlist. The table gives the macro area.

==================== ============== =========== ===== ============
Macro                Size (um)      Area (um2)  Count Total (um2)
==================== ============== =========== ===== ============
``fakeram_256x128``  16.72 x 84.00  1,404.48    8     11,235.84
``fakeram7_256x32``  8.36 x 42.00   351.12      4     1,404.48
``fakeram_256x64``   16.72 x 42.00  702.24      5     3,511.20
``fakeram7_256x34``  8.93 x 42.00   375.06      2     750.12
Total                                           19    16,901.64
==================== ============== =========== ===== ============

At RTL freeze synthesis gave 16,637.9 um2 of cells after scan replacement, so
the core area is (16,637.9 + 16,901.6) / 0.62 = 54,096 um2. The height is
rounded up to whole rows of 0.27 um and the width to whole sites of 0.054 um,
which gives a core of 293.814 x 184.140 um (682 rows, 54,103 um2) and, with
the 2.16 um margin, a die of 298.134 x 188.460 um. The outline stays fixed
whatever later netlists measure.

7.2 Pins
--------

Pins leave on the edge that faces each partner. The table gives the pins of
each edge.

====== ================================================== =====
Edge   Interfaces                                         Pins
====== ================================================== =====
West   AXI4 slave (``s_axi_``)                            401
East   AXI4 master (``m_axi_``)                           413
North  TLB (``tlb_``) and page requests (``page_``)       206
South  Register port (``csr_``), scan, clocks and resets  114
====== ================================================== =====

The south pins enter through a 20 um channel in the middle of the bank row,
between banks 1 and 2, at the center of the core. The north pins lie west of
the tag row, above the page-request unit.

7.3 Macro placement
-------------------

Data flows from west to east. The fakeram pins all lie on the left edge on M4,
so every macro is placed in R0 or MY, and macros stand in pairs whose pin edges
face a common channel. The four bank columns form one row along the south edge,
bank 0 in the west. The table gives the bank row from west to east, with the
orientations of the west and east macro of each pair.

======== ================================= ============ ===========
Place    Contents                          West, east   Height (um)
======== ================================= ============ ===========
1        Bank 0 data                       MY, R0       84
2        Strobes of banks 0 and 1          MY, R0       42
3        Bank 1 data                       MY, R0       84
4        South pin channel, 20 um wide
5        Bank 2 data                       MY, R0       84
6        Strobes of banks 2 and 3          MY, R0       42
7        Bank 3 data                       MY, R0       84
======== ================================= ============ ===========

Facing data macros stand 12 um apart and facing strobe macros 8 um, and macro
backs abut. The strobe pairs stand at the south edge, and the space above each
of them holds the write queues of its two banks. The row holds 167.2 um of
macros, four data channels, two strobe channels and the south pin channel,
251.2 um in all. That leaves about 21 um at the west end for the ingress and at
the east end for the egress, which extend as strips up the full height.

The tag and link macros stand in facing pairs 8 um apart along the north edge,
centered over the tracker, with their pin channels leading down to it. From
west to east they are tag bank 0, the two link banks and tag bank 1, 108.7 um
in all. The page-group table stands against the west end of the row, in R0,
with its pins facing the page-request unit in the north-west corner, below the
TLB and page pins.

The bank row and the tag row take 84 um and 42 um of the 183.9 um height. That
leaves a middle band of 57.9 um, about 53.9 um inside the 2 um halos or 15,800
um2, for the tracker. The tracker also takes the north corners beside the tag
row, about 7,000 um2 more (DR-07).

7.4 Halos, channels and density
-------------------------------

Every macro keeps a halo on each side. Each pin channel carries a soft
placement blockage, so that global placement leaves it to the pin fan-out,
while repair and hold buffers can still be placed next to the pins. About five
hold buffers are needed on each SRAM input. No region of the placed design may
exceed 70% local density, and the floorplan is redrawn from the first
synthesis's areas if one does.

7.5 Buses
---------

The fakeram views block only M1 to M4. The write bus from the ingress (256 data
and 32 strobe bits) and the read bus to the egress (288 bits) therefore run
east and west on M6 over the bank row, and drop to the macro pins in the
channels. Together they take 576 of about 1,300 M6 tracks over the 84 um row
(0.064 um pitch), which leaves room for the M6 power straps.

8 Power grid
============

Signals use M1 to M7, and M8 and M9 carry only power. The grid has these
layers:

* M1 followpins on every row,
* straps on M5, M6 and M7, with macro grids that reach the M4 power pins of the
  SRAMs,
* a mesh on M8 and M9.

Power enters at micro-bump sites. Each rail has a site every 40 um in both
directions, and the two rails are offset by half a pitch. At one site per
1,600 um2 the core has about 34 sites per rail. Each site is modeled as feed
points on the M9 straps under its 16 um pad. The M9 straps are pitched so that every
pad covers at least two straps of its own rail.

The drop is analyzed at the power of the sustained workload, with the power of
each macro placed on its own instance. The table gives the macro power.

==================== ===== ====== =======
Macro                Count Each   Total
==================== ===== ====== =======
``fakeram_256x128``  8     4 mW   32 mW
Other macros         11    2 mW   22 mW
Total                19           54 mW
==================== ===== ====== =======

The bank row draws 40 mW of macro power over 293.7 x 86 um (0.025 mm2), which
is 1.6 W/mm2, and about 2 W/mm2 with its queues and hold buffers. Its M8 and M9
straps are widened first (DR-12). Static drop must stay within 2% per rail,
which is 14 mV of the 0.7 V typical supply. Because the block is flat, the
whole 2% is its own.

9 Timing
========

9.1 Corners and derates
-----------------------

Setup is signed off at SS (0.63 V, 100 C), and hold at SS and at FF (0.77 V),
with parasitics extracted from the layout. Cells and nets carry 5% OCV derates,
early and late. The SRAM instances carry 10%, because their fakeram views are
typical only, and figures that rest on those views are estimates.

9.2 RTL acceptance
------------------

The RTL is frozen for the 1.2 GHz ECO, so it is accepted against the final
clock (DR-06). It is accepted when placed timing at SS, with scan flops, clock
gates, OCV and the 26.1 ps uncertainty, has a worst slack of at least -33 ps at
0.8333 ns, which is 4% of the period. Such a path has +3.3 ps at the base
period of 0.8696 ns, and the base closes without the ECO. The base is closed
with SLVT under 25% of cells and the idle ratio under 12%. That leaves the Vt
swaps of the ECO 10 points of SLVT and 2 points of idle power.

9.3 Port budgets
----------------

Every port of the AXI4, TLB and page-request interfaces is registered at the
boundary, in a register slice with a skid buffer. A budget then covers only the
wire and the boundary register. Budgets are input and output delays, counted
from the mean clock arrival at the registers, and every minimum delay is 0.
Every port is driven by ``BUFx4f_ASAP7_75t_R`` and loaded with 5 fF in every
mode. The table gives each budget and the time left inside the block.

============== ========== ===================== =========== =========== ================
Interface      Ports      Budget                At 1.15 GHz At 1.2 GHz  Left at 1.2 GHz
============== ========== ===================== =========== =========== ================
AXI4 slave     ``s_axi_`` 40% of ``core_clk``   347.8 ps    333.3 ps    500.0 ps
AXI4 master    ``m_axi_`` 50% of ``core_clk``   434.8 ps    416.7 ps    416.7 ps
TLB            ``tlb_``   45% of ``core_clk``   391.3 ps    375.0 ps    458.3 ps
Page requests  ``page_``  45% of ``core_clk``   391.3 ps    375.0 ps    458.3 ps
Register port  ``csr_``   2.5 ns of ``reg_clk`` 2.5 ns      2.5 ns      2.5 ns
============== ========== ===================== =========== =========== ================

Every other port keeps 40% of its clock. That is 4.0 ns for every port in
shift, and 40% of ``core_clk`` for the scan ports in ``func``. The reset inputs
are asynchronous, and their paths into the first synchronizer stage are bounded
to one period of its clock, with no hold check.

9.4 Crossings and exceptions
----------------------------

Paths between ``core_clk`` and ``reg_clk`` are bounded by a maximum delay of
one ``core_clk`` period, with clock latency ignored, and have no hold check.
The four-phase handshake keeps their data stable for at least two cycles of the
capturing clock. ``scan_en`` is set to 0 by case analysis in ``func`` and to 1
in ``shift``. Every exception carries its reason in the constraints.

10 Targets
==========

The table lists every target of the final revision and how it is measured. The
base stepping meets the same targets at 1.15 GHz, with the tighter aims given.
The testbench prints its figures on ``FIGURE`` lines, and the sign-off limits
name them with the prefix ``bench_``.

================ =============================== ============ ============================================
Target           Limit                           Base aim     Measured by
================ =============================== ============ ============================================
Base clock       1.15 GHz, setup and hold met                 Sign-off timing of the base database at
                                                              SS and FF
Final clock      1.2 GHz, setup and hold met                  Sign-off timing of the ECO database
SLVT share       At most 35% of cells            Under 25%    Project script, SLVT cells over all standard
                                                              cells, physical-only cells left out
Idle power       At most 14% of full load        Under 12%    Project script, standard-cell power at TT
                                                              from the idle window over that from
                                                              ``+test=workload``
Throughput       One beat parked and one                      ``park_beats_pct`` and
                 released per cycle                           ``release_beats_pct`` at least 100, from
                                                              ``+test=workload``
Repick           Next cycle                                   ``repick_gap_cycles`` at most 1, from
                                                              ``+test=latency``
Resume latency   At most 12 cycles               6 planned    ``resume_latency_cycles``, from
                                                              ``+test=latency``
Static IR drop   At most 2% per rail                          Sign-off drop analysis
ECO changes      At most 5% of instances                      Project script, instances added or changed
                                                              in cell or place, over the instances of
                                                              the base database
Placed cells     About 99,500 (section 2.3)                   Placed cells of the layout
RTL acceptance   Worst slack -33 ps at 0.8333 ns              Placed timing at SS before RTL freeze
================ =============================== ============ ============================================

The idle window has both clocks running, no transfer on any port and no parked
write. Both activities come from simulation of the final netlist, and the power
is computed with extracted parasitics.

11 ECO plan for the second stepping
===================================

After netlist freeze the core target rises to 1.2 GHz for the second stepping.
The base is signed off at 1.15 GHz first. The table gives what the ECO may
change.

=========== ==================================================================
Class       Items
=========== ==================================================================
Frozen      RTL, netlist function, macros, pins, power grid, clock tree with
            its clock gates
Allowed     Cell sizing, Vt swaps, buffer insertion, legal moves of standard
            cells
Not allowed New flops
=========== ==================================================================

Each round is a script applied to a copy of the routed base database. It is
followed by incremental routing and extraction, an equivalence check of the
round's netlist against the RTL, and a full sign-off run with every other
target held. The RTL and scripts of the frozen design stay unchanged, so that
the base database can always be rebuilt. An RTL or test change that the ECO
needs is kept as a patch that the build applies to a copy. The ECO has its own
sign-off configuration, with the same limits, a table of frozen items and the
1.2 GHz targets.

The rounds together touch at most 5% of instances, about 6,800 of the 136,861
instances of the routed base, macros included. Vt
swaps raise leakage against the idle limit, which is why the base keeps the
margins of section 9.2.

12 Verification
===============

The release ordering and replay rules are model-checked in Murphi before the
RTL of the tracker is written. The message model checks ownership of slots and
groups, data, order and deadlock at the smallest size at which requests
collide. The release-pipeline model follows the pick, head advance, tag and
link reads and write queues cycle by cycle, with only the stalls and bypasses
that this specification states. What each model leaves out is given in the
models document. A SystemVerilog reference model follows this specification and
the interface specification, and the self-checking testbench compares the
design against it. Each bench model draws its random values from a generator
of its own, seeded from the run's seed, so the RTL and every netlist get the
same stimulus from one seed. With ``+port_trace`` the testbench prints every
port at each falling edge of ``core_clk`` on a line that starts with
``PORTS``, so that runs can be compared cycle by cycle.

13 Hand-off views
=================

Each stepping is handed off as one routed database with its GDS, LEF, Liberty
for each corner, netlist, SPEF for each corner and SDC for each mode, together
with the ECO scripts and run records. The base database closes at 1.15 GHz, and
the second stepping at 1.2 GHz after the ECO. The two share outline, pins,
macros, power grid and clock tree. The integration notes list the views.
