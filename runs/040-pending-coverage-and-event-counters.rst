.. ==========================================================================
.. 040-pending-coverage-and-event-counters.rst
.. Coverage rows of old releases and the event flops at rst_n
.. ==========================================================================

==============================================================
Run 040: Coverage Rows of Old Releases, Event Flops at Reset
==============================================================

1 Purpose
=========

``make signoff`` in a clean clone of 599be6a ended SIGNOFF FAIL on all
four configurations of release 1.0, each on one item::

   dte_top:coverage:run: run test=resets of dte_tb does not pass: BENCH FAIL cycle 5583:
   register 008 written while rst_n was in effect reads 00000000, expected 00000055 ...

A mutant that drops the reset of the per-core reserved-event flops in
``dte_reg_clk.sv`` (``reserved <= 4'd0;`` deleted) also passed every
test that CI runs. This run lists the coverage item of releases 1.0 to
1.3, adds the test that the mutant escaped to release 1.4's bench, and
runs both releases' sign-off again. No RTL changed.

2 Coverage of Releases 1.0 to 1.3
=================================

The coverage check runs every run of the bench and reports the item
``run`` as failed when one of them fails. The locked bench's resets run
fails on releases 1.0 to 1.3, which ``tb/pending`` already listed for
the bench, the netlists and the mutant check, but not for coverage.
When a run fails the check reports no lines or branches figure, so the
release's coverage stays unmeasured, and the row says so. Commit 64e8c9c
adds the row ``NAME:coverage:run`` for all nine configurations of
releases 1.0 to 1.3.

``signoff run --only coverage`` on each of the five configurations of
releases 1.1 to 1.3, and on ``dte_top``, in the working tree gave
``OPEN coverage 1 of 2 items passed`` with the row's text, and
``signoff lock`` passed. ``make signoff SIGNOFF_JOBS=5`` in a fresh clone
of 64e8c9c with an empty build folder and HOME then gave::

   SIGNOFF OPEN dte_encoder (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; ...
   SIGNOFF OPEN dte_top (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; ...
   SIGNOFF OPEN dte_encoder_eco (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; ...
   SIGNOFF OPEN dte_top_eco (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels; ...
   ==== check-reset-x OPEN, listed in tb/pending
   ==== eco-check-reset-x OPEN, listed in tb/pending
   EXIT 0 after 6726 s

Every other project check passed, and the record check of all four runs
passed against the rows of runs 024 and 027 (19 and 28 items), so release
1.0's layouts and figures are unchanged. The ``levels`` item of each top
is open because its partition's run is open.

3 Event Flops at Reset
======================

``stall`` and ``reserved`` hold one cycle of each core's retirement
handshake on its way to CORE_STALLS and CORE_RSVD. An event in cycle k+1,
the last before ``rst_n`` holds the ``clk`` domain in reset, reaches its
counter in cycle k+2 and is lost with the counter's contents. Without
the flop's reset the event is kept through the reset and counted in the
first cycle after it. No run of the bench put a stall or a reserved
handshake in cycle k+1 and then read the counters, so the mutant of
either flop passed. The four-state simulator, started from zeros, showed
the same for both mutants on the old bench.

Release 1.4's bench patch now ends the resets run with
``clk_reset_events``: eight ``rst_n`` pulses of 1, 2, 3 and 9 cycles, each
released once with ``axi_clk`` rising and once falling. Two cores stall
in cycle k+1 behind a store taken in k-4, and the other two complete a
reserved handshake, and the roles swap between pulses. After the reset
every core makes a reserved handshake from m+2, then a stall and another
reserved handshake once the synchronization word shows tracing is back,
and every CORE_PKTS, CORE_STALLS and CORE_RSVD register is read against
the bench's counts. The resets run now takes 39,367 cycles, 1.96 s in
the sign-off simulator, against 37,511 cycles before.

Table 1 gives ``signoff run --only design,bench`` of ``dte_top_1g_reset``
on release 1.4's sources and on two copies, each with one flop's reset
deleted by hand in ``build/reset/src``. These runs used the bench patch of
e52baee with one comment line worded differently.

.. table:: Table 1. Release 1.4 bench on the event-flop mutants

   ======================  =====================  =========================================
   Sources                 Bench                  Resets run
   ======================  =====================  =========================================
   release 1.4             16 of 16 items pass    BENCH PASS, 39,367 cycles
   ``reserved`` not reset  FAIL                   16 failures, CORE_RSVD one high
   ``stall`` not reset     FAIL                   16 failures, CORE_STALLS one high
   ======================  =====================  =========================================

The first failure of each::

   BENCH FAIL cycle 28651: register 038 CORE_RSVD[1] after rst_n from edge 28509 to 28510
   (axi_clk falling at m, stall mask 0101) reads 00000003, expected 00000002 (mask ffffffff)
   BENCH FAIL cycle 28615: register 024 CORE_STALLS[0] after rst_n from edge 28509 to 28510
   (axi_clk falling at m, stall mask 0101) reads 00000002, expected 00000001 (mask ffffffff)

Every other run passed on both mutants. The locked bench, which releases
1.0 to 1.3 run, cannot take the test and still misses both mutants.

4 Release 1.4 and CI
====================

In a fresh clone of 81c127a with an empty build folder and HOME::

   make signoff-reset RESET_SIGNOFF_FLAGS=--release THREADS=6 RESET_SIGNOFF_JOBS=7

built release 1.3's partition and release 1.4's top, and signed off both
with the release bars and the new bench::

   PASS  bench        16 of 16 items passed, 3443 s
   PASS  gatesim      24 of 24 items passed, 3839 s
   PASS  mutants      2 of 2 items passed, 4918 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS dte_encoder_1g_reset: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dte_top_1g_reset: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   EXIT 0 after 9670 s

The lines above are the top's. Both record checks found every figure
equal to run 038: 53.905 mW, 3.210 mW in the top's own cells, setup
34.9 ps and hold 7.9 ps at the top, mutants 30 of 30 and 20 of 20 at the
top and 28 of 30 and 20 of 20 in the partition, and coverage passing at
both levels. Every project check passed as in run 039.

``.ci/run`` in a fresh clone of 81c127a passed all 22 steps in 3,061 s.
It started 6,860 s into the release run and ran beside it, and the two
bench lanes took 2,789 s and 3,054 s, so CI missed its 20-minute aim by
more than in run 039. No CI run of this tree ran alone on the machine.
