.. ==========================================================================
.. 037-release-1-3-release-run.rst
.. Release run of 1.3, its hand-off and the earlier releases
.. ==========================================================================

=============================================================
Run 037: Release Run of 1.3, Hand-off and Earlier Releases
=============================================================

1 Purpose
=========

This run signs off release 1.3 from its make target in a fresh clone,
writes its hand-off views, and builds releases 1.0, 1.1 and 1.2 again
from their own targets to show that they still sign off at their
recorded figures. Every clone was made from the repository with an empty
build folder and an empty HOME, and every make ran with ``THREADS=8``.

2 Release 1.3
=============

In a fresh clone of 47bc358::

   make signoff-lp LP_SIGNOFF_FLAGS=--release THREADS=8

built both levels from the patched RTL to GDS, signed off both with the
release bars, and ran every project check and the power tables. Its
lines::

   SIGNOFF PASS dte_encoder_1g_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS dte_top_1g_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   EXIT 0 after 2889 s

The ``record`` check of both runs compared every figure with the rows
that run 036 wrote, and found them equal, so the layouts and figures of
run 036 stand: 10.613 mW and 2.256 mW in cells for the partition,
53.871 mW and 3.176 mW in the top's own cells for the block, setup
41.8 ps and 28.4 ps, hold 7.9 ps and 7.5 ps. The project checks gave::

   level          SLVT    cells    share  limit 25%
   whole          1262   115111    1.10%  ok
   RESET_X PASS 47 cycles checked
   SCAN_SHIFT PASS 16 chains, 8816 bits checked
   SCAN_SHIFT PASS 72 chains, 39672 bits checked
   rail      partition      top    total   limits 1 / 1.5 / 2.5 %
   VDD          0.240%   0.710%   0.951%   ok
   VSS          0.239%   0.672%   0.911%   ok
   mode   corner     setup      hold   ps
   func   slow        44.2      14.5   ok
   func   fast       173.1       7.7   ok
   shift  fast      6820.4       7.7   ok
   worst 1 cycles
   u_enc0   u_enc1  y  141.480  channel  10.044 um  ok
   macro floor: PASS, 0 below the estimate
   counter mutants: PASS

3 Hand-off
==========

In the same clone, after the release run::

   make handoff GRADE=1g_lp THREADS=4

wrote release 1.3's views and manifest. Its checks::

   manifest.py: build/1g_lp/handoff/MANIFEST.txt, 28 files at 47bc3581215b, clean
   dte_top          915 pins    913 signal shapes      0 in obstructions  ok
   abstract pins PASS
   routed to both pins             913
   abstract route PASS
   worst difference               +3.4 ps  scan_in[19] setup rise clk
   liberty against flat slow PASS
   worst difference               +3.1 ps  scan_in[19] setup rise clk
   liberty against flat fast PASS

4 Earlier Releases
==================

Table 1 gives the runs of the earlier releases. Releases 1.0 and 1.1 ran
at 4b6a710, before release 1.3's bench, counter proof and hand-off title
landed, and release 1.2 at 5d1be83, after them. The commits since then
change release 1.3's record, the documents and CI's lanes only.

.. table:: Table 1. Earlier releases in fresh clones

   =======  =========================  =======  ======================================
   Release  Target and jobs            Commit   Result
   =======  =========================  =======  ======================================
   1.0      ``make signoff``, 4 jobs   4b6a710  SIGNOFF PASS on all four, exit 0 after
                                                3,087 s
   1.1      ``make signoff-1g``,       4b6a710  SIGNOFF PASS on both, exit 0 after
            7 jobs                              1,614 s
   1.2      ``make signoff-metal``     5d1be83  SIGNOFF PASS on both, exit 0 after
                                                2,114 s
   =======  =========================  =======  ======================================

Each target ran with its release flag (``ECO_SIGNOFF_FLAGS``,
``GRADE_SIGNOFF_FLAGS`` or ``METAL_SIGNOFF_FLAGS`` set to ``--release``).
Each run's ``record`` check passed against the rows of run 024, 030 or
034 in ``runs/signoff.csv``. Their figures::

   dte_top_eco       power_mw=66.513  setup_slack_ns=0.043785  hold_slack_ns=0.002111
   dte_encoder_eco   power_mw=13.631  setup_slack_ns=0.054854  hold_slack_ns=0.007744
   dte_top_1g        power_mw=73.321  setup_slack_ns=0.024329  hold_slack_ns=0.007904
   dte_top_1g_metal  power_mw=73.327  setup_slack_ns=0.024177  hold_slack_ns=0.007965
   dte_encoder_1g    power_mw=15.093  setup_slack_ns=0.044613  hold_slack_ns=0.009115

5 Continuous Integration
========================

The first CI run on 5d1be83, in a fresh clone beside release 1.3's
release run, passed all 24 steps but took 1,241 s, over the 20 minutes
that CI aims at. Its bench lane built the whole top four times in turn,
and release 1.3's bench, added in run 035, was the fourth. The benches of
the three patched copies then moved to a lane of their own at 4 threads
(059aa39), and each step's time went into its lane's log. In a fresh
clone of 059aa39 with an empty HOME, ``.ci/run`` gave::

   verify passed in 294 s
   eco-bench passed in 90 s
   metal-bench passed in 125 s
   lp-bench passed in 421 s
   24 passed, 0 failed in 639 s

That run overlapped the hand-off of section 3 only.

6 Second Mutant Draw
====================

The extra draw of run 036 was repeated on the final bench, in the
working tree at 16f6af5 with the sources of run 036::

   signoff run -j 12 signoff/dte_top_1g_lp.toml --only lock,design,bench,mutants --seed 2 --out build/so-seed2b

It caught 29 of 30 and 17 of 20, with the same four survivors in
``dte_counter.sv`` (13, 91, 93 and 107), which the counter mutant proofs
of the release run show to change no per-core count.

7 Not Checked
==============

The release run and the earlier releases ran side by side with other
work on the machine, so their times are not those of a quiet machine.
The hand-off of release 1.3 was written once; its views were not read by
any flow but the hand-off's own checks.
