==================================================================
Rates in turn: link halves and the page-group table's requests
==================================================================

1 Question
==========

The in-turn runs of record ``turns_1.rst`` (8 and 16 streams, 3 to 64
writes to a page) failed on the RTL of e681b00 in every row, from 86.3% to
99.8% of cycles parked. This record gives the causes, the repair of commit
4b115a7, the layout ``repair-5`` laid out from it inside the frozen outline,
its ECO round and its sign-off checks.

2 Causes
========

Page-group table. A request read lands in the two-entry output slice a cycle
later, and a read could follow another only when the slice was empty, so
with ``page_req_ready`` high the table idled in the cycle after each request
read while requests waited. At three writes to a page the table needs every
cycle, and eight streams parked 91.1% of cycles.

Link banks. A link is written in the link bank of the stream's old tail and
read in that of its next write, both fixed when those writes were decided.
Each stream alternates halves, but nothing set the phase of one stream
against the next. With streams in turn whose halves lined up, a whole round
of link writes, and of link reads, fell on one bank, and that bank's queue
took a round's worth of words that the other bank could not drain. The
flag of a queue four words ahead steered new writes only after a queue had
filled.

Request FIFO. With 16 streams in turn and 64 writes to a page, every stream
opens a group after each burst of answers, and the table gives requests no
cycle while those opens and the responses use it. The FIFO of 16 filled, and
48 decisions waited for its room in the window.

3 Repair
========

Commit 4b115a7:

* A request read may follow another one when ``page_req_ready`` is high or
  the slice is empty: the slice then still has room when the read lands.
* The request FIFO holds 32 groups.
* When the last two parked writes took the half that a stream's pointer
  names, the bank search starts in the other half, so no three parked writes
  in a row share a link bank. The four-word flag and its compare go.

4 Trials
========

Each trial built the bench from a scratch copy of the RTL and of the
testbench of main, whose copy took a stream count as a plusarg and counted
held decisions by cause. These copies were not kept. Those runs took the
answer as the testbench then did, one cycle earlier than the tests of
``turns_1.rst``, and the last three rows of the second table the committed
tests.

=================================== ============ ============ ============ ============ ========
RTL                                 8 streams,   8 streams,   16 streams,  16 streams,  40 mixed
                                    3 a page     8 and 64     8 a page     64 a page    streams
=================================== ============ ============ ============ ============ ========
e681b00                             91.1%        99.7%, 99.5% 97.2%        96.7%        100%
Request reads only                  100%         99.5%, 99.6% 96.3%        96.5%        100%
Run limit and the four-word flag    100%         100%, 100%   100%         98.2%        99.2%
Run limit alone                     100%         100%, 100%   100%         98.4%        100%
Strict alternation of halves        100%         100%, 100%   100%         98.4%        100%
Run limit, pick avoids the append's 99.9%        100%, 100%   100%         98.4%        100%
bank
Run limit, FIFO of 32 (4b115a7)     100%         100%, 100%   100%         100%         100%
=================================== ============ ============ ============ ============ ========

The figures are the parked share (the released share was within 0.4
points). In the run of 16 streams and 64 writes a page, the 48 held
decisions of the run limit alone all found the request FIFO full with the
table busy in every cycle, and with 32 entries the FIFO held 16 groups at
most. The pick that preferred contexts whose link read missed the append's
bank lost cycles with three and four writes to a page, and was not kept.
Random order (seeds 1 to 3), mixed order (8, 16 and 40 streams) and
``group_rate`` passed on every kept trial.

With the committed tests, three further copies of the RTL were tried against
4b115a7. The two that fixed the row of 8 streams were not taken into the
RTL, since 16 streams with 64 writes a page still miss and need another
change first.

=================================== ============== ============== ========
RTL                                 8 streams,     16 streams,    40 mixed
                                    64 a page      64 a page      streams
=================================== ============== ============== ========
4b115a7                             99.7%, 99.8%   100%, 99.7%    100%
4b115a7 and the four-word flag      100%, 100%     98.5%, 98.8%   99.2%
4b115a7 with 32-word link queues    100%, 100%     100%, 99.7%    100%
Halves alternate with every write   100%, 100%     100%, 99.7%    100%
=================================== ============== ============== ========

Each of these passed the other in-turn rows, random order (seeds 1 to 5),
``park_release`` and the workload, but the four-word flag, which lost
cycles with 40 mixed streams. Halves that alternate with every parked write
whatever its stream give each stream, when an even number of streams take
turns, one half for all its writes, so a stream released alone then reads
one link bank in every cycle; the runs do not release a stream so.

