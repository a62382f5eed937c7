.. ==========================================================================
.. 036-release-1-3-layouts.rst
.. Release 1.3 layouts of both levels, lever by lever
.. ==========================================================================

====================================================
Run 036: Release 1.3 Layouts, Lever by Lever
====================================================

.. image:: ../doc/images/dte_top_1g_lp_routed.png
   :width: 480
   :alt: Routed top of release 1.3 with its four partitions and the trace buffer

1 Purpose
=========

Release 1.3 lays out both levels of the 1.0 GHz grade again from the RTL
of release 1.2 with the clock gates of Section 14 of the specification
(``eco/lp/rtl.patch``). Each lever was judged on the sign-off's power
check of the routed layout and on the flow's own timing, and the trunk
of the top on its tree report, before any full sign-off run. All layouts
ran at ``THREADS=8`` in the working tree, with ``GRADE=1g_lp``.

2 Partition
===========

Table 1 gives the partition's layouts in order. Each added the levers
named, and power is the sign-off's power check of that layout, the
standard cells with the clock tree, the macros' estimates aside.

.. table:: Table 1. Partition layouts (mW, ps)

   ======  ===========================================  =======  =====  =====
   Layout  Change                                       Cells    Setup  Hold
   ======  ===========================================  =======  =====  =====
   --      Release 1.2 (run 035)                        2.914    44.6   9.1
   P1      SRAM gates, stage A of ``u_port``, lane      2.670    29.6   9.3
           sets, resynchronization count and period,
           leaves sized to 40 ps
   P2      Shadow and ring gates behind one gate each,  2.462    31.0   9.1
           leaves to 55 ps
   P3      Stage A gate dropped, stage E's record       --       --     --
           behind a D that may emit
   P4      Packet stage E and XOR words gated, leaves   2.256    32.3   7.7
           to 62 ps
   ======  ===========================================  =======  =====  =====

Setup and hold are the flow's final report at the slow and the fast
corner. The SRAM gates took the partition's macros from 12.18 to
8.36 mW with their estimates, the value macros clocked in 35% and 41% of
the cycles and the tag macros in 35% and 36%. Stage A's gate saved only
0.04 mW, because the cores offer an operation in 81% of the workload's
cycles, and on the top built on P2 the hold ECO padded ``ret_valid`` at
the partitions' pins so that the gate's enable missed setup by 31.3 ps::

   flat reference view                  before      after
     setup WNS (slow)                     12.2      -31.3 ps
     u_enc2/ret_valid                                      -1.1    18.9 ps

P3 dropped that gate. Of the 329 leaf buffers of P4, 111 took a smaller
buffer at the 62 ps aim, and 144 at 55 ps in P2 of 327.

3 Top
=====

The RTL levers of the top took ``u_merge`` from 0.79 to 0.16 mW on the
first layout. The trunk took most of the trials. Table 2 gives them.
Cells counts the trunk's delay cells and buffers, and the gap is that of
the register block's two clocks, ``axi_clk`` less ``clk``, whose limit is
40 ps either way.

.. table:: Table 2. Trunk trials of the top

   =====  ===============================================  =====  ======  ===================
   Trial  Trunk                                            Cells  Spread  Gap, slow and fast
   =====  ===============================================  =====  ======  ===================
   T1     Release 1.1's balance with HB4 and HB1 delay     294    14.2    --
          cells
   T2     Gates of each quarter behind a feed buffer       366    16.3    --
   T3     Padding from the top of the trunk down, with     234    35.2    --
          bins of like lack
   T4     T3 against the latest group before padding       76     46.4    --
   T5     T4 against the partitions                        31     51.0    -44.6 at fast
   T6     T3 with BUFx2                                    277    13.0    -24.0 at slow
   T7     T6 without bins                                  214    22.1    +41.2 at slow
   T8     T7 without feeds                                 195    19.1    +54.1 at slow
   T9     Release 1.1's balance with BUFx2                 197    13.0    -51.0 at fast
   T10    T9 with the aim at +5 ps                         197    13.0    +61.6, +19.7 routed
   T11    T9 with the aim at -45 ps, judged routed         197    13.0    +11.0, -10.4 routed
   =====  ===============================================  =====  ======  ===================

