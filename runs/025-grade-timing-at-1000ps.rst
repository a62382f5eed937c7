.. ==========================================================================
.. 025-grade-timing-at-1000ps.rst
.. Release 1.0 layouts timed at the grade's period
.. ==========================================================================

===================================================
Run 025: Release 1.0 Layouts Timed at 1,000 ps
===================================================

1 Run
=====

``make grade-report THREADS=4`` timed the routed layouts of the changed
design from run 024 (commit 48f73d5) with the constraints of the 1.0 GHz
grade, ``constraints/1g/dte_top.func.sdc`` and
``constraints/1g/dte_encoder.func.sdc``. No layout was built. The inputs
were passed on the command line:

::

   GRADE_PARTITION_NETLIST    run024/build/eco/dte_encoder/final/final.v
   GRADE_PARTITION_SPEF_SLOW  run024/build/eco/dte_encoder/final/dte_encoder.slow.spef
   GRADE_PARTITION_SPEF_FAST  run024/build/eco/dte_encoder/final/dte_encoder.fast.spef
   GRADE_TOP_NETLIST          run024/build/eco/dte_top/eco/eco.v
   GRADE_TOP_SPEF             run024/build/eco/dte_top/eco/eco.spef

``scripts/grade/period_report.py`` ran ``period_report.tcl`` twice, once on
the flat level (the top with the partition's netlist and parasitics under
``u_enc0`` to ``u_enc3``) and once on the partition alone. Setup was timed
at the slow corner and hold at the fast corner, with the top's single
extraction at both corners. The three partition SPEF files of run 024 are
identical, so the partition's slow and fast parasitics are the same. Every end within 30 ps of failing setup and
10 ps of failing hold was listed with its start point, sorted into the
classes of the script's table, and matched against the timer's own worst
slack and total negative slack. Both levels took 14 s at 4 threads. Every
driver with a load had parasitics, and no end fell into the class other.

A second pass with ``GRADE_TOP_SDC`` and ``GRADE_PARTITION_SDC`` set to
the release 1.0 constraints timed the same layouts at 1,111 ps as a
reference. ``make grade-report-cases`` passed its 34 tests, among them
the bad logs of ``tests/cases/grade/``, on each of which the script ended
with status 2:

::

   ERROR: flat, line 7: cannot read 'PERIOD_END check=setup corner=slow slack=-21.353 end_clock=clk start=ret2_data[40] end=u_enc2/u_port.a_data[40]$_DFF_P_/'
   period report FAIL (not measured)

2 Setup at the Slow Corner
==========================

Table 1 gives every class with a failing end at either level. The
register block, the crossings and the retirement paths into the stall
counters exist at the flat level only. Every other class has no failing
end at either level.

.. table:: Table 1. Setup at 1,000 ps by class (ps)

   =========================  =====  ======  ========  ======  =========  =========  =========  =========
   Class                      Flat   Flat    Flat      Flat    Partition  Partition  Partition  Partition
                              ends   worst   TNS       needed  ends       worst      TNS        needed
   =========================  =====  ======  ========  ======  =========  =========  =========  =========
   retirement input           302    -33.9   -2,165.0  33.9    0          met        0          0
   retirement to counters     5      -18.3   -38.7     18.3    n/a        n/a        n/a        n/a
   register block             2      -68.9   -69.0     68.9    n/a        n/a        n/a        n/a
   clk/axi_clk crossing       1      -14.2   -14.2     14.2    n/a        n/a        n/a        n/a
   lookup and macros          12     -12.6   -131.7    12.6    3          -12.6      -32.7      12.6
   u_port                     4      -11.6   -46.2     11.6    1          -11.6      -11.6      11.6
   pkt_ready to FIFO gates    0      met     0         0       6          -9.2       -31.6      9.2
   all                        326    -68.9   -2,464.9  68.9    10         -12.6      -75.9      12.6
   =========================  =====  ======  ========  ======  =========  =========  =========  =========

A class marked met has no end within 30 ps of failing, and n/a marks a
class that has no paths at that level.

Of the 326 failing ends of the flat level, 324 fail by less than 30 ps,
and so do all 10 of the partition. The median failing retirement input
misses by 6.0 ps. A further 384 ends of the flat level and 50 of the
partition pass by less than 30 ps. The report's summary lines:

::

   all                             326     324    -68.9   -2464.9    68.9      384       10      10    -12.6     -75.9    12.6       50
   period report: failing ends flat setup 326, flat hold 0, partition setup 10, partition hold 0

At 1,111 ps the same script found no failing end, with a worst setup
slack of 5.1 ps at the flat level (``ret3_type[1]``), equal to the flat
timing check of run 024, and 46.8 ps at the partition.

