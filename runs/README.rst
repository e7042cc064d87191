=========================================================
Windward-FSQ fault-stall write queue: run records
=========================================================

1 Runs
======

Every run that decided a size, an RTL change or a setting has a record in this
folder, failed runs included. Runs that stopped at placement say "not run" in
the columns of later stages. Each record gives the report
lines behind its figures, the diagnosis, the change that followed and what was
left unchecked.

The table lists the runs in the order they were made.

==================== ========= =============== ===== ================= ========== ======= ================= ==================== ========= ======= ======== =======
Run                  Commit    What was run    N     Cells synthesized Cell area  Util.   Setup WNS / TNS   Setup WNS / TNS      Reached   Hold    Overflow DRC
                                                     / placed          (um2)      (%)     at 869.6 ps (ps)  at 833.3 ps (ps)
==================== ========= =============== ===== ================= ========== ======= ================= ==================== ========= ======= ======== =======
``sizes-40``         2043664*  Synthesis trial 40    94,277 / none     15,245.9   none    -157 (estimate)   not run              Synthesis not run not run  not run
``sizes-80``         2043664*  Synthesis trial 80    118,269 / none    18,553.2   none    -114 (estimate)   not run              Synthesis not run not run  not run
``sizes-128``        2043664*  Synthesis trial 128   139,423 / none    21,907.5   none    -177 (estimate)   not run              Synthesis not run not run  not run
``place-128``        2043664*  Placement       128   131,255 / 149,583 25,081.6   64.7    -112.0 / -63,692  -148.3 / -146,654    Placement not run not run  not run
``place-40``         d03610d   Placement       40    88,218 / 98,944   17,256.2   64.2    +0.3 / 0          -36.0 / -865.5       Placement not run not run  not run
``place-40-pick``    e8e1636   Placement       40    91,512 / 101,860  17,422.0   64.1    +13.5 / 0         -22.8 / -168.0       Placement not run not run  not run
``place-40-copy``    e8e1636*  Placement trial 40    89,535 / 101,198  17,527.6   64.3    -3.0 / -7.7       -39.3 / -3,098       Placement not run not run  not run
``route-1``          73797e0*  Routing         40    87,171 / 126,190  19,534.2   68.0    -342.6 / -620     not run              GDS       -165.7  2,852    0
``route-2``          d9f152a*  Routing         40    92,315 / 103,319  17,661.4   64.2    +6.0 / 0          +0.6 / 0 (placed)    GDS       +10.9   2,499    0
``route-3``          df18768   Routing, CI     40    89,168 / 132,932  17,480.3   64.1    +19.9 / 0         -10.1 / -77.0        GDS       +4.5    2,187    0
``route-4``          5659598   Routing, whole  40    89,168 / 136,842  17,501.5   64.1    +23.3 / 0         -12.4 / -55.9        GDS       +13.3   6        0
``grt-5a``           02adf70*  Global route    40    89,168 / 99,936   17,475.7   64.0    +19.8 / 0         -16.5 / -202.4       Global    not run 7        not run
``grt-5b``           02adf70*  Global route    40    89,168 / 99,445   17,476.3   64.0    +27.5 / 0         -8.8 / -158.3        Global    not run 21       not run
``eco-1``            d287d31   Timing ECO      40    89,168 / 136,842  20,667.5   64.1    not run           +10.6 / 0            GDS       +13.3   none     not run
``hold-6``           3354bcf*  Hold trial      40    89,168 / 126,397  17,501.5   64.1    (+13.6)           -12.4 / -55.9        GDS       (+4.3)  8        0
``hold-6b``          922b907   Hold, taken     40    89,168 / 126,519  17,501.5   64.1    +19.6 / 0         -12.4 / -55.9        GDS       +12.8   2        0
``eco-2``            922b907   Timing ECO      40    89,168 / 126,519  19,648.6   64.1    not run           +2.9 / 0             GDS       +12.8   none     not run
``eco-3``            741ada2   Timing ECO      40    89,168 / 126,519  19,648.6   64.1    not run           +12.6 / 0            GDS       +11.0   none     not run
``depth-4``          6018dfd   Routing, ECO    40    94,120 / 106,059  18,826.4   66.5    -49.8 / -8,229    -52.7 (base)         GDS       +13.9   17       0
``repair-1``         b44f0d4   Routing, ECO    40    90,139 / 100,718  17,634.9   64.3    +27.3 / 0         -20.7 (base)         GDS       -4.9    39       0
``repair-2``         5696620*  Routing, ECO    40    90,139 / 100,718  17,634.9   64.3    +27.3 / 0         -23.1 (base)         GDS       +9.6    19       0
``repair-3``         5696620   Routing, ECO    40    90,139 / 125,283  17,634.9   64.3    +31.6 / 0         -1.4 (base)          GDS       +8.5    22       0
``repair-3-eco``     5696620   Timing ECO      40    90,139 / 125,283  19,650.3   64.3    not run           +13.4 / 0            GDS       +8.5    none     not run
``r4-a``             e681b00*  Routing, ECO    40    92,438 / 104,400  18,324.1   65.6    +27.4 (flow)      +0.8 (base)          GDS       +12.6   13       0
``repair-4``         be0f79a   Routing, ECO    40    92,438 / 129,021  18,223.0   65.6    +30.6 / 0         +0.6 (base)          GDS       +6.8    27       0
``repair-4-eco``     be0f79a   Timing ECO      40    92,438 / 129,021  20,309.2   65.6    not run           +13.6 / 0            GDS       +5.8    none     not run
``r5-t1``            4b115a7*  Routing, ECO    40    not kept          not kept   none    -14.6 (flow)      -26.6 (base)         GDS       not run not run  not run
``repair-5``         4b115a7   Routing, ECO    40    96,357 / 134,529  18,393.9   65.7    +20.7 / 0         -5.0 (base)          GDS       +15.4   27       0
``repair-5-eco``     ba4b377   Timing ECO      40    96,357 / 134,529  20,627.7   65.7    not run           +8.9 / 0             GDS       +11.6   none     not run
==================== ========= =============== ===== ================= ========== ======= ================= ==================== ========= ======= ======== =======

