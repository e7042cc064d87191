=========================================================
Timing ECO for 1.2 GHz on hold-6b, with a 10 ps target
=========================================================

1 Run
=====

``eco-3`` is the timing ECO round of the second stepping (``make eco``) on
the routed base of ``hold-6b``, with the round's setup target raised from 5
to 10 ps on the flow's extraction (commit 741ada2); the script is that of
``eco-1`` and ``eco-2``. It was first built as a trial in a folder of its
own and judged by ``signoff run --only slack,frozen,placement -j 2`` on a
copy of the ECO configuration that named its files, beside the constraint
audit of the base's whole run (54 minutes, 5.6 GB); the committed setting
then rebuilt ``build/eco`` byte for byte (DEF and netlist). Equivalence with
the RTL (``make eco-equiv``), the hand-off views with ``make view-check``
and the project's own checks (``make eco-own-checks``) ran on the committed
build. No whole sign-off run of ``eco-3`` has been made.

2 Why the target moved
======================

``eco-2`` met its 5 ps target on the flow's extraction, but sign-off's slack
check read +2.9 ps at SS. Its worst paths were reads of the bank-1 link SRAM
(``rd_out[8]``) into the tracker's ``head_answered`` and ``next_answered``
flags, which the flow's extraction put at +6.7 ps, above the target, so the
round had left them. The two extractions differ by up to 3.8 ps on these
paths. A target of 10 ps covers that difference with room.

3 Round
=======

The round's own lines (``build/eco/logs/eco.out``):

.. code-block:: text

   eco: before  setup  -17.91 ps  tns    -70.26 ps  hold   15.82 ps  setup endpoints below 0: 15
   eco: round 1 setup    3.45 ps  tns      0.00 ps  hold   10.46 ps  setup endpoints below 0: 0
   eco: round 2 setup    7.06 ps  tns      0.00 ps  hold   10.46 ps  setup endpoints below 0: 0
   eco: round 3 setup    7.06 ps  tns      0.00 ps  hold   10.46 ps  setup endpoints below 0: 0
   eco: round 4 setup    7.06 ps  tns      0.00 ps  hold   10.46 ps  setup endpoints below 0: 0
   eco: after   setup    7.06 ps  tns      0.00 ps  hold   10.46 ps  setup endpoints below 0: 0
   eco: swaps                        458
   eco: touched_pct                0.362

458 cells changed threshold (444 in the first round): 241 from RVT to LVT
and 217 from LVT to SLVT, 85 of them scan flops. That is 0.362% of the
126,538 instances, against 5% for all rounds together; no cell moved and no
wire changed. The round stops at 7.06 ps, below its target, because every
cell on the worst path is then at SLVT or keeps its master.

4 Worst paths before and after
==============================

Before the round, on the flow's extraction at 833.3 ps (``make eco-paths``,
``build/eco/reports/eco_paths_before.txt``), the worst endpoints are the
ingress decision register and the egress AW register:

.. code-block:: text

   u_ingress.decision[16]$_DFFE_PP_/D                      -17.9 (VIOLATED)
   u_ingress.decision[19]$_DFFE_PP_/D                      -10.6 (VIOLATED)
   u_ingress.decision[15]$_DFFE_PP_/D                       -9.6 (VIOLATED)
   u_egress.u_aw_out.spare_data[91]$_DFFE_PP_/D             -5.2 (VIOLATED)
   u_egress.u_aw_out.spare_data[38]$_DFFE_PP_/D             -4.9 (VIOLATED)
   u_egress.u_aw_out.main_data[14]$_SDFFE_PP0P_/D           -4.7 (VIOLATED)

After it, on the same extraction (``eco_paths_after.txt``):

.. code-block:: text

   u_context_tracker.g_context[9].u_context.eligible$_SDFF_PP0_/D     7.1 (MET)
   u_buffer_gate.u_icg/ENA                                            8.6 (MET)
   u_context_tracker.g_context[2].u_context.eligible$_SDFF_PP0_/D     8.8 (MET)
   u_context_tracker.g_context[12].u_context.eligible$_SDFF_PP0_/D   10.0 (MET)
   u_context_tracker.g_context[22].u_context.head_success$_DFF_P_/D  10.2 (MET)

