.. ==========================================================================
.. 029-grade-layouts-and-signoff.rst
.. The grade's layouts with spares, their project checks and sign-off
.. ==========================================================================

===================================================
Run 029: The Grade's Layouts, Checks and Sign-off
===================================================

1 Runs
======

The grade's partition and top were built with ``GRADE=1g`` at 8 threads
with the spare cells chained into scan, a partition hold aim of 14 ps,
the partitions' lag of 20 ps (Section 12.6), a routed-top hold margin of
10 ps and an ECO hold margin of 8 ps. The partition layout was built from
the tree at commit 9646f7e and the top from the tree at 5053f4a. Both
were rebuilt from commit 96a7c0d in an empty build folder: the
partition's route gave the same 42.1 ps of setup slack as before.

2 Sign-off
==========

``signoff run --release`` of ``dte_encoder_1g`` on the partition rebuilt
from commit 96a7c0d:

::

   SIGNOFF PASS dte_encoder_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup 44.6 ps, hold 9.1 ps, IR drop 0.62%, power 15.09 mW,
lines and branches 100 and 100%, mutants 29 of 30 caught (survivor 29,
as in release 1.0), 24,796 placed cells, 21,235 cells after synthesis,
1,254 hold buffers, SLVT 0.55%. Its ``record`` check passed all 28 items
against the rows that the run before the rebuild had written to
``runs/signoff.csv``, so the rebuild repeated the partition.

``signoff run --release`` of ``dte_top_1g`` was started while the
partition's run was still writing its folder:

::

   SIGNOFF FAIL dte_top_1g (not signed off): 27 passed; failed: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults

Each of the three stopped with ``macro.report: there is no file
build/signoff/dte_encoder_1g/report.json``: the top's run copies the
project when it starts, and at that time the partition's run had emptied
its folder. The sign-off failure of the earlier top run had the same three
items and most likely the same cause. Its other figures: setup 24.3 ps,
hold 7.9 ps beyond the 8 ps uncertainty, 12,014 cells after synthesis,
mutants caught with survivors 6 and 18 as in release 1.0. ``make
signoff-1g`` runs the two levels one after the other, so it does not
meet this order.

The three items alone (``--only power,ir,levels``), once the partition's
report stood:

::

   PASS  power        4 of 4 items passed   (73.32 mW; each partition at the 15.09 mW of its own run)
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PARTIAL dte_top_1g (not signed off): 3 passed

A full ``--release`` run of the top after the partition's:

::

   SIGNOFF FAIL dte_top_1g (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every item but ``record`` passed. ``record`` failed on one figure,
``power_mw``, that ``runs/signoff.csv`` did not yet hold, since the
earlier run that wrote the top's rows had failed power. ``--only power
--record`` wrote it (73.32 mW). The top is therefore not yet signed off:
a ``--release`` run with the full row set is the next step.

3 Top layout
============

The top's ECO report: setup 12.1 ps and hold 10.2 ps in its own timing,
8.1 ps of hold in the flat view; 72 ECO delay cells; 16,825 placed
cells. Hold cells by class (``eco/hold_classes.txt``): 1,771 in all,
ports 604, register block 450, inside the spine 300, scan hops 223,
partition to spine 190, trace buffer 4. Clock latency of the top's
``clk`` registers: mean 456.2 ps slow and 274.8 ps fast; at the
partitions' clock pins about 251 ps slow and 155 ps fast.

4 Project checks on these layouts
=================================

======================  ======  ==============================================
Check                   Result  Figures
======================  ======  ==============================================
Flat timing             PASS    func slow setup 23.3 ps, fast hold 5.1 ps;
                                shift hold 9.2 ps
SLVT share              PASS    partition 0.55%, top 1.41%, whole block 0.68%
                                of 116,009 cells
Scan shift, partition   PASS    16 chains, 8,428 flops
Scan shift, top         PASS    72 chains
Four-state reset        PASS
Invalidation latency    PASS    worst 1 cycle
Channel                 PASS    10.044 um
IR drop, both levels    PASS    VDD 0.619 + 0.942 = 1.561%; VSS 1.559%
======================  ======  ==============================================

5 CI
====

``.ci/run`` in a fresh clone of a8a1973 with an empty HOME: 22 steps
passed, none failed, in 898 s on a loaded machine.
