.. ==========================================================================
.. 033-metal-eco-on-spares.rst
.. Release 1.2 mapped onto release 1.1's spare cells
.. ==========================================================================

==============================================
Run 033: Release 1.2 on Release 1.1's Spares
==============================================

1 Purpose
=========

Release 1.2 changes two registers of the grade's top in metal alone
(Section 13 of the specification). This run built the ECO stage
(``flow/metal/metal.tcl`` with ``scripts/metal/plan.py``) on release 1.1's
final top, ``build/1g/dte_top/eco/eco.odb``, at four router threads, and
judged each idea on the stage's own timing of the changed ends with the
extracted wires, on the router's DRC report and on the shapes it changed
by layer (``scripts/metal/masks.py``). Each trial took under a minute.
Sign-off of the result is run 034.

2 The Trials
============

Table 1 gives the trials that decided something, in order. Setup is the
worst changed end at the slow corner and hold the worst at the fast one,
from the stage's report.

.. table:: Table 1. Trials of the metal ECO

   =====  ==========================================  =========  =======  ======================
   Trial  Change                                      Setup ps   Hold ps  Kept layers
   =====  ==========================================  =========  =======  ======================
   1      first plan: FREEZE on ``clk``, the port     -294.0     -7.4     not checked
          events gated at the stall and reserved
          registers' inputs
   2      FREEZE on ``axi_clk`` (finding M-1), every  -86.8      11.0     not checked
          event gated at its register's output
   3      counters take FREEZE from two ``clk``       -79.5      -36.7    not checked
          copies
   4      five counters held at their clock gate,     -22.8      -0.3     not checked
          buffers ahead of the copies
   7      AO22 for the tightest enables, ECC gated    19.6       9.4      M6, M7 changed
          on ``drain_valid``
   14     no cut on a net with wires on M6 or above,  -539.8     7.4      M1 to M5 only
          every other net held while routing
   24     taps nearest the tree's root, count bits    8.7        14.9     M6 on 2 other nets
          of the drained word gated for ECC_UNCORR
   25     blockages on M6 and M7 over the island      -24.4      -13.2    thousands of nets
   30     planned again without the spares that a     7.8        15.0     unchanged
          moved standing wire crossed
   final  freeze multiplexer in the register island,  5.7        15.1     unchanged
          read data and hold buffers in the spine
   =====  ==========================================  =========  =======  ======================

Trial 1 failed on weak spares far from their loads: a NOR2xp33 in the
spine island drove ``reserved[1]``'s input 36 um away with a 249 ps slew,
and FREEZE's QN, loaded by eleven gates, took 131 ps. Trial 2 found the
increment paths short of time where FREEZE, launched on ``axi_clk`` 50 ps
after the ``clk`` registers, reached a gate ahead of the event (112 ps
missed on ECC_CORR). The copies of trial 3 start from a ``clk`` edge as the
events do. They missed hold by 36.7 ps, because FREEZE's ``axi_clk`` leaf
is about 80 ps earlier than their leaves at the fast corner.

Counters whose event paths had under 115 ps of setup slack in release 1.1
(stall 2 at 37.9 ps, reserved 3 at 47.6, corrected at 75.6, packets 0 at
91.7, packets 2) are held at their clock gate instead, whose enables had
133 to 267 ps. The enables of reserved 3 and corrected take one AO22,
because an OAI21 and an inverter cost reserved 3's enable 156 ps.

Trial 7 met timing but changed M6 and M7 on seven nets: a moved load's
branch of a standing net, or a new pin on one, took M6 shapes with it.
From trial 14 the plan touches no net with wires on M6 or above, which
sends stall 0, reserved 2, packets 1 and the uncorrectable counter to their
clock gates or other cuts, and the router holds every net it need not
route. It still moved two standing nets to make way: ``_05410_`` ran an
M2 jog over the pins of ``spare_registers_3``, and to reach them the
router lifted it onto M6 for 0.5 um. Blockages on the free space of M6
and M7 over the island (trial 25) made the router move thousands of wires
and were dropped. The stage now checks the kept layers after each route
and plans again without the spares under the low wires of a net that
moved onto a kept layer, keeping every other gate on its spare. The final
run took two attempts and left out ``spare_registers_2``.

The first sign-off of the result (run 034, Section 2) failed ``electrical``
on 18 pins: the spine island's NOR2 and AO22 of FREEZE's input drew their
inputs 100 um from the register island, with slews up to 640 ps against
320. The multiplexer moved into the register island as an AOI22 and an
inverter, the read data's AO22 stays in the spine behind three buffers of
the register island and one of the spine, and two spine buffers with
their wires there and back replace the four buffers of the copies'
hold padding.