Spread is that of every group at the fast corner after padding. The
gates' own trees differ in depth by up to 60 ps, so any trunk that
shared its delay left each gate its own chain or a wide spread, and a
bin's buffer, driving gates across a quarter, took 40 to 50 ps by
itself. Delay cells (T1) and shared feeds (T2, T7) moved ``clk`` in the
register block against ``axi_clk`` by up to 70 ps between the corners.
Release 1.1's balance with BUFx2 (T9) kept the spread and took 197 cells
for half the energy of a BUFx4 each, but the tree stage's estimates put
``clk`` in the register block 60 ps later than the routed layout does,
against 30 ps in release 1.1, and the routed gap lay 42 ps lower at the
fast corner than at the slow one. T11 aims ``axi_clk`` 45 ps ahead at the
slow corner of the estimates and leaves the gap to the routed layout's
check. Its top met the flow's setup by 30.2 ps and hold by 9.1 ps at its
own and the flat reference.

4 Sign-off of the Layouts
=========================

The last layouts of both levels, the partition of P4 and the top of T11,
were built from an empty build folder with ``THREADS=8``, from the
sources and bench of 10137a7, and signed off with the record written::

   signoff run -j 7 signoff/dte_encoder_1g_lp.toml --record --out build/signoff/dte_encoder_1g_lp
   signoff run -j 7 signoff/dte_top_1g_lp.toml --record --out build/signoff/dte_top_1g_lp

Both gave SIGNOFF PASS, and their figures are the rows of
``runs/signoff.csv`` for the two configurations::

   SIGNOFF PASS dte_encoder_1g_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dte_top_1g_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   goals  power_mw 10.613 (at most 12)     cell_power_mw 2.2556 (at most 2.33)
   goals  power_mw 53.871 (at most 60)     cell_power_mw 3.1762 (at most 3.5)

The bench of these runs is the locked bench with release 1.2's patches
and release 1.3's bench patch, whose counters and gating tests run after
the registers and resets runs. Coverage was 100% of lines and branches
at both levels (298 and 123 in the partition, 750 and 345 at the top).
The mutant draws caught 28 of 30 and 20 of 20 in the partition, with
the two survivors of ``dte_enc_lookup.sv`` that release 1.1 already had,
and 30 of 30 and 20 of 20 at the top.

5 Power Before and After
========================

Table 3 sets release 1.3's sign-off power against release 1.2's by
class, each class with its leakage. The figures of release 1.2 come from
its layouts as the fresh-clone run of release 1.2 in run 037 rebuilt and
signed them off, put through the same ``scripts/power/power_table.py``,
and equal run 035's to the last digit given there.

.. table:: Table 3. Power by class, releases 1.2 and 1.3 (mW)

   ==================  ======  ======  ======  ======  ======  ======  ======  ======
   Class               Partition                       Top's own
   ------------------  ------------------------------  ------------------------------
   \                   Cells           Power           Cells           Power
   ------------------  --------------  --------------  --------------  --------------
   \                   1.2     1.3     1.2     1.3     1.2     1.3     1.2     1.3
   ==================  ======  ======  ======  ======  ======  ======  ======  ======
   Macros, Liberty     4       4       11.299  4.498   2       2       5.683   5.341
   Macros, estimates                   12.178  8.358                   8.584   8.241
   Flops, free clock   237     189     0.350   0.284   816     155     1.049   0.225
   Flops, gated clock  8,141   8,189   1.118   0.909   2,657   3,321   0.735   0.843
   Clock gates         105     115     0.057   0.052   34      56      0.033   0.051
   Clock tree          371     398     0.852   0.535   489     515     1.759   1.313
   Combinational       14,283  14,165  0.439   0.384   11,191  10,745  0.713   0.680
   Hold buffers        1,254   1,152   0.035   0.030   1,353   1,582   0.035   0.013
   Spare cells         405     405     0.063   0.063   285     285     0.051   0.050
   Standard cells                      2.914   2.256                   4.373   3.176
   Leakage of cells                    0.038   0.038                   0.020   0.025
   ==================  ======  ======  ======  ======  ======  ======  ======  ======

