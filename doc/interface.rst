=====================================================
Windward-FSQ fault-stall write queue: interface
=====================================================

1 Overview
==========

The fault-stall write queue (``fault_stall_queue``) sits between the DMA
cluster and the NoC on one write port of the host interface. Every write that
arrives on the AXI4 slave is classified by a TLB lookup. Writes to mapped pages
of streams with no parked writes leave on the AXI4 master at once. A write that
faults on a stream whose stall is enabled is parked, a page request is sent to
software, and the page group response later releases the parked writes of the
group in stream order, or aborts them with SLVERR.

This document gives everything that is seen at the ports and registers, with
the outcome wherever two requests can meet on one address or resource. It is
the reference for the testbench and its reference model.

2 Ports
=======

2.1 Clocks and resets
---------------------

The design has two clocks, which are asynchronous to each other. The table
lists the clock and reset ports.

=============== ===== ========================================================
Port            Dir   Description
=============== ===== ========================================================
``core_clk``    in    Core clock, 1.15 GHz base, 1.2 GHz second stepping
``core_rst_n``  in    Core reset, asynchronous, active low
``reg_clk``     in    Register-port clock, 200 MHz
``reg_rst_n``   in    Register-port reset, asynchronous, active low
=============== ===== ========================================================

Every port below except the register port and scan is synchronous to
``core_clk``. The register port is synchronous to ``reg_clk``.

2.2 AXI4 slave (ingress, from the DMA cluster)
----------------------------------------------

The AXI4 slave has a write channel only. Signals follow AXI4 with the widths
below. ``s_axi_awlock`` and the region and write-response user signals are not
provided.

==================== ===== ===== ==================================================
Port                 Dir   Bits  Description
==================== ===== ===== ==================================================
``s_axi_awvalid``    in    1     Write address valid
``s_axi_awready``    out   1     Write address ready
``s_axi_awid``       in    8     Write ID
``s_axi_awaddr``     in    48    Write address (virtual)
``s_axi_awlen``      in    8     Burst length minus one
``s_axi_awsize``     in    3     Bytes per beat, log2
``s_axi_awburst``    in    2     Burst type
``s_axi_awcache``    in    4     Memory attributes
``s_axi_awprot``     in    3     Protection
``s_axi_awqos``      in    4     Quality of service
``s_axi_awuser``     in    16    User bits, passed to the TLB request
``s_axi_wvalid``     in    1     Write data valid
``s_axi_wready``     out   1     Write data ready
``s_axi_wdata``      in    256   Write data
``s_axi_wstrb``      in    32    Byte strobes
``s_axi_wlast``      in    1     Last beat of the burst
``s_axi_bvalid``     out   1     Write response valid
``s_axi_bready``     in    1     Write response ready
``s_axi_bid``        out   8     Response ID
``s_axi_bresp``      out   2     Response: OKAY (0), EXOKAY (1), SLVERR (2), DECERR (3)
==================== ===== ===== ==================================================

2.3 AXI4 master (egress, to the NoC)
------------------------------------

The AXI4 master carries the same write channel. ``m_axi_awuser`` carries the
stream and PASID of the write, as ``{pasid[19:0], stream[7:0]}``.

==================== ===== ===== ==================================================
Port                 Dir   Bits  Description
==================== ===== ===== ==================================================
``m_axi_awvalid``    out   1     Write address valid
``m_axi_awready``    in    1     Write address ready
``m_axi_awid``       out   8     Equal to the ingress ``s_axi_awid`` of the write
``m_axi_awaddr``     out   48    Equal to the ingress address (untranslated)
``m_axi_awlen``      out   8     Equal to the ingress value
``m_axi_awsize``     out   3     Equal to the ingress value
``m_axi_awburst``    out   2     Equal to the ingress value
``m_axi_awcache``    out   4     Equal to the ingress value
``m_axi_awprot``     out   3     Equal to the ingress value
``m_axi_awqos``      out   4     Equal to the ingress value
``m_axi_awuser``     out   28    ``{pasid, stream}`` from the TLB response
``m_axi_wvalid``     out   1     Write data valid
``m_axi_wready``     in    1     Write data ready
``m_axi_wdata``      out   256   Write data, as received
``m_axi_wstrb``      out   32    Byte strobes, as received
``m_axi_wlast``      out   1     Last beat
``m_axi_bvalid``     in    1     Write response valid
``m_axi_bready``     out   1     Write response ready
``m_axi_bid``        in    8     Response ID
``m_axi_bresp``      in    2     Response, passed to ``s_axi_bresp``
==================== ===== ===== ==================================================

