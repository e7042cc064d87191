=========================================================
Placement at 40 contexts
=========================================================

1 Run
=====

The RTL of commit d03610d, with ``N_CONTEXTS`` at 40, was synthesized and
placed with the committed flow through detailed placement. The netlist held
88,218 standard cells with 24,962 flops and 3,169 clock gates, and a cell area
of 16,349.8 um2 after scan replacement.

2 Results
=========

The placement summary gave these lines.

.. code-block:: text

   placed_cells           98944
   cell_area_um2          17256.2
   tap_cells               9275
   core_area_um2          53637.2
   utilization_pct           64.2
   setup_wns_ps               0.3
   setup_tns_ps               0.0
   final_period_ps          833.3
   final_setup_wns_ps       -36.0
   final_setup_tns_ps      -865.5

The worst endpoints of ``core_clk`` at 833.3 ps were these. Forty or more
endpoints failed.

.. code-block:: text

   u_ingress.decide_stall$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  788.73  824.78  -36.05 (VIOLATED)
   u_egress.abort_entry[3][0]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)  768.50  792.34  -23.84 (VIOLATED)
   u_egress.abort_entry[0][3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)  778.44  798.44  -20.00 (VIOLATED)
   u_egress.abort_entry[2][3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)  780.32  799.36  -19.04 (VIOLATED)
   u_context_tracker.g_context[35].u_context.eligible$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)  776.18  794.66  -18.48 (VIOLATED)

The worst path began at the stream field of the decision register.

.. code-block:: text

   Startpoint: u_ingress.decide_translation[25]$_DFFE_PP_
   Endpoint: u_ingress.decide_stall$_DFF_P_
        3    6.35   46.99   65.93   65.93 v u_ingress.decide_translation[25]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_SL)
       20   16.06   90.34   70.48  297.61 ^ rebuffer13078/Y (BUFx2_ASAP7_75t_SL)
       12    7.87   73.73   63.33  417.12 v _108032_/Y (AND4x1_ASAP7_75t_L)
        1    0.60   17.19   46.28  824.76 v _136198_/Y (AO32x1_ASAP7_75t_SL)
                                 -36.05   slack (VIOLATED)

3 Diagnosis
===========

The base period was met, but the acceptance gate of -33 ps at 833.3 ps was
missed by 3 ps, and three groups of paths were close behind the worst.

* The stall enable of a held write is sampled in every cycle through a
  256-way select. The select was addressed by the stream flops of the
  decision register, which also drive the decision, so their load and the
  select added up on one path.
* The eligible bit of each context was recomputed after the pick's grant. The
  grant was encoded to a context index inside the release loop, and every
  context then compared that index with its own.
* The abort table takes a copy of the outstanding count of the chosen AWID,
  which is selected after the choice between the pass queue and the release
  FIFO.

4 Fix
=====

Commit e8e1636 changed the first two. The pick is formed one-hot from a
prefix OR over the masked and unmasked eligible bits, so no index is encoded
inside the loop. Each context prepares its eligible bit for both outcomes of
the pick, and the late grant only selects between them. The stall-enable
select takes the stream from a copy of its own. The table compares the worst
endpoint of each group at 833.3 ps before and after.

=================================== =============== =================
Endpoints at 833.3 ps               ``place-40``    ``place-40-pick``
                                    (ps)            (ps)
=================================== =============== =================
Stall enable (``decide_stall``)     -36.1           +2.3
Context eligible bits               -18.5           -0.5
Abort table (``abort_entry``)       -23.8           -13.3
Counter read (``update_count``)     -14.6           -22.8
Worst slack                         -36.0           -22.8
Total negative slack                -865.5          -168.0
=================================== =============== =================

The abort-table path was left as it was, and the counter read of the register
bank, which no change touched, became the worst path.

5 Not checked
=============

Hold was not judged, because the clocks were ideal. The run stopped at
placement. The figures of both columns come from placement estimates of the
wires, so routing will move them.
