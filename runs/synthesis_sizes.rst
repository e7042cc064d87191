=========================================================
Synthesis size trials
=========================================================

1 Run
=====

One RTL snapshot was synthesized flat at high effort with ``N_CONTEXTS`` at 40,
80 and 128, to set the sizing parameter before the first placement. The
snapshot was work in progress on top of commit 2043664, before the
restructuring of 85e119e. The same snapshot at 128 was also synthesized at
medium effort with the units kept apart, to count the cells of each unit. The
log excerpt of these runs is kept with the tool logs in ``tools/``.

2 Results
=========

The summary of the run at 40 began with these lines. The other two summaries
have the same form, and the table below gives their figures.

.. code-block:: text

   standard cells             94277
   buffers                    186
   inverters                  13815
   flops                      25226
   clock gates                2469
   cell area um2              15245.9
   scan flop delta um2        1839.0
   cell area after scan um2   17084.8

The unit run at 128 gave these cells and areas (um2, SRAMs included).

.. code-block:: text

   stall_buffer              16447  14976.886
   context_tracker           63249  10433.943
   page_request_unit         24210   4162.560
   csr_registers             16338   2755.766
   release_engine             5333   3709.557
   egress                    13547   1967.338
   ingress                    4763    799.217
   total                    144328  38879.901

The table compares the trials with the plan. Cells are standard cells without
the 19 macros.

============== ================= ================ ============== ==================
N_CONTEXTS     Synthesized cells Planned cells    Flops          Estimated slack
                                                                 at 870 ps (ps)
============== ================= ================ ============== ==================
40             94,277            about 52,500     25,226         -157
80             118,269           about 65,000     29,596         -114
128            139,423           about 80,000     34,828         -177
============== ================= ================ ============== ==================

The planned cells follow the unit estimates of the specification, 40k for the
tracker at 128 contexts, scaled with the number of contexts, and 40k for the
other units.

3 Diagnosis
===========

A context costs about 513 synthesized cells, (139,423 - 94,277) / 88. The
part that does not scale with ``N_CONTEXTS`` is then about 73,800 cells,
nearly twice the 40k that the plan gave to the units outside the tracker. The
page-request unit (24k against 9k planned), the stall buffer (16k against 5k)
and the egress (14k against 7k) make most of the difference. The tracker
itself is 44% of the unit run, close to the half that the plan expected.

The plan sets ``N_CONTEXTS`` nearest 82,000 placed cells, and placement adds
cells to the netlist (DR-11). Even the smallest accepted size synthesized to
94,277 cells, so the accepted range of 40 to 144 cannot reach 82,000 placed
cells. The sign-off command fits this machine up to about 110,000 synthesized
cells in one level, which 80 and 128 also exceed. A value below the range is
allowed only when 40 itself synthesizes above that size, which it does not.

4 Decision
==========

``N_CONTEXTS`` was set to 40, the accepted size nearest the planned count
(commit d03610d). The placed counts at 40 are in the records of the later
placements. At the RTL of commit e8e1636 the design synthesizes to 91,512
cells at 40 contexts, so the part that does not scale is still about 71,000
cells. With the 11% that placement added at 40, the plan's 82,000 placed
cells would need about five contexts.

5 Not checked
=============

The trials share one snapshot, which was later changed, so their counts are
not those of the current RTL. Only 40 was placed in the current RTL. No run
has yet reached the clock tree and hold repair, which DR-11 asks for before
RTL freeze, so the placed counts still lack the clock tree and the hold
buffers on the SRAM inputs. The size target stays listed as a miss in the
pending list of the sign-off configuration.
