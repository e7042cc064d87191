=========================================================
Windward-FSQ fault-stall write queue: design review
=========================================================

1 Review
========

The plan of the fault-stall write queue, as the specification gives it, was
reviewed before design work began. The review worked concrete cases through the
plan: areas and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the hazards of the
design itself. Only faults that could be shown by a failing case are listed.
Items DR-01 to DR-13 come from the first review. Items R2-1 and R2-2 come from a
second review of the plan after its first fixes. Every fix is in the
specification or the interface specification.

A fault is high when it gives wrong data, wrong order, a protocol violation or
a missed target, medium when it costs throughput, area or margin or rests on a
partner, and low when it is an error in the documents alone.

2 Results
=========

The review found these faults. The last column names the testbench run or
model that covers each one.

====== ======== ====================================== ====================================== ====================================
Item   Severity Failing case                           Fix, or reason for none                Covered by
====== ======== ====================================== ====================================== ====================================
DR-01  High     A stall-disabled fault waits for its   Every abort keeps its place in its     ``+test=abort_order`` (three cases),
                AWID's NoC count to reach zero while a stream and passes the one in-order AW  message model
                younger pass write of that AWID is     issue point. Its SLVERR follows the
                issued, so B order breaks, or the      NoC responses of its AWID that were
                SLVERR never leaves while the AWID     outstanding at its turn.
                stays busy.
DR-02  High     An append writes the link of the next  Every tag and link read is compared    Release-pipeline model,
                slot in the cycle of the head advance  with its bank's write queue and takes  ``+test=hazards``
                that reads it. The read returns the    a matching queued entry first.
                old link, a foreign slot is released
                and the new write is never released.
DR-03  High     The DMA cluster holds back the W beats A slot is complete only when its tag   ``+test=hazards``, for success and
                of a parked write and its group is     and last beat have left the write      invalid
                answered invalid. The SLVERR leaves    queues, and only a complete slot is
                before WLAST and the late beats land   picked, aborted or freed.
                in a reused slot.
DR-04  High     After a core reset from idle, a        Every gate of a domain is forced open  ``+test=reset_core`` from idle,
                context behind a closed clock gate     while the domain's synchronized reset  ``+test=reset_both`` from a random
                still claims its stream, and its head  is asserted, and the minimum reset     state
                slot is handed out again.              length counts the cycle it takes.
DR-05  High     A pass write waits for AWREADY while a Each context records the pass-queue    ``+test=hazards`` with AWREADY held
                younger write of its stream faults, is position at its allocation, and its    low, message model
                answered within 6 cycles and wins the  first release waits until the issue
                egress.                                point has passed it.
DR-06  High     An acceptance gate of 5% of 0.8333 ns  The RTL is accepted at a worst slack   Placed timing at SS in the run
                accepts a placed path of 0.875 ns,     of -33 ps at 0.8333 ns (4%), which     records, -22.8 ps at placement
                which misses the base period, and      meets the base period.
                leaves at least 41.7 ps to a frozen
                netlist.
DR-07  High     The middle band is about 44 um high.   The buses run on M6 over the bank row, Density map and layout picture of
                Tracker, write queues and hold buffers tag and link macros stand in facing    the placement in the run records,
                need 7,700 to 11,000 um2 of its 12,200 pairs, the tracker also takes the      floorplan check in CI
                um2 before growth, and the buses take  north corners, and no region exceeds
                about 40% of its M4 and M6 tracks.     70% local density.
DR-08  Medium   Four streams park in turn, so every    A bank pointer per context sends       ``+test=workload``
                slot of one stream lands in bank 0.    successive writes to successive banks, (``park_beats_pct``,
                Its release reads bank 0 every cycle,  skipping a bank whose beats counted at ``release_beats_pct``),
                the queue fills and parking falls to   the decision leave no room in its      ``+test=park_release``
                about 25%.                             queue (specification, section 3.3).
DR-09  Medium   One stream writes alternately to       The 16 most recently opened groups are ``+test=groups``, page requests
                unmapped pages P and Q. Every write    kept with their pages in flops and     counted against the reference model
                opens a group, and after 256 writes    matched by context and page.
                every group is in use.
DR-10  Medium   Streams S and T both use AWID 0. The   None in hardware. Enforcing the rule   Reference model assertion in every
                write of S parks, the write of T       needs an owner and a count for each of run, seen to fire with
                passes, and the B response of T        256 AWIDs, about 4,600 flops or 6% of  ``+break_awid_rule``
                returns first.                         the block, for a DMA cluster that
                                                       assigns AWIDs per stream. The
                                                       interface specification states the
                                                       rule.
DR-11  Medium   About 8,000 hold buffers on the 1,730  ``N_CONTEXTS`` is set from the placed  Placed cells in the run records,
                SRAM inputs, scan hold buffers and the count of a trial run through clock     101,860 at placement; the run
                clock tree take a netlist of 77,000    tree and hold repair.                  through the clock tree is still to
                cells near 95,000 placed cells.                                               come
DR-12  Medium   The bank row draws about 2 W/mm2, and  Each rail has a site every 40 um in    Sign-off drop analysis at the first
                one bump site per rail for every 3,200 both directions, the M8 and M9 straps  full run
                um2 gives an estimated static drop of  over the bank row are widened, and
                about 2.1%.                            each macro's power is placed on its
                                                       own instance.
DR-13  Low      The AWUSER of the master was planned   ``m_axi_awuser`` is 28 bits.           Interface port table, AWUSER checked
                at 16 bits but carries stream and                                             by the scoreboard in every run
                PASID, 28 bits.
R2-1   High     Group 5 is answered success while its  A number returns to the free pool only Reference model check that no number
                members still wait behind older writes when the member that joined its group  is given out while a write waits on
                of their streams. Number 5 is given to last is picked. The members are writes it, which fails ``+test=workload``
                a new fault and answered invalid, and  of one stream, picked in stream order  and ``+test=random`` if the number
                the old members are aborted.           and only after the answer, so the      is freed early; message model. The
                                                       others have left by then.              directed case in ``+test=hazards``
                                                                                              does not reach the fault alone,
                                                                                              because the free pool hands out its
                                                                                              two prefetched numbers first.
R2-2   High     An abort through the pass queue        A pass abort stays at the head of the  ``+test=abort_order`` with the W
                returns SLVERR before the W beats of   pass queue until its last W beat has   beats 50 cycles behind AW, the AXI
                its write have arrived, against the    been drained, and only then reaches    checker's check of B after the last
                AXI4 rule that B follows the last W    the issue point and the abort table. A W beat in every run, message model
                beat.                                  parked abort is complete only after
                                                       its beats are drained.
====== ======== ====================================== ====================================== ====================================

Review cases were worked by hand, and nothing was simulated in the review.
The covered-by column names where each case is checked, and a case stays open
until its check passes. Every testbench run of the column passes, in the
sign-off checks of the current layout (``r5-base-fn``) among others. The
run through the clock tree for DR-11 (``repair-5``, 134,529 cells after
routing) and the drop analysis for DR-12 (1.44% on ``VDD`` and 1.35% on ``VSS`` in
``r5-base``) have been made.
