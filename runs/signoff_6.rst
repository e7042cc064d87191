==========================================================
Whole sign-off run of eco-3 on the corrected configuration
==========================================================

1 Run
=====

``signoff-6`` is the second whole sign-off run of the second stepping's
layout ``eco-3``, on the configuration whose power workload runs the core
clock at 833.3 ps (commit c997129). The layouts in the working tree were
those of commit 90f2f6c, which the clean clone ``clean-1`` rebuilt with
byte-identical DEF, netlist and SPEF; no later commit changes either layout
(the run's own make found every stage up to date). The run was started first
in the session, at 08:37, by
``make signoff-eco SIGNOFF_THREADS=8 RECORD=--record``, which runs
``signoff run signoff/fault_stall_queue_eco.toml -j 8 --record`` and then
the project's own checks on the ECO layout. The files that the run read are
those of commit 7a886ff (c4f7993 adds only make targets). The testbench
changes of record ``survivors_1.rst`` were made in a separate working tree
and reached this branch only after the session's work had landed.

2 Report
========

The checks with their seconds into the run:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 169 s
   PASS  placement    4 of 4 items passed, 175 s
   PASS  design       14 of 14 items passed, 200 s
   PASS  structure    7 of 7 items passed, 210 s
   PASS  grid         7 of 7 items passed, 231 s
   PASS  bench        16 of 16 items passed, 399 s
   PASS  coverage     3 of 3 items passed, 488 s
   PASS  crossings    7 of 7 items passed, 774 s
   PASS  frozen       24 of 24 items passed, 933 s
   PASS  equiv        6 of 6 items passed, 1031 s
   PASS  lvs          7 of 7 items passed, 1244 s
   PASS  rtl          6 of 6 items passed, 1890 s
   PASS  macros       19 of 19 items passed, 2455 s
   PASS  power        4 of 4 items passed, 2524 s
   PASS  gatesim      24 of 24 items passed, 2591 s
   PASS  electrical   13 of 13 items passed, 2922 s
   PASS  parasitics   3 of 3 items passed, 2927 s
   PASS  slack        36 of 36 items passed, 2938 s
   PASS  corners      11 of 11 items passed, 2940 s
   PASS  ir           2 of 2 items passed, 2952 s
   PASS  routing      6 of 6 items passed, 2996 s
   PASS  drc          3 of 3 items passed, 3767 s
   PASS  mutants      2 of 2 items passed, 3909 s

The constraint audit (the checks clocks, sdc, constrained and exceptions)
had not ended when the session's work landed, about six hours into the
run, so the run gave no verdict, goals and record did not report, and no
row was written to ``runs/signoff.csv``. Every check that ended passed,
power and IR drop among them, on the corrected workload.

3 Own checks
============

The project's own checks on the ECO layout ran beside the audit, by
``make eco-own-checks`` (run ``signoff-6-own``, 09:26 to 09:54, 1,664 s,
4.6 GB at most), since after the command they would have ended after the
session's work had to land. Every one passed:

.. code-block:: text

   SCAN SHIFT PASS 16/16
   XCHECK PASS
   Idle over full load               3.92%
   IDLE POWER PASS 3.9% (limit 14%)
     SLVT      13451   10.63%       1538.9    7.83%
   slvt_share: PASS
     Starting utilization                   61.99%  (cells and macros over the core)
   floorplan_util: PASS
   FIGURE clock_insertion_core_clk_port_registers_ps 565.2
   FIGURE clock_skew_core_clk_port_registers_ps 38.7
   FIGURE clock_insertion_reg_clk_port_registers_ps 291.4
   FIGURE clock_skew_reg_clk_port_registers_ps 3.3
   clock_tree: PASS

The figures equal those of ``eco-3-own`` on the same layout. The own check
of the register port's reset race (``make sim-reset-race``) was added after
this run; it fails on the RTL of both steppings and is listed as
``csr_reset_race`` (record ``survivors_1.rst``).

4 Time and memory
=================

The run was alone on the machine for its first 49 minutes. Its memory in
use peaked at 36.6 GB 18 minutes in, with the timing sessions side by side,
and stayed between 21.0 and 31.4 GB from an hour in, other work included. The
audit's two single-threaded sessions began 49.5 minutes in (09:26), later
than in ``signoff-5`` (31.6 and 34.9 minutes), since the timing sessions
shared the 8 threads with power, gate-level and mutant runs in another
order.

The audit's second census of the 1,128 ports gives its progress. The table
gives the count of ports done at a few times, from the audit's own report
as it grew.

======= ================= ============ =============
Time    Into the audit    func ports   shift ports
======= ================= ============ =============
13:27   4 h 01 min        639          666
13:46   4 h 20 min        708          770
14:06   4 h 40 min        777          839
14:26   5 h 00 min        845          873
14:37   5 h 11 min        880          907
======= ================= ============ =============

From 13:27 to 14:37 the two sessions did 3.4 and 3.5 ports a minute. At
that rate func needed about 73 minutes more and shift about 63 for the
census, and then the audit's last sections, whose time is not known, so the
verdict would have come about 7 hours 30 minutes into the run. The base's
func session took 5 hours 56 minutes in ``signoff-4``; here it had run 5
hours 11 minutes with about a fifth of its census left. Whether the side
work, which used up to six of the 15 cores, slowed the two sessions was not
measured.

Beside the audit ran the own checks (28 minutes, 4.6 GB), the testbench
runs of record ``survivors_1.rst`` (``survivors-1``, ``tb-final``,
``tb-final-eco`` and ``tb-power``, up to 4 threads, about 1 h 40 min in all)
and the scratch simulations and proofs behind that record, each with the
kernel told to stop it first if memory ran out.

5 Open
======

* The second stepping is not signed off: no whole run of the corrected
  configuration has ended. Every check other than the audit passed in
  this run, and the audit passed on the base's layout in ``signoff-4``.
* A whole run on 8 threads took longer than a working session can hold
  before its work has to land: this one would have needed about 7.5 hours,
  and ``signoff-4`` took 6 hours 42 minutes. A run that is to give a
  verdict needs a session with nothing beside it, started at once, whose
  work lands after the run ends.
