=========================================================
Timing ECO for 1.2 GHz, round 1
=========================================================

1 Run
=====

``eco-1`` is the first timing ECO round of the second stepping, made by
``make eco`` on the routed base of ``route-4`` (commit 5659598). Its
database, DEF, netlist and GDS are in ``build/eco/results``. It was judged by
``signoff run signoff/fault_stall_queue_eco.toml --only slack,frozen,placement,goals``
(the frozen check again after a fix to its layer list), by equivalence of its
netlist with the RTL (``make eco-equiv``) and by the project's own checks
(``make eco-own-checks``). No whole sign-off run of the ECO layout has been
made, so the other checks of that configuration, the constraint audit among
them, have not run on it. The goals check failed in the partial run only
because the testbench's figures come from checks that it left out; its
period and ECO-share goals were met.

2 Starting point
================

At 833.3 ps the base misses setup on few paths. On sign-off's parasitics,
timing in the router's own session gave -1.7 ps at SS on three endpoints,
two of them the address pins of a bank-1 tag SRAM fed from the release
loop's pick, and one a tracker flop behind a link SRAM read. On the flow's own
extraction the ECO script reads -7.05 ps on five endpoints.

.. code-block:: text

   eco: before  setup   -7.05 ps  tns    -21.41 ps  hold    9.90 ps  setup endpoints below 0: 5

3 Change
========

The round moves each logic cell on the worst path into every endpoint below
a 5 ps target one threshold faster, RVT to LVT and LVT to SLVT, and repeats
until the target is met. The flavors share footprint and pins, so no wire or
cell position changes. Clock tree cells, clock gates and latches keep their
masters, since a faster clock buffer also moves the capturing edge. A trial
that swapped clock buffers on the failing paths made setup worse (-90 ps
after 86 swaps). One round was enough:

.. code-block:: text

   eco: round 1 setup    5.08 ps  tns      0.00 ps  hold    9.90 ps  setup endpoints below 0: 0
   eco: swaps                        156
   eco: touched_pct                0.114

95 cells went from RVT to LVT and 61 from LVT to SLVT, 24 of them scan
flops. The flow's extraction ranks the paths differently from sign-off's: a
target of 0 ps on it met that view with 41 swaps, but left sign-off's at
-1.5 ps on the tracker path, which the 5 ps target covers.

4 Results
=========

The table compares the base with the ECO at 833.3 ps. The ECO column is
sign-off's, on its own extraction of the ECO layout. The base's setup comes
from the router's timing session on sign-off's extraction of the base, and
its hold from the base's whole sign-off run at 869.6 ps.

==================================== ===================== =====================
Figure                               ``route-4``           ``eco-1``
==================================== ===================== =====================
Setup, func SS / TT / FF             -1.7 ps at SS         +10.6 / +118.8 /
                                                           +172.5 ps
Hold, worst of both modes            +13.3 ps              +13.3 ps
Cells resized / added / removed      none                  156 / 0 / 0
Cells moved, nets rerouted           none                  0, 0
Share of instances touched           none                  0.114%, against 5%
==================================== ===================== =====================

The worst setup path at SS after the ECO starts at the input ``m_axi_wready``
and ends at the egress W register, with +10.6 ps. Sign-off's frozen check
passed all 24 items: placement, wires and vias on V0 to M9, clock tree, ports
and outline are those of the base. The ECO netlist is equivalent to the RTL.

The project's own checks all pass on the ECO layout. The table gives their
figures, with the idle power taken at the 833.3 ps period.

==================================== =====================================
Own check                            ``eco-1``
==================================== =====================================
Scan shift                           16 of 16 chains
Four-state run after reset           pass
Idle over full-load power            3.68% (1.585 against 43.055 mW)
SLVT share of cells                  10.07% (13,778 of 136,842)
Starting utilization                 62.0%, the base's floorplan
Clock tree, ``core_clk`` port regs   mean 569.9 ps, 545.9 to 596.2 ps
==================================== =====================================

The round was run again on the base rebuilt from commit 3354bcf, whose
layout equals route-4's byte for byte, and made the same 156 swaps.

What limits the round is its target on the flow's own extraction, 5 ps,
which its last swaps met on the path from the release engine's issue
pointer (``u_release_engine.u_issue.read_pointer[1]``) to the egress AW
register (``u_egress.u_aw_out.main_data[68]``) at +5.1 ps. On sign-off's
extraction the worst path is then the input ``m_axi_wready`` into the egress
W register at +10.6 ps at SS: a port path, whose input budget is a share of
the period, so that swaps inside the block shorten only its short internal
part. Before the round the worst paths were the address pins of a bank-1
tag SRAM fed from the release loop's pick and a tracker flop behind a link
SRAM read (-1.7 ps on sign-off's extraction, -7.05 ps on the flow's).

The swaps add leakage. In the idle window of the own power check (TT, the
workload's idle stretch, extracted wires), the standard cells leak 264.2 uW
on the base and 265.3 uW on the ECO layout, 1.1 uW or 0.4% more; the SRAMs'
2.71 mW are unchanged. Idle over full-load power stays at 3.68% against the
limit of 14%, since the full load rises with the faster clock as well.

5 Open
======

* The whole sign-off run of the ECO layout, with its constraint audit, has
  not been made.
* The ECO configuration judges the 1.2 GHz period through the SDC's
  ``core_period`` and a goal on ``period_ns``, with the base limits, since no
  locked limits of the second stepping exist.
