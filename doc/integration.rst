.. ==========================================================================
.. integration.rst
.. Scoria-DTE integration into the cluster
.. ==========================================================================

=====================================
Scoria-DTE Integration Notes
=====================================

1 Design
========

Scoria-DTE is delivered as one hardened block, ``dte_top``, of
297.216 x 248.940 um. It contains four placements of the hardened partition
``dte_encoder``, one per core, and the spine between them with the trace
buffer at its east end. The block faces the four cores on its north and
south edges, the trace funnel on its east edge and the register bus, the
clock and reset sources and the tester on its west edge.

Table 1 gives the edge of each port group.

.. table:: Table 1. Port groups by edge

   ================================================  ==============  ==========
   Ports                                             Edge            Clock
   ================================================  ==============  ==========
   ``ret0_*``, ``ret1_*``                            north           clk
   ``ret2_*``, ``ret3_*``                            south           clk
   ``fnl_*``                                         east            clk
   ``s_axi_*``                                       west            axi_clk
   ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``    west            -
   ``scan_en``, ``scan_in``, ``scan_out``            west            -
   ================================================  ==============  ==========

2 Clocks and Resets
===================

2.1 Clocks
----------

``clk`` and ``axi_clk`` must come from one source. ``axi_clk`` is divided by
two outside the block and rises with every other rising edge of ``clk``.
The block contains no synchronizer between them and times them as one
synchronous pair, so this relation must hold whenever the block runs in
mode ``func``. The arrival of ``axi_clk`` at its port may differ from that
of ``clk`` by at most 40 ps either way. The constraints model this as a
source latency of -40 ps early and +40 ps late on ``axi_clk``, with no
common-path credit because the two trees share no path inside the block.

Table 2 gives the clocks in each mode.

.. table:: Table 2. Clocks

   ============  ==============  ===============  ==================================
   Clock         ``func`` (ns)   ``shift`` (ns)   Source
   ============  ==============  ===============  ==================================
   ``clk``       1.111           10               core clock source
   ``axi_clk``   2.222           10               ``clk``'s source, divided by two
   ============  ==============  ===============  ==================================

The ``clk`` trunk enters at the west edge and runs along the spine to
taps for the top's registers and one tap at each partition's clock pin,
balanced at the fast corner by each partition's insertion delay so that
the partitions' registers are clocked 40 ps after the top's. Outside the
block only the two port arrivals need to be balanced, to within the
40 ps above.

The SRAM clock pins are tapped from the register trees ahead of the
registers, so that hold into the macros is met at the fast corner. After
routing they lead the mean register arrival at the fast corner by 41 to
43 ps in the partition and by about 49 ps at the top's trace buffer
(run 020).

2.2 Resets
----------

``rst_n`` and ``axi_rst_n`` are active low and synchronous, and are timed as
data on their own clocks. The constraints give each an input delay of
half its clock period, 555 ps for ``rst_n`` and 1,111 ps for ``axi_rst_n``.
Each reset may be asserted alone. ``rst_n`` alone stops and empties the
trace path while the register port keeps working, and ``axi_rst_n`` alone
returns CTRL to 0, which stops tracing as a software disable does.

Table 3 gives the latency, counted from edge k, at which the reset input
is first sampled low, and edge m, at which it is first sampled high again.

.. table:: Table 3. Reset latency at the boundary

   ==============================  ===================  ===================
   Item                            ``rst_n``            ``axi_rst_n``
   ==============================  ===================  ===================
   Registers from port to unit     3                    2
   First cycle in reset            k+2                  k+1
   Last cycle in reset             m+1                  m
   Readies low                     k+2 to m+1           k+1 to m
   Shortest pulse                  one sampling edge    one sampling edge
   ==============================  ===================  ===================

The retirement readies and ``fnl_valid`` follow the ``rst_n`` column and the
AXI readies and response valids the ``axi_rst_n`` column. While ``rst_n``
is in effect the AXI port also holds AWREADY and WREADY low for every
write but one of CTRL, so such a write waits and acts once the reset has
ended (Section 2.2 of the specification). A manager must therefore not
time out a register write during ``rst_n``. A ready may be high in the
first cycle after reset.

3 Port Budgets
==============

Every top input is timed with a ``BUFx2_ASAP7_75t_L`` driving it and every
top output with a 5 fF load. Table 4 gives the external delay that the
cluster may take on each port, on inputs and outputs alike, in mode
``func``.