3 Causes
========

The retirement inputs fail at the flat level only. Alone, the partition
meets its 700 ps budget on every ``ret_`` input by 30 ps or more
(``ret_type[1]`` by 70.8 ps). Flat, the worst path spends 127.1 ps between
the top's port and the partition's pin, against the top's 50 ps share.
96.1 ps of that are two hold cells and 29.2 ps the port buffer. The
budget counts from the register nearest the mean arrival, a partition
FIFO register clocked at 529.5 ps, while the capturing ``u_port``
register is clocked at 467.0 ps. The ends are spread over all four
partitions (85, 64, 84 and 69) and are mostly ``ret_data`` (201) and
``ret_addr`` (45) bits. At the fast corner this path meets hold by
51.9 ps in the flat view.

::

   650.0 1179.5 v input external delay
    54.8 1236.0 v hold4651/Y (HB3xp67_ASAP7_75t_L)
    41.3 1277.3 v hold4652/Y (HB2xp67_ASAP7_75t_L)
    29.2 1306.6 v input3182/Y (BUFx2_ASAP7_75t_L)
    40.1 1346.7 v u_enc3/input1814/Y (HB1xp67_ASAP7_75t_L)
    64.7 1411.4 v u_enc3/hold2586/Y (HB3xp67_ASAP7_75t_L)
    42.5 1453.9 v u_enc3/hold2587/Y (HB2xp67_ASAP7_75t_L)
         -33.9   slack (VIOLATED)

The worst end of the flat level is bit 27 of a packet counter,
``u_reg_clk.g_core[0].u_packets.count``, at the end of its increment
chain. Four hold cells at its D pin take 244.6 ps at the slow corner.
They pad the write of the counter from ``axi_clk``, whose worst hold path
through them meets hold by 64.8 ps at the fast corner. The crossing end,
``u_reserved.count[24]`` written from ``u_reg_axi.write_strobe[3]``,
carries six hold cells on its path, and the worst retirement path into
the stall counters (``ret1_valid`` into ``u_reg_clk.reserved[1]``) one.

Inside the partition three paths fail, the same in all four instances
within 0.2 ps. The compare from ``u_lookup.c_addr`` to ``d_equal`` misses
by 12.6 ps, the count enable from ``u_lookup.d_addr`` into
``u_resync.resync_count_q`` by 10.2 ps, and the period compare from
``u_resync.resync_period_q`` into ``u_port.ret_ready`` by 11.6 ps. The
last two run through the cells of the resynchronization ECO. ``pkt_ready``
misses its 500 ps budget into the output FIFO's clock gates by up to
9.2 ps alone, and meets it flat by 30 ps or more, where the spine's
``pkt_ready`` register launches it.

4 Hold at the Fast Corner
=========================

No end fails hold at either level. Table 2 gives, for each class with
ends that pass by less than 10 ps, their number and the worst slack. A
class marked met has no such end at that level.

.. table:: Table 2. Hold at 1,000 ps by class (ps)

   =========================  =====  ======  =========  =========
   Class                      Flat   Flat    Partition  Partition
                              under  worst   under      worst
                              10
   =========================  =====  ======  =========  =========
   register block             52     5.1     n/a        n/a
   spine and merge            15     5.1     n/a        n/a
   packer                     1      5.2     n/a        n/a
   funnel port                20     5.5     n/a        n/a
   clk/axi_clk crossing       2      7.2     n/a        n/a
   lookup and macros          144    8.3     36         8.3
   u_fifo                     40     8.7     10         8.7
   resets                     1      8.8     0          met
   trace buffer and ECC       3      9.0     n/a        n/a
   all                        278    5.1     46         8.3
   =========================  =====  ======  =========  =========

The flat level's worst, 5.1 ps, equals the flat timing check of run 024.
The lists of ends under 10 ps are the same at 1,000 ps and at 1,111 ps,
end for end and slack for slack, since the grade changes no hold
constraint and every port budget keeps its minimum delay of 0.

5 Not Checked
=============

Only the mission mode was timed. Setup at the fast corner, hold at the
slow corner, the typical corner and the shift mode were not. Slew,
capacitance and fanout limits were not checked, and no ``signoff`` run
was made, so none of these figures is a sign-off figure. At 1,111 ps the
script's partition slack of 46.8 ps differs from the 54.9 ps of the
partition's sign-off in run 024, and the cause was not traced. The path
details of Section 3 come from ``report_checks`` on the named ends in
the same setting, outside the make target. Only the changed design was
timed, not the frozen one.
