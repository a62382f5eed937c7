.. ==========================================================================
.. 023-clean-rehearsal.rst
.. Clean make signoff with the revised bench
.. ==========================================================================

===============================================
Run 023: Clean Sign-off with the Revised Bench
===============================================

1 Run
=====

``make signoff ECO_SIGNOFF_FLAGS=--release`` ran in a fresh clone of
81f483a with an empty build folder. That commit lands the revised
testbench of the change, with its workload wholly at N = 13, and the bench
and power figures recorded from it beside run 022's layouts. The whole run
took 86 minutes at 8 threads, of which the layouts of both levels and both
ECOs took the first 8. The clone had no copy of the locked limits beside
it, so the ``lock`` check of every configuration was not applicable and
compared nothing. The sign-off lines:

::

   SIGNOFF PASS dte_encoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dte_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS dte_encoder_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   FAIL  record       27 of 28 items passed, 0 s
           fail power_mw: 66.513, recorded as 69.901 (within 1.4)
   SIGNOFF FAIL dte_top_eco (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults

Every project check passed on the frozen and on the changed layouts.

2 Diagnosis
===========

The top's power is its own cells plus each partition's power, which the
top's run takes from the partition's sign-off report in the same build.
The record of 69.901 mW had been taken in the clone of run 021 with the
new bench, but beside that build's partition report, which still came
from the old workload (14.48 mW a partition). With the partition's report
of this run (13.63 mW), the top gives 66.513 mW, and the difference,
3.39 mW, is four times that of the partition. The same cause explains run
022's failure of this record.

The figure was taken again on this build with ``signoff run
signoff/dte_top_eco.toml --only power --record`` (66.513 mW) and committed
as 846de6b. A record of the top's power is to be taken only after its
partition's run on the same build.

3 Results
=========

Every layout figure equals run 022's to the last digit, so the flow
rebuilds the frozen and the changed design exactly from a clean
checkout. Table 1 gives the main figures.

.. table:: Table 1. Run 023

   ================================  ============  ============  ============  ============
   Figure                            Partition     Top           Partition     Top
                                     (frozen)      (frozen)      (changed)     (changed)
   ================================  ============  ============  ============  ============
   verdict                           PASS          PASS          PASS          FAIL (record)
   setup, slow corner                55.5 ps       42.3 ps       54.9 ps       43.8 ps
   hold, fast corner                 7.9 ps        3.6 ps        7.7 ps        2.1 ps
   static IR drop                    0.56%         0.85%         0.56%         0.85%
   power                             13.54 mW      65.73 mW      13.63 mW      66.51 mW
   placed cells                      23,935        16,847        24,159        16,851
   mutants caught                    29/30, 20/20  28/30, 20/20  29/30, 20/20  28/30, 20/20
   ================================  ============  ============  ============  ============

Flat timing gave 5.2 ps setup and 5.1 ps hold on the frozen design and
5.1 ps and 5.1 ps on the changed one. The drop of both levels added was
1.41% on both. The mutant survivors are those of run 022: partition 28
(29 on the changed RTL) and top 6 and 17 (18 on the changed RTL).
