============================================================
Port buffers, global-route overflow and a whole sign-off run
============================================================

1 Runs
======

``route-4`` is the layout of commit 5659598, built in a working tree from the
floorplan to the GDS on 8 threads, and judged by the whole sign-off run
(``signoff run signoff/fault_stall_queue.toml -j 6``) and the project's own
checks (``make own-checks``). Its RTL is the frozen 657d00b. Commit ec782bd
changes only the pending list; a clean clone of it run through ``.ci/run``
with an empty home folder passed in about 52 minutes and gave the same routed
slack (+23.3 ps setup, +13.3 ps hold) and the same placed figures.

The layout stages took 18 s for the floorplan, 94 s for placement, 102 s for
the clock tree, 50 s for global routing, 33 s for detailed routing, 18 s for
the final report and 26 s for the GDS.

2 Changes and their causes
==========================

Three changes to the layout scripts came from the first whole run and the
global router's reports of ``route-3``.

* Port buffers (efd1689). Sign-off's electrical check had failed
  ``route-3`` on ``m_axi_wready`` and ``s_axi_bready``, which met logic gates
  with no buffer between. The nets were already bare after global placement:
  timing-driven placement rebuffers nets and had dropped the two port
  buffers. The ports are now buffered in the hook ahead of global placement,
  and each port buffer is marked dont_touch in the database, so that no later
  repair removes it. The placed design keeps 1,131 port buffers and reports no
  port without one.
* South pins (6593435). The global router's remaining overflow lay along the
  die's south edge at the two corners of the pin gap between the bank-1 and
  bank-2 SRAMs. The pins now keep 2 um from each macro.
* Supply straps and kept-back capacity (5659598). About nine tenths of the
  overflow of ``route-3`` was on M6, the only horizontal signal layer over the
  SRAM row (the SRAMs block M1 to M4), which also carried a strap pair every
  5.4 um. The M6 straps now repeat every 10.8 um. Global routing keeps back
  nothing on M2 and M4, a tenth on M6 and M7 and 15% on M3 and M5, in place of
  a quarter on every layer. With nothing kept back on M6 as well, detailed
  routing was left with 47 violations (39 shorts on M6) at the pin gap, so M6
  keeps a tenth. With a twentieth, the global router ended 17 tracks over.

The experiments ran the global router alone on the clock-tree database, each
in about 15 s; only the settings above went into a full run.

3 Results
=========

Slack is sign-off's, on extracted parasitics, at 869.6 ps; the other rows are
the flow's reports and the project's own checks.