A star marks RTL that differed from the named commit when the run was made.
The ``depth-4`` and ``repair-*`` rows give the placed setup at 869.6 ps,
except ``repair-3`` and ``repair-4``, whose figures are sign-off's on the
routed layout, and ``r4-a``, whose figure is the flow's routed one; their
833.3 ps column is the routed base in the flow's timing before the ECO round,
and their hold the flow's at FF, except ``repair-3``'s, ``repair-3-eco``'s,
``repair-4``'s and ``repair-4-eco``'s, which are sign-off's. ``r4-a`` ran the
flow of be0f79a without its ``scan_en`` buffer, and its overflow is that of
the first global routing pass, as is ``repair-4``'s (3 tracks at the end of
the stage) and ``repair-5``'s (7 at the end), and its cell count the placed
one. ``repair-5`` and ``repair-5-eco`` give sign-off's setup and hold, and
``r5-t1``            4b115a7*  Routing, ECO    40    not kept          not kept   none    -14.6 (flow)      -26.6 (base)         GDS       not run not run  not run
4b115a7 (record ``rates_2.rst``), whose build folder was not kept. ``repair-2`` ran the flow settings
that 5696620 then committed, without the setup margin and the ECO's hold
guard.
The size trials and ``place-128`` used RTL in work on top of 2043664, before
the restructuring of 85e119e, and ``place-40-copy`` added one change to the
egress that was not taken. The RTL and flow settings of ``place-40-pick`` are
those of commit 6e59ec3, from which a clean clone repeats every figure of its
row. ``route-1`` ran the flow of ebffec4 from a working tree, and ``route-2``
the constraints and hold margin that dd5437e then committed. ``route-3`` is
a clean clone run through CI, its cell area the placed one and its final
count taken after routing. ``route-4`` was built in a working tree and judged
by a whole sign-off run; a clean clone of ec782bd, which changes only the
pending list, repeated its placed and routed figures through CI. ``grt-5a``
and ``grt-5b`` each add one change that was not taken, and stop after global
routing with their placed setup. ``eco-1`` is the timing ECO of the second
stepping on the database of ``route-4``, with sign-off's slack at 833.3 ps; it
changes no wire, so it has no overflow of its own, and its cell area is the
final one. ``hold-6`` and ``hold-6b`` start from the placement of ``route-4``
and each change the hold repair (record ``hold-6``); ``hold-6`` was judged
only in the flow's own views, whose figures stand in parentheses, and
``hold-6b``, whose
settings 922b907 then committed, by sign-off's slack check. ``eco-2`` is the
ECO round on ``hold-6b`` with a 5 ps target, and ``eco-3`` the same round
with the 10 ps target that 741ada2 committed.

For the routed runs, setup, hold and the final cell count are sign-off's, on
extracted parasitics, with hold the worst over both modes and all corners,
and the placed setup at 833.3 ps is the flow's. Overflow is counted against
the global router's adjusted capacity, and DRC is the router's own count.

Cells synthesized are the standard cells of the netlist, and placed cells the
standard cells after placement, both without the 19 macros and the tap cells.
Cell area is the synthesized area for the trials and the placed area
otherwise, without taps and macros. Utilization is the area of cells, taps and
macros over the core area. Setup is taken at SS (0.63 V, 100 C) with ideal
clocks, placement parasitics and the 26.1 ps setup uncertainty. The synthesis
figures are the synthesis tool's own estimate of the layout at 870 ps. Hold is
repaired and judged after the clock tree, so only routed runs give it.

2 Records
=========

The table gives the record of each run.

==================== ========================== ===============================================
Run                  Record                     Decision
==================== ========================== ===============================================
``sizes-*``          Synthesis size trials      ``N_CONTEXTS`` is set to 40 (DR-11)
``place-128``        Placement at 128 contexts  128 contexts is too large and too slow
``place-40``         Placement at 40 contexts   The release loop and stall-enable lookup need
                                                work to meet the acceptance gate
``place-40-pick``    Placement after the        The acceptance gate of -33 ps is met (DR-06)
                     one-hot pick