The partition came to 10.613 mW against 15.093 mW, and the block to
53.871 mW against 73.33 mW (4 x 10.613 + 8.241 + 3.176). Every macro
kept its estimate in the IR-drop check (``lp-check-macro-floor``)::

   u_tag_way0.u_macro   fakeram7_64x28    Liberty  1.093  counted  1.093  estimate  0.5 mW  ok
   u_val_way0.u_macro   fakeram_256x128   Liberty  1.253  counted  3.183  estimate  3.0 mW  ok
   u_val_way1.u_macro   fakeram_256x128   Liberty  1.076  counted  3.006  estimate  3.0 mW  ok
   u_tbuf_hi.u_ram      fakeram7_2048x39  Liberty  2.672  counted  4.122  estimate  4.0 mW  ok

The macro clocks edged 352 to 410 million times a second in the
partition and 937 million at the top, against 1,000 million in release
1.2. Table 4 gives the units that changed most.

.. table:: Table 4. Power by unit, releases 1.2 and 1.3 (mW)

   =================================  ======  ======  ============================================
   Unit                               1.2     1.3     Change
   =================================  ======  ======  ============================================
   Four partition macros, Liberty     11.299  4.497   clock of each behind its ``ce_in``
   ``u_lookup``                       0.928   0.755   lane sets, stage E record, XOR words gated
   ``u_packet``                       0.151   0.073   stage E behind a D that may emit
   ``u_fifo`` and ``u_shadow``        0.175   0.144   one gate ahead of the set and ring gates
   ``u_resync``                       0.031   0.007   count and period registers gated
   ``u_port``                         0.239   0.242   none (gate dropped, Section 2)
   Partition clock tree               0.852   0.535   leaves sized, SRAM pins behind their gates
   Two trace-buffer macros, Liberty   5.684   5.341   gated, accessed in 94% of cycles
   ``u_merge``                        0.794   0.164   order FIFO in 17 groups of 8
   ``u_packer``, ``u_spine``,         0.614   0.537   partial word, invalidation sets and
   ``u_tbuf``                                         pointers gated
   Top clock tree                     1.758   1.313   BUFx2 delay cells, leaves sized
   =================================  ======  ======  ============================================

6 What Each Lever Gained and Cost
=================================

Table 5 gives each lever of Section 14.2 of the specification against
the units of Table 4. Gains are taken on the goals' figures, so the
value and trace-buffer macros count at their estimates. They differ from
Table 46 of the specification, which took each lever's gain as the step
between successive layouts of Table 1, where leaf sizing moved along
with levers 3 and 4.

.. table:: Table 5. Levers of release 1.3

   ===  ==============================  ======  =========================================
   No.  Lever                           Gain    Cost
   ===  ==============================  ======  =========================================
   1    SRAM clock gates, both levels   3.82    six gates of 0.005 to 0.006 mW each;
                                        and     the partition's SRAM clock lead down by
                                        0.34    the gate's delay; Liberty gain 6.80 and
                                                0.34 mW
   2    Lane sets, resync count and     0.02    three gates; the period gate's enable
        period registers                        compares ``cfg_resync_period`` with the
                                                port copy, a path from a partition pin;
                                                the lane sets counted under lever 4
   3    Shadow and ring gates           0.03    two gates in series with the 64 set
                                                gates and the ring entry gates
   4    Stage E record, packet stage    0.25    three gates; the gain is that of
        E, XOR words, with lane sets            ``u_lookup`` and ``u_packet``
   5    Partition leaf sizing           0.32    111 of 329 leaves smaller, slew within
                                                62 ps at the slow corner
   6    Order FIFO in 17 groups         0.63    17 gates, 573 free flops behind them
   7    Packer, spine and tbuf gates    0.08    three gates
   8    BUFx2 trunk delay cells         0.45    197 cells against 200, with the top's
                                                leaves
   ===  ==============================  ======  =========================================

