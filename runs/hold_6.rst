=========================================================
Hold repair: cells by class, correlation with sign-off
=========================================================

1 Runs
======

The analysis reads the layout of ``route-4`` as rebuilt from commit 3354bcf
(the frozen outline; DEF and netlist equal to route-4's byte for byte) and
sign-off's timing reports of the second whole run of route-4. ``hold-6``
and ``hold-6b`` are two layouts of the same netlist and placement, built in
working trees of commit 3354bcf from the clock tree stage to the GDS on 8
threads, each with the change that section 4 gives. Their placements are
equal to route-4's byte for byte.

The counts come from ``make added-cells``, the flow's hold slack at each
endpoint from ``make hold-slacks``, and sign-off's from the per-endpoint
hold slacks of its timing check (``func`` and ``shift`` at FF).

2 Cells added after placement
=============================

Placement gives 99,515 cells and the routed layout 136,842 standard cells.
``make added-cells`` counts them by the step that added them, from the names
that the flow gives its cells:

============================== ========= ==============================================
Class                          route-4   Added by
============================== ========= ==============================================
Netlist                        87,299    Synthesis (89,168), less the cells that the
                                         layout's resizing and buffer removal took out
Port and scan buffers          1,112     Placement
Design rule repair             284       Placement and global routing
Setup repair                   11,430    Placement, clock tree and global routing
Clock tree                     5,620     Clock tree
Hold buffers                   31,097    Clock tree and global routing
Total                          136,842
============================== ========= ==============================================

The flow's logs give the hold buffers by stage: 23,063 for 15,557 endpoints
after the clock tree, and 7,995 for 5,597 endpoints after global routing.
Each chain of hold buffers is followed to the pins that it delays:

============================== ========== ========== ==================================
Pins at the end of the chain   Chains     Buffers    Buffers a chain
============================== ========== ========== ==================================
Scan inputs (SI)               11,916     17,177     1.4
SRAM inputs                    1,341      5,402      4.0
Register data inputs (D)       1,431      4,384      3.1
Inputs of logic                1,447      3,523      2.4
Mixed, clock gate enable       156        611
============================== ========== ========== ==================================

The buffers are BUFx2 (22,278), BUFx4 (8,811) and BUFx3 (8): the kit's
hold delay cells HB1xp67 to HB4xp67 are barred with the platform's other
weak cells. 9,976
chains are one buffer long, and 2,262 chains are four to nine buffers long.

The scan inputs take the most. A scan path runs from a flop's output
straight to the next flop's scan input, so its hold slack is the clock to
output delay less the skew between the two clock pins. The chains are
stitched by location, and neighbours often hang on different clock gates:
sign-off's worst scan path, from ``g_group[181].success`` to
``g_group[243].generation``, has its capture clock 42.6 ps behind the launch
clock (15.9 ps after the common path is taken off) and no hold buffer, and
meets hold by 16.8 ps.

3 Correlation of the flow's hold with sign-off's
================================================

Both read the same constraints, with the derates of the common constraints
(0.95 early, 1.05 late, and 0.90 / 1.10 on the SRAMs' cell delays) and 8 ps
of hold uncertainty. The flow's fast corner uses the FF libraries of all
three threshold flavors and the SRAMs' typical view, as does sign-off's FF
corner. The flow repairs hold with a margin of 20 ps (``HOLD_SLACK_MARGIN``)
after the clock tree, on wires estimated from placement, and again after
global routing on the global routes.

Sign-off's hold slack at FF minus the flow's on the final layout with its own
extraction, at each endpoint below 60 ps in the flow:

============== ========= ========= ========= ========= ========= =========
Endpoints      Count     Mean      5th pct   Median    95th pct  Worst
============== ========= ========= ========= ========= ========= =========
Scan inputs    24,992    -0.6 ps   -1.6 ps   -0.6 ps   +0.2 ps   -7.5 ps
Data inputs    8,499     +0.5 ps   -4.9 ps   -0.2 ps   +6.6 ps   -7.1 ps
SRAM inputs    1,488     -2.2 ps   -3.9 ps   -2.3 ps   -0.3 ps   -7.2 ps
============== ========= ========= ========= ========= ========= =========

The final layout's hold in the flow agrees with sign-off's to within 7.5 ps
at every endpoint, and to within 2 ps at most. The corner, the derates and
the parasitics therefore leave the flow's final view close to sign-off's.

The flow's final hold minus its own at the clock tree stage, where most of
the repair is made, spreads much wider: a mean of +4 ps, a 5th percentile of
-0.9 ps at scan inputs and -5.2 ps at data inputs, and single endpoints 19
to 34 ps worse. Global routing's repair takes up most of those. The margin
of 20 ps then leaves sign-off's worst hold at +13.3 ps (route-4), at the
register port's write data registers, whose paths start at the ``csr_wdata``
inputs: their flow slack fell from 28.4 ps at the clock tree stage to 10.9
ps routed.

The SRAMs' clock arrives at the fast corner 281 to 310 ps after the clock
port in the flow's view, against 298 ps on average at the flops, so the SRAMs
hang on the register tree and are clocked neither much earlier nor much
later than the logic that drives them. Their hold buffers come from the
SRAM view's hold constraint, not from an early SRAM clock.

With a margin of 20 ps sign-off's scan inputs sit at a median of 27.1 ps,
since each BUFx2 adds about 14 ps: the margin is met in steps of a buffer.

4 Changes tried
===============

``hold-6``: the kit's delay cells HB1xp67 to HB4xp67 (RVT) are freed for hold
repair alone (``HOLD_DELAY_CELLS``): after the clock tree, setup is repaired
first without them and hold then with them, and after global routing they
are free for the stage's one repair call. One HB4xp67 gives about 42 ps at
FF against 14 ps for a BUFx2, in the area of a BUFx4. The margin stays 20 ps.

``hold-6b``: ``hold-6``, and the layout times ``reg_clk``'s hold with 28 ps
of uncertainty in place of the constraints' 8 ps
(``LAYOUT_REG_HOLD_UNCERTAINTY``). In ``hold-6`` the worst hold was at
``csr_wdata[3]`` into its write data register: 29.2 ps at the clock tree
stage, 26.6 ps at global routing and 4.3 ps routed. The estimates put about
23 ps more delay on the input's path than extraction of the routed layout
finds, so no repair stage saw the miss. ``reg_clk`` clocks only the register
port's 120 flops.

============================== ============ ============ ============
Figure (flow's own views)      route-4      hold-6       hold-6b
============================== ============ ============ ============
Hold buffers after clock tree  23,063       16,703       16,748
Hold buffers after global rt.  7,995        3,901        3,955
Hold buffers in the layout     31,097       20,671       20,766
Standard cells, routed         136,842      126,397      126,519
Worst setup, SS, final         +16.7 ps     +13.6 ps     +14.4 ps
Worst hold, fast, final        +10.9 ps     +4.3 ps      +8.0 ps
Endpoints under 15 ps hold     5            4            3
Global route overflow          6 tracks     8 tracks     2 tracks
Tightest gcell area            125%         124%         123%
============================== ============ ============ ============

In ``hold-6b`` the chains to SRAM inputs fell from 5,402 buffers to 1,785,
those to data inputs from 4,384 to 2,002 and those to scan inputs from
17,177 to 14,840; most scan chains were one buffer long already. The hold
buffers are 8,492 HB1xp67, 3,433 HB2xp67, 2,185 HB3xp67, 2,407 HB4xp67, 3,360
BUFx2 and 877 BUFx4.

5 Sign-off's judgement
======================

``hold-6b`` was judged by sign-off's slack, electrical, parasitics and
corners checks
(``signoff run --only slack,electrical,parasitics,corners -j 2`` on a copy of
the configuration that names its DEF and GDS), run beside the constraint
audit of the third whole run of ``route-4`` in 45 minutes. All four passed:
slack 36 of 36 items, electrical 13 of 13. The table compares the worst
slack in each mode and corner with ``route-4``'s second whole run.

=================== ================== ==================
Worst slack         ``route-4``        ``hold-6b``
=================== ================== ==================
Setup, func SS      +23.3 ps           +19.6 ps
Setup, func TT      +136.8 ps          +141.2 ps
Setup, func FF      +190.0 ps          +201.4 ps
Hold, SS            +17.8 ps           +28.4 ps
Hold, TT            +13.3 ps           +23.7 ps
Hold, FF            +13.3 ps           +12.8 ps
=================== ================== ==================

Hold is the worst of both modes, which give the same figure here; setup in
``shift`` is over 5 ns in both layouts.

6 Decision
==========

``hold-6b`` is taken: setup and hold hold in both modes at all three
corners, the routed layout has 10,323 fewer cells (126,519 against 136,842),
and global routing ends 2 tracks over its adjusted capacity instead of 6.
Its settings are in the flow's configuration (``HOLD_DELAY_CELLS``,
``LAYOUT_REG_HOLD_UNCERTAINTY``). A clean rebuild of the committed settings
repeats the trial's layout (section 7). ``hold-6`` alone is not taken: its
hold of +4.3 ps in the flow's own view lies under the 5 ps floor of the
second stepping's ECO round.

The hold margin of 20 ps stays. The flow's final view agrees with sign-off's
to within 7.5 ps, but the view in which the clock tree stage repairs hold
drifts from the final one by up to 34 ps at single endpoints, and a smaller
margin would leave those to the repair after global routing alone.

The other checks of the whole run (DRC, LVS, equivalence, gate-level runs,
power, IR drop, the constraint audit) have not run on ``hold-6b``; its
whole run is the next step of the base stepping.