The release of 16 streams with 64 writes a page waits on the answers: the
page-group table served a waiting request only in a cycle without a
response read, so request handshakes, and the answers 40 cycles after them,
came at uneven times, and the answered groups reached the release unevenly.
Over a window of 9,000 cycles 4b115a7 parks 99.9% and releases 99.8% in
this row, so the loss does not fade with the window. Copies with the table's
request read ahead of its response read:

=================================== ============== ============== ========
RTL                                 8 streams,     16 streams,    40 mixed
                                    64 a page      64 a page      streams
=================================== ============== ============== ========
Requests first                      99.97%, 99.97% 100%, 100%     not run
Requests first, 9,000 cycles        99.9%, 99.9%   99.99%, 99.99% not run
Requests first, alternating halves  100%, 100%     100%, 100%     100%
Requests first, 32-word queues      100%, 100%     100%, 100%     100%
=================================== ============== ============== ========

With requests first, both the alternating halves and the 32-word link
queues passed every in-turn row (8 streams with 3, 4, 8 and 64 writes a
page, 16 with 4 and 64), mixed order at 8, 16 and 40 streams and random
order (seeds 1 to 3) in the 3,000-cycle window. The twelve regular runs then
failed twice on both copies: the workload fell below one beat a cycle, and
``park_release`` with every write faulting parked and released 99.7%. The
cause of these two was not traced, and requests first is no repair as it
stands.

A table that takes a waiting response and a waiting request in turn, when
no open writes it, was tried last:

=================================== ============== ============== ===============
RTL                                 In-turn rows   12 regular     Mixed, random
                                                   runs
=================================== ============== ============== ===============
Turns                               8 x 8: 99.8%   park_release   random 100%,
                                                   99.8% released mixed not run
Turns, 32-word link queues          all 100%       park_release   all 100%
                                                   99.8% released
Turns, alternating halves           all 100%       all pass       all 100%
=================================== ============== ============== ===============

The last copy passed every in-turn row (8 streams with 3, 4, 8 and 64
writes a page, 16 with 4 and 64, the window of 3,000 cycles), the twelve
regular runs, ``park_one_beat`` in random order (seeds 1 to 3),
``park_mixed`` at 8, 16 and 40 streams and the random test at seeds 3 to
40. A build of it at 144 contexts passed the in-turn rows for draws 0 to 3
and the twelve regular runs, and at 40 contexts the in-turn rows passed for
draws 0 to 3 over a window of 9,000 cycles as well. It was not run in the
four-state simulator or on a netlist, and it keeps the weakness of
alternating halves above. None of these copies has been laid out or run through the sign-off
checks.

5 Results
=========

