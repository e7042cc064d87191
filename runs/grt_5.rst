=========================================================
Global-route overflow over the bank row
=========================================================

1 Runs
======

``grt-5a`` and ``grt-5b`` are layouts of commit 02adf70 with one change each,
built in a working tree from the floorplan through global routing on 4
threads. Neither change was taken, and neither layout was routed in detail.
The crossing counts come from ``make bank-crossings`` on the final layout of
``route-4``.

2 Diagnosis
===========

The global router's overflow in ``route-4`` is 6 tracks on 6 M6 gcell edges.
All but one of them lie between x = 158.5 and 161.0 um, in the halo and the
first gcells of the bank-2 high data macro, which stands east of the middle
channel. The tightest area that the router reports is there as well:

.. code-block:: text

   [INFO GRT-9011] Tightest area (159.6, 17.1) (161.9, 19.4) um: 125% of what
   detailed routing can fill; 7.5% of the die is above 100%.

The SRAMs block M1 to M4, so M6 is the only horizontal layer over the bank
row. The nets over the edges are SRAM read data of banks 2 and 3, running
west to the release engine's data registers in the middle channel, and write
data from there to the bank-2 and bank-3 write queues. The table counts the
nets that have pins on both sides of a macro and none north of the bank row,
and that therefore pass over it on M6. The column of bank 2's high data macro
carries the most.

============================ ============ ================ ==================
Macro                        West edge    Crossing nets    M6 tracks over it
============================ ============ ================ ==================
Bank 1, low data             122.35 um    793              1,312
Bank 2, high data            159.07 um    963              1,312
Bank 2, low data             187.79 um    865              1,312
Bank 3, high data            229.23 um    800              1,312
============================ ============ ================ ==================

With a tenth of M6 kept back and a strap pair every 10.8 um, about 1,100 of
those tracks are left to the router, so the column runs at close to nine
tenths of its capacity. Its west edge is the first place where every
eastbound net of the middle channel must be on M6.

3 Attempts
==========

Two changes aimed at the column were tried after ``route-4``, each with the
same netlist and settings otherwise.

* ``grt-5a`` removed the soft blockages from the four data channels, so that
  the bank write queues could sit beside their SRAM pins rather than beyond
  the macros. The hot spot did not move, and a larger share of the die went
  over 100%.
* ``grt-5b`` narrowed the M6 straps from 0.288 to 0.160 um, the next width
  that the power grid generator accepts, which frees about 4 tracks every
  10.8 um. The overflow tripled.

The table compares them with ``route-4``. Placed setup is the flow's, at SS.

================================ ============== ============== ==============
Figure                           ``route-4``    ``grt-5a``     ``grt-5b``
================================ ============== ============== ==============
Placed cells                     99,515         99,936         99,445
Placed setup, 869.6 ps           +23.9 ps       +19.8 ps       +27.5 ps
Placed setup, 833.3 ps (TNS)     -12.4 (-55.9)  -16.5 (-202.4) -8.8 (-158.3)
Overflow after repair            6 tracks       7 tracks       21 tracks
Tightest area                    125%           122%           126%
Die above 100%                   7.5%           9.3%           6.9%
================================ ============== ============== ==============

The global router alone, run outside the flow on the clock-tree database of
``route-4`` without the constraints, ended with no overflow on 3 threads and
on 8, where the flow's first pass ends 10 tracks over. At this margin the
count depends on the order in which nets are rerouted, and only the flow's
own run is counted.

4 Result
========

The overflow stays listed in the pending list with the figure of
``route-4``. With the earlier changes of ``route-4`` (M6 straps at twice the
pitch, pins kept 2 um from the SRAMs and less capacity kept back), three
changes have been tried. The remaining cures reduce the traffic over the
column, for example by muxing the read data of banks 2 and 3 east of the
middle channel, which is an RTL change, or add a horizontal channel under the
bank row, which the frozen outline does not leave. Neither was tried. The
detailed router finishes ``route-4`` with no violation.