2.4 TLB link
------------

One TLB request is sent for every write accepted on the slave AW channel, in
acceptance order. The TLB answers every request, in request order, with a
response that classifies the write. The TLB does not translate: the egress
forwards the original address.

===================== ===== ===== =================================================
Port                  Dir   Bits  Description
===================== ===== ===== =================================================
``tlb_req_valid``     out   1     Request valid
``tlb_req_ready``     in    1     Request ready
``tlb_req_page``      out   36    ``s_axi_awaddr[47:12]`` of the write
``tlb_req_user``      out   16    ``s_axi_awuser`` of the write
``tlb_rsp_valid``     in    1     Response valid
``tlb_rsp_ready``     out   1     Response ready
``tlb_rsp_stream``    in    8     Stream ID of the write
``tlb_rsp_pasid``     in    20    PASID of the write
``tlb_rsp_fault``     in    1     The page is not mapped
===================== ===== ===== =================================================

A response that arrives with no request outstanding is a protocol error of the
TLB, and its outcome is undefined.

2.5 Page-request link
---------------------

Page requests follow the PCIe page request interface (PRI) format. Each page
group holds one page, so every request is the last of its group.

======================= ===== ===== ===============================================
Port                    Dir   Bits  Description
======================= ===== ===== ===============================================
``page_req_valid``      out   1     Request valid
``page_req_ready``      in    1     Request ready
``page_req_page``       out   36    Page number, address bits 47 to 12
``page_req_group``      out   9     Page request group index
``page_req_last``       out   1     Last request of the group, always 1
``page_req_read``       out   1     Read access requested, always 0
``page_req_write``      out   1     Write access requested, always 1
``page_req_pasid``      out   20    PASID
``page_req_stream``     out   8     Stream ID
``page_rsp_valid``      in    1     Response valid
``page_rsp_ready``      out   1     Response ready
``page_rsp_group``      in    9     Page request group index being answered
``page_rsp_code``       in    4     Response code, see section 4.4
``page_rsp_stream``     in    8     Stream ID of the group
``page_rsp_pasid``      in    20    PASID of the group
======================= ===== ===== ===============================================

2.6 Register port
-----------------

The register port is a four-phase request and acknowledge interface on
``reg_clk``. Section 5 gives the protocol and the registers.

================= ===== ===== =====================================================
Port              Dir   Bits  Description
================= ===== ===== =====================================================
``csr_req``       in    1     Request, held until ``csr_ack`` is seen high
``csr_ack``       out   1     Acknowledge
``csr_write``     in    1     1 for a write, 0 for a read
``csr_addr``      in    10    Word address
``csr_wdata``     in    32    Write data
``csr_rdata``     out   32    Read data, valid while ``csr_ack`` is high
================= ===== ===== =====================================================

2.7 Scan
--------

The scan ports serve manufacturing test only. In functional operation
``scan_en`` must be held low. ``scan_in`` has no function outside shift, and
``scan_out`` is driven low until the chains are stitched in the layout.

================= ===== ===== =====================================================
Port              Dir   Bits  Description
================= ===== ===== =====================================================
``scan_en``       in    1     Scan shift enable, also opens every clock gate
``scan_in``       in    16    Chain inputs
``scan_out``      out   16    Chain outputs
================= ===== ===== =====================================================

3 Write classification
======================

3.1 Supported writes
--------------------

A write is supported when all of the following hold, with A the address, L the
burst length field and S the size field:

* ``s_axi_awburst`` is INCR (1).
* L is 0 or 1.
* S is at most 5 (32 bytes per beat).
* The burst lies in one 64-byte line: ``(A[5:0] & ~(2**S - 1)) + (L + 1) * 2**S <= 64``.

