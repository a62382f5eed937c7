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

``signoff run`` (without ``--release``) of ``dte_encoder_1g`` on the
partition layout:

::

   SIGNOFF PASS dte_encoder_1g: 28 passed

Its figures: setup 44.6 ps, hold 9.1 ps, IR drop 0.62%, power 15.09 mW,
lines and branches 100 and 100%, mutants 29 of 30 caught (survivor 29,
as in release 1.0), 24,796 placed cells, 21,235 cells after synthesis,
clock latency 215 ps and skew 34 ps, 1,254 hold buffers, SLVT 0.55%.
These rows are recorded in ``runs/signoff.csv``.

``signoff run`` of ``dte_top_1g`` on the top layout gave SIGNOFF FAIL
with 26 items passed and power, ir and levels failed. The three read the
partition's own sign-off run (levels needs it to pass on the same GDS and
RTL; power and IR drop take the partition's power from it). The report
was lost with the build folder before it was read, so the cause is not
yet known. A ``--release`` run of the partition on the rebuilt layouts,
then of the top, is the next step; until both pass, release 1.1 is open.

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
IR drop, both levels    not run needs the top's sign-off report
======================  ======  ==============================================

5 CI
====

``.ci/run`` in a fresh clone of a8a1973 with an empty HOME: 22 steps
passed, none failed, in 898 s on a loaded machine.
