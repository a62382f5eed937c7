.. ==========================================================================
.. interface.rst
.. Scoria-DTE ports and registers
.. ==========================================================================

=====================================
Scoria-DTE Ports and Registers
=====================================

1 Top Ports
===========

Table 1 lists the ports of ``dte_top``. K is the core index, 0 to 3. Every
input is sampled and every output launched on the rising edge of the
clock named.

.. table:: Table 1. Ports of dte_top

   =====================  ======  =====  =========  ==========================================
   Port                   Dir     Bits   Clock      Function
   =====================  ======  =====  =========  ==========================================
   ``clk``                in      1      -          core clock, 1.111 ns
   ``axi_clk``            in      1      -          register clock, 2.222 ns, from ``clk``'s source
   ``rst_n``              in      1      clk        synchronous reset of the ``clk`` domain
   ``axi_rst_n``          in      1      axi_clk    synchronous reset of the ``axi_clk`` domain
   ``retK_valid``         in      1      clk        core K offers a retired operation, and may
                                                    change or withdraw an offer that has not
                                                    transferred
   ``retK_ready``         out     1      clk        partition K accepts it, and an operation
                                                    transfers in a cycle with ``retK_valid``
                                                    and ``retK_ready`` both high
   ``retK_type``          in      2      clk        0 load, 1 store, 2 and 3 reserved
   ``retK_addr``          in      40     clk        byte address
   ``retK_data``          in      64     clk        load value or store data
   ``retK_be``            in      8      clk        byte enables
   ``retK_ts``            in      32     clk        timestamp
   ``fnl_valid``          out     1      clk        trace word offered to the funnel
   ``fnl_ready``          in      1      clk        funnel accepts the word
   ``fnl_data``           out     64     clk        trace word
   ``s_axi_awaddr``       in      12     axi_clk    write address
   ``s_axi_awvalid``      in      1      axi_clk
   ``s_axi_awready``      out     1      axi_clk
   ``s_axi_wdata``        in      32     axi_clk    write data
   ``s_axi_wstrb``        in      4      axi_clk    byte strobes
   ``s_axi_wvalid``       in      1      axi_clk
   ``s_axi_wready``       out     1      axi_clk
   ``s_axi_bresp``        out     2      axi_clk    always OKAY (0)
   ``s_axi_bvalid``       out     1      axi_clk
   ``s_axi_bready``       in      1      axi_clk
   ``s_axi_araddr``       in      12     axi_clk    read address
   ``s_axi_arvalid``      in      1      axi_clk
   ``s_axi_arready``      out     1      axi_clk
   ``s_axi_rdata``        out     32     axi_clk    read data
   ``s_axi_rresp``        out     2      axi_clk    always OKAY (0)
   ``s_axi_rvalid``       out     1      axi_clk
   ``s_axi_rready``       in      1      axi_clk
   ``scan_en``            in      1      -          scan shift enable, 0 in mission mode
   ``scan_in``            in      72     -          scan chain inputs
   ``scan_out``           out     72     -          scan chain outputs
   =====================  ======  =====  =========  ==========================================

2 Partition Ports
=================

Table 2 lists the ports of ``dte_encoder``.

.. table:: Table 2. Ports of dte_encoder

   =========================  ======  =====  ===============================================
   Port                       Dir     Bits   Function
   =========================  ======  =====  ===============================================
   ``clk``                    in      1      core clock
   ``rst_n``                  in      1      distributed reset, registered once more inside
   ``core_id``                in      2      core index, tied at the top
   ``cfg_enable``             in      1      effective enable from the spine
   ``cfg_resync_period``      in      8      period N of the periodic resynchronization
   ``ret_valid``              in      1      operation offered
   ``ret_ready``              out     1      operation accepted (flop output)
   ``ret_type``               in      2      operation type
   ``ret_addr``               in      40     byte address
   ``ret_data``               in      64     data
   ``ret_be``                 in      8      byte enables
   ``ret_ts``                 in      32     timestamp
   ``pkt_valid``              out     1      FIFO head valid (flop output)
   ``pkt_ready``              in      1      top takes the head packet
   ``pkt_push``               out     1      a packet entered the FIFO this cycle
   ``pkt_data``               out     157    length (156:152) and bytes (151:0)
   ``inv_tx_valid``           out     1      a traced store was in A last cycle
   ``inv_tx_set``             out     6      its set
   ``inv_rx_valid``           in      4      lane k: store of core k (own lane ignored)
   ``inv_rx_set``             in      24     lane k set in bits 6k+5:6k
   ``scan_en``                in      1      scan shift enable
   ``scan_in``                in      16     scan chain inputs
   ``scan_out``               out     16     scan chain outputs
   =========================  ======  =====  ===============================================

