.. ==========================================================================
.. 032-final-tree-both-releases.rst
.. Both releases signed off again from the final tree
.. ==========================================================================

=================================================
Run 032: Both Releases From the Final Tree
=================================================

1 Purpose
=========

Since the release commit f6b8652 the tree gained the hand-off change of
0bee3bc (``flow/handoff.mk``) and records. Neither touches a layout
script or a constraint, but ``flow/handoff.mk`` is read by every make, so
both release targets were run again at bdec578, each in a fresh clone
with an empty build folder and an empty HOME, side by side at
``THREADS=8``:

::

   make signoff-1g GRADE_SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7 THREADS=8
   make signoff ECO_SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4 THREADS=8

2 First Pass Without the Lock
=============================

The clones were made in a folder that holds no copy of the locked files
beside them, so the sign-off command reported ``lock`` as not applicable
on all six configurations. Every other check passed, and both make
targets exited 0 (the grade in 38 minutes, release 1.0 in 63):

::

   SIGNOFF PASS dte_encoder_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dte_top_1g: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS dte_encoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dte_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS dte_encoder_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dte_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

A run without its lock is not the release run, so the locked files were
put beside both clones and both targets were run again in the same
clones. No layout stage was redone, since no input's content had changed,
and each target reran its sign-off and project checks.

3 Second Pass With the Lock
===========================

Both targets exited 0, the grade in 33 minutes and release 1.0 in 59:

::

   SIGNOFF PASS dte_encoder_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dte_top_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dte_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dte_encoder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dte_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The ``record`` check of release 1.0's four configurations passed against
run 024 (19 of 19 items on the frozen pair, 28 of 28 on the changed
pair). The grade's figures, read from the sign-off reports and the
project checks, are those of run 030, as Table 1 shows.

.. table:: Table 1. The grade at bdec578 against run 030

   ====================================  ==================  ==================
   Figure                                Run 030, f6b8652    Run 032, bdec578
   ====================================  ==================  ==================
   Partition setup, hold                 44.6, 9.1 ps        44.6, 9.1 ps
   Top setup, hold                       24.3, 7.9 ps        24.3, 7.9 ps
   Partition, top power                  15.09, 73.32 mW     15.09, 73.32 mW
   Placed cells, partition and top       24,796, 16,825      24,796, 16,825
   Flat func setup (slow), hold (fast)   23.3, 5.1 ps        23.3, 5.1 ps
   Flat shift hold (fast)                9.2 ps              9.2 ps
   SLVT share, whole block               0.68% of 116,009    0.68% of 116,009
   IR drop of both levels, VDD and VSS   1.561%, 1.559%      1.561%, 1.559%
   Scan chains shifted, partition, top   16, 72              16, 72
   Channel between partitions            10.044 um           10.044 um
   Invalidation latency                  1 cycle             1 cycle
   ====================================  ==================  ==================

The grade's ``final.def`` of the partition and ``final.def`` and
``eco.def`` of the top are the same files as those of the working tree,
which are run 030's (compared by sha256). The four-state reset check
passed in both targets.

4 Notes
=======

The lock check reads the locked files from beside the clone, so a release
run must be made where they stand. Run 030's clones were made there; this
run's first pass was not, and only its second pass counts as a release
run. The hand-off was not run again here, since run 031 ran it at
0bee3bc, whose build files are those of bdec578.

``.ci/run`` in a fresh clone of 7ceca54, which holds this record, with an
empty HOME passed all 22 CI steps in 416 s.
