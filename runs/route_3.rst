=========================================================
Routed layout of the frozen RTL
=========================================================

1 Run
=====

``route-3`` is a clean clone of commit df18768 run through ``.ci/run`` with an
empty home folder, in 3,064 s. Its RTL is that of 657d00b, which takes the
port valids off the unit clock-gate enables (section 4 of the first-pass
record). The same commit was built a second time in a working tree on the same
thread counts, with the same placement summary, and that layout was judged by
the whole sign-off run of section 3.

The layout stages took 141 s for the clock tree, 174 s for global routing,
41 s for detailed routing and 18 s for the final report, each on 8 threads.

2 Results
=========

The table gives the figures of the run. Slack is sign-off's, on extracted
parasitics.

==================================== ====================================
Figure                               Value
==================================== ====================================
Synthesized cells                    89,168, of them 25,018 flops
Cell area after scan                 16,637.9 um2
Core outline                         293.814 x 184.140 um, 61.99%
Placed cells                         99,589 and 9,299 taps
Placed setup at SS, 869.6 ps         +26.2 ps (ideal clocks)
Placed setup at SS, 833.3 ps         -10.1 ps, TNS -77.0 ps
Peak local density after placement   67.0% in a 10 um bin
Global route overflow                2,187 tracks over adjusted capacity
Router violations                    0
Setup, func SS / TT / FF             +19.9 / +115.6 / +156.5 ps
Hold, func SS / TT / FF              +10.5 / +7.2 / +4.5 ps
Setup, shift SS                      +5,125 ps
Hold, shift SS / TT / FF             +10.5 / +7.2 / +4.5 ps
Testbench                            12 runs pass, 10.7 s
Coverage                             100% of lines and branches
Mutants                              27 of 30, 20 of 20 in control
==================================== ====================================

CI ran sign-off's sdc, constrained and exceptions checks on the placed
design, and its macros, grid, routing and slack checks on the routed one, all
passing, and equivalence checking proved the routed netlist equal to the RTL.

3 Whole sign-off run
====================

The whole run (``make signoff``, 3 cores) was stopped by the end of the
session after 21 checks had reported. These are its results.

.. code-block:: text

   PASS  size, placement, design, structure, grid, lock
   PASS  lvs          7 of 7 items passed, 786 s
   PASS  equiv        6 of 6 items passed, 1440 s
   PASS  crossings    7 of 7 items passed, 1575 s
   PASS  rtl          6 of 6 items passed, 4292 s
   FAIL  electrical   12 of 13 items passed, 4536 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between:
                m_axi_wready, s_axi_bready
   PASS  parasitics, slack (36 of 36), corners, macros, power, bench
   PASS  ir           2 of 2 items passed, 5589 s  (0.79% on VDD, 0.80% on VSS)
   PASS  coverage, routing
   PASS  gatesim      24 of 24 items passed, 8034 s

DRC, mutants, the clock and constraint audit on the built
tree and the goals had not reported, so the run has no verdict. The
electrical miss is listed in the pending list: setup repair took out the
buffers that the flow had put on the two ready inputs.

The project's own checks were run one by one on the same layout.

================================== ============================================
Check                              Result
================================== ============================================
Scan shift                         16 of 16 chains, 25,018 scan flops, pass
Idle over full-load power          1.51 mW against 40.53 mW of cell power at
                                   TT with extracted wires, 3.7%, pass
SLVT share                         11,535 of 132,932 cells, 8.7%, pass
Starting and final utilization     61.99% and 68.96%, pass
Clock tree, core_clk               port registers 547.1 ps mean, 43.7 ps
                                   skew; macros 553.0 ps, 23.5 ps
Clock tree, reg_clk                port registers 291.6 ps mean, 8.0 ps skew
Four-state run after reset         pass on 657d00b (make xcheck)
================================== ============================================

4 Not checked
=============

The overflow counts tracks over the global router's adjusted capacity, with
free tracks on every such edge, and detailed routing ended clean. A run with
less capacity kept back was not made. The trial that DR-11 asks for gives
132,932 placed cells after the clock tree and hold repair, against the
planned 82,000, at the smallest accepted ``N_CONTEXTS``.
