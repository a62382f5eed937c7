.. ==========================================================================
.. 038-release-1-4-reset-repairs.rst
.. Release 1.4: register block reset repairs and the hold margin
.. ==========================================================================

=====================================================
Run 038: Release 1.4, Reset Repairs and Hold Margin
=====================================================

.. image:: ../doc/images/dte_top_1g_reset_routed.png
   :width: 480
   :alt: Routed top of release 1.4 with its four partitions and the trace buffer

1 Purpose
=========

Release 1.3, like every earlier release, has three faults. The AXI
response valids are high in the first cycle of ``axi_rst_n``, register
writes of ``clk`` registers are taken and lost while ``rst_n`` alone is in
effect, and the grade's 5 ps hold margin is shown as a limit but checked
at 0. This run mends all three in one change, lays the top out once, and
signs off both levels with the project's checks. The partition does not
change. Every layout and sign-off ran in the working tree at
``THREADS=8``, from commit e95e7ee on, with the bench of cb4cb04.

2 Causes and Repairs
====================

``dte_reg_axi.sv`` loaded ``s_axi_bvalid`` and ``s_axi_rvalid`` from their
next-state terms and cleared them only through the unit reset, which acts
at the edge that ends cycle k+1, while the readies were already forced
low from the sampled reset. Both valids now take the sampled reset as a
term. The write readies followed the ``axi_clk`` reset alone, and the
``clk`` copies of the write phase followed the toggle while ``rst_n`` was
in effect, so a write taken then, or one in flight whose pulse fell in
the first cycle after reset, never acted. The readies now read the
``clk`` side's first reset register on ``axi_clk`` and stay low for every
write but one of CTRL, and the phase copies have no reset
(``eco/reset/rtl.patch``, Section 15 of the specification).

``flat_timing.py`` passed any hold slack of 0 or more, and no sign-off
configuration of the grade bounded ``hold_slack_ns``. The script now fails
a hold slack under ``--hold-min-ps`` (5 ps, 0 for release 1.0), and each
configuration of releases 1.1 to 1.4 has a goal of at least 0.005 ns.
The four-state reset bench judged the AXI valids only from ``axi_clk``
cycle 2, the cycle after the failing one, and now judges every ready and
valid from the first cycle in reset.

3 Bench
=======

The locked bench's section on register writes while ``rst_n`` is in
effect fails on release 1.3 and passes on release 1.4. Release 1.2's bench
patch expected a counter write at the end of ``rst_n`` to be lost, and now
expects it to wait and act. Release 1.4's bench patch adds a monitor of
the response valids in every cycle of ``axi_rst_n``, power-up included,
and directed cases at both resets. Table 1 gives what each case did on
the four-state simulator on the RTL of both releases.

.. table:: Table 1. New cases on releases 1.3 and 1.4

   ====================================================  ===============  =======
   Case                                                  Release 1.3      1.4
   ====================================================  ===============  =======
   Valids at power-up, every run                         fail in all 11   pass
   Read's address handshake at the reset's first edge    2 of 2 fail      pass
   Write's later handshake at that edge, three leads     6 of 6 fail      pass
   Read or write response pending with its ready low     2 of 2 fail      pass
   clk register writes offered during ``rst_n``          6 of 6 fail      pass
   Write in flight with its pulse in cycle m+2           8 of 8 fail      pass
   Write in flight with its pulse inside the reset       pass (lost)      pass
   CTRL written and read back during ``rst_n``           pass             pass
   ====================================================  ===============  =======

Lines of release 1.3's runs::

   BENCH FAIL cycle 90: AXI response valid (bvalid 0, rvalid 1) in axi_rst_n cycle 45 (first reset edge 44)
   BENCH FAIL cycle 146: AXI response valid (bvalid 1, rvalid 0) in axi_rst_n cycle 73 (first reset edge 72)
   BENCH FAIL cycle 665: register 008 with its pulse in cycle 644 and rst_n from edge 639 to 642 reads 00000000, expected 0000e200 (mask ffffffff)

The last two cases cannot fail on release 1.3, which already loses a
write whose pulse falls inside the reset and already takes a CTRL write
during it. They guard the repaired design.

The first sign-off run of the partition failed its resets run on the
sign-off simulator, which read the list of registers of the new cases,
an array initialised in its declaration with a function call, as zeros::

   BENCH FAIL cycle 32281: write of 000 taken in cycle 26254 (AW) and 26256 (W), rst_n from edge 26240 to 26280

The writes went to CTRL and cleared ENABLE. The list is now assigned in
the task body (cb4cb04), and the run passed on the sign-off simulator
alone (37,511 cycles) before the second sign-off run.

4 Top Layout
============

The top was laid out with ``GRADE=1g_reset`` around release 1.3's
partition, which was rebuilt first and came out equal to its record.
Release 1.3's top was rebuilt beside it from the same tree for Table 2.
Figures are the flow's final reports.

.. table:: Table 2. Tops of releases 1.3 and 1.4, flow reports

   ===========================================  ==========  ==========
   Figure                                       1.3         1.4
   ===========================================  ==========  ==========
   Placed cells                                 16,659      16,209
   Hold buffers (HB1 to HB4)                    1,981       1,404
   Trunk delay cells                            197         234
   Setup WNS, slow (ps)                         30.2        33.5
   Hold WNS, fast (ps)                          10.1        10.3
   Mean ``clk`` latency at registers, slow      410.2       365.7
   ``axi_clk`` less ``clk`` in the block, slow  11.0        -26.8
   ``axi_clk`` less ``clk`` in the block, fast  -10.4       -20.2
   ===========================================  ==========  ==========