Levers 5 and 8 share the clock tree's figure with the effect of the SRAM
gates, which took the macros' clock pins off the trees, so their gains
are those of the tree as a whole. The partition's flops lost 0.28 mW and
its combinational logic 0.06 mW with levers 2 to 4. The top's hold
buffers rose from 1,353 to 1,582 cells, while their power fell from
0.035 to 0.013 mW. The cause was not traced; the paths that they pad
start at registers that the new gates hold still in most cycles.

7 Timing, Cells and Area
========================

Table 6 gives the timing and size of both levels and the project's flat
timing across the block.

.. table:: Table 6. Timing, cells and area, releases 1.2 and 1.3

   ===========================================  ===============  ===============
   Figure                                       1.2 (run 034)    1.3
   ===========================================  ===============  ===============
   Partition setup, hold (sign-off)             44.6, 9.1 ps     41.8, 7.9 ps
   Top setup, hold (sign-off)                   24.2, 8.0 ps     28.4, 7.5 ps
   Flat setup at the slow corner, hold at fast  5.7, 5.1 ps      44.2, 7.7 ps
   Placed cells, partition and top              24,796, 16,825   24,613, 16,659
   Standard-cell area, partition                4,471.5 um2      4,459.4 um2
   Standard-cell area, top                      2,402.8 um2      2,408.3 um2
   SLVT share of the block's cells              0.68%            1.10%
   IR drop, partition, top and both added       0.62, 0.94,      0.24, 0.71,
                                                1.56%            0.95%
   ===========================================  ===============  ===============

Flat setup rose because release 1.3 is a full-layer respin from the RTL
with release 1.2's function built in, so the stall counters' paths of
release 1.2's metal change are placed and sized as any other. The flat
check's lines::

   mode   corner     setup      hold   ps
   func   slow        44.2      14.5   ok
   func   fast       173.1       7.7   ok
   shift  fast      6820.4       7.7   ok

The area moved by -0.27% in the partition and +0.23% at the top. The
top's tree stage put the partitions at 250.0 to 250.6 ps at the fast
corner with a group spread of 13.0 ps::

   clk trunk: 197 delay cells, group spread 13.0 ps at fast (86.0 ps before)

8 Project Checks
================

``make lp-checks`` passed every check on these layouts and runs: SLVT
1.10% of 115,111 cells, four-state reset over 47 cycles, scan shift
through all 16 chains of the partition and all 72 of the top, IR drop of
both levels added 0.951% on VDD, flat timing as in Table 6,
invalidation within 1 cycle, channel 10.044 um, the macro floor at both
levels, and the counter mutant proofs.

The counter mutant proofs answer the survivors of an extra mutant draw
of the top with ``--seed 2`` on the bench with the counters test, which
caught 29 of 30 and 17 of 20. Its survivors 13, 91, 93 and 107 lie in
per-core counters of ``dte_counter.sv``: the sum's carry stuck at 0, bit
19 of the saturation constant inverted, and the write term of the gate's
enable stuck at 1 (91 and 93 both leave the enable high). The check
proves each equal to the counter with a one-bit increment and scan_en at
0, and the sum's mutants fail with a two-bit increment as it must::

   sum_carry_stuck_0          one-bit increment  PASS     as expected
   sum_carry_stuck_0          two-bit increment  FAIL     as expected
   load_write_term_stuck_1    one-bit increment  PASS     as expected

The ECC counters, whose increment can be two, are the only counters
whose saturating sum can act. The locked bench's ecc run already fails
with that sum's carry stuck at 0, and the counters test now does too.

9 Not Checked
=============

The seed 2 draw of this section ran before the gating test and the
word with both halves corrected were added to the bench; run 037
repeated it on the final bench with the same result. The mutant check's
own proof did not settle the four counter survivors in
its minute, so only the project's proof shows them equal. The tag and
trace-buffer macros have typical views only, so their power and paths
are estimates, as the sign-off notes say. No power figure was taken at
any corner but the typical one, or with glitches.
