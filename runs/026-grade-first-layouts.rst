.. ==========================================================================
.. 026-grade-first-layouts.rst
.. First layouts of the 1.0 GHz grade
.. ==========================================================================

===========================================
Run 026: First Layouts of the 1.0 GHz Grade
===========================================

1 Run
=====

Both levels of the grade were built from the changed RTL with
``make final GRADE=1g`` at 8 threads, with the grade's constraints and
release 1.0's outlines, pins, placements and flow settings. This first
pass had no spare cells. Synthesis met its own estimate of the layout at
1,000 ps by 4 ps in the partition and by 6 ps at the top, with 21,239 and
12,020 cells. Sign-off's timing checks alone (``signoff run --only
slack,electrical,clocks,corners``) then ran on both layouts.

.. table:: Table 1. First layouts of the grade

   ================================  ============  ============
   Figure                            Partition     Top
   ================================  ============  ============
   setup WNS, placement (slow)       95.4 ps       --
   setup WNS, final (slow)           23.7 ps       2.8 ps
   hold WNS, final (fast)            8.2 ps        5.5 ps
   setup, sign-off timing            24.2 ps       3.2 ps
   hold, sign-off timing             7.7 ps        3.9 ps
   placed cells                      23,972        16,603
   hold buffers                      638           1,836
   SLVT share                        1.9%          --
   ================================  ============  ============

The partition met the period with room and needed no change of RTL,
constraints or flow settings. The top's worst setup end was
``ret1_valid`` into ``u_reg_clk.reserved[1]``, one of the top's own
counters of reserved operations:

::

   0.6500    1.0713 v input external delay
   0.0379    1.1107 v hold5127/Y (HB2xp67_ASAP7_75t_L)
   ...
   0.0555    1.2584 v hold4559/Y (HB3xp67_ASAP7_75t_L)
   0.0421    1.3005 v hold4560/Y (HB2xp67_ASAP7_75t_L)
   0.0032   slack (MET)

Three hold cells take 135 ps of its 229 ps. The first, at the port, pads
the same input into the partition, whose registers are clocked 40 ps
after the top's (the partitions' lag of release 1.0). The worst hold end
was ``s_axi_wdata[6]`` at 3.9 ps.

2 Diagnosis
===========

Both levels close at 1,000 ps with the flow of release 1.0, but the top
has little room either way. The retirement inputs that the top reads
itself carry the hold padding of the partitions' lag, and flat timing,
which counts the port budgets from a partition register, gives them
about 40 ps less setup than the top's own view. The top's 3.9 ps of hold
is below the 5 ps that Section 12 of the specification sets as the
grade's hold margin.

3 What Followed
===============

Run 028 adds the spare cells, raises the partition's hold repair to
14 ps, and times the top with partition lags of 0, 20 and 40 ps to
choose the lag with both sides of its cost counted. The layouts of this
run were not signed off in full, and no flat timing of them was
recorded.
