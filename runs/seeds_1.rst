=========================================================
Random test seeds and the gate-level run of seed 2
=========================================================

1 Stall enable writes that overlapped
=====================================

The random test writes stall enables from two threads, the test itself at
the start of each phase and its background register traffic. In seeds 13
and 32 two writes of one STALL_EN register overlapped. The first to finish
ended the pause of the TLB responses while the second was still on its way,
and the second had been built from the enables before the first landed, so
it also cleared the bit that the first had set. Seed 13 at the start of its
second phase, with the testbench's transfers and the core's register value:

.. code-block:: text

   3013.800 ns  STALL_EN3 write 02222222 presented (the test, stream 121 on)
   3017.595 ns  STALL_EN3 write 00222222 queued (background, built before)
   3058.800 ns  first write done, TLB pause ended; second write presented
   3071.970 ns  core takes 00222222 (stream 121 off)
   3079.365 ns  lookup of write 504 (stream 121, fault) taken
   3080.670 ns  write 504 decided with the stall enable off: pass abort
   3085.455 ns  ERROR B response for write 504 ... while its page group is unanswered
   3088.800 ns  second write acknowledged

The reference model decides a write when its lookup is taken, with the
enables acknowledged so far, and the queue decides it with the value that the
core holds at the decision (interface specification, section 3.2). The RTL
was right. Seed 32 failed the same way on STALL_EN7 and stream 224, with the
roles of the two outcomes swapped. Register writes now take turns, each keeps
the pause for its whole transfer and builds its value after the write before
it has landed.

2 Group number given out again
==============================

Seed 72 failed with one error:

.. code-block:: text

   ERROR 6536.745 ns: group number 0 given to page a00000001 while page 980000004 still waits on it

Group 0 (generation 1) held write 1434 alone. It was answered with success
in cycle 7495, and its number went to a new group whose page request left in
cycle 7514, while the AW of write 1434 reached the egress in cycle 7517. The
queue frees a number when the last write that joined its group leaves the
stall buffer (microarchitecture, section 7.1), and a picked write waits in
the egress behind other streams' writes before its AW. The interface
specification counts a write handed to the egress as released, so the RTL was
right, and the specification now says so in section 3.3 and in the table of
section 4.2. The model holds a number while its group is unanswered, or while
a write of the group cannot have been released because an older write of its
stream still waits on a page group answer. With the testbench of 7aa810c and
this model change alone, seeds 13 and 32 still fail, and seed 72 passes with
this note in its trace:

.. code-block:: text

   6536.745 ns cycle 7514: group number 0 given out again while write 1434 (stream 152, id 61,
     addr 980000004b00, len 0) is released and has no egress AW yet

3 Final netlist, seed 2
=======================

The port trace (``+port_trace=FILE`` at the time, now ``+port_trace``) of the final netlist and of the RTL in
``random,reset_ack_random`` with seed 2 first differ at cycle 87 (75.69 ns)
after the start, in inputs that the testbench drives. The same random values
went to other models:

.. code-block:: text

   cycle 87   RTL s_axi_bready 1 m_axi_wready 0    netlist s_axi_bready 0 m_axi_wready 1
   cycle 89   RTL m_axi_awready 0 m_axi_wready 1   netlist m_axi_awready 1 m_axi_wready 0
   cycle 819  RTL tlb_req_ready 0                  netlist tlb_req_ready 1
   cycle 820  RTL tlb_req_page 0e0000002           netlist tlb_req_page 0a0000005

No output of the netlist differs before cycle 820, whose TLB request follows
the different ``tlb_req_ready`` of cycle 819. The DMA, TLB, software and NoC
models all drew from the simulator's one generator at the same rising edge,
and the order in which the simulator runs them differs between the RTL and a
netlist, so each build got its own stimulus from one seed. The synthesized
netlist took a third course and passed. On its own course the final netlist
met the overlap of section 1: STALL_EN2 was written 44000044 (stream 94 on)
from 2494.29 ns to 2519.52 ns while the pause had already ended, the lookup of
write 506 (stream 94, fault) was taken at 2514.735 ns and parked by the queue,
and the model, which expected an abort, failed the page request at
2520.825 ns. Each model now draws from a generator of its own, seeded from
the run's seed.