With ``cfg_resync_period`` at N = 1 to 255, every Nth consecutive
suppressed load of the core is pushed anyway (Section 10 of the
specification).
Its packet is the ordinary load packet of that load, a full-load packet
with 8 data bytes or a partial-load packet with ``be`` and the enabled
bytes, and nothing marks it. ``pkt_push`` rises for it six cycles after
acceptance as for every packet, and ``ret_ready`` is not held low for it.
A new value driven on ``cfg_resync_period`` in cycle c is sampled at
edge c+1 and is in use, with the count restarted, at edge c+2, so loads
in stage D from cycle c+2 use it (c is e+1 for a CTRL write taken at edge
e, Section 3).

3 Registers
===========

Table 3 lists the registers. Offsets are byte addresses and bits 1:0 of
the address are ignored. Unmapped offsets, and bits that Table 3 (with
Table 3a from release 1.2) does not list, read 0 and ignore writes, in
every release. Every response is OKAY. RW registers honour the write
strobes.

.. table:: Table 3. Register map

   ==========  ===============  ======  =========  =========  ====================================================
   Offset      Name             Access  Clock      Reset      Fields
   ==========  ===============  ======  =========  =========  ====================================================
   0x000       CTRL             RW      axi_clk    axi_rst_n  [0] ENABLE; [15:8] RESYNC_PERIOD, period N of the
                                                              periodic resynchronization, 0 off
   0x004       STATUS           RO      clk        rst_n      [11:0] LEVEL, buffer words (0 to 2048);
                                                              [16] ENABLED, effective enable;
                                                              [17] HOLDOFF, 1 in cycles f to f+14 after a fall
                                                              of the effective enable at edge f, and 0 while
                                                              a rise waits only for CTRL.ENABLE or for a
                                                              pending synchronization entry;
                                                              [18] UNCORR, ECC_UNCORR is nonzero
   0x008       ECC_CORR         RW      clk        rst_n      [31:0] corrected codewords
   0x00C       ECC_UNCORR       RW      clk        rst_n      [31:0] uncorrectable codewords
   0x010       ECC_SYND         RO      clk        rst_n      [6:0] {q, s} of the low half, [14:8] of the high
                                                              half, of the last drained word with an error
   0x014       INJECT           RW      clk        rst_n      [6:0] POS_A; [7] EN_A; [14:8] POS_B; [15] EN_B
   0x020+16K   CORE_PKTS[K]     RW      clk        rst_n      [31:0] packets pushed by partition K
   0x024+16K   CORE_STALLS[K]   RW      clk        rst_n      [31:0] cycles with retK_valid high, retK_ready
                                                              low, except cycles in which rst_n holds the clk
                                                              domain in reset (k+2 to m+1, Section 2.2 of the
                                                              specification)
   0x028+16K   CORE_RSVD[K]     RW      clk        rst_n      [31:0] accepted operations of a reserved type
   ==========  ===============  ======  =========  =========  ====================================================

CTRL.RESYNC_PERIOD is driven to all four partitions through one spine
register. When CTRL takes a write at edge e, which is the ``axi_clk`` edge
after the later of its AW and W handshakes, the partitions use the new N
for loads in stage D from cycle e+3 (loads in A from cycle e) and restart
their counts at edge e+3. A write that leaves the field unchanged restarts
nothing. ``axi_rst_n`` returns the field to 0, which turns the periodic
resynchronization off, and ``rst_n`` leaves it as written. CORE_PKTS
counts the packets of resynchronized loads with the others.

The counters (ECC_CORR, ECC_UNCORR and the three per-core counters)
saturate at 2^32 - 1. A write loads the written bytes. A write and an
event in the same ``clk`` cycle leave the written value, and the event is
not counted.

INJECT arms on a write that sets EN_A or EN_B. The next word written to
the trace buffer has codeword bit POS_A (when EN_A) and POS_B (when EN_B)
inverted, and EN_A and EN_B then read 0. Positions 0 to 31 are the low
data bits, 32 to 38 the low check bits c[0] to c[6], 39 to 70 the high
data bits and 71 to 77 the high check bits. Positions above 77 flip
nothing. Equal positions flip the bit once. A register write to INJECT loads it,
and when that write's pulse and the clearing buffer write fall in one
cycle, the register write wins.

ECC_SYND is loaded by every drained word that has a nonzero {q, s} in
either half, and a half without an error loads 0. CORE_RSVD counts every
handshake of a reserved type, whether tracing is on or off.

