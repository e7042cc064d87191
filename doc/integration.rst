=========================================================
Windward-FSQ fault-stall write queue: integration notes
=========================================================

1 The block
===========

The fault-stall write queue is one of the eight write ports of the host
interface. Each port is one instance of this flat block, placed between a port
of the DMA cluster and the NoC. It parks writes to unmapped pages until
software answers their page requests, as the specification describes. The
eight ports share the power budget of the package and sit idle between
batches, so each one stops its own clocks when idle.

The outline is a die of 298.134 x 188.460 um (56,187 um2), with the core
2.16 um inside it on every side. It was fixed at RTL freeze and is the same
for both steppings. The ports are 1,134 signal pins on M4 (west and east
edges, 814 pins) and M5 (north and south edges, 320 pins), and the supplies
``VDD`` and ``VSS`` on the M9 straps. The table maps the pins to the edges; the picture of the
final layout in the README shows them.

============================== ====== =====
Interface                      Edge   Pins
============================== ====== =====
AXI4 slave ``s_axi_``          West   401
AXI4 master ``m_axi_``         East   413
TLB requests ``tlb_req_``      North  54
TLB responses ``tlb_rsp_``     North  31
Page requests ``page_req_``    North  78
Page responses ``page_rsp_``   North  43
Register port ``csr_``         South  77
Scan ``scan_``                 South  33
Clocks and resets              South  4
============================== ====== =====

Two layouts are delivered. The base layout closes at 1.15 GHz for the first
stepping, and the second stepping closes at 1.2 GHz after timing ECO rounds on
the routed base. Both have the same outline, pins, macros, power grid and clock
tree. ``make handoff`` builds the views of both.

2 Clocks and resets
===================

2.1 Clocks
----------

The block has two clocks with no phase relation. The table gives their
frequencies.

============ ======================================== ====================================================
Port         Frequency                                Relation
============ ======================================== ====================================================
``core_clk`` 1.15 GHz base, 1.2 GHz second stepping   One eighth of the HBM3E pin rate (9.2 and 9.6 Gb/s)
``reg_clk``  200 MHz                                  Asynchronous to ``core_clk``
Both         100 MHz in shift                         Shift clock, with ``scan_en`` high
============ ======================================== ====================================================

Each clock must run while its own reset is asserted, because both resets act
synchronously. The register-port reset also needs ``core_clk`` running, since
the core side must drop its acknowledge within that reset.

2.2 Resets
----------

``core_rst_n`` and ``reg_rst_n`` are asynchronous, active low, and synchronized
inside the block. They can be driven from any source and asserted or released
in any order. ``core_rst_n`` must stay low for at least 16 ``core_clk``
cycles and ``reg_rst_n`` for at least 8 ``reg_clk`` cycles, each with its
clock running; what each reset does alone is given in the interface
specification, section 6. Both reset inputs must be held high during scan
shift.

A core reset loses every write inside the block. The partners in the table must
therefore be reset with ``core_rst_n``.

==================== ============ ======================================================================
Partner              Interface    Reason
==================== ============ ======================================================================
DMA cluster          ``s_axi_``   Accepted writes and their B responses are lost
TLB                  ``tlb_``     Outstanding lookups are lost, and a late response would be a protocol
                                  error
Page-request agent   ``page_``    Open groups are lost with their parked writes
NoC port             ``m_axi_``   Writes already issued would return B responses that the queue no
                                  longer expects
==================== ============ ======================================================================

The register requester needs no reset with the core. A request that it holds
across a core reset is carried out once after the reset ends. After a
register-port reset the requester must start a cut transfer again, with
``csr_req`` low first.

3 Rules for the DMA cluster
===========================

The block keeps the orders of the interface specification, section 4.1,
which integration may rely on: writes of one stream leave on the egress AW
channel in their ingress AW order, aborted writes not at all (O1); egress W
beats follow the egress AW order (O2); B responses of one AWID return on the
slave B channel in ingress AW order, for passed, released and aborted writes
alike (O3); every accepted write gets exactly one B response (O4); page
requests leave in the order their groups were opened (O5). Writes of
different streams, and B responses of different AWIDs, may pass one
another. Rule O3 holds only while the DMA cluster keeps the rule below.

All outstanding writes with one AWID must belong to one stream. The DMA cluster
assigns AWIDs per stream, which meets the rule. If the rule is broken, B
responses of that AWID can return out of order. The block does not check the
rule, because a check would need an owner and a count for each of the 256
AWIDs (DR-10).

Writes must be INCR bursts of one or two beats of up to 32 bytes within one
64-byte line. Any other write is aborted with SLVERR, as the interface
specification, section 3.1, states. The TLB must answer every request, in
request order.

4 Register port timing
======================

