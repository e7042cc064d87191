==================================================================
Park and release rates: link banks and the page-group table
==================================================================

1 Question
==========

The requirements ask for one beat parked and one released in every cycle,
and the interface specification (section 4.3) sustains that rate whenever
page groups are opened no more than once in three cycles on average, and
gives one write every three cycles when every two-beat write opens a group.
Three runs of the testbench measure these rates, and the RTL of commit
b44f0d4 missed all three.

2 Tests
=======

``park_one_beat`` and ``group_rate`` were added to the testbench (commits
9c5f098 to 2dc42de) and measure from the ports, as ``park_release`` does.
The TLB answers in the next cycle, ``m_axi_awready``, ``m_axi_wready`` and
``page_req_ready`` stay high, the NoC answers within two cycles and the DMA
cluster sends W beats up to six writes ahead of their AWs.

* ``+mode=random``: eight streams park a faulting head and 248 one-beat
  followers drawn at random, eight more streams park an unanswered head, the
  first eight groups are answered, and one-beat writes of the blocked
  streams arrive in random order while the chains release. A window of 200
  cycles, 40 cycles after the answers.
* ``+mode=turns``: one-beat writes of eight streams in turn, every one
  faulting, ``+page_writes`` to a page (4 by default), each group answered
  40 cycles after its page request. A window of 3,000 cycles after 2,000.
* ``group_rate``: two-beat writes of eight streams in turn, each on a page
  of its own, answered 40 cycles after the request, in the same window.

``park_mixed`` (record ``park_mixed_1.rst``) is the third: one-beat writes of
8, 16 and 40 streams in random order, parked while the same streams release.

3 Causes
========

Park rate. Parking and releasing one-beat writes at one a cycle reads and
writes each link bank in every cycle. A link is written in the bank of its
stream's old tail and read in the bank of the new head, both fixed before
the access, so the two banks keep pace only while the accesses fall on them
evenly. The link bank was ``slot[0]``, which was also the tag bank, and the
bank choice skipped by one bank on a full tag or data queue, which flipped a
stream's link bank at random. Every decision also waited for room in both
link queues. Every held cycle in the release windows had ``link_queue_room``
low while slots, data banks and tag queues had room.

At full rate the two link queues drain one word a cycle between them, in the
bank that is not read, so their total never falls. A queue that runs dry
while its bank is not read loses that drain, and the total then stays higher
for good, until a write meets a full queue.

Group rate. The page-group table has one port: a group open writes it, a
response reads it, and a page request read it only in a cycle that did not
follow another request read. With the 16-group request FIFO full, no open
could use the cycle after a request read either, so the table sat idle while
requests waited.

4 Repair
========

Commit e681b00:

* The link of slot ``s`` is held in link bank ``s[1]``, at word
  ``{s[8:2], s[0]}``. A stream's banks follow the order 0, 2, 1, 3, so every
  write changes half and its links alternate link banks, and a skip tries
  the other bank of the same half first. The tag bank (``s[0]``) is still
  free to follow tag room.
* A live stream's decision waits only on the link queue of its tail's bank,
  and each tag queue counts only the push of the decision in flight that
  goes to it.
* The link queues hold 16 words. The read is compared with the queue in the
  cycle of the read, so only flops feed the forward select, and a forwarded
  word leaves the queue unwritten. A tail that is also the head writes no
  link.
* A link queue four words ahead of the other flags its bank, and the ingress
  then puts new writes in the other half.
* A page request read may follow another one when the output slice is
  empty.

5 Results
=========

The table gives the rates of each run, parked and released, on the RTL of
b44f0d4 (runs of commit 2dc42de, and ``park-mixed-1``) and of e681b00 (run
``rates-2``: ``make sim sim-rates sim-park-mixed`` and ``sim-park-mixed`` with
``PARK_MIXED_ARGS=:seed=N`` for seeds 1 to 5).

=============================== ============================ ==========================
Run                             b44f0d4                      e681b00
=============================== ============================ ==========================
park_one_beat random, seeds 1-5 81.5% to 87.0%, 100%         100%, 100%
park_one_beat turns, 4 a page   95.5%, 95.6%                 100%, 100%
park_one_beat turns, 8 a page   100%, 100%                   99.7%, 99.7%
park_one_beat turns, 64 a page  91.3%, 91.6%                 99.5%, 99.5%
group_rate                      57.8%, 57.8%                 66.7%, 66.6%
park_mixed 8, seeds 1-5         80.9% to 85.5%, 100%         100%, 100%
park_mixed 16, seeds 1-5        73.4% to 82.4%, 100%         100%, 100%
park_mixed 40, seeds 1-5        75.0% to 81.2%, 100%         100%, 100%
=============================== ============================ ==========================

The twelve earlier runs pass, and the random test passes seeds 3 to 80.
``park_mixed``, ``park_one_beat`` random (seed 1) and in turn (four a page)
and ``group_rate`` joined the regular runs, sixteen in all (commit 46df8f6).

Steps on the way, in scratch builds that were not kept:

================================================ =====================================
RTL                                              Result
================================================ =====================================
Bank order and tail-bank hold, 8-word queues     park_mixed 99.6%, 98.8%, 97.7%
16-word queues, tag push counted by bank         park_mixed 100% at 8, 16 and 40
8-word queues, forwarded words dropped           park_mixed 95.7% to 99.6% at 40
16 words, no steering                            turns 99.7%, 99.6%, 99.9% (4, 8, 64)
16 words, steering (e681b00)                     turns 100%, 99.7%, 99.5%
================================================ =====================================

A probe in a scratch copy, not kept, printed both link queue counts in each
cycle of the turns window without steering: the total stayed at 14 to 16
words, split 11 to 15 against 0 to 4, and each held decision met the full
queue. With steering the split still swings from 1 against 15 to 14
against 1 with 64 writes a page, so the total reaches the depth there too.

