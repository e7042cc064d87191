=========================================================
Whole sign-off run of eco-3
=========================================================

1 Run
=====

``signoff-5`` is the first whole sign-off run of the second stepping's
layout ``eco-3``. The layouts in the working tree were those of commit
90f2f6c, which a clean clone then rebuilt with byte-identical DEF, netlist
and SPEF (run ``clean-1``, record ``make_signoff.rst``). The run was started
first in the session, at 01:46, by
``make signoff-eco SIGNOFF_THREADS=8 RECORD=--record``, which runs
``signoff run signoff/fault_stall_queue_eco.toml -j 8 --record`` and then
the project's own checks on the ECO layout.

2 Report
========

The checks that had ended when the session's work landed, with their
seconds into the run:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  placement    4 of 4 items passed, 124 s
   PASS  size         2 of 2 items passed, 127 s
   PASS  structure    7 of 7 items passed, 163 s
   PASS  design       14 of 14 items passed, 165 s
   PASS  grid         7 of 7 items passed, 175 s
   PASS  coverage     3 of 3 items passed, 232 s
   PASS  bench        16 of 16 items passed, 240 s
   PASS  frozen       24 of 24 items passed, 792 s
   PASS  lvs          7 of 7 items passed, 1345 s
   PASS  rtl          6 of 6 items passed, 1437 s
   PASS  crossings    7 of 7 items passed, 1446 s
   PASS  electrical   13 of 13 items passed, 1496 s
   PASS  parasitics   3 of 3 items passed, 1506 s
   PASS  equiv        6 of 6 items passed, 1507 s
   PASS  slack        36 of 36 items passed, 1517 s
   PASS  corners      11 of 11 items passed, 1519 s
   FAIL  power        3 of 4 items passed, 2616 s
           fail period/core_clk: the workload test=workload runs core_clk at
           0.87 ns, and the mode func signs it off at 0.8333 ns; pass the
           bench that period in power.workload
   PASS  macros       19 of 19 items passed, 2944 s
   PASS  gatesim      24 of 24 items passed, 2963 s
   PASS  routing      6 of 6 items passed, 3510 s
   PASS  drc          3 of 3 items passed, 3991 s
   PASS  mutants      2 of 2 items passed, 4157 s

The constraint audit (the checks clocks, sdc, constrained and exceptions)
began its two sessions at 02:18 (shift) and 02:21 (func). The shift session
ended at 07:20, after 5 hours 2 minutes; the func session was still running
at 07:37, 5 hours 16 minutes in, when the session's work landed. The run
therefore gave no verdict, the audit's four checks, goals and record did not
report, and no row was written to ``runs/signoff.csv``.

3 The power check's miss
========================

The power check runs the testbench's workload on the final netlist and
requires the clock with the most registers to run at the SDC's period. The
testbench takes its core clock period from ``+period_ns``, and sign-off adds
the first clock's period of the locked limits (869.6 ps) to every run. The
second stepping's configuration named no workload of its own, so its power
was taken with the core clock at the base's 869.6 ps while the mode ``func``
signs it off at 833.3 ps. The miss is in the configuration, not in the
command. The IR drop check, which takes the power check's currents, gave no
result in this run.

The configuration now names the workload with ``+period_ns=0.8333``, which
comes before the added period, and the testbench takes the first. On a copy
of the corrected configuration, ``signoff run --only power,ir -j 2`` (run
``eco-power``, 04:10 to 04:36, beside the audit) gave:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1220 s
   PASS  ir           2 of 2 items passed, 1573 s
   total pass 87.92 mW on the run test=workload +period_ns=0.8333, mode func, corner TT
   period/core_clk pass the workload test=workload +period_ns=0.8333 runs core_clk at
     0.834 ns, and the mode func signs it off at 0.8333 ns
   drop/VDD pass 1.4023 % (at most 2), 9.82 mV at u_stall_buffer.g_bank[3].u_strobe.u_macro
   drop/VSS pass 1.3146 % (at most 2), 9.2 mV at u_stall_buffer.g_bank[3].u_strobe.u_macro

A second partial run on the corrected configuration,
``signoff run --only slack,frozen,placement,goals -j 2`` (run
``eco-goals``, 04:41 to 05:31), checked the second stepping's goals, which
no earlier run had evaluated: ``period_ns`` 0.8333 (at most 0.8333) and
``eco_touched_pct`` 0.362 (at most 5) pass, as does the die area; setup is
+12.6 ps and hold +11.0 ps, as in ``eco-3-slack``. Its four goals on the
testbench's figures gave errors, since that run left out the bench check
that measures them; they are judged only in a whole run.

At 833.3 ps the second stepping draws 87.92 mW at TT, 75.28 mW of it in the
SRAMs (an estimate on their typical-only views), against 87.29 mW for the
base at 869.6 ps (``signoff-4``); leakage is 2.69 mW. Static drop is 1.40%
on VDD and 1.31% on VSS, at the same bank-3 strobe SRAM as the base's.

4 Time and memory
=================

On 8 threads the six timing sessions ran side by side and ended by 25
minutes in (the slack check at 1,517 s, against 2,844 s on 6 threads in
``signoff-4``), and the audit's two sessions began 31.6 (shift) and 34.9
(func) minutes in, against 47.5 in ``signoff-4``. The machine's memory in
use peaked at 41.2 GB 14 minutes in, with the run alone: its own process
held 12.4 GB and its six timing sessions 3.5 to 4.5 GB each. Its processes
held 28.3 GB at most once other work ran beside it (58 minutes in) and 20.9
GB through the audit (own process 11.0 GB, each audit session 5.2 GB).

From 31 minutes in, other work ran beside it, with the kernel told to stop
that work first if memory ran out: the clean build ``clean-1`` (14 minutes,
2.8 GB), the 2-thread run ``pair-probe`` of the base (86 minutes, 20 GB at
most; record ``make_signoff.rst``), ``eco-power`` (26 minutes) and
``eco-goals`` (50 minutes). The machine's memory in use stayed under 41.5
GB.

5 Open
======

* The run gives no SIGNOFF PASS: its power check failed on the
  configuration's workload, since corrected, and IR drop gave no result
  in it. A whole run of the corrected configuration is needed to sign off
  the second stepping.
* ``make signoff-eco`` runs the own checks after the command; they had not
  run in this session when its work landed. The own checks on ``eco-3``
  are those of run ``eco-3-own``, on the same layout.
* A whole run takes about 6.1 to 6.6 hours on 8 threads, since the audit
  alone takes five and a half to six: it ends only after the first six hours
  of a working session, when that session's work has to land.