The register port is a four-phase request and acknowledge on ``reg_clk``
(interface specification, section 5.1). The requester drives ``csr_req``,
``csr_write``, ``csr_addr`` and ``csr_wdata`` from ``reg_clk`` flops and
samples ``csr_ack`` and ``csr_rdata`` on ``reg_clk``. Every one of these ports
has 2.5 ns of the 5 ns period outside the block. Address, data and direction
must stay stable while ``csr_req`` is high.

Each edge of the handshake passes a two-flop synchronizer into ``core_clk``
and another back into ``reg_clk``. With a requester on ``reg_clk`` flops that
lowers ``csr_req`` at the edge at which it samples ``csr_ack`` high,
``csr_ack`` rises at the fifth ``reg_clk`` edge after ``csr_req`` rises, the
requester lowers ``csr_req`` at the sixth, and ``csr_ack`` falls at the
seventh, so a transfer takes 7 ``reg_clk`` cycles. A synchronizer stage that
misses an edge can add one cycle, up to 9 in all.

5 Pin edges and budgets
=======================

Pins leave on the edge that faces each partner. The table gives the partner on
each edge and how it is placed.

====== ======================== ============================== ========================================
Edge   Interfaces               Partner                        Placement of the partner
====== ======================== ============================== ========================================
West   AXI4 slave               DMA cluster                    Abuts the edge
East   AXI4 master              NoC router                     Across a routing channel
North  TLB and page requests    TLB, page-request agent        North of the block, west of the tag row
South  Register port, scan,     Register fabric, test          Pins in a 20 um channel between banks 1
       clocks and resets        controller, clock and reset    and 2
                                sources
====== ======================== ============================== ========================================

Each interface keeps the input and output delay budget of the specification,
section 9.3. The partner may use that share of the period, counted from the mean
clock arrival at the registers of the block, with a ``BUFx4f_ASAP7_75t_R``
driver and a 5 fF load assumed at every port. Every minimum delay is 0. The
table gives the share outside the block by interface.

============================== ================== ============================================
Interface                      Clock              Outside the block
============================== ================== ============================================
``s_axi_``                     ``core_clk``       40% of the period (348 ps at 1.15 GHz,
                                                  333 ps at 1.2 GHz)
``m_axi_``                     ``core_clk``       50% (435 and 417 ps)
``tlb_``, ``page_``            ``core_clk``       45% (391 and 375 ps)
``csr_``                       ``reg_clk``        2.5 ns of the 5 ns period
``scan_in``, ``scan_out``,     the chain's clock  40% of the clock's period, in ``shift`` of
``scan_en``                                       the 10 ns shift period
============================== ================== ============================================

Signals of the block use M1 to M7, and its power grid takes M8 and M9. The chip
must not route signals over the block.

6 Power feed
============

Power comes from micro-bumps directly above the block, on the rails ``VDD`` and
``VSS``. Each rail needs a bump site every 40 um in both directions, with the
two rails offset by half a pitch, which is about 30 sites per rail. Each site
has a 16 um pad over the M9 straps of its rail. The static drop limit of 2% per
rail belongs to the block alone and is measured from these pads, so the drop
in the bumps and the package is outside it. ``flow/power_sources.toml``, written by
``flow/power_sources.tcl`` from the power grid (``make power-sources``),
lists the feed points: 35 ``VDD`` sites and 40 ``VSS`` sites, the latter
partly at the die's edges, with a point every 4 um along each M9 strap under
a pad, 280 ``VDD`` and 255 ``VSS`` points in all. Sign-off's IR drop check
feeds each rail at these points, with ideal supplies.

In the testbench's workload at TT the base layout draws 87.3 mW at 869.6 ps,
of which the SRAM macros take 74.9 mW (sign-off's power check, run
``signoff-4``), and the second stepping 87.9 mW at 833.3 ps, 75.3 mW of it
in the SRAMs (run ``eco-power``). The static drop from the feed points is
1.39% on ``VDD`` and 1.31% on ``VSS`` for the base and 1.40% and 1.31% for
the second stepping, worst at the bank-3 strobe SRAM. At
idle the standard cells draw 3.94% of their power at full load (1.519 against
38.539 mW), against a limit of 14% (own check, run ``own-4``); on the second
stepping 3.92% (1.576 against 40.180 mW, run ``eco-3``). The figures are
estimates from the typical-only SRAM views.

7 Hand-off views
================

Each stepping is handed off as one routed database with its views, its ECO
scripts and its run records. ``make handoff`` writes the views into
``build/handoff``, with each stepping's own in ``base`` and ``eco``. The
table lists them.

