=========================================================
First routed layouts and sign-off runs
=========================================================

1 Runs
======

Two layouts were taken through clock tree synthesis, global and detailed
routing, the final report and the GDS merge, each on 8 threads, and judged by
the sign-off command on 4.

``route-1`` is the RTL of 73797e0 with the flow of ebffec4. It was judged with
every check but the function group (bench, coverage, mutants and gate-level
runs). ``route-2`` is the RTL of d9f152a, which fixed the three failing
testbench runs and the unknown values of the four-state simulation, with the
constraints and hold margin of dd5437e. It was judged on its timing,
electrical, structure and crossing checks.

The stages from the placed database to the GDS took about five minutes in
both runs (clock tree 135 s, global route 61 s, detailed route 50 s, final
report 22 s, GDS 30 s for ``route-1``).

2 Results
=========

The table compares the two runs. Slack is sign-off's, on extracted parasitics,
at 869.6 ps.

================================= ================== ==================
Figure                            ``route-1``        ``route-2``
================================= ================== ==================
Synthesized cells                 87,171             92,315
Placed cells before the tree      101,764            103,319
Placed cells, final (no taps)     126,190            not judged
Setup, func SS, core_clk          -75.6 ps           +6.0 ps
Setup, func SS, worst             -342.6 ps          +6.0 ps
Hold, func FF                     -6.4 ps            +10.9 ps
Hold, shift SS                    -165.7 ps          +16.0 ps
Setup, shift SS                   +5,094 ps          +9,256 ps
Global route overflow (tracks)    2,852              2,499
Router violations                 0                  0
DRC violations (sign-off deck)    0                  not judged
Power, workload (mW)              120.1              not judged
================================= ================== ==================

The overflow of both runs counts the tracks over the adjusted capacity of the
global router, which keeps a quarter of each layer back. Every such edge still
had free tracks, and detailed routing ended with no violation. Most of the
overflow lies on M6, which carries the bank-row buses and the power straps,
and along the south edge beside the pin channel.

3 Findings of route-1 and their fixes
=====================================

Sign-off failed ``route-1`` on these items.

.. code-block:: text

   FAIL  slack  setup/func/SS: -0.34262 ns, scan_in[15] to u_csr_port.csr_rdata[17]$_SDFFE_PP0P_/SI
   FAIL  slack  hold/func/FF: -0.006365 ns, u_egress.u_w_out.main_data[194]$_DFFE_PP_/QN to
                u_stall_buffer.g_bank[2].u_queue.g_entry[0].entry_data[182]$_DFFE_PP_/SI
   FAIL  slack  hold/shift/SS: -0.16565 ns, u_csr_port.request$_SDFFE_PP0P_/QN to
                u_csr_port.u_request_sync.first_stage$_DFF_P_/D; 3351 of 54735 endpoints miss
   FAIL  structure  constant_output: page_req_last, page_req_read, page_req_write
   FAIL  crossings  unlisted/func: 53178 crossings with no [[crossing]] entry
   ERROR ir  power.sources: ['M9', 304.16, 14.0] lies on no wire of VDD
   ERROR sdc, constrained, exceptions, clocks: openroad had not finished after 60 minutes

* The scan chain of the register domain (chain 15) started at a port that the
  constraints timed against ``core_clk``. Its ports are now timed against
  ``reg_clk`` in both modes (dd5437e).
* In shift, both clocks were timed as one domain, so every functional crossing
  of the register port got a hold check across two trees of different
  latency. No chain mixes the clocks, so the crossings are now bounded in
  shift as in functional mode (dd5437e).
* Five scan paths missed hold by up to 8 ps on extracted parasitics after
  meeting the flow's margin of 10 ps on estimated ones. The margin is now
  20 ps (dd5437e).
* The constant fields of the page request and the crossings of the register
  port and the resets are listed in the sign-off configuration (180e9dd).
* The bump feed points were those of the 128-context outline and are now
  generated from the current floorplan (180e9dd).
* The constraint audit on the built tree needs more than an hour at this size.
  The configuration now gives the tools three times the time, and CI judges
  the constraints on the placed design (4b6a194).
* The three unit clock gates whose enables came from input ports missed setup
  by up to 75.6 ps, because a coarse gate sees the clock about 360 ps before
  its registers. ``route-2`` met them by placement alone, and the RTL of
  ecd8836 takes the port valids off the coarse enables for margin.

``route-1``'s equivalence and RTL checks compared the layout with a netlist
and RTL that had moved on while the run was made, so their failures say
nothing of the layout. The routed netlist of ``route-2`` was proved equal to
the RTL of d9f152a by equivalence checking in 86 s.

4 SRAM clocks
=============

The tree builder took the 19 SRAM clock pins as sinks of their units' gated
trees. On ``route-1`` at the clock tree stage, the pins saw the rising edge
between 457 and 556 ps, against a mean of about 540 ps at the registers, and
the worst hold slack into an SRAM input was 79 ps at SS. The pins therefore
stay on the register trees, with no separate macro tree and no hold buffers
of their own.

5 Not checked
=============

``route-2`` was not judged on DRC, LVS, power, drop, equivalence or the
constraint audit, whose run was still going when this record was written.
Gate-level runs and mutants were not part of either run. The placed cell
count of ``route-1`` (126,190) includes about 25,000 clock tree, hold and
repair cells, far above the planned 82,000.