3 Result
========

The plan found every signal by query: CTRL byte 0's load enable among 45
nets near ENABLE's input, the CTRL read address among 229, each counter's
write-or-reset term among 421 to 442 nets of its cone, and the write pulse
of ECC_UNCORR among 436. Before any edit it evaluated 22 functions of the
edited netlist against the RTL over every value of their inputs (up to 16
registers): FREEZE's and the hold's next state, ECC_SYND's error flag,
every gated event, the eight clock-gate enables, the CTRL read data and
the copies' inputs. Two planted faults in a copy of the plan (the FREEZE
multiplexer with its selects swapped, the hold input without its reset)
each stopped it with the failing input values.

Table 2 gives the spares used by island and type.

.. table:: Table 2. Spare cells used (final run)

   =========  ==========  ============  =============================================
   Island     Master      Used / mix    Used as
   =========  ==========  ============  =============================================
   registers  SDFHx1      4 / 8         FREEZE, two ``counting_freeze`` copies, hold
   registers  AO22x1      4 / 4         two enables, ECC_UNCORR bit 0, ECC_SYND flag
   registers  AOI22xp5    2 / 2         FREEZE multiplexer, NOR2
   registers  AOI21xp5    4 / 4         NOR2
   registers  NOR2xp33    6 / 6         NOR2
   registers  NAND2xp5    4 / 6         NAND2, inverter
   registers  OAI21xp5    4 / 4         enables (OAI21)
   registers  OAI22xp5    2 / 2         enables (OAI21)
   registers  INVx2       8 / 8         inverter
   registers  BUFx2       3 / 4         read-data wires
   spine      BUFx2       3 / 4         copies' hold padding, read data
   spine      AO22x1      1 / 4         CTRL read data
   all                    45 / 96
   =========  ==========  ============  =============================================

The change moved 35 pins of existing cells, connected 135 spare pins and
made 41 nets. Table 3 gives the routing shapes that changed by layer
(``masks.txt``), 110 nets in all.

.. table:: Table 3. Routing shapes changed by layer

   =====  ======  ====
   Layer  Shapes  Nets
   =====  ======  ====
   M1     356     102
   M2     1,453   109
   M3     1,645   108
   M4     456     86
   M5     13      8
   V1     356     102
   V2     760     107
   V3     773     86
   V4     19      8
   =====  ======  ====

M6 to M9 and V5 to V8 keep every shape. The masks of M1 to M5 and V1 to V4
change. The new nets are routed on M2 to M4. M5 and V4 change on eight
standing nets only where a moved load's branch lay on them: six nets lost
a VIA45 and its M5 stub with the branch, among them the uncorrectable
count bits (``_00569_``, ``_00570_``) and ``error_seen`` (``_03436_``),
whose loads had to move because their counters' trees could not be cut
lower.

Table 4 gives the changed ends by class, worst slack before and after,
from the stage's extracted timing (``report.txt``, 234 ends).

.. table:: Table 4. Changed ends before and after (ps)

   ===========================================  ====  ==============  =============
   Ends                                         Ends  Setup (slow)    Hold (fast)
   ===========================================  ====  ==============  =============
   stall counters                               64    111.6 to 5.7    30.5 to 30.6
   reserved counters                            64    111.6 to 44.9   29.5 to 29.7
   packet counters                              32    105.5 to 103.0  32.4 to 32.4
   ECC_UNCORR counter                           32    135.1 to 74.5   18.8 to 32.6
   ECC_SYND                                     14    392.6 to 56.3   15.1 to 15.1
   clock-gate enables of the stopped counters   10    133.4 to 44.9   59.2 to 84.2
   CTRL read data                               2     456.3 to 307.7  19.6 to 29.1
   FREEZE, copies and hold inputs               4     new, 295.5      new, 49.6
   scan inputs behind moved flops               5     819.0 or more   12.8 to 16.4
   whole top                                    --    12.1 to 5.7     10.2 to 10.1
   ===========================================  ====  ==============  =============

The pictures show the register island before and after, with the changed
nets alone over the cells (``make metal-pictures``, drawn by OpenROAD and
reduced to 32 colours).

.. image:: ../doc/images/dte_top_1g_metal_island_before.png
   :width: 320
   :alt: Register island of release 1.1 with the nets that the change touches

.. image:: ../doc/images/dte_top_1g_metal_island_after.png
   :width: 320
   :alt: Register island of release 1.2 with the changed nets

4 Not Done
==========

The stage's own timing uses the flow's extraction. Sign-off's (run 034)
decides. The ends of the stall counters keep 5.7 ps of setup at the slow
corner in the flow's view, the least of the change.