``s_axi_bvalid`` and ``s_axi_rvalid`` are low in every cycle in which
``axi_rst_n`` holds the register block in reset, like the AXI readies.

3.1 Release 1.2
---------------

Release 1.2 adds CTRL[1] FREEZE and a hold of ECC_SYND. Table 3a gives the
changed fields. Every other field and register is as in Table 3.

.. table:: Table 3a. Fields changed in release 1.2

   ==========  ===========  ======  =========  =========  ====================================================
   Offset      Name         Access  Clock      Reset      Fields
   ==========  ===========  ======  =========  =========  ====================================================
   0x000       CTRL         RW      axi_clk    axi_rst_n  [1] FREEZE: while 1, the 14 event counters count no
                                                          event
   0x010       ECC_SYND     RO      clk        rst_n      as in Table 3, held from the first uncorrectable
                                                          word until a write of ECC_UNCORR
   ==========  ===========  ======  =========  =========  ====================================================

FREEZE stops ECC_CORR, ECC_UNCORR and the three counters of each core.
They keep their values and count no event, and a register write still
loads them. FREEZE is a CTRL field like ENABLE. A CTRL write taken at edge
e with strobe 0 set loads it at e, ``axi_rst_n`` returns it to 0 with the
rest of CTRL, and ``rst_n`` leaves it as written. The counters see FREEZE
one ``clk`` cycle later, from cycle e+1. An event that reaches its counter
in cycle c, as Table 3b gives, is dropped if FREEZE read 1 in cycle c-1.
A write that sets FREEZE at edge e therefore drops every event that
reaches a counter in cycle e+1 or later, and a write that clears it counts
them again from cycle e+1.

.. table:: Table 3b. Cycle in which an event reaches its counter

   ===============  =================================================  =================
   Counter          Event                                              Reaches it in
   ===============  =================================================  =================
   CORE_STALLS[K]   cycle c with ``retK_valid`` high, ``retK_ready``   c+1
                    low, and the ``clk`` domain not in reset
   CORE_RSVD[K]     handshake of a reserved type in cycle c            c+1
   CORE_PKTS[K]     packet pushed by partition K in cycle c            c+1
   ECC_CORR         word drained in cycle d with correctable halves    d
   ECC_UNCORR       word drained in cycle d with uncorrectable halves  d
   ===============  =================================================  =================

ECC_SYND keeps the syndrome of the first uncorrectable word drained since
the hold was last released. A drained word with an error loads ECC_SYND
only while the hold is clear, and an uncorrectable word sets the hold. A
write of ECC_UNCORR releases it, whatever its data and strobes, in the
cycle of the write's ``clk`` pulse. In that cycle a drained word with an
error loads ECC_SYND, and an uncorrectable one sets the hold again.
``rst_n`` clears the hold with ECC_SYND. The hold does not depend on
FREEZE.

A word with one correctable and one uncorrectable half cannot be made at
the ports, because INJECT flips two bits of a word and such a word needs
three. A change of FREEZE cannot fall in the cycle of another register
write's ``clk`` pulse while the manager has one write outstanding. Table 4
gives both outcomes all the same.

4 Requests that Meet
====================

Table 4 gives the outcome wherever two requests can meet on one address
or resource, as it follows from the specification. Cycles are named as
there. A cycle is numbered by the edge that starts it, an operation sits
in stage A in cycle a, a store sits in A in cycle b, and k and m are the
edges at which a reset input is first sampled low and first sampled high
again. Where the order is free, either outcome is correct and the
testbench must accept both.

