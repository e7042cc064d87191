================================================================
RTL repairs of the register port, page groups and park rate
================================================================

1 Change
========

Four faults needed RTL changes, and all four went into one RTL change, which
froze the RTL again at commit b44f0d4. The base was laid out once from it,
inside the outline of the first freeze, and the second stepping's ECO round
was made again on the new base.

* Register-port reset race: the port decided a launch from ``csr_req``
  sampled one edge earlier and loaded the access fields at the launch edge,
  so a register reset in the cycle after a request rose let it write fields
  that were never presented with ``csr_req`` high. A launch now also needs
  the live ``csr_req``.
* Stale register acknowledge after a core reset: the core side carried out
  again a request that the register side had already ended, and its
  acknowledge ended the next request. Each launch now takes the other of two
  tags, the core side answers on the acknowledge line of that tag, and the
  register side takes only its own tag's acknowledge. The read data is
  loaded once, on that acknowledge.
* Page-group join window: a group closed to joins only once its response
  had been read from the page-group table, which waits while decisions open
  groups, so a write decided meanwhile joined an answered group. A group now
  closes from the handshake of its response.
* Park rate while releasing: the data bank of a parked write was chosen
  before its beats arrived, and parked beats that met release reads of the
  same bank filled its two-entry queue. Each bank now counts the beats given
  to it and not yet written, and the decision skips a bank without room. The
  page-request FIFO holds 16 groups instead of 4, since the last openers of a
  burst of group opens waited for its room and the route FIFO then ran
  empty. The specification (section 3.3) derives both sizes.

Four entries a data bank (trial ``depth-4``) also reached 100% in every
window, but cost 2,443 flops, and the placed design missed 869.6 ps by
49.8 ps, against +31.3 ps with two entries and the bank count.

2 Tests before and after
========================

Each fault has tests in the project's testbench that fail on the RTL of
commit 30e976d and pass on the repaired RTL. Six tests joined six existing
runs, so the bench keeps the twelve runs that sign-off allows. The table
gives the result of each test.

====================== ================================== ===================================== ===========
Test (run)             Before (30e976d)                   After (b44f0d4)                       Fault
====================== ================================== ===================================== ===========
``reset_race``         STALL_EN3 reads deadbeef at every  STALL_EN3 reads 0 at every offset     Reset race
(``reset_reg``)        offset, 0.50 to 4.50 ns
``reset_ack``          ``csr_ack`` one edge after the     pass at every phase                   Stale ack
(``reset_core``)       request, STALL_EN1 reads 0, at 4
                       of 8 clock phases
``reset_ack_random``   ``csr_ack`` with ``csr_req`` low,  pass, seeds 1 and 2                   Stale ack
(``random``)           early acknowledges
``group_window``       B joins the answered group in all  B opens its own group in all four     Join window
(``groups``)           four cases, no page request
``park_release``       two-beat 93.5%, one-beat 73.0%,    100% parked and released in all       Park rate
(``latency``)          every write faulting 95.1% parked  three windows
====================== ================================== ===================================== ===========

The reference model now also fails an acknowledge sooner than the third
``reg_clk`` edge after ``csr_req`` rises, and judges register transfers
across a core reset: a write whose ``csr_req`` fell within the last
``reg_clk`` cycle before ``core_rst_n`` rose may be repeated, any other may
not. The twelve runs pass on the repaired RTL in Verilator and in the
four-state simulator (``make sim`` and ``make sim-team``, run
``tb-repair``).

3 Layout trials
===============

