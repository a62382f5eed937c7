.. ==========================================================================
.. 035-release-1-2-power.rst
.. Power of release 1.2 by unit and class
.. ==========================================================================

=================================================
Run 035: Power of Release 1.2 by Unit and Class
=================================================

1 Purpose
=========

Release 1.3 recovers power on the 1.0 GHz grade (Section 14 of the
specification). Its plan starts from where release 1.2 spends its power
on the locked workload. The sign-off's power check alone was run on
release 1.2's layouts, the grade's partition and the top after the metal
change, in the working tree at 297f742 with the build of run 034:

::

   signoff run -j 4 signoff/dte_encoder_1g.toml --only power --out build/signoff/dte_encoder_1g
   signoff run -j 4 signoff/dte_top_1g_metal.toml --only power --out build/signoff/dte_top_1g_metal

``scripts/power/power_table.py`` then gave every instance of each run's
``power/instances.tsv`` a class by its cell, by the activity of its clock
pin and by its place between a clock port and a clock pin in the
exported netlist.

2 Results
=========

The partition drew 15.093 mW. The top's run drew 12.957 mW without the
partitions, whose power comes from their own run only in a full sign-off
(run 034 gave 73.33 mW for the block). Table 1 gives both levels by
class, each class with its leakage.

.. table:: Table 1. Power of release 1.2 by class (mW)

   ==================  ======  =========  ======  =========
   Class               Cells   Partition  Cells   Top's own
   ==================  ======  =========  ======  =========
   Macros, Liberty     4       11.299     2       5.683
   Macros, estimates           12.178             8.584
   Flops, free clock   237     0.350      816     1.049
   Flops, gated clock  8,141   1.118      2,657   0.735
   Clock gates         105     0.057      34      0.033
   Clock tree          371     0.852      489     1.759
   Combinational       14,283  0.439      11,191  0.713
   Hold buffers        1,254   0.035      1,353   0.035
   Spare cells         405     0.063      285     0.051
   Standard cells              2.914              4.373
   ==================  ======  =========  ======  =========

Every macro clock edged 1,000 million times a second, once a cycle,
whatever the macro's ``ce_in`` read. Standard-cell leakage was 0.038 mW
in the partition and 0.020 mW at the top. In the partition 53 leaf
buffers of the ungated tree, with about 8 sinks each, drew 0.48 mW, and
``u_port``'s 158 flops, loaded with the cores' idle data on every cycle,
0.24 mW. At the top the trunk's 200 BUFx4 delay cells drew 0.52 mW,
``u_merge.u_order``'s 573 free flops 0.69 mW and the leaves of the free
taps 0.49 mW.

3 Not Checked
=============

Only the power check ran, so this run signs nothing off. Its figures are
those of run 034's layouts, which it did not rebuild.