4 Runs before and after
=======================

The table gives the runs in Verilator on the RTL of b44f0d4. ``seeds-1`` is
the testbench of 7aa810c and ``seeds-2`` the changed one.

=========================================== ====================== ======================
Run                                         ``seeds-1``            ``seeds-2``
=========================================== ====================== ======================
``make sim``, twelve runs                   12 pass                12 pass
``make sim-random-seeds``, seeds 3 to 80    75 pass, 13, 32 and    78 pass
                                            72 fail
Random test, seeds 81 to 300                not run                220 pass
Final netlist, seed 2, ones and three       BENCH FAIL at          pass, ports equal to
random starts                               2520.825 ns            the RTL's
Final netlist, twelve runs from all ones    11 pass                12 pass
=========================================== ====================== ======================

The changed testbench still fails on wrong outcomes. Two mutants of the RTL,
each run on the random test with seeds 1 to 6, failed every run, while the
unchanged RTL of the same build passed seeds 1 and 2:

* The stall enable register of the decision kept the previous write's stream
  for one cycle: ``page request page 150000004 stream 21 pasid 15050,
  expected page 0d0000001 stream 13 pasid 0d038`` (seed 1), and errors of
  the same kind in the other seeds.
* A group number was freed when any write of its group left:
  ``group number 3 given to page 2d0000001 while page 010000000 still waits
  on it`` (seed 1), and the same error in the other five seeds.

5 Final netlist with the changed testbench
==========================================

The final netlist of ``repair-3`` was built in Verilator with the changed
testbench, as sign-off's gate-level check builds it. Its port trace of
``random,reset_ack_random`` with seed 2, from all flops at one, equals the
RTL's in inputs and in every output that its valid qualifies, in all 57,412
cycles, and so does that of ``reset_core,reset_ack`` in all 12,676 cycles. The
RTL gives the same trace from flops at zero and at one. The twelve runs pass
from all ones with the same counts of writes, page requests and responses as
the RTL with the same plusargs, and seed 2 passes from three random starts.
``scan_out`` differs in every cycle, since only the netlist has its chains
stitched.

6 Other checks and what was not run
===================================

Sign-off's bench check passed on the changed testbench (``signoff run
signoff/fault_stall_queue.toml --only bench``, 16 of 16 items, 520 s), with
``bench_park_beats_pct`` and ``bench_release_beats_pct`` at 100,
``bench_resume_latency_cycles`` 7 and ``bench_repick_gap_cycles`` 1, as
before. Its coverage check gave 100% of lines and branches (``--only
coverage``, 486 s), and the twelve runs also pass in the four-state simulator
(``make sim-team``). Sign-off's gate-level and mutant checks have not been
run on the changed testbench, so its mutant figures are those of the old one.

On the RTL before the repairs (30e976d) the changed testbench passes seeds
17, 23, 48 and 51, which failed with the old one, and fails 4 of the seeds 3
to 80 (38, 62, 75 and 79). In seeds 38, 62 and 79 a page response is taken in
the cycle of a faulting write's TLB response, and the old RTL lets the write
join the answered group, the join-window fault that b44f0d4 repaired. Seed 75
fails on a missing page request of stream 199 that was not traced further.
Seed 38:

.. code-block:: text

   1616.025 ns cycle 1858: page response group 73 index 103 code 0
   1616.025 ns cycle 1858: lookup of write 364 (stream 14, id 39, addr 0e0000000258, len 0) taken, fault 1: GROUP, group 77
   ERROR 1628.205 ns: egress AW (id 39 addr 0e0000000258 ...) while write 364 (stream 14, id 39, addr 0e0000000258, len 0)
     still waits for its page group