.. table:: Table 4. Top port budgets

   ===============  =========  ==================  ========================
   Ports            Clock      Outside (ps)        Inside the block (ps)
   ===============  =========  ==================  ========================
   ``retK_*``       clk        722                 389
   ``fnl_*``        clk        445                 666
   ``s_axi_*``      axi_clk    1,111               1,111
   ``rst_n``        clk        555 (input)         556
   ``axi_rst_n``    axi_clk    1,111 (input)       1,111
   ``scan_*``       clk        555                 556
   ===============  =========  ==================  ========================

Chain 71 of ``scan_in`` and ``scan_out`` is timed on ``axi_clk``. In mode
``shift`` the scan ports take 2,500 ps each way at the tester.

The partition is hardened against the budgets of Table 5, which hold for
all four placements because the inner edge faces the spine in both rows.

.. table:: Table 5. Partition port budgets

   ==================================================  ====================
   Ports                                               Outside (ps)
   ==================================================  ====================
   ``ret_*`` inputs and ``ret_ready``                  772
   ``pkt_*``, ``inv_tx_*``, ``inv_rx_*``, ``cfg_*``    555
   ``rst_n``, ``core_id``                              555
   ``scan_*`` (mode ``func``)                          555
   ``scan_*`` (mode ``shift``)                         5,000
   ==================================================  ====================

3.1 The 1.0 GHz Grade
---------------------

The 1.0 GHz grade is the same block with ``clk`` at 1.000 ns and
``axi_clk`` at 2.000 ns, with the same outline, pins, pin order, partition
placements and 40 ps allowed between the two clock ports. Every port keeps
its share of the period. A cluster that takes the grade must keep the
budgets of Table 6 at the top's ports, which are tighter than those of
Table 4 in every row, and the partition is hardened against those of
Table 7.

.. table:: Table 6. Top port budgets of the 1.0 GHz grade

   ===============  =========  ==================  ========================
   Ports            Clock      Outside (ps)        Inside the block (ps)
   ===============  =========  ==================  ========================
   ``retK_*``       clk        650                 350
   ``fnl_*``        clk        400                 600
   ``s_axi_*``      axi_clk    1,000               1,000
   ``rst_n``        clk        500 (input)         500
   ``axi_rst_n``    axi_clk    1,000 (input)       1,000
   ``scan_*``       clk        500                 500
   ===============  =========  ==================  ========================

.. table:: Table 7. Partition port budgets of the 1.0 GHz grade

   ==================================================  ====================
   Ports                                               Outside (ps)
   ==================================================  ====================
   ``ret_*`` inputs and ``ret_ready``                  700
   ``pkt_*``, ``inv_tx_*``, ``inv_rx_*``, ``cfg_*``    500
   ``rst_n``, ``core_id``                              500
   ``scan_*`` (mode ``func``)                          500
   ``scan_*`` (mode ``shift``)                         5,000
   ==================================================  ====================

The mode ``shift`` is the same in both grades. The grade's constraints are
``constraints/1g/``, and ``make handoff GRADE=1g`` packs its views into
``build/1g/handoff`` as Section 5 describes for release 1.0.

4 Scan
======

Every flop is a scan flop, and every chain holds at most 600 flops of one
clock domain. In mode ``shift`` the tester holds ``scan_en`` at 1 while it
shifts and drives both clock ports at 10 ns. The constraints of that mode
leave ``scan_en`` free, with the scan pins' budget, so that its own
transition to every scan-enable and clock-gate test pin is timed: 2,500 ps
at the top's port for the tester, and 5,000 ps at each partition's pin,
which leaves the top 2,500 ps for its own buffers. Mode ``func`` holds
``scan_en`` at 0. The clock gates are
integrated gating cells whose test enable is ``scan_en``. The chains are
stitched by location after global placement, and again leaf net by leaf
net once each level's clock tree stands, so the RTL and the synthesized
netlist have their scan outputs tied low. The resynchronization ECO adds
24 flops to partition chain 10, which then holds 546 flops.

Table 8 gives the 72 chains of the top.

.. table:: Table 8. Scan chains of dte_top

   ========================  ==========================  =========
   Chains                    Flops                       Clock
   ========================  ==========================  =========
   ``scan_in[15:0]``         partition ``u_enc0``        clk
   ``scan_in[31:16]``        partition ``u_enc1``        clk
   ``scan_in[47:32]``        partition ``u_enc2``        clk
   ``scan_in[63:48]``        partition ``u_enc3``        clk
   ``scan_in[70:64]``        top, ``clk`` domain         clk
   ``scan_in[71]``           top, ``axi_clk`` domain     axi_clk
   ========================  ==========================  =========

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. In release 1.2 the
spare flop that holds CTRL.FREEZE leaves its ``clk`` chain and joins the
``axi_clk`` chain 71, so each of those two chains changes by one flop.

