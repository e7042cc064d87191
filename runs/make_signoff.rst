=========================================================
Time and memory of make signoff
=========================================================

1 Question
==========

``make signoff`` rebuilds both steppings from a clean checkout, makes one
whole sign-off run of each and then runs the project's own checks. The
target was to end within six and a half hours on this machine (15 cores,
47 GB usable). The whole target has not been run: this record gives the
parts that were measured and the time that they add up to.

2 Runs
======

``clean-1``
  A clean clone of commit 90f2f6c, with its own build folder, ran
  ``make gds eco-gds handoff FLOW_THREADS=8``: synthesis, every layout
  stage, the ECO round and the hand-off views of both steppings. It ran from
  02:18 to 02:32, beside the whole run ``signoff-5`` (record
  ``signoff_5.rst``), and took 13 minutes 51 seconds (2,176 s of user time,
  277% of one core on average). Its largest process held 2.8 GB
  (``/usr/bin/time``); its processes together held 1.8 GB at most in
  samples every 30 s. The DEF, netlist and SPEF of both steppings are
  byte for byte those of the working tree's layouts ``hold-6b`` and
  ``eco-3``. The GDS files differ only in the dates of their library and
  structure headers: a record-by-record comparison that leaves out those
  dates found the 19,940,065 records of the base and the 19,937,865 of the
  second stepping equal, and the same comparison between the base's and the
  second stepping's GDS stops at their first differing record.

``pair-probe``
  ``signoff run signoff/fault_stall_queue.toml -j 2`` on ``hold-6b``, started
  at 02:44, beside the constraint audit of ``signoff-5``, with the kernel
  told to stop it first if memory ran out. It was stopped on purpose one
  minute after its first audit session began; it gives no verdict. Its
  checks ended as follows (seconds into the run): lvs 625, equiv 779,
  crossings 1,802, electrical 4,252, slack 4,262, power 4,750. The func
  audit session began 5,069 s (84.5 minutes) in; the shift audit session
  had not begun when the run was stopped, since both of its two threads were
  taken (the IR drop session and the func audit). Its processes held
  20.0 GB at most (67 minutes in), between 9 and 17 GB for most of the run;
  the machine's memory in use, with ``signoff-5``'s audit beside it,
  peaked at 41.5 GB.

From ``signoff-5`` (8 threads, alone for its first 31 minutes): the audit's
two sessions began 31.6 and 34.9 minutes in; the run's memory peaked at
41.2 GB (machine in use) 14 minutes in, with its driver at 12.4 GB and six
timing sessions of 3.5 to 4.5 GB side by side; through the audit its
processes held 20.9 GB. The audit took 5 hours 29 minutes in ``signoff-3``
and 5 hours 56 minutes in ``signoff-4``.

3 What the parts add up to
==========================

========================================== ================ ===================
Part                                       Time             Memory
========================================== ================ ===================
Layouts and views from a clean clone       14 min           2.8 GB
(``clean-1``)
Checks before the audit, 2 threads each,   about 85 min     about 20 GB a run
both runs side by side (``pair-probe``)
Constraint audit (``signoff-3``,           5 h 29 min to    about 21 GB a run
``signoff-4``)                             5 h 56 min
Own checks of both steppings, one after    90 min           4.6 GB
the other (``own-4``, ``eco-3-own``)
========================================== ================ ===================

With the two runs side by side, the target takes about 14 + 85 + 356 + 90
minutes, about nine hours, and holds about 42 GB while both audits run. The
six and a half hours cannot be reached on this machine: the audit alone is a
single-threaded session a mode of five and a half to six hours, after at
least half an hour of timing sessions on 8 threads that need 41 GB, so one
whole run alone from a clean clone takes at least about six and a half
hours, and two runs cannot both have 8 threads in 47 GB. More threads do not
shorten the audit.

The own checks run after both whole runs, since two audits (42 GB) and the
own checks (4.6 GB) together would leave under 1 GB of the machine; the
previous form of the target started them three hours in, beside the audits,
on an estimate of 38 GB for the two audits, below the 42 GB that the
measured 20.9 GB a run gives.

4 Open
======

* ``make signoff`` has not been run from a clean clone, and cannot end
  within one working session of eight hours on this machine: its nine
  hours are the sum of parts measured apart. ``signoff/pending`` lists the
  target (``make_signoff_time``).
* The 85 minutes before the audit were measured beside another run's
  audit, not beside another run's first checks, as in the target.