``place-40-copy``    Placement after the        The egress change is not taken
                     one-hot pick
``route-1``,         First routed layouts and   Scan ports by clock, crossings bounded in
``route-2``          sign-off runs              shift, hold margin 20 ps, SRAM clocks on the
                                                register trees
``route-3``          Routed layout of the       RTL freeze at 657d00b
                     frozen RTL
``route-4``          Port buffers, global-route Port buffers kept through repair, M6 straps
                     overflow and a whole       halved, less routing capacity kept back
                     sign-off run
``grt-5a``,          Global-route overflow over Neither change is taken, and the overflow of
``grt-5b``           the bank row               ``route-4`` stays listed
``eco-1``            Timing ECO for 1.2 GHz,    Threshold swaps only, 156 cells, setup met
                     round 1                    at 833.3 ps
``hold-6``,          Hold repair: cells by      The kit's delay cells for hold and 28 ps of
``hold-6b``          class, correlation with    hold uncertainty on reg_clk in the layout are
                     sign-off                   taken (``hold-6b``): 10,323 fewer cells
``eco-2``            Timing ECO for 1.2 GHz on  Threshold swaps only, 214 cells, on the base
                     the base of ``hold-6b``    of ``hold-6b``
``signoff-4``        Whole sign-off run of      SIGNOFF PASS with 28 checks: the base
                     ``hold-6b``                stepping at 1.15 GHz is signed off
``eco-3``            Timing ECO for 1.2 GHz on  The round's target rises to 10 ps on the
                     hold-6b, with a 10 ps      flow's extraction: 458 swaps, +12.6 ps in
                     target                     sign-off's slack check
``signoff-5``,       Whole sign-off run of      The power workload of the second stepping
``eco-power``        ``eco-3``                  runs at 833.3 ps; power and IR drop pass
``clean-1``,         Time and memory of         The own checks run after both whole runs;
``pair-probe``       ``make signoff``           the target takes about nine hours (listed)
``signoff-6``        Whole sign-off run of      Every check that ended passed; the audit
                     ``eco-3`` on the corrected did not end before the work had to land
                     configuration
``survivors-1``,     Surviving mutants and the  One survivor is caught after a testbench
``tb-final``         register port's reset      change and two are equivalent; the race
                     race                       is listed as an open fault
``repair-1`` to      RTL repairs and the        Four faults repaired with a failing test each;
``repair-3``,        layouts of both steppings  the base meets 1.15 GHz and the ECO 1.2 GHz
``repair-3-base``,   from the repaired RTL      with 34 swaps; every check run but gate-level
``repair-3-eco``                                simulation passes; no whole run yet
``mutants-2``        Surviving mutants of the   Mutants 24 and 30 are caught by two new
                     repaired RTL               testbench windows: 28 of 30 and 20 of 20
``seeds-1``,         Random test seeds and the  The testbench was at fault, not the RTL: stall
``seeds-2``          gate-level run of seed 2   enable writes take turns, the model frees group
                                                numbers at release, and each model draws from
                                                a generator of its own
``park-mixed-1``     One-beat writes of many    The link write queues hold parking at 73% to
                     streams in mixed order     86% while the queue releases; the RTL is
                                                unchanged and the test stays failing
``clean-2``,         Clean rebuild of repair-3  The floorplan stage keeps its 10 ps setup
``func-base``,       and the checks of the new  margin in its own section, so a clean build
``func-eco``         bench                      repeats repair-3; both final netlists pass
                                                gate-level simulation; the scan_en tree is
                                                listed for the next layout
``rates-2``,         Park and release rates and Links in banks slot[1] with 16-word queues,
``r4-a`` to          the layouts of both        steering to the lighter bank and back-to-back
``repair-4``,        steppings of the repaired  request reads: the rate runs pass but in turn
``r4-base``,         RTL                        with 8 and 64 writes a page (listed); every
``r4-eco``                                      sign-off check run passes on both steppings;
                                                the starting utilization is 63.24% (listed)
``turns-1``          One-beat writes in turn at Every row in turn fails, 86.1% to 99.8%, at
                     8 and 16 streams and 144   40 and 144 contexts; answers are put up 40
                     contexts                   cycles after the request; the chain sweep
                                                runs in batches at 144 contexts (listed)
``rates-3``,         Rates in turn, and the     Request reads follow one another while the
``r5-t1``,           layouts of both steppings  slice moves on, a request FIFO of 32, no three
``repair-5``,        of the repaired RTL        parked writes in a row in one link half: every
``r5-base``,                                    row in turn passes but 64 writes a page (99.7%,
``r5-eco``                                      listed); every sign-off check run passes on
                                                both steppings; 407 ECO swaps
==================== ========================== ===============================================

``runs/signoff.csv`` is written by the sign-off command's ``--record``
option; its row holds the figures of the whole run of ``hold-6b``
(``signoff-4``, SIGNOFF PASS), which replaced those of ``route-4``'s third
run, and the record check compares later whole runs with it.

The record of ``place-40-pick`` also covers ``place-40-copy``. The record of
``route-4`` holds the picture of its routed layout and the record of its
whole sign-off runs.