6 Layout
========

With 16-word queues compared in the cycle of the data, the layout of the
first try missed 833.3 ps by 29.4 ps after the ECO round, on the path from
the link read slot through the queue compare and the forward select into a
context's eligible flop. Comparing in the cycle of the read moved that path
under the macro's own: the next try ended the round at +2.1 ps, and
sign-off's slack check read +7.6 ps on it.

Synthesis of e681b00 gives 92,438 cells of 15,422.8 um2 (17,313.9 with the
scan flops), against 90,139 and 14,931.7 um2 before. The starting utilization
is 63.24% (``make floorplan-util``), listed as ``floorplan_util``, since the
outline stays. Layout trials of e681b00, each synthesis to ECO in about four
minutes on 8 threads:

============== ======================================== ========== ========== ==========
Trial          Change                                   Base at    ECO at     Peak
                                                        869.6 ps   833.3 ps   density
============== ======================================== ========== ========== ==========
r4-a           committed flow                           +27.4 ps   +2.3 ps    70.6%
r4-b           link queue flops padded, scan_en buffer  +7.5 ps    -16.3 ps   67.2%
r4-c           r4-b and a setup margin of 40 ps         -10.4 ps   -24.8 ps
``repair-4``   scan_en buffer (commit be0f79a)          +26.3 ps   +10.0 ps   66.9%
============== ======================================== ========== ========== ==========

Lowering the spreading threshold from 64% to 62% on r4-a raised the peak to
72.1%, and the placer raises a target density of 0.54 to 0.60 as it does
0.56, so neither was kept. The worst path of r4-b and r4-c runs from a
link SRAM's output through the complete-vector select into a context's
eligible flop, with the SRAM clocked 79 ps after that flop. The trials show
how far the timing-driven placer moves the result between nearby settings,
so ``repair-4``'s +10.0 ps is a figure of this layout, not a margin of the
flow. The scan_en port drives its buffer alone in ``repair-4``, and
``make check-floorplan`` passes but for the listed utilization.

7 Sign-off
==========

The sign-off command ran every check but the constraint audit and ``record``
on both steppings of ``repair-4``, in these runs on 8 threads unless named
otherwise (logs under ``build/signoff/``):

* ``r4-base`` (commit be0f79a, 1 hour 18 minutes): 21 checks passed. Its
  ``design`` check failed, since the bench then had sixteen runs and the
  check allows twelve, and ``parasitics`` and ``slack`` were left out of its
  list by mistake.
* ``r4-base-fn`` (commit e4f9195, 4 threads, beside ``r4-base``): ``design``,
  ``bench``, ``coverage``, ``mutants`` and ``gatesim`` on the twelve runs.
* ``r4-base-slack`` (commit 50ee0c4, 4 threads): ``parasitics`` and ``slack``.
* ``r4-eco`` (commit 50ee0c4): the checks of ``r4-base`` with ``parasitics``,
  ``slack`` and ``frozen``, but not ``coverage`` and ``mutants``, which read
  only the RTL and the bench and ran in ``r4-base-fn``. A first start of it
  was stopped by the kernel for want of memory four minutes in, with three
  other runs beside it.

.. code-block:: text

   r4-base:       PASS equiv 6 of 6, lvs 7 of 7, electrical 13 of 13, corners 11 of 11,
                  power 4 of 4, routing 6 of 6, gatesim 32 of 32, ir 2 of 2, drc 3 of 3,
                  goals 5 of 5; FAIL design 13 of 14 ("16 runs (at most 12)")
   r4-base-fn:    PASS design 14 of 14, coverage 3 of 3 (699 of 699 lines, 344 of 344
                  branches), bench 16 of 16, gatesim 24 of 24, mutants 2 of 2
                  ("27 of 30 caught", "20 of 20 caught")
   r4-base-slack: PASS parasitics 3 of 3, slack 36 of 36
                  figures: period_ns=0.8696 setup_slack_ns=0.030649 hold_slack_ns=0.006826
   ir:            drop/VDD 1.4363 % (at most 2), drop/VSS 1.3484 % (at most 2)
   r4-eco:        SIGNOFF PARTIAL fault_stall_queue_eco (not signed off): 23 passed;
                  not applicable: antenna, rebuilt, levels, faults; not run: coverage,
                  mutants, clocks, sdc, constrained, exceptions, record
                  PASS frozen 24 of 24, slack 36 of 36, gatesim 24 of 24, goals 7 of 7
                  figures: period_ns=0.8333 setup_slack_ns=0.013606 hold_slack_ns=0.005835
                  eco_touched_pct=0.047 (61 cells resized, none added, removed or moved)
                  ir: drop/VDD 1.447 %, drop/VSS 1.3586 %; power 91.1 mW, 77.3 mW in SRAMs

The mutants' survivors are 18 (a data macro's write enable held high, which
the mutant check's SRAM model does not see), 26 (the lost reset of a
context's link flag, proved equivalent by ``make mutant-proof``, numbered
27 in the earlier draw) and 28, new: the forwarded word's drop from the link
queue disabled. That mutant only writes to the macro a word that is never
read again, so no run's outputs change, and no run's rate depends on the
extra write; no test for it has been written.

8 Open
======

* In turn with 8 and 64 writes a page the queue parks 99.7% and 99.5%
  (listed as ``park_turns``). Every held decision meets a full link queue.
* The queue depth absorbs the imbalance of up to 30 streams out of turn.
  An order that puts more streams in phase can still hold decisions, as
  the specification (section 3.3) derives.
* The starting utilization is 63.24% against 62% (listed).
* Mutant 28 survives (section 7).
* No whole sign-off run of either stepping has been made.