Any other write is unsupported. An unsupported write is still looked up in the
TLB, so that its stream is known, and is then aborted (section 3.2).

3.2 Decision
------------

Writes are decided one at a time, in AW acceptance order. A write is decided
in the cycle after its TLB response is taken at the earliest, and later while
an older write is held. While a write waits to be decided, the TLB responses of
at most the two writes behind it can already have been taken. The stream is
live when it has a context, that is, when it
has parked writes that have not yet been issued on the egress AW channel. The
table gives the decision. The first row that matches applies.

==== ====================================== ============ ==========================================
Row  Condition                              Stall enable Outcome
==== ====================================== ============ ==========================================
1    Live stream, other PASID               any          Held: AW waits until the context frees
2    Unsupported burst, live stream         any          Parked as an abort
3    Unsupported burst, stream not live     any          Aborted through the pass queue
4    Fault, stall disabled, live stream     0            Parked as an abort
5    Fault, stall disabled, not live        0            Aborted through the pass queue
6    Fault, stall enabled                   1            Parked, joining or opening a page group
7    No fault, live stream                  any          Parked as a follower
8    No fault, stream not live              any          Passed
==== ====================================== ============ ==========================================

A write is also held, and waits undecided, when it must park and no slot is free (512 in use), when it needs a new
context and none is free, or when it must open a page group and none is free
(256 in use) or the page request queue is full. Holding the decision holds the
AW channel behind it, so later writes of every stream wait too. Up to six AWs
are still accepted behind a held write, and their TLB requests are sent, but
their decisions wait.

The stall enable is read at the decision. Changing it affects later decisions
only, and never a write that is already parked or passed.

A passed write is forwarded on the egress with its own AWID, address and burst
fields, and ``m_axi_awuser = {pasid, stream}``. Its W beats are forwarded as
received, and its B response returns the NoC's ``bresp``.

An aborted write, by either route, never appears on the egress. Its W beats are
accepted and discarded, and its B response is SLVERR with its own AWID. The
SLVERR is never given before the write's last W beat has been accepted.

A parked write is stored with its W beats until its page group is answered.
Success releases it to the egress, after which it behaves as a passed write.
Invalid or failure aborts it with SLVERR.

3.3 Page groups
---------------

A faulting write (row 6) joins an open group when one of the 16 most recently
opened groups belongs to the same stream context and the same page
(``A[47:12]``) and has not yet been answered. Otherwise it opens a new group,
and one page request is sent for that group, carrying the write's page, stream
and PASID. Page requests leave in the order their groups were opened.

The page request group index is ``{generation, number}``. The number (0 to
255) names one of the 256 groups. The generation bit toggles each time the
number is given out again, so that a late response to an earlier use of the
number is recognized, and is 1 at its first use after reset.

A group number is free again only when its group has been answered and every
write that belongs to it has been released or aborted. A number is never given
to a new group while an earlier write still waits on its answer. A write counts
as released once the queue has handed it to the egress, and it can then wait
there for some cycles before its AW is presented, so the page request of the
new group can leave before the AW of the last write of the old one.

4 Ordering and outcomes
=======================

4.1 Order rules
---------------

The queue keeps the following orders. They are what the testbench checks.

==== =========================================================================================
Rule Order kept
==== =========================================================================================
O1   Writes of one stream appear on the egress AW channel in their ingress AW order. Aborted
     writes do not appear.
O2   Egress W beats follow the egress AW order, with each write's beats in their ingress order.
O3   B responses of one AWID appear on the slave B channel in ingress AW order, passed,
     released and aborted writes alike.
O4   Every accepted write gets exactly one B response.
O5   Page requests leave in the order their groups were opened.
==== =========================================================================================

The order between writes of different streams on the egress is free, as is the
order of B responses of different AWIDs.

Rule O3 rests on a rule of the DMA cluster: all outstanding writes with one
AWID belong to one stream. The queue does not check it. If the DMA breaks it, B
responses of that AWID can return out of order; the testbench asserts the rule.

