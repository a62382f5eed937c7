.. ==========================================================================
.. 039-release-1-4-release-run.rst
.. Release run of 1.4 and CI in fresh clones
.. ==========================================================================

==============================================
Run 039: Release Run of 1.4 and CI
==============================================

1 Purpose
=========

This run signs off release 1.4 from its make target in a fresh clone with
the release bars, and runs CI in another. Both clones were made from the
repository at cf81576 with an empty build folder and an empty HOME, and
ran side by side on the same machine.

2 Release 1.4
=============

In a fresh clone of cf81576::

   make signoff-reset RESET_SIGNOFF_FLAGS=--release THREADS=6 RESET_SIGNOFF_JOBS=6

built release 1.3's partition and release 1.4's top from their RTL to
GDS, signed off both with the release bars, and ran every project check
and the power tables. Its lines::

   SIGNOFF PASS dte_encoder_1g_reset: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS dte_top_1g_reset: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   EXIT 0 after 6209 s

The ``record`` check of both runs compared every figure with the rows
that run 038 wrote and found them equal, so the layouts and figures of
run 038 stand: 53.905 mW for the block and 3.210 mW in the top's own
cells, setup 34.9 ps and hold 7.9 ps at the top, and release 1.3's
figures in the partition. The project checks gave::

   whole          1160   114661    1.01%  ok
   RESET_X PASS 47 cycles checked
   SCAN_SHIFT PASS 16 chains, 8816 bits checked
   SCAN_SHIFT PASS 72 chains, 39672 bits checked
   VDD          0.240%   0.661%   0.902%   ok
   VSS          0.239%   0.663%   0.902%   ok
   func   slow        46.6      15.9   ok
   func   fast       185.3       7.7   ok
   shift  fast      6914.5       7.7   ok
   worst 1 cycles
     u_enc0   u_enc1  y  141.480  channel  10.044 um  ok
   macro floor: PASS, 0 below the estimate
   counter mutants: PASS

The run took 6,209 s, longer than release 1.3's 2,889 s, because it ran
at six threads beside CI.

3 CI
====

``.ci/run`` in a fresh clone of cf81576 passed all 22 steps::

   ==== reset-verify-dte_top_1g_reset passed in 1494 s
   ==== reset-verify-dte_encoder_1g_reset passed in 1591 s
   22 passed, 0 failed in 1594 s
   EXIT 0 after 1601 s

The flow and grade lanes ended within 5 minutes. Each bench lane builds
its level's bench, coverage and mutant runs, and took 25 to 27 minutes
while the release run shared the machine, so CI missed its 20-minute
aim. The benches of release 1.4 are longer than release 1.0's, which CI
ran before (the resets run takes 37,511 cycles), and no CI run of this
tree ran alone on the machine.