The first layout of the repaired RTL (``repair-1``) met 869.6 ps, but the
input ``s_axi_awuser[13]`` fell from +20.0 ps of hold at the clock tree
stage to -4.6 ps routed, the gap between estimated and extracted wires
that the register port's inputs had shown before. The layout now times the
hold of every functional input of ``core_clk`` against a minimum input
delay 20 ps below the constraints' (``LAYOUT_PORT_HOLD_MARGIN``). With it
(``repair-2``) the base held +9.6 ps, but it missed 833.3 ps by 23.1 ps, the
ECO round ended at -0.67 ps with every cell of the stall buffer's
``group_pending`` path at SLVT, and a flop that the round had sped up sent a
scan path to -3.0 ps of hold at the slow corner. The clock tree stage now
repairs setup to 30 ps instead of 10, and the round keeps the master of a
cell whose output has hold within 15 ps of the floor
(``ECO_HOLD_GUARD``). The table gives the three trials.

=============== =========== =========== ============= =========== ========= ==========
Trial           Placed at   Base hold   Base at       ECO setup   ECO hold  Swaps
                869.6 ps    (FF)        833.3 ps      833.3 ps
=============== =========== =========== ============= =========== ========= ==========
``repair-1``    +27.3 ps    -4.87 ps    -20.67 ps     +2.54 ps    -4.87 ps  753
``repair-2``    +27.3 ps    +9.58 ps    -23.07 ps     -0.67 ps    -3.00 ps  1,116
``repair-3``    +27.3 ps    +10.68 ps   -1.39 ps      +10.39 ps   +10.68 ps 34
=============== =========== =========== ============= =========== ========= ==========

The figures are the flow's, on its own extraction. ``repair-3`` is the
layout of both steppings. Its detailed routing ends with no violation, and
global routing 22 tracks over its adjusted capacity on 22 gcell edges.
No script or patch of the earlier ECO rounds became unneeded: the round is
the same script, with the hold guard added.

4 Sign-off runs
===============

The layouts were held to every sign-off check but the constraint audit
(``clocks``, ``sdc``, ``constrained``, ``exceptions``) and ``record``, with
``signoff run CONFIG --only ...``: ``repair-3-base`` on the base at 8 threads
(54 minutes, 35.8 GB at most) and ``repair-3-eco`` on the second stepping at
2 threads, beside other work, which was slow enough that its last checks ran
again at 5 threads beside it (``repair-3-eco-b``). The project's own checks ran on both
(``repair-3-own``, ``repair-3-eco-own``), the early constraint checks on the
placed base (``repair-3-early``: constrained, sdc and exceptions pass), and
the hand-off views were written and checked (``repair-3-views``).

.. code-block:: text

   repair-3-base
   PASS  lock, design 14/14, size, placement, structure, grid, equiv 6/6,
         crossings 7/7, rtl 6/6, bench 16/16, coverage 3/3, lvs 7/7,
         electrical 13/13, parasitics, slack 36/36, corners 11/11,
         routing 6/6, macros 19/19, power 4/4, drc 3/3, mutants 2/2, ir 2/2,
         goals 5/5
   FAIL  gatesim      23 of 24 items passed
         fail final/test=random,reset_ack_random,seed=2: fails from seed1,
         seed2, seed3, ones: BENCH FAIL after 10 errors, after: ERROR
         2520.825 ns: page request for page 5e0000003 stream 94 with no page
         group opened
   figures: setup_slack_ns=0.031556 hold_slack_ns=0.008477 power_mw=89.77
         ir_drop_pct=1.436 synth_cells=90139 placed_cells=125283

.. code-block:: text

   repair-3-eco (2 threads)
   PASS  lock, design 14/14, size, structure, crossings 7/7, lvs 7/7,
         placement, grid, equiv 6/6, frozen 24/24, electrical 13/13,
         parasitics, slack 36/36, corners 11/11, rtl 6/6, power 4/4,
         ir 2/2, coverage 3/3, macros 19/19, routing 6/6, bench 16/16
         drc 3/3, mutants 2/2, goals 7/7
   FAIL  gatesim      23 of 24 items passed (the same run, the same error)
   figures: setup_slack_ns=0.013406 hold_slack_ns=0.008477 power_mw=90.508

   repair-3-eco-b (5 threads: macros, power, gatesim, routing, drc, ir, goals)
   PASS  macros, routing, power 4/4, ir 2/2, drc 3/3
   OPEN  gatesim      23 of 24 items passed (listed)
   ERROR goals        this run measured no bench, die or ECO figures
   figures: power_mw=90.508 ir_drop_pct=1.446 drc_violations=0

