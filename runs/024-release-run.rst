.. ==========================================================================
.. 024-release-run.rst
.. Clean release run of the frozen and the changed design
.. ==========================================================================

===========================================
Run 024: Clean Release Run
===========================================

1 Run
=====

``make signoff ECO_SIGNOFF_FLAGS=--release`` ran in a fresh clone of
48f73d5 with an empty build folder and the locked limits beside it. It
built both levels of the frozen design from their RTL to GDS, applied the
resynchronization ECO to the routed partition and to the top, signed off
all four configurations, those of the changed design with ``--release``,
and ran the project's checks on the frozen and on the changed layouts.
The whole run took 89 minutes at 8 threads and ended with exit status 0.
The sign-off lines:

::

   SIGNOFF PASS dte_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dte_encoder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dte_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Against run 023, the ``lock`` check compared each configuration's limits
with the locked copy and passed, and the changed top's power record of
846de6b passed. Every layout figure equals those of runs 022 and 023.

2 Results
=========

Table 1 gives the main figures of the four configurations.

.. table:: Table 1. Run 024

   ================================  ============  ============  ============  ============
   Figure                            Partition     Top           Partition     Top
                                     (frozen)      (frozen)      (changed)     (changed)
   ================================  ============  ============  ============  ============
   verdict                           PASS          PASS          PASS          PASS
   setup, slow corner                55.5 ps       42.3 ps       54.9 ps       43.8 ps
   hold, fast corner                 7.9 ps        3.6 ps        7.7 ps        2.1 ps
   static IR drop                    0.56%         0.85%         0.56%         0.85%
   power                             13.54 mW      65.73 mW      13.63 mW      66.51 mW
   placed cells                      23,935        16,847        24,159        16,851
   lines, branches covered           100, 100%     100, 99.4%    100, 100%     100, 99.4%
   mutants caught                    29/30, 20/20  28/30, 20/20  29/30, 20/20  28/30, 20/20
   ================================  ============  ============  ============  ============

Table 2 gives the project's checks, all of which passed.

.. table:: Table 2. Project checks in run 024

   ======================  ==============================  ==============================
   Check                   Frozen design                   Changed design
   ======================  ==============================  ==============================
   flat timing, func       5.2 ps setup, 5.1 ps hold       5.1 ps setup, 5.1 ps hold
   flat timing, shift      6,432.8 ps setup, 5.1 ps hold   6,433.0 ps setup, 5.1 ps hold
   IR drop, both levels    1.41%                           1.41%
   SLVT share              0.72% of 112,587                0.88% of 113,487
   scan shift, partition   16 chains                       16 chains
   scan shift, top         72 chains                       72 chains
   four-state reset        pass                            pass
   invalidation latency    at most 1 cycle                 at most 1 cycle
   channel                 10.044 um                       10.044 um
   ======================  ==============================  ==============================

The changed top's report, check by check:

::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 116 s
   PASS  structure    7 of 7 items passed, 122 s
   PASS  parasitics   3 of 3 items passed, 148 s
   PASS  electrical   13 of 13 items passed, 149 s
   PASS  slack        36 of 36 items passed, 168 s
   PASS  corners      11 of 11 items passed, 175 s
   PASS  grid         7 of 7 items passed, 196 s
   PASS  placement    4 of 4 items passed, 200 s
   PASS  design       14 of 14 items passed, 243 s
   PASS  frozen       6 of 6 items passed, 254 s
   PASS  crossings    4 of 4 items passed, 260 s
   PASS  equiv        6 of 6 items passed, 787 s
   PASS  exceptions   3 of 3 items passed, 907 s
   PASS  clocks       16 of 16 items passed, 907 s
   PASS  constrained  19 of 19 items passed, 907 s
   PASS  sdc          21 of 21 items passed, 909 s
   PASS  rtl          7 of 7 items passed, 910 s
   PASS  lvs          7 of 7 items passed, 912 s
   PASS  macros       11 of 11 items passed, 1049 s
   PASS  coverage     3 of 3 items passed, 1472 s
   PASS  bench        16 of 16 items passed, 1484 s
   PASS  power        4 of 4 items passed, 1534 s
   PASS  routing      5 of 5 items passed, 1631 s
   PASS  ir           2 of 2 items passed, 1712 s
   PASS  gatesim      24 of 24 items passed, 1775 s
   PASS  mutants      2 of 2 items passed, 2962 s
   PASS  drc          3 of 3 items passed, 3066 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s

The mutant survivors are partition 28 (29 on the changed RTL) and top 6
and 17 (18 on the changed RTL), as in run 017.

3 Hand-off
==========

``make handoff`` then ran on this build. It wrote the 26 views and
``MANIFEST.txt`` at 48f73d5 with a clean tree, and its abstract check
passed:

::

   dte_encoder      391 pins    389 signal shapes      0 in obstructions  ok
   dte_top          915 pins    913 signal shapes      0 in obstructions  ok
   abstract pins PASS

The top's abstract of run 022 had all 913 signal pin shapes inside
obstructions of their layer.
