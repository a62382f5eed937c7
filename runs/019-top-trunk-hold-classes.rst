.. ==========================================================================
.. 019-top-trunk-hold-classes.rst
.. The top's hold cells by class, its clk trunk, and scan_en timed
.. ==========================================================================

============================================================
Run 019: Hold Cells by Class, Clock Trunk, ``scan_en`` Timed
============================================================

1 Hold Cells by Class
=====================

The run 018 top held 3,563 hold cells among its 17,931 placed cells, where
the partition held 847. ``scripts/top/hold_classes.tcl`` (``make
top-hold-classes``) follows each chain of hold cells back to its driver and
on to its loads, takes the worst path through it at the fast corner, and
gives it the class of the path that it pads. Table 1 gives the count on the
run 018 layouts, stage by stage.

.. table:: Table 1. Hold cells of the run 018 top by class

   ====================  =====  =====  =====  ======
   Class                 cts    grt    final  eco
   ====================  =====  =====  =====  ======
   scan hop              784    1,125  1,125  1,128
   partition to spine    491    1,077  1,077  1,077
   spine to partition    0      0      0      0
   trace buffer          3      131    131    131
   ports                 431    568    567    570
   register block        379    553    552    552
   inside the spine      103    103    105    105
   total                 2,191  3,557  3,557  3,563
   ====================  =====  =====  =====  ======

Four causes account for most of them:

- The global-route repair found 7 ends missing hold and inserted 1,331
  cells. Of the 1,055 ends that they pad, 3 missed hold and the median met
  it by 31.4 ps. The repair keeps slack in hand at ends that already meet
  the margin.
- The top's chains were stitched by location before the tree. Of 1,821 hops
  between leaf nets 963 carried hold cells, and none of the 1,633 hops
  inside one leaf net.
- The partitions' ``clk`` pins were reached at 83 to 86 ps at the fast
  corner, and the spine's lane registers, behind their clock gates, at 225
  ps on average. The partition's ``pkt_data`` outputs leave flops at the
  inner edge 160.6 ps after its pin, so they reach the lane registers
  right at the capture edge.
- ``axi_clk`` ports and the crossings between the two clocks carry the
  40 ps of source latency either way that the integration notes allow,
  and the layout takes 80 ps off the AXI output holds by design.

2 Changes
=========

- Hold repair pads only ends that miss the margin
  (``layout_repair_hold``, and the routed repair with its option to keep
  nothing in hand). The margin is 0 on the estimates of placement and
  global route, and 5 ps on the extracted routes, the hold ECO's own.
- The top's chains are stitched again leaf net by leaf net after its tree
  (``flow/top/scan_restitch.tcl``), with the same ports and 8 chains.
- The ``clk`` trunk is built by script (``flow/top/clock_trunk.tcl``): a
  root buffer at the west port, one buffer at the middle of the spine
  feeding one for each quarter of it, taps in each quarter for its free
  registers and its clock gates, and one buffer midway between the four
  partition pins with a tap at each pin. The tree builder builds only
  below the taps and behind the gates. Delay cells at the inputs of the
  quarter buffers, then of each group, bring every group to the latest at
  the fast corner, the partitions 40 ps after the top's registers by the
  ``max_clock_tree_path`` of their fast Liberty view.
- The shift mode leaves ``scan_en`` free at both levels with the scan
  pins' budgets (Section 4), and the layout's constraints time it against
  ``axi_clk`` too.

Trial builds on the run 018 partition decided the trunk's shape. Gate
taps of their own with a tree in front of the gates left the gated
registers about 100 ps behind the free ones and took 446 delay cells.
Gates hung on the quarter nets took 230. Partition taps fed each from the
root net balanced at the fast corner but left the west partitions 49 ps
behind the east ones at the slow corner, because delay cells and wires
scale apart. One buffer midway between the pins keeps all four within
2 ps at both corners. A lag of 20 ps left 379 hold cells on the partition
to spine paths at global route, a lag of 40 ps left 60.

3 Run 019
=========

``make signoff`` ran from a clean checkout of cf78d19. The partition was
rebuilt equal to run 018 and passed every check but ``record``, whose
figures moved with ``scan_en`` free in the shift mode:

