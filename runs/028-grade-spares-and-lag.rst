.. ==========================================================================
.. 028-grade-spares-and-lag.rst
.. Spare cells, hold margin and the partitions' lag of the grade
.. ==========================================================================

=========================================================
Run 028: Spare Cells, Hold Margin and Partition Lag
=========================================================

1 Partition
===========

The grade's partition was built again with the spare cell stage of
Section 12.4 of the specification. A first pass left the spare flops
tied and off the chains, and the routed partition then held 5.4 ps of
hold against 8.2 ps without spares, on the input path ``inv_rx_set``
into ``lane_set_q``, which no spare touches. The final pass puts the
spare flops into the chains and raises the hold repair after the tree
from 10 to 14 ps, since the routed wires had taken 4.6 ps of the first
aim.

.. table:: Table 1. The grade's partition, flow reports

   ===============================  ==========  ============  ===============
   Figure                           Run 026     Spares, tied  Spares chained,
                                                              hold aim 14 ps
   ===============================  ==========  ============  ===============
   setup WNS, final (slow)          23.7 ps     43.0 ps       42.1 ps
   hold WNS, final (fast)           8.2 ps      5.4 ps        9.2 ps
   placed cells                     23,972      24,239        24,796
   hold buffers                     638         670           1,254
   SLVT share                       1.9%        0.6%          0.6%
   ===============================  ==========  ============  ===============

The floorplan check passed on the placed partition: 16 chains of 523 to
538 flops, utilization 55.1% of the area outside macros and halos. The
spare cells moved 1.4 um on average in legalization and 8.3 um at most.
The margin costs 584 more hold buffers for 4 ps of hold.

2 Partition Lag
===============

The top was laid out three times on this partition, with the partitions
clocked 0, 20 and 40 ps after the top's registers and every other setting
the same, each with a hold ECO aimed at 5 ps. Flat timing ran with the
project's check on each, and the hold cells were counted by class with
``scripts/top/hold_classes.tcl``.

.. table:: Table 2. The top against the partition lag

   ==================================  =======  =======  =======
   Figure                              0 ps     20 ps    40 ps
   ==================================  =======  =======  =======
   setup, top's own view (slow)        -1.2     27.2     16.4
   hold, top's own view (fast)         5.2      5.1      5.1
   setup, flat (slow)                  35.0     29.6     -22.8
   hold, flat (fast)                   5.1      5.1      5.1
   flat reference (fast)               239.3    253.9    277.2
   own reference (fast)                258.8    255.9    255.9
   hold ECO delay cells                3        48       189
   hold cells, scan hops               226      203      196
   hold cells, partition to spine      473      189      36
   hold cells, ports                   514      557      1,280
   hold cells, register block          491      445      446
   hold cells, inside the spine        135      127      133
   hold cells in all                   1,846    1,525    2,095
   placed cells of the top             16,901   16,580   17,194
   ==================================  =======  =======  =======

At 40 ps the flat check failed on ``ret3_ts[3]`` into ``u_enc3`` by
22.8 ps. Its reference register lies 21.3 ps after the top's own, and
the retirement inputs carry 1,280 hold cells for the lag. At 0 ps the
partitions' packet outputs needed 473 hold cells into the spine, and the
top's own view missed setup by 1.2 ps (TNS -2.3 ps). At 20 ps both views
met setup by 27 ps or more and the top needed the fewest hold cells.

The hold ECO of the 0 and 20 ps layouts first stopped when it tried to
pad ``ret1_ready`` after its port buffer, which is kept as placed with
its input net. Its padding now goes ahead of such a buffer, and the
outputs are held stricter in the ECO by 30 ps less the 20 ps by which the
lag is shorter, 10 ps at 20 ps and 0 at 0 ps.

3 Result
========

The grade takes a lag of 20 ps, the top's hold ECO aims at 8 ps so that
sign-off's extraction keeps the 5 ps of Section 12.5, and the ECO holds
the outputs 10 ps stricter. Sign-off of these layouts was not part of
this run.
