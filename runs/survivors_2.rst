=========================================================
Surviving mutants of the repaired RTL
=========================================================

1 Survivors
===========

On the RTL of commit b44f0d4 the mutant check caught 26 of 30 and 20 of 20
(``repair-3-base``, ``repair-3-eco``). Mutants 18 and 27 are the equivalent
survivors of record ``survivors_1.rst`` (27 is the lost reset that was
numbered 26 there). Two survivors were new:

.. code-block:: text

   survivor 24 (all): rtl/page_request_unit.sv:494: u_page_request_unit.port_entry[13]
     inverted (Yosys's $dff, pin Q, bit 13 of 16)
   survivor 30 (all): rtl/stream_context.sv:284: u_context_tracker.g_context[10].u_context.bank_pointer[1]
     stuck at 0 (Yosys's $dff, pin Q, bit 1 of 2)

Both change behaviour that the interface specification fixes, and each now
has a test. The RTL and the draw are unchanged. The table gives the outcome.

======== ================================================ ==========================================
Mutant   Test                                             Failure on the mutant
======== ================================================ ==========================================
24       ``group_window``, run ``groups,group_window``    B opens a second group for A's open page
30       ``park_release``, run ``latency,park_release``   80% parked in the window after the fill
======== ================================================ ==========================================

2 Mutant 24
===========

``port_entry`` holds, one bit for each of the 16 recent groups, whether the
group number of a page response taken on the port equals that entry. It is
registered on the port clock and closes the entry to joins in the cycle
after the handshake, before the response reaches the slice output, whose
own compare takes over a cycle later. With bit 13 inverted, a response on
the port closes entry 13 when it answers some other group, and leaves entry
13 open when it answers that entry's own group. Either only matters for a
write of the response's stream and PASID that is decided in the cycle after
the handshake, that is a write whose TLB response was taken one cycle before
the page response.

The second case is allowed. The page response is then taken after the
write's TLB response and before its decision, and interface specification
section 4.2 leaves it free whether the write joins the answered group or
opens a new one. On the mutant the write joins and follows the answer. The
first case is a fault: section 3.3 requires a faulting write to join the
unanswered group of its page, and the mutant opens a second group and sends
a second page request for that page. No test had a response of one group
arrive next to the decision of a write that joins another group of the
stream, and the four races of ``group_window`` put A's group in places 0, 5,
10 and 14 of the window only.

``group_window`` now repeats two races sixteen times, with one group opened
before each race so that A's group takes every place of the window. In the
first, the response of A's group is taken in the cycle of B's TLB
response, as in the earlier races, and B must open its own group. In the
second, A and C are parked on two pages of one stream, B faults on A's
page, and the response of C's group is taken in the cycle after B's TLB
response. B must then join A's group, send no page request and wait for
A's answer. B is decided two cycles after the response in the first race,
where the compare at the slice output closes the group, and one cycle after
it in the second, where only the port's compare can. With the mutation the
second race fails in place 13 (sign-off's run of mutant 24):

.. code-block:: text

   ERROR 6121.755 ns: page request for page 460000018 stream 70 with no page group opened
   ERROR 6153.075 ns: group window 23 (response of another group of the stream): 1 page requests
     while B's page had an open group
   BENCH FAIL after 10 errors

3 Mutant 30
===========

Each context keeps the data bank after the one that took the stream's last
parked write, and the next decision of the stream starts its search there
(specification, section 3.3). A decision right behind a parked write of the
same stream takes the pointer from that decision instead, so the context's
register is read only when the stream's writes are decided apart. With bit
1 stuck at 0, context 10 starts every such search in bank 0 or 1. The
decision still skips a bank without a free slot or queue room, so order,
data and responses stay right, and the mutant shows only as a bank that
fills up early.

The new first window of ``park_release`` shows that. Ten holder streams and
the filling stream each park a faulting write, so the filling stream takes
the eleventh context. 260 followers of the filling stream then arrive three
cycles apart, so each of their decisions reads the context's pointer, and
96 two-beat followers follow back to back. Two-beat writes at full rate need
a bank with no beats outstanding in every second cycle, and the writes
decided two and four cycles earlier still hold theirs, so the window parks
one beat per cycle only with free slots in three banks. On the RTL the
spaced followers go to the four banks in turn, and the window parks 100%.
On the mutant they go to banks 0 and 1 until both are full, and the window
parks 80% (a scratch copy of the RTL, and sign-off's run of mutant 30):

.. code-block:: text

   park_release after fill window: 80 beats parked (80.0%) and 0 released (0.0%)
     in 100 cycles, s_axi_wready low in 20
   [7965000] %Error: fault_stall_queue_tb.sv:1800: Assertion failed in
     fault_stall_queue_tb.test_park_release: below one beat parked and one released
     per cycle: after fill 80.0% parked;

With ``+fill_holders=9`` the filling stream takes context 9 and the mutant
passes. The window thus checks the pointer of one context only. It takes
about 3 us of simulated time with its drain, so doing the same for all 40
contexts would add about 120 us to a run that now takes 11 us.

4 Runs
======

The table lists the runs of this record. The scratch copy of the RTL lay
in the build folder, with each mutation switched on by a plusarg, and was
not committed.

==================== ========= =========================================================
Run                  Commit    What ran
==================== ========= =========================================================
``mutants-scratch``  a847652   ``groups,group_window`` and ``latency,park_release`` on the
                               scratch copy: each fails with its mutation on and passes
                               with it off
``tb-mutants``       a847652   ``make sim`` and ``make sim-team``: all twelve runs pass
                               in both simulators, with the figures of the workload and
                               latency runs unchanged
``mutants-2``        a847652   ``signoff run --only bench,mutants -j 2``, 35 min 46 s:
                               bench 16 of 16, mutants 28 of 30 (93.3%) and 20 of 20
==================== ========= =========================================================

The sign-off run's own mutants were caught in the runs named above:

.. code-block:: text

   24,all,caught,"test=groups,group_window","rtl/page_request_unit.sv:494: ..."
   30,all,caught,"test=latency,park_release","rtl/stream_context.sv:284: ..."
   survivor 18 (all): rtl/sram_256x128.sv:14: ...
   survivor 27 (all): rtl/stream_context.sv:265: ...

The table compares the check before and after the new tests.

=========================================== ================= =================
Figure                                      ``repair-3-base`` ``mutants-2``
=========================================== ================= =================
Mutants caught, all                         26 of 30 (86.7%)  28 of 30 (93.3%)
Control mutants                             20 of 20          20 of 20
Survivors                                   18, 24, 27, 30    18, 27
Simulated time of ``groups,group_window``   5 us              9 us
Simulated time of ``latency,park_release``  8 us              11 us
=========================================== ================= =================

5 Open
======

* The window after the fill checks the bank pointer of the eleventh context
  only.
* Gate-level simulation has not been run with the new tests, which add
  about 4 us and 3 us of simulated time to their runs.
