=========================================================
Surviving mutants and the register port's reset race
=========================================================

1 Survivors
===========

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, the same draw in every run. Its bars are 85% and 70%. In the
whole runs ``signoff-4``, ``signoff-5`` and ``signoff-6`` the testbench
caught 27 of 30 and 20 of 20, and three mutants of the first set survived:

.. code-block:: text

   survivor 16 (all): rtl/csr_port.sv:75: '!request' stuck at 1, in the logic of u_csr_port.launch
   survivor 18 (all): rtl/sram_256x128.sv:14: u_stall_buffer.g_bank[2].u_data_high.write_enable
     stuck at 1 at pin we_in of u_stall_buffer.g_bank[2].u_data_low.u_macro
   survivor 26 (all): rtl/stream_context.sv:265: u_context_tracker.g_context[0].u_context.rst
     stuck at 0 as the condition of 'if (rst) begin', in the logic of
     u_context_tracker.g_context[28].u_context.link_pending_q

Each was worked through against the RTL and the interface specification. The
RTL and the draw stay as they are. The table gives the outcome.

======== ======================================= ==========================================
Mutant   Outcome                                 Evidence
======== ======================================= ==========================================
16       Caught by ``reset_core`` after a        ``survivors-1``: 28 of 30 and 20 of 20
         testbench change
18       Equivalent under the SRAM model of the  Reasoning below; the testbench's own
         mutant check                            SRAM model catches it in ``make sim``
26       Equivalent for resets of two cycles or  ``make mutant-proof``: proof by
         more                                    k-induction
======== ======================================= ==========================================

2 Mutant 16
===========

With ``!request`` stuck at 1, ``launch`` stays high while the request is held
and the acknowledge has not come back, so the held fields are loaded again at
every ``reg_clk`` edge. This shows only if the fields change while the
request flop is still set. A core reset clears the acknowledge after
``csr_ack`` was seen, and in the same edge the requester lowers ``csr_req``
and may change its fields (interface specification, section 5.1). The core
repeats the held request after its reset (section 6.1), and the mutant makes
it write the new fields. The testbench requester never changed its fields
after a transfer, so the repeat wrote the same value.

The requester now inverts its write data in the edge that lowers
``csr_req``, with address and direction unchanged. The core reset sweep of
``reset_core`` then fails on the mutant:

.. code-block:: text

   ERROR 5193.800 ns: register 002 (STALL_EN2) read 3f21ffe7, expected c0de0018
   ERROR 5218.800 ns: core reset at step 24: STALL_EN2 reads 3f21ffe7
   BENCH FAIL after 10 errors

All twelve runs pass on the RTL, with the same figures as before.

3 Mutant 18
===========

The mutant writes bank 2's low data SRAM in every enabled cycle. A release
read of that bank then also writes the write queue's head data into the word
being read. The mutant check runs the kit's SRAM model, in which a write
replaces the word and the read in the same cycle returns the old word. The
read data are therefore right, and only the word just read is overwritten.
Only complete slots are released, each beat of a slot is read once, the slot
is freed in the cycle its last beat is read, and a later park writes its
beats before the slot can be read again. Nothing else reads the bank. The
read data of queue-write cycles differ, but they are never captured. No port
can see the mutant under that model.

With a read-first copy of the kit model the mutated RTL passed all twelve
runs. The testbench's own SRAM model, whose read data are unknown after a
write in the same cycle, fails all twelve runs on it, for example
``egress W beat 0 of write 20 (stream 18) differs from the received beat``.
The mutant check does not use that model, so the mutant stays a survivor
there.

4 Mutant 26
===========

The mutant drops the reset of ``link_pending_q`` in one context. At the first
reset edge ``count`` and ``eligible`` are cleared. The release engine builds
each grant from the eligible bits alone, so at the second reset edge the
register takes ``grant && count_three``, which is 0. The core reset lasts at
least 16 cycles, so the second edge always comes. The one-cycle difference on
``link_pending`` and ``housekeeping`` falls inside the reset, where every
clock gate is open and no pick is made.