==================================== ====================================
Figure                               ``route-4``
==================================== ====================================
Synthesized cells                    89,168, of them 25,018 flops
Placed cells before the tree         99,515 and 9,299 taps
Placed cell area                     17,501.5 um2, utilization 64.1%
Peak local density after placement   66.2% in a 10 um bin
Placed setup at SS, 869.6 / 833.3 ps +23.9 ps / -12.4 ps (TNS -55.9 ps)
Final cells (no taps, fill, macros)  136,842, 20,667.5 um2
Global route overflow                6 tracks on 6 M6 gcell edges, each
                                     with free tracks (1,139 with the
                                     platform's quarter kept back)
Router violations                    0
Setup, func SS / TT / FF             +23.3 / +136.8 / +190.0 ps
Hold, func and shift, SS / TT / FF   +17.8 / +13.3 / +13.3 ps
Setup, shift SS                      +5,182 ps
Static drop, VDD / VSS               1.40% / 1.31% (sign-off's ir check)
Power, workload at TT                88.1 mW, 74.9 mW of it in the SRAMs
==================================== ====================================

.. image:: route_4.png
   :width: 720
   :alt: Routed layout of route-4, supplies hidden

Halving the M6 straps raised the static drop from 0.80% in ``route-3`` to
1.40%, against the specification's 2%.

4 Whole sign-off run
====================

The run began at 22:26 and its checks reported as follows (seconds from the
start).

.. code-block:: text

   PASS  lock, size, placement, structure, grid, design
   PASS  crossings    7 of 7 items passed, 404 s
   PASS  lvs          7 of 7 items passed, 810 s
   PASS  coverage     3 of 3 items passed, 1375 s
   PASS  bench        16 of 16 items passed, 1675 s
   PASS  rtl          6 of 6 items passed, 1825 s
   PASS  equiv        6 of 6 items passed, 1846 s
   FAIL  electrical   13 of 14 items passed, 2084 s
           fail pending/port_buffers: nothing fails under the pending row
                fault_stall_queue:electrical:port_buffers: remove the row
   PASS  parasitics, slack (36 of 36), corners
   PASS  power        4 of 4 items passed, 2628 s
   PASS  ir           2 of 2 items passed, 2924 s
   PASS  routing      6 of 6 items passed, 3570 s
   PASS  macros       19 of 19 items passed, 4156 s
   PASS  gatesim      24 of 24 items passed, 4306 s
   PASS  drc          3 of 3 items passed, 4873 s
           note: the deck ran on 114 of the die's 570 windows
           note: 98685 markers lie in 14 rules that stock blocks break too
   PASS  mutants      2 of 2 items passed, 5196 s

The electrical check passed every item of the layout; it failed only on the
pending row of the port-buffer miss, which the run read at its start and
which ec782bd then removed.

The last checks reported after 13,128 s:

.. code-block:: text

   ERROR sdc, exceptions, clocks, constrained   0 of 1 items passed, 13128 s
           error run: openroad had not finished after 180 minutes
                (patience = 3 triples every time-out); see timing/func/SS/audit.log
   PASS  goals        4 of 4 items passed
   ERROR record       runs/signoff.csv has no row for fault_stall_queue:
                run once with --record, and commit it
   SIGNOFF FAIL fault_stall_queue (not signed off): 23 passed; failed: clocks,
                electrical, sdc, constrained, exceptions, record

The clocks, sdc, constrained and exceptions checks wait on the constraint
audit, which traces the paths of each port in one timing session a mode,
first without and then with the exceptions. On this layout it had finished
its first census of the 1,128 ports and 63 ports of the second when it hit
its time-out of 180 minutes. Those four checks therefore have no result on
the routed layout; they are listed in the pending list, and the patience of
the configuration is now 8. The sdc, constrained and exceptions checks pass
on the placed design, where the run groups the bits of each port bus (the
early run of CI, 403 s). The record check asks for a whole run with
``--record``, which has not been made; it is listed too.

5 Own checks
============

``make own-checks`` ran beside the sign-off run on the same layout, and every
check passed.

================================== ============================================
Check                              Result
================================== ============================================
Scan shift                         16 of 16 chains, 25,018 scan flops
Four-state run after reset         pass (1,871 core cycles, 9 B responses)
Idle over full-load power          1.53 mW against 41.31 mW of cell power at
                                   TT with extracted wires, 3.70%
SLVT share                         13,717 of 136,842 cells, 10.02%
Starting and final utilization     61.99% and 69.44%
Clock tree, core_clk               port registers 569.9 ps mean, 50.2 ps
                                   spread; macros 572.2 ps, 25.3 ps
Clock tree, reg_clk                port registers 291.6 ps mean, 3.5 ps spread
================================== ============================================

6 Second whole sign-off run
===========================

A second whole run of the same layout
(``signoff run signoff/fault_stall_queue.toml -j 6 --record``, patience 8)
began at 03:47 the next day, with the pending rows of the first run's
constraint audit taken out. Every check outside that audit passed, the
electrical check now with all 13 items:

.. code-block:: text

   PASS  lock, size, design, placement, structure, grid
   PASS  crossings    7 of 7 items passed, 461 s
   PASS  lvs          7 of 7 items passed, 1034 s
   PASS  coverage, bench, equiv, rtl, power, ir
   PASS  parasitics   3 of 3 items passed, 2990 s
   PASS  electrical   13 of 13 items passed, 2990 s
   PASS  slack        36 of 36 items passed, 2998 s
   PASS  corners, routing, macros
   PASS  gatesim      24 of 24 items passed, 3716 s
   PASS  drc          3 of 3 items passed, 4758 s
   PASS  mutants      2 of 2 items passed, 5100 s

The constraint audit began 50 minutes into the run, in one timing session a
mode. Its first census of the 1,128 ports took about 165 minutes in each
mode. Ports of the 256-bit write data bus took up to about 20 s each, others
about 2 s. After about 280 minutes of audit the second census had reached 881
ports in ``func`` and 944 in ``shift``, at about 5 ports a minute on the
write data bus, so the run needed about another hour. It was stopped there,
and it gave no verdict and no row for ``runs/signoff.csv``.

The clocks, sdc, constrained and exceptions checks therefore still have no
result on the routed layout. They stand in the pending list as a limit of the
command at this size, with sign-off's early run on the placed design (sdc,
constrained, exceptions) and the own clock tree check (clocks) in their
place. A whole run takes about six hours at this size and must run alone.

7 Third whole sign-off run
==========================

The layout was rebuilt from commit 3354bcf, which writes the outline that the
locked limits now bound into the flow's settings, and the rebuilt DEF and
netlist equal route-4's byte for byte. The third whole run
(``signoff run signoff/fault_stall_queue.toml -j 6 --record``, run
``signoff-3``, patience 8) was started first in the session, at 10:43, and
ended at 16:57, after 6 hours and 14 minutes. The four pending rows of the constraint
audit and the record row were taken out of the pending list before it.

.. code-block:: text

   SIGNOFF PASS fault_stall_queue: 28 passed; not applicable: frozen,
     antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 2684 s
   PASS  electrical   13 of 13 items passed, 2670 s
   PASS  drc          3 of 3 items passed, 5055 s
   PASS  lvs          7 of 7 items passed, 1261 s
   PASS  gatesim      24 of 24 items passed, 4217 s
   PASS  mutants      2 of 2 items passed, 5368 s
   PASS  ir           2 of 2 items passed, 4258 s
   PASS  exceptions   3 of 3 items passed, 22427 s
   PASS  clocks       16 of 16 items passed, 22428 s
   PASS  constrained  19 of 19 items passed, 22428 s
   PASS  sdc          21 of 21 items passed, 22429 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: period_ns=0.8696 setup_slack_ns=0.023333 hold_slack_ns=0.01333
     power_mw=88.074 die_area_um2=56186 synth_cells=89168

The memory in use on the machine peaked at 35.0 GB 17 minutes into the run,
while its timing sessions, DRC windows and gate-level builds ran side by
side, with a 3 GB layout run beside it; through the audit the run took about
19 GB, its own process 8.3 GB and each mode's audit session 5.2 GB. The
audit began 45 minutes into the run, and its two censuses of the 1,128 ports
took 5 hours and 29 minutes in all, to 6 hours and 14 minutes into the run.

The run was not alone. Beside it ran, with the kernel told to stop them
first if memory ran out: from 12 to 32 minutes in, layout runs of the hold
trials on 8 threads (about 3 GB each); from 62 minutes, sign-off's slack
checks of ``hold-6b`` and ``eco-2`` on 2 threads each, one after the other
(about 13 GB); the project's own checks of those layouts; a clean-clone CI
run with 2 sign-off threads (9 GB at most); and the project's own checks of
this layout. The machine's memory in use peaked at 39.9 GB, 2 hours and 15
minutes into the run, with the ECO trial's timing sessions and an own
check's build beside the audit.

The run gave SIGNOFF PASS with 28 checks passed, the constraint audit's four
among them: the clocks reach the port registers near their mean arrival,
the constraints are no easier than the specification's, nothing is
unconstrained and every exception matches real paths. The other 24 checks
repeat the second run's results (setup +23.3 ps and hold +13.3 ps, IR drop
1.40% on VDD and 1.31% on VSS, 88.1 mW, DRC on 114 of 570 windows). The
record check wrote the run's 21 figures to ``runs/signoff.csv``, the first
row there, so it compared nothing. The four ``tool:`` rows and the record
row of the pending list therefore stay out: the audit needs about five and a
half hours at this size, and a whole run fits a session when it is started
first, as here; the command was not found wrong.

The project's own checks were run again on this layout in the same session
(``make own-checks``) and all pass: scan shift through 16 chains, the
four-state run, idle over full load 3.7% (1.530 against 41.308 mW), SLVT
share 10.02%, final utilization 69.4%, clock tree at the port registers
545.9 to 596.2 ps.

8 Not checked and open
======================

* Global routing ends 6 tracks over its adjusted capacity on 6 M6 gcell
  edges at the west edge of the bank-2 high data SRAM, each edge with free
  tracks; it is listed in the pending list, and the record ``grt-5`` gives
  the cause and two further attempts. Detailed routing ends with no
  violation.
* The final count of 136,842 cells, against about 82,000 planned, is listed
  as before.
* The drc check ran its deck on 114 of the die's 570 windows of 10 um, as it
  draws them; the other windows were not checked.