::

   FAIL  record       17 of 19 items passed, 0 s
           fail exceptions: 1, recorded as 2 (within 0.02)
           fail timed_endpoints: 43141, recorded as 34682 (within 694)

The top's sign-off stopped in every check that reads its netlist:

::

   ERROR rtl          0 of 1 items passed, 10 s
           error run: yosys exited with 1: .../layout/final.v:53322: ERROR: Cannot add
           cell `\clk_tap_free_0' because a signal with the same name was already created
   FAIL  parasitics   0 of 3 items passed, 152 s
           fail SS: 15 of 18215 loaded nets have no or partial parasitics (unrouted or
           open?): clk_tap_free_0, clk_tap_free_1, clk_tap_free_2, clk_tap_free_3, ...
   FAIL  slack        32 of 36 items passed, 156 s
           fail hold/func/FF: -0.029742 ns (at least 0), u_reg_clk.g_core[1].u_reserved.
           count[3]$_SDFFE_PP0P_/QN to u_reg_axi.s_axi_rdata[3]$_DFFE_PP_/D

The trunk's buffers and their output nets shared names, which a Verilog
netlist cannot hold, and the 15 nets got no parasitics, so ``clk`` reached
the counters early against ``axi_clk``. Each trunk net is now
``NAME_net`` (e18437c). The hold ECO's flat view had also become the more
lenient one for the ``clk`` inputs, since the partitions now lie after the
top's registers, and it now pads to the stricter of the flat and own
references (f12cad5).

The fixed top was rebuilt on the run 018 partition and timed by sign-off
(``--only timing,structure,equiv``): every check passed, setup 42.3 ps and
hold 3.6 ps, port skew 31.0 ps in mode ``func`` against 55.6 ps allowed.

4 Results
=========

Table 2 compares the final top of that trial build with run 018.

.. table:: Table 2. Hold cells of the final top, before and after

   ====================  ========  ==========
   Class                 Run 018   Trial 019
   ====================  ========  ==========
   scan hop              1,128     173
   partition to spine    1,077     12
   spine to partition    0         0
   trace buffer          131       7
   ports                 570       942
   register block        552       443
   inside the spine      105       320
   total                 3,563     1,897
   ====================  ========  ==========

The partition-to-spine paths went with the lag, and the scan hops with the
restitch. The lag costs the retirement inputs, whose budget counts from the
top's mean arrival: about 560 of the port cells pad ``retK_*`` into the
partitions, one cell an input. The rest of the port and register-block
cells pad the AXI ports and the crossings between the two clocks, for the
40 ps either way of source latency. The global-route and routed repairs
added 17 and 143 cells where they had added 1,331 and 1,584.

Table 3 gives the trunk against the builder's tree of run 018, from the
trial build's ``cts/report.txt`` and ``final/report.txt``.

.. table:: Table 3. clk tree

   ==================================  ==============  ==============
   Figure                              Run 018         Trial 019
   ==================================  ==============  ==============
   cells from port to register         9 to 11         12 to 16
   clk registers, mean slow / fast     368.2 / 221.7   461.5 / 278.9
   clk registers, spread at fast       26.8 ps         36.5 ps
   partition pins, slow / fast         139 to 142 /    301 to 303 /
                                       83 to 86        185 to 186
   delay cells in the trunk            0               216
   axi_clk - clk in block, slow/fast   -8.0 / -2.8 ps   -2.1 / -9.1 ps
   ==================================  ==============  ==============

The latency grew by about 93 ps at the slow corner for the trunk's own
levels and its delay cells. What still moves between builds is the tree
below the taps, which the builder makes, and so the delay cells that the
balance adds (216 to 266 in the trial builds).

5 SRAM Clock Lead
=================

A timer session on the run 018 partition at the fast corner gave at least
36.1 ps of hold slack at every one of its 348 timed macro inputs (median
56.7 ps), with the macro clock 38.2 ps ahead of the flop that launches the
worst path. A lead of 2.1 ps would meet that path, so the lead that the
design needs is far below the flow's aim of 50 ps, which the taps reach
as 41 to 43 ps. The plan (Section 8.3) now states this.

6 Not Run
=========

The whole sign-off of the fixed top, the project's checks on it and the
record were left to the next clean run.