``make mutant-proof`` writes two copies of ``stream_context`` from the RTL,
the original and the mutant, with the clock gate as an enable and the
registers as view ports, and compares them in a miter. It assumes a start in
the same state, resets of two cycles or more, and grants only to eligible
contexts. It asserts that every register and output is equal from the third
cycle on, ``link_pending`` and ``housekeeping`` outside reset, and the link
word once the count is two or more. The target passes only when:

.. code-block:: text

   prove        successful proof by k-induction
   short_reset  failed assertion (one-cycle resets allowed), as expected
   cover        reached cover statement (the mutant's register differs from the original's)

Without the grant assumption the proof fails as well. The equivalence tool
could not decide this mutant, since it leaves later resets free
(``tools/README.rst``, section 6). CI runs the target.

5 Register port reset race
==========================

A probe of the register port during the work on mutant 16 found a fault in
the RTL. The port loads its access fields one ``reg_clk`` edge after it first
samples ``csr_req`` high, and ``reg_rst``, synchronized, lags ``reg_rst_n`` by
two edges. When ``reg_rst_n`` falls in the cycle after ``csr_req`` rises, the
requester lowers the request at the next edge and may change its fields, as
sections 5.1 and 6.2 of the interface specification allow. The port still
starts the access with the fields sampled after the request fell, and the
core carries out a write that was never presented. No sign-off run sees it,
since the restarted transfer writes the right value before any read.

The testbench run ``reset_race`` (``make sim-reset-race``) sweeps a register
reset in 1 ns steps from one ``reg_clk`` cycle before a write's request edge
to two after it, kept 0.5 ns off every edge. The requester moves its address
and data to another fault counter as it lowers the request, and both counters
are read back at the ports. It fails on the RTL:

.. code-block:: text

   ERROR 2088.800 ns: register reset 3.5 ns from the request edge: register 19b reads 00002468,
     expected 00001357 (00002468 never presented with csr_req high)
   BENCH FAIL after 10 errors

Every step from 0.5 to 4.5 ns after the request edge fails; the reference
model stops the run at ten errors after the 4.5 ns step. On two scratch copies
of the port, one that starts an access only while ``csr_req`` is still high
and one that captures the fields on the edge that samples ``csr_req``, the
run passes with 10 of its 15 steps cutting a transfer, and so do the twelve
sign-off runs. Neither copy was laid out or timed, and the RTL is unchanged:
it is frozen and both steppings are signed off or in sign-off on it. The run
is not one of sign-off's twelve. The fault is listed as ``csr_reset_race``,
``make own-checks`` reports it as open, and the integration notes give the
requester's workaround.

6 Runs
======

The table lists the runs of this record.

=================== ========= =========================================================
Run                 Commit    What ran
=================== ========= =========================================================
``survivors-1``     5b023b0   ``signoff run --only bench,coverage,mutants -j 4`` on
                              the base, 14 min 37 s: bench 16 of 16, coverage 100% of
                              651 lines and 319 branches, mutants 28 of 30 (93.3%)
                              and 20 of 20
``tb-final``        59b8921   ``signoff run --only design,bench,coverage,mutants,gatesim
                              -j 4`` on the base, 29 min 49 s: all five pass, gatesim
                              24 of 24, mutants 28 of 30 and 20 of 20, bench figures
                              unchanged
``tb-final-eco``    59b8921   ``signoff run --only gatesim -j 4`` on the second
                              stepping, 22 min: 24 of 24
=================== ========= =========================================================

Both ``tb-final`` runs ran the testbench and RTL of 59b8921, which later
commits of this record do not change, on the layouts of 90f2f6c, beside the
constraint audit of ``signoff-6``. The power check on the base with this
testbench (``signoff run --only power -j 2``, run ``tb-power``, 22 min) gave
87.29 mW, as in ``signoff-4``.

7 Open
======

* Mutants 18 and 26 remain survivors in every run of the check; no test can
  catch them under its SRAM model and the block's reset length.
* The register port's reset race stays in the RTL until both steppings are
  laid out again.
* ``reset_race`` has not been run in the four-state simulator, whose target
  runs only the twelve sign-off runs.