.. list-table:: Table 4. Requests that meet
   :header-rows: 1
   :widths: 24 62 14

   * - Requests
     - Outcome
     - Section
   * - Stores of several cores to one set, all in A in cycle b
     - Every store emits its packet and its invalidation, and the merged
       order takes them by core index, lower first. Every store but the
       lowest-index one is treated as following the lower-index stores of
       that cycle, so it finds the set empty. Such a full store allocates
       the line into way 0, and such a partial store leaves the shadow
       unchanged. The valid-set of each store is
       cancelled by every higher-index store. After cycle b+3 only the
       highest-index storing core can hold a valid word in that set, and
       only if its store was full. Tags, replacement bits and value words
       written by the allocations stay.
     - 3.3.1
   * - A load of core i that hits and a store of core j to the same line,
       both in A in cycle b, with j lower than i
     - The store comes first in the merged order. The load, in D in cycle
       b+3, is treated as following it and finds the set empty. A full
       load emits a load packet and allocates the line again with that
       word valid. A partial load emits a load packet and leaves the shadow
       unchanged.
     - 3.3.1
   * - The same, with j higher than i
     - The load comes first in the merged order and keeps its hit. It is
       suppressed if its value is equal, and otherwise emits as Table 5 of
       the specification says. The set is then cleared at the end of
       cycle b+3, and a valid-set of the load still pending is cancelled.
     - 3.3.1
   * - Two operations of one core to one set, the younger in A in cycle a
       and the older in A in cycle a-4 to a-1 (for example to the same
       64-bit word, or to the two halves of one 128-bit macro word, in
       consecutive cycles)
     - The younger operation sees the older one's update in full, as if
       the older had completed before the younger was looked up. This
       covers the tag and way, the line clear, the valid set, the whole
       128-bit word and the replacement bit. A store XORs against the
       older operation's post-write word, and its write keeps the older
       operation's half of the macro word. Two misses to different lines
       of the set take different ways.
     - 3.3
   * - A load of core i that hits and completes its resynchronization
       count, and a store of core j to the same line, both in A in cycle
       b, with j lower than i
     - The store comes first in the merged order. The load finds the set
       empty in D in cycle b+3 and emits its load packet as a miss, with
       the ready bubble of a miss. The count of core i restarts, and no
       resynchronized load is sent.
     - 3.3.1, 10.4
   * - The same, with j higher than i
     - The load comes first in the merged order and keeps its hit. It is
       emitted as a resynchronized load without a ready bubble and
       without a shadow update, and its count restarts. The set is then
       cleared at the end of cycle b+3, and the decoder applies the load
       packet before the store packet.
     - 3.3.1, 10.4
   * - A CTRL write that changes RESYNC_PERIOD while loads are in flight,
       CTRL taking it at edge e
     - Loads in D up to cycle e+2 use the old N and the old count, and one
       that completes the old count is emitted. The count restarts at edge
       e+3, and loads in D from cycle e+3 count from 0 under the new N.
     - 10.2
   * - An invalidation landing and a valid-set of the same set in one
       cycle
     - The clear wins. The cancelled set is neither written to the flops
       nor forwarded to a younger operation.
     - 3.3.1
   * - Invalidations of the same set from three cores in one cycle
     - All three lanes are applied in that cycle, and none waits.
     - 3.3.1
   * - A resynchronized load in D with the output FIFO near its credit
       limit
     - The load takes one FIFO slot, which the ready rule counts for it
       in D, E and W. Ready is not held low in cycle a+4 for it and falls
       only through the credit rule, so the FIFO never overflows.
     - 3.4, 10.4
   * - The output FIFO full and an operation in A
     - The operation was accepted with the traced bit at 0. It takes no
       slot, sends no invalidation, leaves the shadow unchanged and is
       discarded, and ready stays high while tracing is off. A traced
       operation is never in A while the FIFO is full, because the ready
       rule keeps a free slot for it from before its acceptance.
     - 3.4
   * - A disable (CTRL.ENABLE written 0) while operations are in flight
     - Operations accepted with the traced bit at 1 complete with their
       packets, invalidations and shadow updates. Operations accepted once
       the traced bit is 0 are discarded, and ready no longer waits for
       FIFO slots. Packets already in the FIFOs and the trace buffer are
       kept and drained. The effective enable falls at edge f, which is
       e+1 for CTRL taking the write at edge e, and stays 0 in cycles f to
       f+15. A new enable rises at edge f+16 at the earliest.
     - 3.4, 3.7, 4.6
   * - An AXI write and a hardware update of the same counter in one
       ``clk`` cycle, the cycle of the write's ``clk`` pulse
     - The counter loads the written bytes, bytes without a strobe keep
       their earlier value, and the event is not counted.
     - 4.8
   * - An AXI read and a hardware update of the same register
     - The order is free. The read returns the value before or after the
       update.
     - 2.1
   * - An AXI read and an AXI write of the same register
     - The order is free. The read returns the value before or after the
       write.
     - 2.1
   * - INJECT armed and a trace-buffer write in the same cycle
     - The arm takes effect on the first buffer write in a cycle after the
       ``clk`` pulse of the register write. A word written in the cycle of
       the pulse is not flipped by the new arm. The next word written
       carries the flips, and EN_A and EN_B then read 0.
     - 4.5
   * - An AXI write of CTRL and an uncorrectable word drained in one cycle,
       with the effective enable at 1
     - Both take effect, and the result does not depend on their order.
       The word goes to the funnel
       as the error marker, the effective enable falls and its hold-off
       starts, and CTRL takes the written value. The enable rises again
       after the hold-off, with a synchronization word, only if the written
       ENABLE is 1. With ENABLE written 0 tracing stays off until software
       sets it.
     - 4.5, 4.6
   * - Two uncorrectable halves in one drained word
     - One error-marker word is sent, and ECC_UNCORR counts 2.
     - 4.5
   * - A full trace buffer and a packet from the merge unit
     - The packer and the merge unit stall, the partition FIFOs fill and
       ready falls. No traced packet is lost.
     - 4.4
   * - ``rst_n`` sampled low at edge k during a retirement transfer
     - ``retK_ready`` is low from cycle k+2 to cycle m+1. Operations still
       in flight in cycle k+2, one accepted in cycle k+1 included, are lost
       with every queued packet and the contents of the trace buffer.
     - 2.2
   * - ``rst_n`` sampled low at edge k during a funnel transfer
     - ``fnl_valid`` is low from cycle k+2 to cycle m+1. A word that left at
       an edge up to the one ending cycle k+1 is delivered. A word offered
       and not yet taken is withdrawn and lost. This is the only case in
       which ``fnl_valid`` falls before its word has left.
     - 2.2, 4.7
   * - ``axi_rst_n`` sampled low at ``axi_clk`` edge k during an AXI
       transfer
     - A write whose later handshake completes at edge k or earlier takes
       effect. From cycle k+1 to cycle m every AXI ready is low. A transfer
       whose handshake completes at the edge ending cycle k, or has not
       completed by then, is dropped, and every response not taken by then
       is discarded, so the manager issues again every transfer that got
       no response. CTRL is 0 from cycle k+2 and tracing stops as at a
       disable. RESYNC_PERIOD is 0 with it, so the periodic
       resynchronization is off until software writes the field again. The
       ``clk`` domain keeps running.
     - 2.2
   * - ``rst_n`` ending with CTRL.ENABLE at 1
     - The effective enable is 0 after reset and rises at the first cycle
       that Section 4.6 of the specification allows, writing a
       synchronization entry and clearing the shadows. The first word the
       funnel receives after the reset is the synchronization word 64'h8.
       Operations accepted before the rise reaches the partitions carry the
       traced bit at 0 and are not traced.
     - 2.2, 3.7, 4.6
   * - A write of ECC_UNCORR whose ``clk`` pulse is in cycle p and an
       uncorrectable word drained in cycle p (release 1.2)
     - The write wins for the counter. ECC_UNCORR takes the written bytes
       and does not count the word. The hold is released in cycle p, so
       the word's syndrome is loaded into ECC_SYND at edge p+1, and the
       word sets the hold again. Later words with errors do not load
       ECC_SYND until the next write of ECC_UNCORR.
     - 3.1
   * - A write of ECC_UNCORR that leaves it nonzero (release 1.2)
     - The hold is released as by any write of ECC_UNCORR. STATUS.UNCORR
       reads 1, and the next drained word with an error loads ECC_SYND.
     - 3.1
   * - One drained word with one correctable and one uncorrectable half
       (release 1.2)
     - ECC_CORR and ECC_UNCORR each count 1. If the hold is clear,
       ECC_SYND loads both halves' syndromes and the hold is set. The word
       goes to the funnel as the error marker.
     - 3.1
   * - A CTRL write that changes FREEZE, a counter's write pulse and an
       event of that counter, all in one ``clk`` cycle (release 1.2)
     - The counter loads the written bytes, bytes without a strobe keep
       their value, and the event is not counted, whatever FREEZE reads.
       Other counters' events in that cycle are counted only if FREEZE
       reads 0 in it.
     - 3.1
   * - An AXI read of CTRL and a CTRL write that changes FREEZE, both
       taken at edge e (release 1.2)
     - The order is free. The read returns every field of CTRL from before
       the write or every field from after it, never a mix.
     - 3.1
   * - ``rst_n`` alone in mid-traffic with FREEZE at 1 (release 1.2)
     - The counters, ECC_SYND and the hold are reset as in release 1.1,
       and FREEZE stays 1, so the counters stay at 0 after reset until
       FREEZE is cleared. A CTRL write while ``rst_n`` is in effect loads
       FREEZE. A counter write whose later handshake has not completed by
       cycle k+1 waits with its readies low and acts after the reset. Every
       write whose ``clk`` pulse falls in cycle m+2 or later acts, and one
       whose pulse falls in cycles k+2 to m+1 is lost.
     - 3.1
   * - ``axi_rst_n`` alone in mid-traffic with FREEZE at 1 (release 1.2)
     - FREEZE is 0 from cycle k+2 with the rest of CTRL, so the counters
       count again one ``clk`` cycle later. The counters, ECC_SYND and the hold
       keep their values. A CTRL write taken at the first edge after reset
       sets FREEZE again at that edge.
     - 3.1