4.2 Requests that meet
----------------------

The table gives the outcome wherever two requests can meet on one resource.

=================================================== =================================================
Case                                                Outcome
=================================================== =================================================
Two writes of one stream                            Egress AW order is ingress order (O1)
Two writes of one AWID                              B order is ingress order (O3)
Two writes of one stream on one page, both fault    The second joins the first's group if it is still
                                                    open and among the last 16 opened, else it opens
                                                    a new group and page request
Two streams fault on one page                       Separate groups and page requests
A write faults on a page whose group was answered   A new group and page request
One slot                                            A slot holds one write from park to issue or abort
Group response racing a park into that group        A write decided before the response is taken,
                                                    or in the cycle in which it is taken, joins and
                                                    follows the answer; a group that has been
                                                    answered is no longer open, so a write decided
                                                    later opens a new group. Where the response is
                                                    taken after the write's TLB response but before
                                                    its decision, which of the two happens is free
Group number given out again while a released       Allowed; the released write leaves on the egress
write of its old group has no egress AW yet         with its own fields, as a passed write
Response for a group that is not outstanding        Discarded, accepted with ``page_rsp_ready``, and
(free number, already answered, other generation,   counted in ``DROPPED``; nothing else changes
other stream or PASID)
Stall enable cleared while the stream has parked    Parked writes stay parked and follow their
writes                                              answers; a later fault on the live stream is
                                                    parked as an abort (row 4)
Stall enable set while the stream has aborts        Later faults park (row 6)
pending
Register write racing a fault counter increment     The register write wins; the increment of that
on the same stream, or a write of ``DROPPED``       cycle is lost
racing a discarded response, in the same cycle
Register read racing a fault counter increment      The read returns the value before or after the
                                                    increment; which one is free
Fault on the stream being written or read           As the two rows above
A write of a live stream with another PASID         Held until the context frees (row 1)
A write of a new stream when every context is used  Held until a context frees
=================================================== =================================================

4.3 Throughput and latency
--------------------------

The queue parks one W beat and releases one W beat in every core clock cycle,
sustained, when the DMA cluster, the TLB, the page-request link and the NoC do
not back-pressure it and page groups are opened no more than once in three
cycles on average. A group open takes three cycles of the single-port
page-group table (the open, the read for its page request and the read for its
response), which bounds the rate of opens. The queue's own workload, with four
faulting writes to each page, stays inside that bound. When every two-beat write
opens a group, the queue parks and releases one write every three cycles, about two
thirds of the full rate. A page group response reaches the egress AW
channel with the first write of its group within 12 core clock cycles of its handshake,
without contention. A stream whose write is released in one cycle can have its
next write released in the next cycle.

With one-beat writes of streams in turn, every write faulting, the queue
parks and releases one beat in every cycle with 8 and 16 streams and up to
eight writes to a page, and falls short with 64 writes to a page. The rate is
measured over 3,000 cycles after 2,000 cycles of warm-up, while the TLB
answers in the next cycle, the NoC answers two cycles after the last W beat,
each page request is answered 40 cycles after its handshake, and the DMA
cluster sends W beats up to six writes ahead of their addresses. The table
gives the share of cycles in which a beat is parked and released. The
figures are the same at 40 and 144 contexts and for every draw of stream
numbers.

======= ============== ======== ========
Streams Writes a page  Parked   Released
======= ============== ======== ========
8       3              100%     100%
8       4              100%     100%
8       8              100%     100%
8       64             99.7%    99.8%
16      4              100%     100%
16      64             100%     99.7%
======= ============== ======== ========

4.4 Page group response codes
-----------------------------

The response code follows PRI. Any code other than these three is treated as
failure. A code affects only the writes of its group. A failure does not stop
later page requests, as it would for a PCIe function, because the queue has no
page-request enable.

====== ================ ===============================================
Code   Name             Outcome for the writes of the group
====== ================ ===============================================
0      Success          Released in stream order
1      Invalid request  Aborted with SLVERR, in stream order
15     Response failure Aborted with SLVERR, in stream order
====== ================ ===============================================

