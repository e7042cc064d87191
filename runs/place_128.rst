=========================================================
Placement at 128 contexts
=========================================================

1 Run
=====

A netlist of the complete design was placed at the planned ``N_CONTEXTS`` of 128,
with scan flops, stitched chains and setup repair, through detailed
placement. The RTL was work in progress on top of commit 2043664, before the
restructuring of 85e119e. The netlist held 131,255 standard cells with 34,561
flops and the 19 macros.

The reports of this run were later replaced in the build folder by a newer
placement, and the lines below were copied from them before that. A placement
of the same netlist made a few minutes earlier, with the same cell count, is
kept and gave -114.6 ps and -150.9 ps at the two periods.

2 Results
=========

The placement summary gave these lines.

.. code-block:: text

   placed_cells          149583
   cell_area_um2          25081.6
   tap_cells              10414
   core_area_um2          65380.6
   utilization_pct           64.7
   setup_wns_ps            -112.0
   setup_tns_ps          -63692.2
   final_period_ps          833.3
   final_setup_wns_ps      -148.3
   final_setup_tns_ps   -146654.0

The worst endpoints of ``core_clk`` at 869.6 ps were these.

.. code-block:: text

   u_stall_buffer.g_bank[2].u_strobe.u_macro/wd_in[22] (fakeram7_256x32)  793.50  905.49 -111.99 (VIOLATED)
   u_stall_buffer.g_bank[2].u_strobe.u_macro/wd_in[24] (fakeram7_256x32)  793.50  902.16 -108.66 (VIOLATED)
   u_context_tracker.g_context[118].u_context.count[9]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  815.29  903.74  -88.46 (VIOLATED)
   u_context_tracker.g_context[98].u_context.eligible$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_SL)  817.69  904.13  -86.44 (VIOLATED)
   u_context_tracker.g_context[29].u_context.count[9]$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_SL)  818.36  904.04  -85.68 (VIOLATED)

The worst path at 833.3 ps ran from the read pointer of a bank write queue
into the strobe macro of that bank.

.. code-block:: text

   Startpoint: u_stall_buffer.g_bank[2].u_queue.read_pointer$_SDFFE_PP0P_
   Endpoint: u_stall_buffer.g_bank[2].u_strobe.u_macro
        3    4.52   25.42   16.10   67.42 v rebuffer12379/Y (INVx2_ASAP7_75t_SL)
        9   20.38   93.14   77.35  183.64 v rebuffer19152/Y (INVx3_ASAP7_75t_R)
       17   20.24  119.85   90.55  274.19 ^ rebuffer12323/Y (INVx3_ASAP7_75t_R)
       13   15.37  120.72  116.52  491.07 ^ rebuffer21858/Y (BUFx2_ASAP7_75t_R)
       33   36.80  103.16   67.15  618.20 ^ rebuffer12297/Y (INVx6_ASAP7_75t_R)
       16   17.91  139.44  112.19  730.39 ^ rebuffer12319/Y (BUFx2_ASAP7_75t_R)
                   26.54    0.54  905.49 v u_stall_buffer.g_bank[2].u_strobe.u_macro/wd_in[22] (fakeram7_256x32)
                                 -148.29   slack (VIOLATED)

The crossing from the register port also missed its bound of one core period
at 833.3 ps by 47.4 ps, on the register read data.

3 Diagnosis
===========

The block was too large and too slow at once. Placement added 18,328 cells
(14%) to the netlist, and the core of 65,381 um2 is 36% larger than the plan's
48,200 um2. Two kinds of path failed. The read pointer of each bank write
queue selected among the queued beats for all 288 data and strobe inputs of
its bank, so one flop drove the whole select through nine repair buffers and
inverters. The count and eligible logic of every context was also too deep,
and 1,777 endpoints missed the base period.

4 Fix
=====

The RTL was restructured in commit 85e119e. Every port handshake is driven
from a flop, the decision's lookup is prepared a cycle ahead, the bank write
queues hold two beats, and per-group state, the abort table and the
outstanding counts were shrunk. ``N_CONTEXTS`` was set to 40 in commit
d03610d, as the synthesis size trials had shown. At the next placement no
path failed the base period, though the eligible bits of the contexts still
failed at 833.3 ps. The table compares this run with that placement.

=============================== ================ ================
Figure                          ``place-128``    ``place-40``
=============================== ================ ================
Synthesized cells               131,255          88,218
Placed cells                    149,583          98,944
Placed cell area (um2)          25,081.6         17,256.2
Core area (um2)                 65,380.6         53,637.2
Setup WNS at 869.6 ps (ps)      -112.0           +0.3
Setup TNS at 869.6 ps (ps)      -63,692          0
Setup WNS at 833.3 ps (ps)      -148.3           -36.0
=============================== ================ ================

5 Not checked
=============

Hold was not judged, because the clocks were ideal and hold repair waits for
the clock tree. The run stopped at placement, so clock tree, routing and
sign-off were not run. The two changes were made together, so the table does
not separate the gain of the RTL change from that of the smaller size.