``repair-3-eco`` then ended with its drc (3 of 3), mutants (26 of 30 and 20
of 20) and goals (7 of 7: park and release 100%, resume latency 7, repick
gap 1, die area 56,186 um2, period 0.8333 ns, ECO share of instances
0.027%) passed: 24 checks passed and gatesim failed, 2 hours 33 minutes in.

The table compares the layouts with those of the RTL before the repairs.

============================== ================= ================= ================= =================
Figure                         ``hold-6b``       ``repair-3``      ``eco-3``         ``repair-3-eco``
============================== ================= ================= ================= =================
Synthesized cells              89,168            90,139            89,168            90,139
Routed standard cells          126,519           125,283           126,519           125,283
Setup at SS (sign-off)         +19.6 ps          +31.6 ps          +12.6 ps          +13.4 ps
Hold, worst corner (sign-off)  +12.8 ps          +8.5 ps           +11.0 ps          +8.5 ps
ECO swaps                      none              none              458               34
Static drop, VDD               1.39%             1.44%             1.40%             1.45%
Power at TT                    87.3 mW           89.8 mW           87.9 mW           90.5 mW
Idle over full load            3.94%             3.74%             3.92%             3.71%
SLVT share                     10.46%            11.35%            10.63%            11.36%
Mutants caught                 28 of 30          26 of 30          the same RTL      26 of 30
Global route overflow          2 tracks          22 tracks         no routing change no routing change
============================== ================= ================= ================= =================

5 Not run or open
=================

* No whole sign-off run of either layout was made, so the constraint audit,
  the goals of a whole run and the record row were not run on them. A whole
  run needs about seven hours on this machine.
* Gate-level simulation of the final netlist fails ``random,reset_ack_random``
  with seed 2 from every start, while the synthesized netlist and the RTL
  pass it. The run takes another course than the RTL's from the same seed
  (the testbench's ``page_req_ready`` draws already differ at 2,480 ns),
  although the netlist is proved equal to the RTL, and that difference is
  not explained. The error itself, a page request for a group that the
  reference model does not know, also appears in RTL simulation of the
  random test at other seeds: 13, 32 and 72 of the seeds 3 to 80 on the
  repaired RTL, and 17, 23, 48 and 51 on the RTL before the repairs, with
  the testbench of this change. In the first error of seed 13 (repaired
  RTL) and of seed 17 (RTL before the repairs) the queue answers a faulting
  write with SLVERR six cycles after its TLB response, where the model
  parks it in a new group (its trace with ``+trace``); writes of other
  streams were aborted just before. The fault is therefore older than the
  repairs and lies in the RTL or in the reference model's prediction of
  that decision. It is listed (``random_seeds``, ``make sim-random-seeds``)
  and not yet found. It was found later in the testbench (record
  ``seeds_1.rst``).
* Mutants 24 (bit 13 of the registered join-window compare of the
  page-response port, inverted) and 30 (bit 1 of one context's bank
  pointer, stuck at 0) survive and have no better test yet. Mutant 30 only
  changes which data bank a stream's writes use.
* A write decided in the very cycle in which its group's response is taken
  joins the group, which interface 4.2 now states. The reference model was
  not checked against that case on its own.
* The one-beat window of ``park_release`` fails on the RTL before the repair
  only for some follower counts (55 and 59 a stream), so it depends on a
  count that lines up with the old bank choice.
* With one-beat writes of many streams in mixed order, a probe saw the link
  write queues hold the park rate at 82% to 93%, and a later probe did not
  reproduce it. No testbench run covers that case.
* Bench runs and ECO rounds ran beside other work, so their times are not
  those of a quiet machine.