======== ============================================ ============================================== ===========================================
View     Content                                      Variants                                       File
======== ============================================ ============================================== ===========================================
GDS      Layout merged with the SRAM macros           One per stepping                               ``fault_stall_queue.gds``
LEF      Abstract with pins, blockages and power pins One, the same for both steppings               ``fault_stall_queue.lef``
Liberty  Timing model of the block                    SS, TT and FF for each stepping                ``fault_stall_queue_SS.lib`` and the others
Netlist  Verilog netlist with the scan chains         One per stepping                               ``fault_stall_queue.v``
SPEF     Parasitics of the routed block               One per stepping, since the kit has one RC set ``fault_stall_queue.spef``
SDC      Constraints of the block                     ``func`` and ``shift`` for each stepping       ``fault_stall_queue_func.sdc`` and shift
Scan     Order of the flops in each chain             One, the same for both steppings               ``fault_stall_queue_scan_chains.txt``
======== ============================================ ============================================== ===========================================

The table gives what each view was checked with, and what was not checked.
``make view-check`` (``scripts/check_views.py`` with the timing sessions of
``flow/view_check.tcl``) makes the LEF, Liberty, netlist and SDC checks, and
``make view-check-cases`` feeds it a LEF with one pin 10 nm narrower, a model
10 ps optimistic on one output and an SDC with one budget 100 ps longer, on
each of which it fails. The figures are those of its run on ``hold-6b`` and
``eco-3`` at commit 741ada2; on ``eco-2`` it gave the same model and SDC
figures.

======== ===========================================================================================
View     Checked with
======== ===========================================================================================
GDS      Base: sign-off's drc and lvs checks in its whole run ``signoff-4``, on the GDS that the
         hand-off copies. ECO: sign-off's drc and lvs only in the ECO's whole run; its frozen check confirms
         on the DEF that only the cell masters of the swapped instances differ from the base's.
LEF      ``make view-check``: the outline equals the DEF's die, and each of the 1,134 signal pins
         has the DEF's name, direction, layer and shape to the nanometre; ``VDD`` and ``VSS``
         are present. The blockages were not compared with the GDS.
Liberty  ``make view-check``: the pins and directions of each model equal the LEF's, its nominal
         voltage is its corner's, and each model was timed in a wrapper against the flat routed
         block at the same corner, with the same plain port constraints (zero external delay,
         10 ps input slew, 5 fF load, propagated clocks), port by port. No slack of any model lies
         more than 0.43 ps above the flat block's (tolerance 3 ps). On inputs the models are
         pessimistic by up to 40.2 ps at SS, 28.9 at TT and 22.3 at FF, since a model holds one
         clock insertion delay for each clock, while the port registers' clock arrivals spread
         over about 40 ps; on outputs they agree within 0.5 ps. The asynchronous resets carry no
         removal arc, as the block's constraints drop their hold check.
Netlist  Equivalence with the RTL (CI for the base, ``make eco-equiv`` for the ECO); for the base
         also sign-off's equiv, rtl and gate-level checks in its whole run; ``make view-check``:
         the ports equal the LEF's.
SPEF     The flow's own extraction, read by the own checks, the ECO round and the view check;
         sign-off extracts its own parasitics and does not read this file.
SDC      ``make view-check``: each written file was read back on its routed block at SS, and
         every port's setup and hold slack and the worst slacks equal those of the constraints
         it was written from (largest difference 0.00 ps, tolerance 0.5 ps), for both modes of
         both steppings.
Scan     The own scan shift check flushes all 16 chains of each netlist; the list is the flow's
         record of its stitching.
======== ===========================================================================================

The Liberty corners are SS (0.63 V, 100 C), TT (0.7 V) and FF (0.77 V), in
``func`` mode, each written in a session of its own and without the SDC's
driving cell, which would otherwise add its delay to every arc. The SDC files
carry the port budgets as delays against the clock pins of the port
registers, so they serve with the netlist and SPEF; with the Liberty model the
arcs already hold the block's side of each budget. The base database is signed off at 1.15 GHz before the ECO
starts. The second stepping changes only cell sizes, threshold voltages,
buffers and the places of standard cells, so it drops into the same place in
the chip with the same LEF. Its Liberty, netlist and SPEF replace those of the
base.

8 Scan
======

The block has full scan in 16 chains, with inputs ``scan_in[15:0]`` and outputs
``scan_out[15:0]`` on the south edge and one ``scan_en``. In shift both clocks
run at 100 MHz with ``scan_en`` high, which also opens every clock gate. The
chains are stitched by location in the layout, with a lockup latch wherever a
chain passes from one clock to the other. ``scan_en`` must be held low in
functional operation. Every scan port has 40% of the 10 ns shift period
outside the block. Chains 0 to 14 hold 1,673 or 1,674 ``core_clk`` flops each
and chain 15 the 87 ``reg_clk`` flops, and the hand-off lists their order.
