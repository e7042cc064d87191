==================================================================
One-beat writes in turn at any stream count
==================================================================

1 Question
==========

The requirements ask for one beat parked and one released in every cycle
for any number and order of streams, under the rate condition of the
interface specification (section 4.3). The in-turn runs of ``park_one_beat``
covered eight streams with fixed numbers and passed with four writes to a
page. They were extended to 8 and 16 streams, 3 to 64 writes to a page,
drawn stream numbers and 144 contexts, and run on the RTL of commit
9e01e28 (run ``turns-1``).

2 Partners
==========

The NoC drew its B delay from one to two cycles and now answers two cycles
after the last W beat. The delay made no difference to any rate.

The page responder counts its delay from the request handshake to the
answer's own handshake, and puts the answer up at the falling edge before
that. With a delay of 40 each answer was up before the 40th clock edge
after its request, and four writes to a page passed at 100% with 8 and 16
streams. A delay of 41 puts the answer up 40 cycles after the request
handshake. The table compares the two for the rows that changed most.

======= ============== ================ ================
Streams Writes a page  Answer taken at  Parked, released
                       40 cycles        41 cycles
======= ============== ================ ================
8       3              91.1%, 91.1%     92.1%, 92.1%
8       4              100%, 100%       99.8%, 99.8%
8       8              99.7%, 99.7%     99.5%, 99.5%
16      4              100%, 100%       86.3%, 86.1%
======= ============== ================ ================

A scratch copy of the testbench also tried answers taken at 39 and 42
cycles, a TLB that answers a cycle later (80% in every row) and W leads of
0 and 7 writes (no change). It was not kept.

3 Results
=========

Every row fails on this RTL, with the same figures at 40 and 144 contexts
and for draws 0 to 3. The stream numbers reach no part of the queue whose
timing they could change, since each stream keeps its own AWID and pages.
The log of each run gives its page requests and the cycles in which a
write waited in the decision register.

::

  park_one_beat_turns_3 window: 2764 beats parked (92.1%) and 2764 released (92.1%) in 3000 cycles, s_axi_wready low in 236
  park_one_beat_turns_3: 921 page requests in the window
  park_one_beat_turns_3: a write held in the decision register in 236 cycles of the window

The table gives every row.

======= ============== ======== ======== ======== ===========
Streams Writes a page  Parked   Released Requests Held cycles
======= ============== ======== ======== ======== ===========
8       3              92.1%    92.1%    921      236
8       4              99.8%    99.8%    752      5
8       8              99.5%    99.5%    444      15
8       64             99.2%    99.7%    440      25
16      4              86.3%    86.1%    640      410
16      64             97.1%    97.3%    734      88
======= ============== ======== ======== ======== ===========

With three and four writes to a page the page-group table idles while a
page request waits, because a request read follows another only when the
output slice is empty. With 8 and 64
writes to a page the link queues hold the decisions, as in record
``rates_1.rst``.

At 144 contexts the chain sweep of ``test=limits`` needed 576 groups and
864 slots and stopped at stream 85. It now runs in batches of 37 streams
and passes. Eleven of the twelve runs of ``make sim`` pass at 40 and at 144
contexts, and ``test=hazards,park_one_beat:mode=turns`` fails at 99.8%.
The sign-off bench gives the same failure, listed in ``signoff/pending``.

4 Not run
=========

The other tests were run at 144 contexts only as the twelve runs of
``make sim``. The four-state simulator, gate-level runs, coverage and
mutants were not run with the new tests.
