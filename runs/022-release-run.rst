.. ==========================================================================
.. 022-release-run.rst
.. The release run of the frozen and the changed design
.. ==========================================================================

===========================================
Run 022: Release Run, Frozen and Changed
===========================================

1 Run
=====

``make signoff ECO_SIGNOFF_FLAGS=--release`` ran at commit 490c86b in the
clone of run 021, a clean checkout of e87215e. The stages whose inputs
had changed were redone: the frozen top's hold ECO, the changed top's
start, reroute and hold ECO, and everything that reads them. The partitions
and the partition ECO came from run 021's build of e87215e, unchanged. The
whole run took 105 minutes 42 seconds at 8 threads. The sign-off lines:

::

   SIGNOFF PASS dte_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dte_encoder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   FAIL  record       27 of 28 items passed, 0 s
           fail power_mw: 69.694, recorded as 66.115 (within 1.32)
   SIGNOFF FAIL dte_top_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The changed partition passed with ``--release``. The changed top's power
record had been taken on run 020's layouts, whose partition report still
came from the testbench without resynchronization. The partition's
workload now runs at N = 13, which raises its power from 13.58 to
14.48 mW, and the top's from 66.1 to 69.7 mW. The figure was recorded
again afterwards with ``signoff run signoff/dte_top_eco.toml --only power
--record``; no sign-off has run on that record yet.

Every project check passed on both designs: floorplan, channel, SLVT
share, four-state reset, scan shift of both levels, IR drop of both
levels added, flat timing in both modes at both corners, and the
invalidation latency.

2 Results
=========

Table 1 gives the main figures of the four configurations and the
project's checks.

.. table:: Table 1. Run 022

   ================================  ============  ============  ============  ============
   Figure                            Partition     Top           Partition     Top
                                     (frozen)      (frozen)      (changed)     (changed)
   ================================  ============  ============  ============  ============
   verdict                           PASS          PASS          PASS          FAIL
   setup, slow corner                55.5 ps       42.3 ps       54.9 ps       43.8 ps
   hold, fast corner                 7.9 ps        3.6 ps        7.7 ps        2.1 ps
   static IR drop                    0.56%         0.85%         0.56%         0.90%
   power                             13.54 mW      65.73 mW      14.48 mW      69.69 mW
   placed cells                      23,935        16,847        24,159        16,851
   lines, branches covered           100, 100%     100, 99.4%    100, 100%     100, 99.4%
   mutants caught                    29/30, 20/20  28/30, 20/20  29/30, 20/20  28/30, 20/20
   ================================  ============  ============  ============  ============

Flat timing gave 5.2 ps setup and 5.1 ps hold on the frozen design and
5.1 ps and 5.1 ps on the changed one. The drop of both levels added was
1.41% and 1.46%. The SLVT share was 0.88% of 113,487 placed cells on the
changed design. The frozen top's hold ECO added 185 delay cells, 58 of
them for the flat holds of the outputs, and the changed top's 4. The
frozen top holds 2,082 hold cells (``make top-hold-classes``): scan hops
175, partition to spine 12, trace buffer 7, ports 1,125, register block
443 and inside the spine 320.

With the resynchronization cases in the changed partition's testbench,
its two control survivors of run 020 (93 and 106, in ``dte_enc_resync``)
were caught, and coverage of the changed partition reached 100% of lines
and branches. The survivors are the frozen design's: the lookup's victim
choice (28, 29 on the changed RTL) and top mutants 6 and 17 (18 on the
changed RTL).

``make handoff`` then built the 26 hand-off files and their manifest from
this build.

3 Changed Top at the Renewed Record
===================================

With the power record renewed, ``signoff run -j 14 --release
signoff/dte_top_eco.toml`` ran alone on the same build and gave:

::

   PASS  drc          3 of 3 items passed, 2040 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS dte_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

A whole ``make signoff`` at the renewed record has not run.