and on sign-off's extraction, from its slack check at SS (worst endpoint
of each path, ps):

.. code-block:: text

   12.6  u_egress.u_aw_out.spare_data[98]$_DFFE_PP_/D   <- u_release_engine.u_issue.read_pointer[1]
   13.7  u_egress.u_aw_out.spare_data[97]$_DFFE_PP_/D   <- u_release_engine.u_issue.read_pointer[1]
   14.4  u_context_tracker.g_context[9].u_context.eligible$_SDFF_PP0_/D <- g_link_bank[0].u_link.u_macro/rd_out[18]
   14.6  u_egress.u_w_out.main_data[169]$_DFFE_PP_/D    <- m_axi_wready
   14.7  u_buffer_gate.u_icg/ENA                         <- u_stall_buffer.g_bank[1].u_free.free_mask[46]
   14.9  u_context_tracker.g_context[1].u_context.head_answered$_DFF_P_/D <- g_link_bank[0].u_link.u_macro/rd_out[8]

What limits the round is the read of the bank-0 link SRAM into the
tracker's ``eligible`` flags. On the flow's worst path the SRAM's clock to
output takes 239.8 ps (its typical-only view with the constraints' 10%
derate), 17 cells follow, all of them SLVT after the round, and the SRAM is
clocked 77 ps later than the capturing flop (566.9 against 489.7 ps of clock
network). Only a change of the frozen clock tree or of the RTL would take
this path further. On sign-off's extraction the worst path is the issue
pointer of the release engine into the egress AW register, at +12.6 ps.

5 Results
=========

==================================== ===================== =====================
Figure                               ``eco-2`` (5 ps)      ``eco-3`` (10 ps)
==================================== ===================== =====================
Setup, func SS, 833.3 ps             +2.9 ps               +12.6 ps
Setup, func TT / FF                  +123.2 / +184.2 ps    +127.1 / +186.4 ps
Hold, worst of both modes            +12.8 ps (FF)         +11.0 ps (FF)
Slack items                          36 of 36              36 of 36
Frozen (placement, wires, vias,      24 of 24              24 of 24
clock tree, ports, outline)
Placement                            4 of 4                4 of 4
Swaps, share of instances            214, 0.169%           458, 0.362%
Equivalence with the RTL             equivalent            equivalent
==================================== ===================== =====================

The project's own checks all pass on the ECO layout (``make eco-own-checks``,
48 minutes beside the base's constraint audit), with the idle
power taken at the 833.3 ps period:

==================================== =====================================
Own check                            ``eco-3``
==================================== =====================================
Scan shift                           16 of 16 chains, 25,018 flops
Four-state run after reset           pass (the RTL's)
Idle over full-load power            3.92% (1.576 against 40.180 mW)
SLVT share of cells                  10.63% (13,451 cells)
Final utilization                    67.56%, the base's placement
Clock tree, ``core_clk`` port regs   mean 565.2 ps, 545.1 to 583.8 ps, as
                                     on the base
==================================== =====================================

The swaps add leakage. In the idle window of the own power check (TT, the
workload's idle stretch, extracted wires), the standard cells leak 254.4 uW
on the base ``hold-6b`` (at 869.6 ps), 255.8 uW on ``eco-2`` and 257.7 uW on
``eco-3``: 3.3 uW or 1.3% more than the base, of the 1.576 mW that the cells
draw at idle. The SRAMs' 2.45 mW of leakage are unchanged. Idle over
full-load power stays at 3.92% against the limit of 14%; the full load rises
with the faster clock as well (38.54 mW on the base at 869.6 ps, 40.18 mW
at 833.3 ps).

6 Open
======

* The whole sign-off run of ``eco-3``, with its constraint audit, DRC, LVS,
  IR drop, power and gate-level simulation, has not been made, so its IR
  drop has not been measured.
* Sign-off's slack of the base at 833.3 ps before the round was not run;
  the before list is the flow's.