5 Register port
===============

5.1 Protocol
------------

A transfer has four phases. The requester drives ``csr_write``, ``csr_addr``
and ``csr_wdata`` and raises ``csr_req``. The queue performs the access in the
core clock domain and raises ``csr_ack``; for a read, ``csr_rdata`` is valid
from that edge until ``csr_ack`` falls. The requester then lowers ``csr_req``,
and the queue lowers ``csr_ack``. The requester keeps address, data and
direction stable while ``csr_req`` is high, and raises ``csr_req`` again only
after it has seen ``csr_ack`` low. ``csr_rdata`` is 0 outside a read
acknowledge.

5.2 Registers
-------------

Registers are 32 bits wide and addressed by word. Unlisted addresses read 0 and
ignore writes. The reset values are those after ``core_rst_n``; ``reg_rst_n``
does not change any register.

============== ============ ====== ======= ====================================================
Address        Name         Access Reset   Description
============== ============ ====== ======= ====================================================
0x000 to 0x007 STALL_EN0..7 RW     0       Bit i of STALL_ENk enables stalling for stream
                                           32k + i
0x008          STATUS       RO     0       Bits 8:0 contexts in use, 18:9 slots in use,
                                           27:19 page groups in use, 31:28 zero
0x009          DROPPED      RW     0       Bits 15:0 count page responses discarded, and
                                           stop at 0xFFFF; a write loads bits 15:0
0x100 to 0x1FF FAULT_COUNT  RW     0       Entry s counts, in bits 15:0, the writes of stream s
                                           whose TLB response faulted, and stops at 0xFFFF; a
                                           write loads bits 15:0
============== ============ ====== ======= ====================================================

Bits of a register that are not listed read 0. A fault is counted when its
write is decided (section 3.2), whatever the outcome.

6 Resets
========

6.1 Core reset
--------------

``core_rst_n`` returns the whole queue and every register to its reset state.
Writes, parked data, contexts and page groups are lost, so the DMA cluster, the
TLB, the page-request link and the NoC port must be reset with the queue. While
the core logic is in reset, every ready and valid output of the AXI4, TLB and
page-request ports is low, and a register request is not acknowledged. A
register request that is held across the reset is carried out once after the
reset ends, even if it had been carried out and acknowledged before the reset.
A request counts as held across the reset when ``csr_req`` is still high as
``core_rst_n`` rises. A request whose ``csr_req`` fell one ``reg_clk`` cycle
or more before ``core_rst_n`` rose is not carried out again, and one whose
``csr_req`` fell within that last cycle may be.
Every register write is idempotent, so the repeat has no further effect. A
read whose acknowledge is already on its way to ``reg_clk`` when
the reset is asserted can be acknowledged with ``csr_rdata`` 0, so a requester
that needs the value reads again after the reset.

``core_rst_n`` must stay low for at least 16 ``core_clk`` cycles. That covers
the two-stage reset synchronizer, one cycle for every clock gate to open, the
deepest pipeline, and margin. Every AXI4, TLB and page-request port accepts
transfers again no later than the eighth rising edge of ``core_clk`` after
``core_rst_n`` rises.

6.2 Register-port reset
-----------------------

``reg_rst_n`` resets only the register port's own handshake logic. The
registers keep their values. From the fourth rising edge of ``reg_clk`` after
``reg_rst_n`` falls (the third when the first synchronizer stage does not miss
the change) until the reset ends, ``csr_ack`` and ``csr_rdata`` are low and
requests are ignored. A transfer cut by the reset must be started
again by the requester, with ``csr_req`` low first. A write that the core side
had already carried out stays done.

``reg_rst_n`` must stay low for at least 8 ``reg_clk`` cycles, which covers the
two-stage reset synchronizer and the time for the core side to see the request
fall and drop its acknowledge. The port accepts a request from the fourth
rising edge of ``reg_clk`` after ``reg_rst_n`` rises.

6.3 Both resets
---------------

The two resets may be asserted and released in any order and at any time,
including in any cycle of a register transfer. Each must meet its own minimum
length.
