.. ==========================================================================
.. 030-grade-clean-make-target.rst
.. Both releases from one clean make target each, and the hand-off views
.. ==========================================================================

===================================================
Run 030: Both Releases From Clean Make Targets
===================================================

1 First Attempt and Its Fault
=============================

``make signoff-1g GRADE_SIGNOFF_FLAGS=--release THREADS=8`` ran in a
fresh clone of 8fba50f with an empty build folder. The grade's partition
reached its final layout, but its views stopped with

::

   make[1]: *** No rule to make target 'build/dte_encoder/final/final.odb',
            needed by 'build/1g/dte_encoder/final/final.v'.  Stop.

and every later step failed for want of the grade's views. The top-level
make, run without ``GRADE``, exports every ``TOP_*`` variable with release
1.0's values (``export $(filter TOP_%,$(.VARIABLES))`` in
``flow/top.mk``). Its ``GRADE=1g`` sub-makes received them through the
environment, where the ``?=`` defaults of ``flow/top.mk`` kept them, so
``TOP_PARTITION_FINAL``, ``TOP_ABSTRACT_DIR`` and the other derived paths
named release 1.0's folders while ``TOP_PARTITION_BUILD`` named the
grade's. Run 029 had not met this, because its layouts were made by
``make GRADE=1g ...`` from the shell, and release 1.0's partition stood
in the same build folder.

Commit 4bc0ac3 drops the layout settings (``TOP_*``, ``ECO_*`` and the
names of ``flow/settings.mk``) from a make's environment when it starts,
so each make takes its own level's and grade's values; settings are given
on the command line. With a ``TOP_PARTITION_FINAL`` of release 1.0 in the
environment, ``make -pn GRADE=1g LEVEL=dte_top final`` printed
``build/dte_encoder/final/final.odb`` before the change and
``$(TOP_PARTITION_BUILD)/final/final.odb``, that is the grade's, after it.
For release 1.0 the values that a sub-make inherited were the ones it
computes itself, since none of these defaults depends on ``LEVEL``, and
the top's scripts read no setting of the partition; Section 4 repeats
release 1.0 to show it.

2 The Grade's Make Target
=========================

``make signoff-1g GRADE_SIGNOFF_FLAGS=--release THREADS=8`` then ran to
the end twice, each time in a fresh clone with an empty build folder and
the locked limits beside it: at 4bc0ac3 with 8 sign-off jobs, in about 35
minutes, and at f6b8652, the release, with 7 jobs beside the release 1.0
run of Section 4. Both exited 0. The layouts of the two runs are the same
files (``final.def`` and ``eco.def`` of both levels compared by sha256),
and so were those that ``make GRADE=1g`` made in the working tree. The
sign-off lines of the run at f6b8652:

::

   SIGNOFF PASS dte_encoder_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dte_top_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ``record`` check passed all 28 figures against
``runs/signoff.csv``, which holds the rows of run 029, so the layouts and
figures of run 029 were repeated from the clean build.

.. table:: Table 1. Sign-off figures of the grade (run 030 at f6b8652)

   ========================  ==================  ==================
   Figure                    dte_encoder_1g      dte_top_1g
   ========================  ==================  ==================
   setup, slow corner        44.6 ps             24.3 ps
   hold, fast corner         9.1 ps              7.9 ps
   power                     15.09 mW            73.32 mW
   placed cells              24,796              16,825
   cells after synthesis     21,235              12,014
   timed ends                43,411              19,711
   wire length               191,810 um          165,530 um
   mutants caught            29 of 30            28 of 30 (6, 18 left)
   ========================  ==================  ==================

The project's checks that the target runs on the grade's layouts:

::

   level          SLVT    cells    share  limit 25%
   partition       137    24796    0.55%  ok
   top             238    16825    1.41%  ok
   whole           786   116009    0.68%  ok
   SLVT share PASS
   RESET_X PASS 47 cycles checked
   SCAN_SHIFT PASS 16 chains, 8816 bits checked            (partition, 8,428 flops)
   SCAN_SHIFT PASS 72 chains, 39672 bits checked           (top, 37,225 flops)
   rail      partition      top    total   limits 1 / 1.5 / 2.5 %
   VDD          0.619%   0.942%   1.561%   ok
   VSS          0.616%   0.943%   1.559%   ok
   IR total PASS
   mode   corner     setup      hold   ps
   func   slow        23.3      25.1   ok
   func   fast       172.5       5.1   ok
   shift  slow      6461.9      25.1   ok
   shift  fast      6910.2       9.2   ok
   flat timing PASS
   worst 1 cycles
   invalidation latency PASS

The channel check of the top's ECO stage read 10.044 um between both
pairs of partitions (limit 12 um).

3 Top's Hold Cells and Clocks
=============================

``make GRADE=1g LEVEL=dte_top top-hold-classes`` on the same top:
1,771 hold cells, of which ports 604, register block 450, inside the
spine 300, scan hops 223, partition to spine 190, trace buffer 4, spine
to partition 0, other 0. The hold ECO added 72 delay cells and took the
fast-corner hold of the flat reference from -3.1 to 8.1 ps, with setup
at 12.1 ps in that view.

Clock latency from the top's trunk report after the ECO, fast corner:
``clk`` registers 308.3 ps mean (295.1 to 318.9), ``axi_clk`` registers
273.4 ps, the partitions' clock pins 181.7 to 183.0 ps, the trace
buffer's SRAMs 250.4 and 271.4 ps. The partition's tree reported 18.4 ps
of skew, and its registers lie 51.2 ps apart by the timer over all ways
and edges, derates included.

4 Release 1.0 From the Same Tree
================================

``make signoff ECO_SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4 THREADS=8`` ran
in a fresh clone of f6b8652 with an empty build folder, beside the
grade's run of Section 2, and exited 0 after 72 minutes:

::

   SIGNOFF PASS dte_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dte_encoder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dte_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The ``record`` check of all four passed against the figures of run 024,
and every project check passed on the frozen and on the changed layouts.
Table 2 gives the main figures; all equal those of runs 024 and 027.

.. table:: Table 2. Release 1.0 in run 030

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

Flat timing of the changed pair: func setup 5.1 ps at the slow corner and
hold 5.1 ps at the fast one; IR drop of both levels 1.41% on VDD; SLVT
0.88% of 113,487 cells.

5 Hand-off Views
================

``make handoff GRADE=1g`` at f6b8652 wrote 28 files, among them each
level's port budgets (``LEVEL.budgets.sdc``, added in f6b8652), and
passed all of its checks:

::

   outline and pins match
   pin order matches
   abstract pins PASS
   nets                            913
   routed to both pins             913
   abstract route PASS
   worst difference               +4.0 ps  scan_in[19] setup rise clk
   liberty against flat slow PASS
   worst difference               +3.6 ps  scan_in[19] setup rise clk
   liberty against flat fast PASS

``make handoff`` of release 1.0 at f6b8652, after ``make eco-partition``
and ``make eco-top`` in the same tree, passed the same checks with a
worst difference of 4.7 ps slow and 3.9 ps fast, as in run 024. The
grade's partition abstract matches release 1.0's in outline, pins and
pin order (``lef_match.py``).

6 CI
====

``.ci/run`` in a fresh clone of e3c3a0c, which holds this record's
first version and the same code as f6b8652, with an empty HOME: 22 steps
passed, none failed, in 457 s (462 s with the package step). The grade's
lane took the partition through synthesis, equivalence, placement, the
floorplan check with its 15 cases and early sign-off.

7 Sign-off Items
================

The item lines of both sign-off runs of Section 2 (run at f6b8652), with
the seconds left out, as the sign-off command printed them.

``dte_encoder_1g``:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  routing      5 of 5 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  macros       11 of 11 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed
   SIGNOFF PASS dte_encoder_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``dte_top_1g``:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      5 of 5 items passed
   PASS  bench        16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed
   SIGNOFF PASS dte_top_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults
