=========================================================
Placement after the one-hot pick
=========================================================

1 Run
=====

The RTL of commit e8e1636, with ``N_CONTEXTS`` at 40, was synthesized and
placed through detailed placement from a clean clone of commit 6e59ec3, with
the thread counts that the Makefile pins. After e8e1636 the commits up to
6e59ec3 changed only documents, the testbench and the scan_en handling of
setup repair, and the later ones touch no RTL or flow file, so this is the
placement of the current design. An earlier run of the same RTL in a working
tree gave the same figures. The netlist held 91,512 standard cells with 24,970
flops and 3,233 clock gates, and a cell area of 16,573.1 um2 after scan
replacement.

2 Results
=========

The placement summary gave these lines.

.. code-block:: text

   placed_cells          101860
   cell_area_um2          17422.0
   tap_cells               9290
   macros                    19
   core_area_um2          53993.8
   utilization_pct           64.1
   setup_wns_ps              13.5
   setup_tns_ps               0.0
   final_period_ps          833.3
   final_setup_wns_ps       -22.8
   final_setup_tns_ps      -168.0

The worst path at 833.3 ps runs from the stream of a fault event to the
counter word that the register bank reads for its update.

.. code-block:: text

   Startpoint: u_csr_registers.event_stream[0]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_csr_registers.update_count[0]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   Corner: slow

   Fanout     Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------------
                     0.00    0.00    0.00   clock core_clk (rise edge)
                             0.00    0.00   clock network delay (ideal)
                     0.00    0.00    0.00 ^ u_csr_registers.event_stream[0]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
        6    4.51   39.96   61.05   61.05 ^ u_csr_registers.event_stream[0]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
        5    2.92   31.62   21.41   82.45 v _092749_/Y (INVx1_ASAP7_75t_SL)
        4    2.57   16.81   29.49  111.94 v _093790_/Y (AND2x2_ASAP7_75t_SL)
        3    4.48   38.21   29.99  141.93 v _094032_/Y (AND3x1_ASAP7_75t_SL)
       11   25.84   98.73   47.39  189.31 ^ rebuffer5960/Y (INVx3_ASAP7_75t_SL)
        9   14.53   95.98   74.67  263.99 ^ rebuffer18250/Y (BUFx2_ASAP7_75t_L)
       16   11.89   78.18   76.75  340.74 ^ _108157_/Y (OR2x2_ASAP7_75t_L)
        1    0.71   15.88   52.22  392.96 ^ _119392_/Y (OA22x2_ASAP7_75t_R)
        1    0.77   23.19   46.44  439.41 ^ _119393_/Y (OA331x1_ASAP7_75t_R)
        1    3.14   58.94   77.44  516.84 ^ _119398_/Y (AND5x1_ASAP7_75t_R)
        1    5.56   49.47   58.77  575.61 ^ _119408_/Y (AND2x2_ASAP7_75t_R)
        1    4.98   72.16   74.59  650.21 ^ _119415_/Y (AND5x1_ASAP7_75t_L)
        1    1.40   25.63   40.21  690.42 ^ _140199_/Y (AND3x1_ASAP7_75t_L)
        1    0.62   29.95   11.36  701.78 v _140221_/Y (AOI21x1_ASAP7_75t_L)
        1    0.49   19.94   59.18  760.96 v _140251_/Y (AO331x1_ASAP7_75t_R)
        1    0.68   18.08   36.77  797.73 v _140258_/Y (AO32x1_ASAP7_75t_L)
                    18.08    0.04  797.77 v u_csr_registers.update_count[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                   797.77   data arrival time

                     0.00  833.30  833.30   clock core_clk (rise edge)
                             0.00  833.30   clock network delay (ideal)
                           -26.10  807.20   clock uncertainty
                             0.00  807.20   clock reconvergence pessimism
                                   807.20 ^ u_csr_registers.update_count[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                           -32.23  774.97   library setup time
                                   774.97   data required time
   -----------------------------------------------------------------------------
                                   774.97   data required time
                                  -797.77   data arrival time
   -----------------------------------------------------------------------------
                                   -22.80   slack (VIOLATED)

Twenty-four endpoints fail at 833.3 ps. After the counter read come the abort
table of the egress (-13.3 ps), the PASID match of the decision (-7.1 ps) and
the freeing of a page group (-6.4 ps). The worst context eligible bit is at
-0.5 ps.

The floorplan check of the placed design passed with these lines.

.. code-block:: text

   core 293.65 x 183.87 um, aspect 1.597
   cells 17422.0 um2, taps 270.9 um2, macros 16901.6 um2, utilization 63.57% without taps
   scan_en reaches 24970 scan flops, widest fanout 65
   peak local density 65.6% in the 10 um bin at (72, 132)
   check_floorplan: 0 failures

The layout below shows the bank row along the south edge, the tag, link and
page-group macros along the north edge, and the pin channel in the middle of
the bank row.

.. image:: place_40_pick.png
   :width: 800

The density map shows no bin above the 70% limit outside the macros.

.. image:: place_40_pick_density.png
   :width: 800

The pictures were drawn by the placement step's picture script and reduced
to 800 pixels and 64 colors.

3 Diagnosis
===========

The changes of commit e8e1636 removed the stall-enable and eligible paths
from the top of the list (see the record of the placement at 40 contexts).
The design now meets the base period by 13.5 ps and the acceptance gate of
-33 ps at 833.3 ps by 10.2 ps (DR-06). The new worst path is the read of the
fault counters, a 256-way select addressed by the stream of the last fault.
Its address flops drive the whole select. The abort table still takes its
count copy through a select after the choice between the pass queue and the
release FIFO.

A trial change of the egress (``place-40-copy``) looked up the outstanding
counts of both queue heads at once and chose between the results. The
synthesis estimate improved, but the netlist also changed elsewhere (228
fewer clock gates), and after placement the release loop was the worst path,
from a link macro into a context eligible bit.

.. code-block:: text

   Startpoint: u_context_tracker.g_link_bank[1].u_link.u_macro
   Endpoint: u_context_tracker.g_context[32].u_context.eligible$_SDFF_PP0_
                                   -39.28   slack (VIOLATED)

4 Decision
==========

The RTL is accepted at placement against the gate, and the egress trial was
not taken. The table gives the figures of the accepted run against the first
placement at 40 contexts and the trial.

=============================== ============== ================= =================
Figure                          ``place-40``   ``place-40-pick`` ``place-40-copy``
=============================== ============== ================= =================
Synthesized cells               88,218         91,512            89,535
Placed cells                    98,944         101,860           101,198
Placed cell area (um2)          17,256.2       17,422.0          17,527.6
Core area (um2)                 53,637.2       53,993.8          53,993.8
Utilization (%)                 64.2           64.1              64.3
Setup WNS at 869.6 ps (ps)      +0.3           +13.5             -3.0
Setup WNS at 833.3 ps (ps)      -36.0          -22.8             -39.3
Setup TNS at 833.3 ps (ps)      -865.5         -168.0            -3,098
Acceptance gate (-33 ps)        missed         met               missed
=============================== ============== ================= =================

The counter read and the abort-table copy are the next candidates if the
margin is needed at the clock tree.

5 Checks on the same design
===========================

Equivalence checking proved the placed netlist, with its scan chains stitched
and ``scan_en`` held low, equal to the RTL. The early run of the sign-off
command on the placed DEF passed its checks of the constraints and the taps.
The lock check could not compare the locked limits from the clone, and the
run reported these lines.

.. code-block:: text

   PASS  placement    2 of 2 items passed, 32 s
   PASS  exceptions   3 of 3 items passed, 480 s
   PASS  constrained  19 of 19 items passed, 481 s
   PASS  sdc          21 of 21 items passed, 483 s

The testbench runs at this RTL gave the results below. The three failing runs
are listed with their causes in the pending list of the sign-off
configuration.

============================== ======== ====================================================
Run                            Result   Figures
============================== ======== ====================================================
``+test=workload``             pass     ``park_beats_pct`` 100, ``release_beats_pct`` 100
``+test=latency``              pass     ``resume_latency_cycles`` 7, ``repick_gap_cycles`` 1
``+test=abort_order``          pass
``+test=hazards``              pass
``+test=groups``               fail     A write joins a group answered in the same cycle
``+test=limits``               pass
``+test=registers``            pass
``+test=reset_core``           pass
``+test=reset_reg``            fail     No acknowledge after a ``reg_clk`` reset
``+test=reset_both``           fail     The same, from a random start
``+test=random`` (seeds 1, 2)  pass
============================== ======== ====================================================

6 Not checked
=============

Hold was not judged, because the clocks were ideal and hold repair waits for
the clock tree. Clock tree, routing, DRC, extraction, power and IR drop were
not run. The 101,860 placed cells miss the plan's 82,000, as the synthesis
size trials explain, and the clock tree and hold buffers will add to them
(DR-11). The four-state simulation was not run here, and its failure stays
listed in the pending list. The timing rests on the typical-only SRAM views,
so the figures at the macro pins are estimates.