The settings are the same, so the difference is the tree stage's answer
to a netlist that changed in the register block. Its trunk took 37 more
delay cells and came out about 45 ps earlier at the registers, with the
register block's ``axi_clk`` 27 ps ahead of ``clk`` at the slow corner
instead of 11 ps behind, and the hold repairs took 577 fewer buffers.
The gap stays inside the 40 ps either way that the clock ports allow.

5 Sign-off
==========

Both configurations ran with ``--record``, the partition first, since the
top's levels and power checks read its run::

   SIGNOFF PASS dte_encoder_1g_reset: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dte_top_1g_reset: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Table 3 compares the top's figures with release 1.3's record.

.. table:: Table 3. Sign-off of the tops of releases 1.3 and 1.4

   ===============================================  ==========  ==========
   Figure                                           1.3         1.4
   ===============================================  ==========  ==========
   Setup slack (ps)                                 28.4        34.9
   Hold slack (ps)                                  7.5         7.9
   Block power (mW, goal 60.00)                     53.87       53.91
   Top's own cells (mW, goal 3.50)                  3.18        3.21
   Standard-cell area (um2)                         2,408.3     2,362.2
   Synthesized cells                                11,752      11,713
   Wire length (um)                                 164,189     164,732
   Lines and branches covered                       100, 100%   100, 100%
   Mutants caught, all and control                  30, 20      30, 20
   ===============================================  ==========  ==========

The partition's figures equal release 1.3's record: 10.613 mW, 2.256 mW
in cells, setup 41.8 ps, hold 7.9 ps, coverage 100% and mutants 28 of 30
and 20 of 20, whose survivors 24 and 31 in ``dte_enc_lookup.sv`` are
release 1.1's. In the top's power, the clock tree takes 1.366 mW and the
hold buffers 0.010 mW, and ``u_reg_axi`` 0.067 mW.

6 Project Checks
================

``make reset-checks`` on the new layouts and runs::

   mode   corner     setup      hold   ps
   func   slow        46.6      15.9   ok
   func   fast       185.3       7.7   ok
   shift  fast      6914.5       7.7   ok
   whole          1160   114661    1.01%  ok
   RESET_X PASS 47 cycles checked
   SCAN_SHIFT PASS 16 chains, 8816 bits checked
   SCAN_SHIFT PASS 72 chains, 39672 bits checked
   VDD          0.240%   0.661%   0.902%   ok
   VSS          0.239%   0.663%   0.902%   ok
   worst 1 cycles
   u_enc0   u_enc1  y  141.480  channel  10.044 um  ok
   macro floor: PASS, 0 below the estimate

The counter mutant proofs passed on the unchanged counter. ``make handoff
GRADE=1g_reset`` routed all 913 pins of the top's abstract and found its
Liberty within 3.4 ps of flat timing at the slow corner and 3.1 ps at the
fast one.

7 Checks Seen to Fail
=====================

The top was laid out again into a folder of its own with the routed and
ECO hold margins at 3 ps (``TOP_ROUTE_HOLD_MARGIN=3 TOP_ECO_HOLD_MARGIN=3``),
and timed with ``-D top_build=build/1g_reset_hold/dte_top --only
slack,goals``. The slack check passed and the hold goal failed::

   PASS  slack        36 of 36 items passed, 78 s
   FAIL  goals        0 of 5 items passed, 0 s
           fail hold_slack_ns: 0.00184 (at least 0.005)

The other four goals read figures that a run of two checks does not
make. Flat timing of the same layout failed at the 5 ps bar::

   func   slow        46.6       3.2   FAIL
   func   fast       185.3       3.2   FAIL
   flat timing FAIL

With both margins at 0 the same layout missed hold at sign-off by 1.5 ps
(``s_axi_wdata[12]``), so the slack check failed as well. The four-state
check fails on release 1.3's RTL (``RESET_X FAIL cycle 2: s_axi_bvalid is
x``), and the tests of ``make check-cases`` see each of these checks fail
on its bad input.

8 Earlier Releases
==================

From this tree, the bench runs of ``dte_encoder``, ``dte_top``,
``dte_encoder_eco``, ``dte_top_1g_metal`` and ``dte_top_1g_lp`` fail the
resets run. The locked pending rows, keyed ``test=resets*``, matched
nothing, since sign-off names the run ``run/test=resets``, and it asked
for the rows to be removed::

   fail pending/test=resets*: nothing fails under the pending row dte_top_1g_lp:bench:test=resets*: remove the row

With the tree's rows keyed by the names that sign-off gives,
``make metal-bench`` and ``make bench`` ended::

   SIGNOFF PARTIAL dte_top_1g_metal (not signed off): 2 passed; open: bench; not run: ...
   SIGNOFF PARTIAL dte_encoder (not signed off): 2 passed; open: bench; not run: ...
   SIGNOFF PARTIAL dte_top (not signed off): 2 passed; open: bench; not run: ...

Coverage of those configurations errors while the resets run fails, and
the locked list has no row for it, so their full sign-off ends FAIL.

9 Not Checked
=============

No full sign-off of a release 1.0 to 1.3 configuration ran from this
tree, and their gate-level and mutant rows were judged only by their
keys, not by a run. The sign-off runs of this record ran in the working
tree with ``--record``. A release run in a fresh clone and CI are in run 039.