With the tests of ``turns_1.rst`` (each answer put up 40 cycles after its
request's handshake), ``make sim-rates`` and ``make sim-rates-144`` on
4b115a7 give, for every draw of stream numbers and at both context counts:

======= ============== ============== ===================
Streams Writes a page  e681b00        4b115a7
======= ============== ============== ===================
8       3              92.1%, 92.1%   100%, 100%
8       4              99.8%, 99.8%   100%, 100%
8       8              99.5%, 99.5%   100%, 100%
8       64             99.2%, 99.7%   99.7%, 99.8%
16      4              86.3%, 86.1%   100%, 100%
16      64             97.1%, 97.3%   100%, 99.7%
======= ============== ============== ===================

Two rows still miss, listed as ``park_turns``. With 8 streams and 64 writes
to a page, 9 decisions wait in the window, each on a full link queue (the
diagnostic copy of the bench above, built on 4b115a7 with the committed
tests). With 16 streams and 64 writes to a page, no decision waits, and the
release finds no eligible write in 8 cycles of the window: answers arrive
in bursts, and the answered writes left at the window's end are 8 more than
at its start. ``park_one_beat`` in random order passes seeds 1 to 5, and
``group_rate`` gives 66.7% parked and released. Two of the rows joined
the regular runs (commit 22d02ce): eight streams with three writes to a page
in ``test=registers``, and sixteen streams with four in
``test=reset_core,reset_ack``; each fails on e681b00 and passes on
4b115a7.

6 Layout
========

A first layout of the RTL before its last step (the run limit with the
four-word flag, a FIFO of 16) missed 869.6 ps by 14.6 ps, and its ECO round
stopped 24.2 ps short of 833.3 ps after 1,061 swaps. The setup repair at
global routing found a 76 ps miss, judged the target out of reach after its
first sizing step made the miss worse, and took fewer steps; the worst
paths ran from ``m_axi_wready`` into the W output slice and from the page
response ports into the join compare, with the capturing registers 70 to
85 ps before the registers' mean arrival, against which the port budgets
count. The layout of 4b115a7 from the same flow found the same 76 ps miss
at global routing, and its first sizing step took it to +12 ps. Rerunning
that layout from a clean build folder gave the same DEF byte for byte.

``repair-5`` (commit 4b115a7, the flow of main):

============================ ==================== ====================
Figure                       ``repair-4``         ``repair-5``
============================ ==================== ====================
Synthesized cells            92,438               96,357
Placed cells                 103,573              107,039
Routed cells                 129,021              134,529
Starting utilization         63.24%               63.70%
Peak local density           66.9%                69.2%
Global route overflow        27, then 3           27, then 7
Router violations            0                    0
Setup at 869.6 ps (flow)     +26.3 ps             +16.0 ps
ECO at 833.3 ps (flow)       +0.64 to +10.00 ps,  -5.01 to +10.45 ps,
                             61 swaps             407 swaps (0.302%)
============================ ==================== ====================

The ECO round stopped on a dont_touch port buffer in its failing case at
780 ps; the round now passes over dont_touch instances (commit ba4b377),
and repeats its 833.3 ps result with 407 swaps.

7 Sign-off
==========

The sign-off command ran every check but the constraint audit and
``record`` on both steppings of ``repair-5``, in these runs (logs under
``build/signoff/``):

* ``r5-base`` (commit 4b115a7, 8 threads, 32 minutes): the layout checks.
  Its ``goals`` check failed, since the bench figures that it reads come from
  checks that this run left out; ``r5-base-fn`` ran them with ``goals``.
* ``r5-base-fn`` (commit 22d02ce, 4 threads, beside ``r5-eco``): ``size``,
  ``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim`` and
  ``goals`` on the twelve runs. It started before the pending row of the
  formerly failing in-turn run was removed, so its ``bench`` check failed
  on that row alone ("nothing fails under the pending row"), with every
  run passing.
* ``r5-eco`` (commit 22d02ce, 8 threads, 65 minutes): the checks of
  ``r5-base`` with ``design``, ``bench``, ``gatesim``, ``goals`` and
  ``frozen``, but not ``coverage`` and ``mutants``, which read only the RTL
  and the bench.

.. code-block:: text

   r5-base:    PASS lock, size, placement, structure, grid, crossings, equiv 6 of 6,
               lvs 7 of 7, electrical 13 of 13, parasitics, slack 36 of 36, corners 11
               of 11, rtl, macros 19 of 19, routing 6 of 6, drc 3 of 3, power 4 of 4,
               ir 2 of 2; ERROR goals 1 of 5 ("this run measured no figure
               bench_park_beats_pct")
               figures: period_ns=0.8696 setup_slack_ns=0.02065 hold_slack_ns=0.015431
               power_mw=90.811 (76.9 in SRAMs); drop 1.44 % VDD, 1.35 % VSS
   r5-base-fn: PASS design 14 of 14, coverage 3 of 3 (696 of 696 lines, 344 of 344
               branches), gatesim 24 of 24, mutants 2 of 2 ("27 of 30 caught", "20 of
               20 caught"); FAIL bench 16 of 17 (the stale pending row); ERROR goals
               4 of 5 (die_area_um2 not measured in this run)
   r5-eco:     SIGNOFF PARTIAL fault_stall_queue_eco (not signed off): 23 passed;
               not applicable: antenna, rebuilt, levels, faults; not run: coverage,
               mutants, clocks, sdc, constrained, exceptions, record
               PASS frozen 24 of 24, slack 36 of 36, gatesim 24 of 24, goals 7 of 7
               figures: period_ns=0.8333 setup_slack_ns=0.008879 hold_slack_ns=0.011603
               eco_touched_pct=0.30254 power_mw=91.581 (77.4 in SRAMs);
               drop 1.45 % VDD, 1.36 % VSS

The own checks (``own-7``, ``eco-own-7``) pass on both layouts but the two
listed: the starting utilization (63.70%) and ``sim-rates`` (the two rows
with 64 writes a page). Idle over full-load power is 4.07% on the base
and 4.04% on the second stepping, and the SLVT share 10.43% and
10.46%. The hand-off views of both steppings pass ``make view-check``
(``r5-views``). Equivalence of the base's routed netlist and of the ECO
netlist with the RTL, the floorplan check with its failing cases and both
failing cases of the ECO round pass.

8 Not run
=========

No whole sign-off run of either stepping was made, so the constraint audit
(``clocks``, ``sdc``, ``constrained``, ``exceptions``) and ``record`` have
not run on ``repair-5``. ``.ci/run`` was not run on a clean clone of this
commit. The four-state simulator ran only the short test of ``make
own-checks`` (``xcheck``) with the new tests in the bench.
