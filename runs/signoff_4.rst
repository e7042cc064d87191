=========================================================
Whole sign-off run of hold-6b
=========================================================

1 Run
=====

``signoff-4`` is the whole sign-off run of the base stepping's layout
``hold-6b``. The layout was rebuilt in the working tree from commit daf0213
(``make gds eco-gds handoff``, 6 minutes on 8 threads); its DEF, netlist and
SPEF equal those that the settings of commit 922b907 gave in the record
``hold-6`` byte for byte. The run was started first in the session, at
18:00, by ``make signoff-base SIGNOFF_THREADS=6 RECORD=--record``, which
runs ``signoff run signoff/fault_stall_queue.toml -j 6 --record`` and then
the project's own checks. It ended at 00:43, after 6 hours 42 minutes.

2 Report
========

.. code-block:: text

   SIGNOFF PASS fault_stall_queue: 28 passed; not applicable: frozen,
     antenna, rebuilt, levels, faults, record
   PASS  lvs          7 of 7 items passed, 1161 s
   PASS  slack        36 of 36 items passed, 2844 s
   PASS  electrical   13 of 13 items passed, 2829 s
   PASS  ir           2 of 2 items passed, 2604 s
   PASS  gatesim      24 of 24 items passed, 3849 s
   PASS  drc          3 of 3 items passed, 4841 s
   PASS  mutants      2 of 2 items passed, 5238 s
   PASS  exceptions   3 of 3 items passed, 24166 s
   PASS  constrained  19 of 19 items passed, 24167 s
   PASS  clocks       16 of 16 items passed, 24167 s
   PASS  sdc          21 of 21 items passed, 24168 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: cell_area_um2=19649 wire_length_um=1.1674e+06 power_mw=87.288
     period_ns=0.8696 setup_slack_ns=0.019578 hold_slack_ns=0.01285

The run gave SIGNOFF PASS with 28 checks passed and none failed, the
constraint audit's clocks, sdc, constrained and exceptions among them. Setup
at SS is +19.6 ps and hold +12.8 ps (FF), as sign-off's slack check gave for
``hold-6b`` before; static drop is 1.39% on VDD and 1.31% on VSS at the
bank-3 strobe SRAM; the workload draws 87.3 mW at TT, 74.9 mW of it in the
SRAMs (an estimate on their typical-only views); DRC found no marker beyond
the stock rules in 114 of the 570 windows, and LVS passed. The record check
rewrote the row of ``runs/signoff.csv`` with this run's 21 figures, which
differ from ``route-4``'s (cell area 19,648.6 against 20,667.5 um2, power
87.29 against 88.07 mW, setup +19.6 against +23.3 ps). The command was not
found wrong in any check, and no pending row stands for this configuration.

3 Time and memory
=================

The checks ended in this order (seconds into the run):

============ ========= ============ ========= ============ =========
Check        Seconds   Check        Seconds   Check        Seconds
============ ========= ============ ========= ============ =========
size         88        bench        1,996     routing      3,582
placement    94        power        2,219     gatesim      3,849
structure    116       rtl          2,253     macros       3,863
grid         132       ir           2,604     drc          4,841
design       139       electrical   2,829     mutants      5,238
crossings    416       parasitics   2,834     exceptions   24,166
equiv        823       slack        2,844     constrained  24,167
lvs          1,161     corners      2,845     clocks       24,167
coverage     1,721                            sdc          24,168
============ ========= ============ ========= ============ =========

The six timing sessions (func and shift at SS, TT and FF) started within
the first 8 minutes and ended between 15 and 47 minutes in; the constraint
audit, one single-threaded session a mode, started once the last of them
ended, 47.5 minutes in. The audit's two sessions held 5.2 GB each and traced
the 1,128 ports twice: the first census ended about 2 hours 53 minutes into
the audit, and the shift session ended at 00:27, the func session at 00:43,
5 hours 56 minutes after they began. The audit took 27 minutes longer than
in ``signoff-3`` (5 hours 29 minutes); whether the work beside it slowed it
was not measured.

The machine's memory in use, sampled every 30 s, peaked at 32.2 GB 19
minutes into the run, with the run alone on the machine: its own process
then held 10.2 GB and its timing sessions 5.2, 4.8, 3.4 and 2.4 GB, beside
Verilator builds of the bench. Through the audit the run held 18.8 GB (its
own process 8.8 GB, each audit session 5.2 GB), measured as the sum over its
processes.

4 What ran beside it
====================

From 25 minutes in, lighter work ran beside the run, with the kernel told
to stop it first if memory ran out, none of it on more than 2 threads in
timing sessions:

* the view checks of the hand-off (``make view-check``, 20 sessions of
  seconds each, 1.1 GB at most) and the ECO path reports;
* from 48 minutes, the trial of the ECO round at a 10 ps target and its
  check by ``signoff run --only slack,frozen,placement -j 2`` (54 minutes,
  5.6 GB in its largest process);
* from 1 hour 43 minutes, the ECO's hand-off views, ``make eco-equiv`` and
  ``make eco-own-checks`` (48 minutes), then ``make own-checks`` on this
  layout (record ``own-4`` below).

The machine's memory in use stayed under 34.4 GB after the first
hour.

5 Own checks
============

``make own-checks`` ran on the same layout from 20:39 to 21:22, beside the
audit (run ``own-4``), and all pass:

================================== ============================================
Own check                          ``hold-6b``
================================== ============================================
Scan shift                         16 of 16 chains
Four-state run after reset         pass
Idle over full-load power          3.94% (1.519 against 38.539 mW), limit 14%
SLVT share of cells                10.46% (13,234 cells), limit 35%
Starting and final utilization     61.99% and 67.56%
Clock tree, ``core_clk`` port regs 545.1 to 583.8 ps, mean 565.1 ps, skew
                                   38.7 ps
================================== ============================================

``make signoff-base`` runs the own checks again after the command; that
second pass was still running when the session's work landed, so only
``own-4`` is counted here.

6 Open
======

* The run was not alone after its first 25 minutes (section 4); its
  duration is therefore an upper figure for a run alone.
* The DRC deck ran on 114 of the die's 570 windows, as the command draws
  them; the others were not checked.
