.. ==========================================================================
.. 031-handoff-from-clean-clone.rst
.. The hand-off of either release from a clean clone
.. ==========================================================================

================================================
Run 031: The Hand-off From a Clean Clone
================================================

1 The Fault
===========

Up to f6b8652, ``make handoff`` built no layout: it copied the ECO
layouts of release 1.0, or with ``GRADE=1g`` the grade's layouts, as they
stood, and stopped on the first missing file. The grade's hand-off also
matched its partition abstract against release 1.0's changed partition,
so ``make handoff GRADE=1g`` failed unless ``make eco-partition`` had run
in the same tree. The README listed that as open.

2 The Change
============

Commit 0bee3bc splits ``make handoff`` into three steps, each in a make
of its own, so that each step reads the files that the one before left:

- ``handoff-layouts`` brings the layouts up to date in the order that the
  release's sign-off target builds them. Release 1.0: the partition's
  final layout and views, the top's final layout, the ECO on the
  partition and the ECO on the top. The grade: its partition's final
  layout and views and its top to the hold ECO, then release 1.0's
  partition and the ECO on it, whose abstract the grade's pins must
  match. Stages are redone only where the content of their inputs
  changed, so in a built tree the step does nothing.
- ``handoff-views`` writes the hand-off folder and its manifest, as
  before.
- ``handoff-checks`` runs the abstract route and the two Liberty
  comparisons, as before.

The message that told a user to run ``make eco-partition`` first is gone;
a missing release 1.0 abstract now fails as any other missing input.

3 Runs
======

All at ``THREADS=8``, each in a fresh clone of 0bee3bc with an empty
build folder and an empty HOME, one after the other.

.. table:: Table 1. Hand-off runs from a clean clone

   ===========================  =======  ====  =========================================
   Command                      Seconds  rc    Checks
   ===========================  =======  ====  =========================================
   ``make handoff GRADE=1g``    221      0     outline, pins and pin order match release
                                               1.0; abstract pins PASS; 913 nets routed
                                               to both pins, abstract route PASS; Liberty
                                               against flat +4.0 ps slow, +3.6 ps fast,
                                               PASS
   ``make handoff``             187      0     abstract pins PASS; 913 nets routed,
                                               abstract route PASS; Liberty against flat
                                               +4.7 ps slow, +3.9 ps fast, PASS
   ===========================  =======  ====  =========================================

The run of the working tree, whose layouts were all built, went through
``handoff-layouts`` without redoing a stage and rewrote only the hand-off
folder, since ``flow/handoff.mk`` is among its inputs (30 s).

4 Comparison
============

Each clean run's manifest was compared with the manifest of the same
release written in the working tree from the layouts of run 030. Of the
28 files of each, 26 have equal hashes: the Liberty views, LEF
abstracts, netlists, SPEF, SDC, budgets and databases. The two GDS files
of each release differ in hash and not in size. A record-by-record
reading of the four pairs found the differences in the BGNLIB and BGNSTR
records alone, which carry the time that the stream was written, and
none in any other record.

5 Corners of the Timing Views
=============================

A timing view written with several corners loaded takes the slow
corner's clock-to-output at the fast corner too, which hides hold misses
at the level above. Each view here is written in a session with its own
corner alone (``flow/views.tcl`` for the partition,
``flow/eco/top_views.tcl`` for the top, one make rule a corner). The
clock-to-output arcs of the working tree's hand-off views, read at the
first entry of each ``cell_rise`` table, keep the corners apart:

.. table:: Table 2. Clock-to-output of the hand-off views (ps, least and most of each view)

   ========================  ===========  =============  =============  =============
   View                      Arcs         Fast           Typical        Slow
   ========================  ===========  =============  =============  =============
   Grade, partition          366          152 to 214     196 to 276     273 to 385
   Grade, top                356          305 to 442     383 to 564     517 to 776
   Release 1.0, partition    366          153 to 228     197 to 292     274 to 402
   Release 1.0, top          356          327 to 476     410 to 607     551 to 831
   ========================  ===========  =============  =============  =============

The hand-off's fast Liberty check compares each arc of the top's fast
view with flat timing at the fast corner, within 5 ps, so a fast view
with slow delays would fail it.

6 Not Run
=========

No sign-off run was made on these clones: the layouts are those of run
030, whose sign-off stands.

7 CI
====

``.ci/run`` in a fresh clone of 694d511, which holds this record's first
version and the code of 0bee3bc, with an empty HOME: 22 steps passed,
none failed, in 434 s (437 s with the package step). ``make ci`` runs
``test-handoff-route`` and no other hand-off step.