5 Hand-off
==========

The block is handed off as the design with the periodic resynchronization
of the later change, built as an ECO on the frozen layouts of both levels.
``make handoff`` packs the views of Table 9 into ``build/handoff``, one
folder a level, after ``make signoff`` has built them, and writes
``build/handoff/MANIFEST.txt`` with each file's size, sha256 and the commit
it was built from. None of these files is committed.

.. table:: Table 9. Hand-off views

   ===========================  ==============================================  ==============================================
   View                         ``dte_encoder/``                                ``dte_top/``
   ===========================  ==============================================  ==============================================
   GDS                          partition, SRAM macros as empty cells           top with the partitions merged, SRAM macros
                                                                                as empty cells
   LEF                          the abstract that the top routes against        abstract of the top's ECO database, written
                                                                                as the partition's
   Liberty (slow, typical,      timing model of each corner, written in a       the same, with the partitions timed by their
   fast)                        session with that corner alone and without      model of that corner
                                the clock port's driving cell
   Netlist                      routed netlist, scan stitched                   routed netlist, scan stitched
   SPEF (slow, typical, fast)   extracted parasitics                            one extraction under each corner's name
   SDC (func, shift)            with the port budgets of Table 5                with the port budgets of Table 4
   Port budgets                 ``dte_encoder.budgets.sdc``: the ports SDC      ``dte_top.budgets.sdc``: the same for the
                                that func and shift source, Table 5             top, Table 4
   ECO database                 ``.odb`` of the router and ``.def``             ``.odb`` of the router and ``.def``
   ===========================  ==============================================  ==============================================

The kit has one set of extraction rules for all corners, so the SPEF files
of a level hold the same parasitics. Each SDC has the project files that it
sources written in place, and still sources the sign-off command's
``sdc.tcl`` for ``at_mean_arrival``, which counts port budgets from the
mean clock arrival at the registers. The 18 SRAM macros
(``fakeram7_64x28``, ``fakeram_256x128`` and ``fakeram7_2048x39``) are
referenced by name, and their own views are needed alongside. Their
Liberty is typical only, so every timing and power figure through a macro
is an estimate.

The top's abstract is written as the partition's is. Every layer is
closed beyond a band of 1 um along the edge, the band is kept as drawn,
and the wire that leaves each pin is joined to the pin, so that no pin
lies inside an obstruction of its own layer. ``make handoff`` fails when a
signal pin shape of either abstract overlaps an obstruction of its layer
(``scripts/checks/abstract_pins.py``). Section 5.1 gives the two checks
that route against the top's abstract and time its Liberty flat.

The following were not checked on the hand-off views themselves: the top's
Liberty against sign-off, its typical view, the clock pins' own arcs
(minimum period, pulse width and tree delay), a route of the cluster
itself against the top's LEF, and the SDC files outside the project's own
sessions.

5.1 Checks of the Views
-----------------------

``make handoff`` checks the top's abstract and its slow and fast Liberty
once the views are copied, and fails when either check fails.
``make handoff-checks`` runs both alone on the views in the folder.

The route check places the top's abstract, fixed, in the middle of a test
die that is 20.160 um larger on each side, a whole number of 0.576 um
steps so that the pins stay on their tracks. Each signal pin gets a port
on the nearest die edge, on the pin's own layer, and a net to it. The
router routes every net on M2 to M7, and the check fails unless every
net has wire that reaches both of its pins and neither the router's
report nor a second rule check of the finished wires lists a violation.
The supply pins are not routed.

The Liberty check compares each setup, hold and clock-to-output arc of the
top's model with the same figure of both levels timed flat, from the
hand-off's netlists, SPEF and ``func`` SDC, with the partition read under
``u_enc0`` to ``u_enc3``. The model leaves the port drivers, the port
budgets, the clock uncertainty and the source latency of ``axi_clk`` to
the cluster, and the flat figures are taken without them. The setup and
hold arcs carry the SDC's derates, but the clock-to-output arcs carry
none, so the cluster's own timing must derate them. Each table is read at
the transition index nearest the transition that the SDC's
``BUFx2_ASAP7_75t_L`` gives the port, and at the SDC's 5 fF load,
interpolated between the two load indices around it. A port with an arc
on one side only fails.

