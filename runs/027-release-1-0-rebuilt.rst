.. ==========================================================================
.. 027-release-1-0-rebuilt.rst
.. Release 1.0 rebuilt after the grade's flow changes
.. ==========================================================================

===============================================
Run 027: Release 1.0 Rebuilt From the Same Tree
===============================================

1 Run
=====

``make signoff ECO_SIGNOFF_FLAGS=--release`` ran in a fresh clone of
bf03e98 with an empty build folder and the locked limits beside it, at 8
threads. That commit holds the grade's build variant, its constraints in
``constraints/1g``, the spare cell stage, the changed stage start of the
legal placement, the synthesis read folders and the spare-flop rules of
the floorplan and scan shift checks, none of which release 1.0 uses. The
run shared the machine with the grade's layouts of run 028 and took
102 minutes. The sign-off lines:

::

   SIGNOFF PASS dte_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dte_encoder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dte_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every project check passed on the frozen and on the changed layouts, and
the ``record`` check of all four configurations passed against the
figures of run 024.

2 Results
=========

Table 1 compares the main figures with run 024. All are equal.

.. table:: Table 1. Run 027 against run 024

   ==========================  =============  =============  =============  =============
   Figure                      Partition      Top            Partition      Top
                               (frozen)       (frozen)       (changed)      (changed)
   ==========================  =============  =============  =============  =============
   setup, slow corner          55.5 ps        42.3 ps        54.9 ps        43.8 ps
   hold, fast corner           7.9 ps         3.6 ps         7.7 ps         2.1 ps
   static IR drop              0.56%          0.85%          0.56%          0.85%
   power                       13.54 mW       65.73 mW       13.63 mW       66.51 mW
   cells synthesized           21,142         11,994         21,069         11,994
   ==========================  =============  =============  =============  =============

The later commits that touch files release 1.0 reads act only on names
or cases that release 1.0 does not have: the tree stage's scan-flop rule
returned to release 1.0's own, with spare buffers still kept (9646f7e),
the hold ECO's padding ahead of a kept output buffer, which no padded
port of release 1.0 has (4c4448d), and the CI lanes and the early
target's configuration name, which is unchanged without a grade
(e2452c0). No release 1.0 rebuild was run at a later commit.
