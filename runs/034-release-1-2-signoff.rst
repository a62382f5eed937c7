.. ==========================================================================
.. 034-release-1-2-signoff.rst
.. Release 1.2 signed off from a fresh clone, releases 1.0 and 1.1 again
.. ==========================================================================

=====================================================
Run 034: Release 1.2 Sign-off, Releases 1.0 and 1.1
=====================================================

1 Purpose
=========

Release 1.2's make target was run in a fresh clone of b01d358 with an
empty build folder and an empty HOME, beside the locked files, at
``THREADS=8``. Releases 1.0 and 1.1 were run again from fresh clones of
e719d6e, the tree with release 1.2's make files, to show that they still
build and sign off at their recorded figures:

::

   make signoff-metal METAL_SIGNOFF_FLAGS=--release THREADS=8
   make signoff-1g GRADE_SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7 THREADS=8
   make signoff ECO_SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4 THREADS=8

2 First Sign-off of the Change
==============================

Before the release run, ``signoff run --only logic,timing,layout,decks``
on the layout of run 033's trial 30 failed two checks:

::

   FAIL  electrical   9 of 13 items passed, 50 s
         fail slew/func/SS: 18 pins over; worst spare_spine_4/B 0.6402 ns (at most 0.32), _14346_/A2 0.6377 ns (at most 0.32)
   FAIL  frozen       9 of 11 items passed, 67 s
         fail layer/M5: 6 changes: _00569_ (VIA45 gone from 60.78 125.868), _00570_ (VIA45 gone from 81.66 129.276), ...

The slews came from gates in the spine island that drew their inputs
100 um from the register island (run 033, Section 2). ``frozen`` listed
M5 and V4 as unchanged, which the change does not claim: the moved loads'
branches of six standing nets ran on them. The configuration now lists M6
to M9 and V5 to V8, the layers that keep every shape, and the gates moved
as run 033 gives. The same checks then passed, ``frozen`` with 13 of 13.

3 Release 1.2
=============

``make signoff-metal`` built the grade's partition and top from the RTL,
the patched copy, its synthesis and the metal ECO (two attempts, one
spare left out), then signed off both. Every check passed but ``record``,
which has no row for a new configuration:

::

   SIGNOFF PASS dte_encoder_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for dte_top_1g_metal: run once with --record, and commit it
   SIGNOFF FAIL dte_top_1g_metal (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The target took 39 minutes and exited 2 on that check alone. Sign-off of
the changed top was then run again on the same build with ``--release
--record``, which wrote its row of ``runs/signoff.csv`` (Section 5).

Table 1 gives the figures of the changed top against release 1.1's top.

.. table:: Table 1. Changed top against release 1.1 (sign-off)

   ===============================  ============  ============
   Figure                           Release 1.1   Release 1.2
   ===============================  ============  ============
   Setup slack, slow corner         24.3 ps       24.2 ps
   Hold slack, fast corner          7.9 ps        8.0 ps
   Power (workload)                 73.32 mW      73.33 mW
   Placed cells                     16,825        16,825
   Cells added, removed             --            0, 0
   Cells resized, moved             --            0, 0
   Nets rerouted                    --            110
   Equivalence with the synthesis   --            6 of 6 items
   of the patched RTL
   Mutants, coverage                passed        passed
   ===============================  ============  ============

The partition is release 1.1's, with the figures of run 030. The
project's checks on release 1.2's layouts all passed: flat timing of both
levels with extracted parasitics, func setup 5.7 ps at the slow corner
and hold 5.1 ps at the fast one, shift hold 9.2 ps; scan shift through
16 chains of the partition (8,816 bits) and 72 of the top (39,672 bits);
SLVT 1.41% at the top and 0.68% of 116,009 cells; IR drop of both levels
1.561% on VDD and 1.559% on VSS; four-state reset over 47 cycles;
invalidation within 1 cycle; channel 10.044 um. Flat setup fell from
23.3 ps to 5.7 ps on the stall counters' paths, whose events are gated
where they leave their registers (run 033, Table 4).

4 Releases 1.0 and 1.1
======================

Both release targets passed with every project check, and their
``record`` checks were equal to runs 024 and 030:

::

   SIGNOFF PASS dte_encoder_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dte_top_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dte_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dte_encoder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dte_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The grade gave 44.6 and 9.1 ps in the partition and 24.3 and 7.9 ps at
the top, 15.09 mW and 73.32 mW, as in run 030, in 43 minutes. Release
1.0's changed pair gave 54.9 and 7.7 ps and 43.8 and 2.1 ps with 24,159
and 16,851 cells, as in run 024, in 70 minutes. The two ran side by side
with other work, so their times are long.

5 Record and Hand-off
=====================

``signoff run --record`` on the build of Section 3 wrote 26 figures of
the changed top to ``runs/signoff.csv`` and gave SIGNOFF PASS with
``record`` not applicable. ``signoff run --release`` on the same build
then gave:

::

   SIGNOFF PASS dte_top_1g_metal: 31 passed; not applicable: antenna, rebuilt, faults

With the row committed (829a603), ``make signoff-metal
METAL_SIGNOFF_FLAGS=--release THREADS=8`` ran once more in a fresh clone
of 829a603 with an empty build folder: the target exited 0 in 40 minutes
with every project check passing and

::

   SIGNOFF PASS dte_encoder_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dte_top_1g_metal: 31 passed; not applicable: antenna, rebuilt, faults

Its ``record`` check found every figure equal to the recorded row, so the
figures of Table 1 are those of this run too. Release 1.2 is commit
829a603.

``make handoff GRADE=1g METAL=1`` in the same clone wrote release 1.2's
28 views and their manifest in 169 s (the partition's and the top's
abstract, Liberty at three corners, netlists, SPEF, SDC, port budgets and
databases, the top's from the metal ECO). All 913 signal pins of the
top's abstract routed to the test die's edge with no router violation,
and the top's Liberty arcs lay within 5 ps of flat timing, worst 4.1 ps
at the slow corner and 3.6 ps at the fast one (``scan_in[19]`` setup).

6 CI
====

``.ci/run`` in a fresh clone of 400d9d8 with an empty HOME passed all 23
steps, the patched bench of release 1.2 among them, in 862 s while the
release runs used the machine, and in a fresh clone of 384c421 in 605 s
with the machine to itself.
