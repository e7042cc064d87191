=========================================================
Timing ECO for 1.2 GHz on the base of hold-6b
=========================================================

1 Run
=====

``eco-2`` is the timing ECO round of the second stepping (``make eco``, the
script of ``eco-1`` unchanged) on the routed base of ``hold-6b``, built from
the settings of commit 922b907 in a working tree on 8 threads. It was judged
by ``signoff run --only slack,frozen,placement -j 2`` on a copy of the ECO
configuration that names its files, run beside the constraint audit of the
third whole run of ``route-4``; by equivalence of its netlist with the RTL
(``make eco-equiv``); and by the project's own checks
(``make eco-own-checks``). No whole sign-off run of it has been made.

2 Round
=======

On the flow's extraction the base of ``hold-6b`` misses 833.3 ps by 17.91 ps
on 15 endpoints, where ``route-4``'s missed by 7.05 ps on 5; the cause was
not analysed further:

.. code-block:: text

   eco: before  setup  -17.91 ps  tns    -70.26 ps  hold   15.82 ps  setup endpoints below 0: 15
   eco: round 1 setup    3.45 ps  tns      0.00 ps  hold   13.21 ps  setup endpoints below 0: 0
   eco: round 2 setup    5.19 ps  tns      0.00 ps  hold   13.21 ps  setup endpoints below 0: 0
   eco: swaps                        214
   eco: touched_pct                0.169

Two rounds of threshold swaps met the 5 ps target on the flow's extraction:
214 cells, 0.169% of the 126,538 instances against the limit of 5%, with no
cell moved and no wire changed. The ECO's hold in the flow's view is read
with the constraints' 8 ps on ``reg_clk``, not the layout's 28.

3 Results
=========

==================================== =====================================
Check                                ``eco-2``
==================================== =====================================
Setup, func SS, 833.3 ps             +2.9 ps (sign-off's slack check)
Hold, worst of both modes            +12.8 ps
Slack items                          36 of 36 passed
Frozen (placement, wires, vias,      24 of 24 passed
clock tree, ports, outline)
Placement                            4 of 4 passed
Equivalence with the RTL             equivalent
Scan shift                           16 of 16 chains
Four-state run after reset           pass
Idle over full-load power            3.9% (1.574 against 40.175 mW)
SLVT share of cells                  10.53%
Clock tree, ``core_clk`` port regs   mean 565.1 ps, 545.1 to 583.8 ps, as
                                     on the base
==================================== =====================================

The worst setup path at SS is a read of the bank-1 link SRAM
(``rd_out[8]``) into the tracker's ``head_answered`` flags of contexts 18 and
13, at +2.9 and +2.9 ps; the next, at +6.0 ps, is the input ``m_axi_awready``
into the egress AW register. The flow's extraction ranks the link SRAM path
above its 5 ps target, so the round left it: on sign-off's extraction it
meets 833.3 ps with less margin than the round aimed at.

4 Open
======

* The whole sign-off run of ``eco-2``, with its constraint audit, has not been
  made.
* Its margin at SS is +2.9 ps. The round with a 10 ps target, ``eco-3``
  (record ``runs/eco_3.rst``), took it to +12.6 ps and replaced ``eco-2``.