The tolerance is 5 ps. The model holds each partition as the partition's
own model, made with an ideal ramp at every partition pin, where flat
timing carries the top's driver and wire into the partition's gates. That
accounts for the largest differences, on the partitions' scan inputs.
Within the top the two agree to 1 ps.

Table 10 gives the results of both checks on the hand-off views of
release 1.0 (run 024, repeated in run 030) and of the 1.0 GHz grade
(``make handoff GRADE=1g``, run 030).

.. table:: Table 10. Checks of the hand-off views (runs 024 and 030)

   =====================  ========================================  ====================================  ====================================
   Check                  Compared                                  Release 1.0                           1.0 GHz grade
   =====================  ========================================  ====================================  ====================================
   Route                  913 signal nets                           all routed to both pins, no           all routed to both pins, no
                                                                    violation                             violation
   Liberty, slow          3,560 arcs of 712 inputs, 178 outputs     worst +4.7 ps, ``scan_in[52]`` setup  worst +4.0 ps, ``scan_in[19]`` setup
   Liberty, fast          3,560 arcs of 712 inputs, 178 outputs     worst +3.9 ps, ``scan_in[52]`` setup  worst +3.6 ps, ``scan_in[19]`` setup
   =====================  ========================================  ====================================  ====================================

The grade's hand-off also compares the grade's partition abstract with
release 1.0's: the outline, the pins and their order match
(``scripts/eco/lef_match.py``).

The 17 inputs and 4 outputs without arcs (``scan_en``, the unused address
bits and the tied responses) have no path to or from a register in flat
timing either.

5.2 Release 1.2
---------------

Release 1.2 is the grade's top changed in metal alone on its spare cells
(Section 13 of the specification). Its pins, outline, cells and
placements are those of release 1.1, and so are its port budgets and
clocks. ``make handoff GRADE=1g METAL=1`` writes the views of Table 9 for
the changed top into ``build/metal/handoff`` with the partition of
release 1.1, and runs the checks of Section 5.1 on them. The ECO database
is the changed top's ``metal.odb`` and ``metal.def``. Software sees CTRL[1]
FREEZE and the ECC_SYND hold of "Scoria-DTE Ports and Registers",
Section 3.1.

6 Power
=======

The partition has M1 and M2 rails, M5 and M6 straps and its ``VDD`` and
``VSS`` pins on M6. The top adds the same grid in the spine and the edge
strips, M7 straps over the whole block and a mesh on M8 and M9, which is
where the cluster's supply connects. Signals of the top use M1 to M7, and
only M7 crosses a partition.

The static IR-drop limit of 2.5% a rail is shared between the levels
because their drops add. Table 11 gives the shares at 0.63 V.

.. table:: Table 11. IR-drop shares

   ==========  =======  =========  ====================================
   Level       Share    Drop (mV)  Measured from
   ==========  =======  =========  ====================================
   top         1.5%     9.45       the M8 and M9 mesh to each partition's pins
   partition   1.0%     6.3        the partition's M6 pins to its cells
   ==========  =======  =========  ====================================

The drop of the cluster's grid ahead of the top's mesh is not part of
this budget. In run 024 the changed partition's drop was 0.56% and the
changed top's 0.85%, 1.41% added over both levels, and the sign-off power
was 13.63 mW a partition and 66.51 mW for the whole block in the workload
at N = 13. Every figure that includes a macro rests on the macros'
typical-only views and the specification's power estimates, so these are
estimates.

7 Placements
============

The partition is hardened once and placed four times. Table 12 gives the
placements.

.. table:: Table 12. Partition placements

   ============  ==========  ===========  ===========
   Instance      Corner      Orientation  ``core_id``
   ============  ==========  ===========  ===========
   ``u_enc0``    north-west  R0           0
   ``u_enc1``    north-east  R0           1
   ``u_enc2``    south-west  MX           2
   ``u_enc3``    south-east  MX           3
   ============  ==========  ===========  ===========

In R0 the partition's outer edge, with its ``ret_`` pins, faces north, and
MX mirrors it about the east-west axis so that it faces south. In both
rows the inner edge, with every other pin and the clock pin at its
middle, faces the spine. Each partition sits about 3 um inside the die
edge, which leaves room for the top's port buffers, and the channel
between west and east partitions is 10 um wide (12 um at most).

The partition outline is 110.484 x 104.490 um (run 007). In the die of
run 009 the partitions stand 2.970 um inside the north and south edges
and 3.024 um inside the west edge, and the channel is 10.044 um wide.
