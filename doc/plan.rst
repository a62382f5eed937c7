.. ==========================================================================
.. plan.rst
.. Scoria-DTE specification, floorplan and clocking
.. ==========================================================================

==========================================
Scoria-DTE Load/Store Data Trace Encoder
==========================================

1 Design
========

Scoria-DTE traces the retired loads and stores of one four-core CPU
cluster. Each core feeds an encoder partition (``dte_encoder``) that keeps
a shadow of 128 traced lines and emits a packet only when a decoder
holding the same shadow could not predict the access. The top
(``dte_top``) merges the four packet streams in one global order, packs
them into 64-bit words, stores the words with SEC-DED protection in a
16 KB circular trace buffer and drains the buffer to the SoC trace
funnel. Control, status and counters are reached over AXI4-Lite.

The block is implemented in ASAP7 and signed off at SS, 0.63 V, 100 C
with a 900 MHz core clock. It is built in two levels. The partition is
hardened once and placed four times (``u_enc0`` to ``u_enc3``, one per
core). The top holds the spine between the partitions, the trace buffer
and the register block.

Table 1 gives the main parameters.

.. table:: Table 1. Main parameters

   =============================  ===============================================
   Parameter                      Value
   =============================  ===============================================
   Cores                          4
   Shadow per core                128 lines, 2 ways x 64 sets, 64-byte lines
   Output FIFO depth ``D``        32 packets (8 to 32, set by synthesis)
   Packet length                  4 to 19 bytes
   Trace buffer                   2048 words of 64 bits, SEC-DED per half
   Core clock ``clk``             1.111 ns (900 MHz), 1.000 ns in the 1.0 GHz
                                  grade (Section 12)
   Register clock ``axi_clk``     2.222 ns (450 MHz), divided from ``clk``,
                                  2.000 ns in the 1.0 GHz grade
   Partition macros               2 x fakeram7_64x28, 2 x fakeram_256x128
   Top macros                     2 x fakeram7_2048x39
   Planned size                   about 21,400 cells a partition at D = 32,
                                  15,000 at the top (Section 9.5)
   Synthesized size               21,130 cells a partition, 12,000 at the top
                                  (run 004)
   =============================  ===============================================

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

``clk`` clocks every unit except the AXI4-Lite slave and the control
register. ``axi_clk`` is divided by two from the source of ``clk`` outside
the block and rises with every other rising edge of ``clk``. The two
clocks are synchronous and are timed together. No synchronizer is used
between them. Section 2.4 gives the skew allowed between the two ports.

Every register belongs to exactly one clock domain, which Table 2 states.

.. table:: Table 2. Clock and reset of each register group

   ==========================================  =========  ============
   Register group                              Clock      Reset
   ==========================================  =========  ============
   Partitions, spine, merge, packer            clk        rst_n
   Trace buffer pointers, ECC, funnel          clk        rst_n
   Event counters, syndromes, injection        clk        rst_n
   Effective enable and resynchronization      clk        rst_n
   AXI4-Lite channels, CTRL register           axi_clk    axi_rst_n
   Write toggle (register write phase bit)     axi_clk    axi_rst_n
   ==========================================  =========  ============

A register write that targets ``clk`` state reaches ``clk`` as exactly one
``clk``-cycle pulse, in cycle h+4, h being the ``clk`` cycle at whose end
its later handshake (AW or W) completes, and acts at the end of that
cycle. The AXI side toggles a phase bit with each such write and holds
the written data and address until the next write. The ``clk`` side
compares the phase bit with its own registered copy, which has no reset,
and acts for one cycle when they differ. A level held for one ``axi_clk``
cycle would span two ``clk`` edges and act twice. A phase bit that
``axi_rst_n`` returns makes a pulse with the held address returned to
CTRL, which writes nothing, so neither reset replays the last write.
Section 2.2 gives the writes that ``rst_n`` loses.

Reads of ``clk`` state are plain synchronous paths into the ``axi_clk``
read-data register, timed with one ``clk`` period.

2.2 Resets
----------

``rst_n`` and ``axi_rst_n`` are active low and synchronous, and are timed as
data inputs. Each is sampled by a register at the west edge and
distributed by a second register to every unit of its domain, with the
same number of registers on every path. The partition samples its
``rst_n`` port once more, and every ``clk`` unit of the top uses a third
register of equal latency, so that every unit of a domain enters and
leaves reset in the same cycle.

Table 3 gives the latency. Edge k is the clock edge at which the reset
input is first sampled low, and edge m the first at which it is sampled
high again.

.. table:: Table 3. Reset latency

   =================================  ===================  ==================
   Item                               ``rst_n`` (clk)      ``axi_rst_n``
   =================================  ===================  ==================
   Registers from port to unit        3                    2
   First cycle in reset               cycle k+2            cycle k+1
   Last cycle in reset                cycle m+1            cycle m
   Shortest pulse                     one sampling edge    one sampling edge
   Readies low                        cycles k+2 to m+1    cycles k+1 to m
   =================================  ===================  ==================

A cycle is numbered by the edge that starts it. A unit in reset in cycle
c takes its reset values at the edge that ends cycle c. The row of
readies in Table 3 covers ``retK_ready`` and ``fnl_valid`` for ``rst_n``
and every AXI ready for ``axi_rst_n``. For ``rst_n`` the AXI write
readies are low for a write of a ``clk`` register (every register but
CTRL, whose logic ``rst_n`` does not reset) in every ``axi_clk`` cycle
that begins at a ``clk`` edge from k+1 to m, so no such write completes a
handshake in cycles k+2 to m+1. No retirement, funnel word or register
write is therefore taken while the logic behind it is in reset. A ready
may be high in the first cycle after reset.

While ``rst_n`` is in effect the partitions, the spine, the merge unit, the
packer, the trace buffer pointers, the event counters, the syndrome and
injection registers and the effective enable are reset. The AXI4-Lite port
keeps working, and reads of ``clk`` registers return their reset values.
A write of a ``clk`` register whose later handshake has not completed by
cycle k+1 waits with its readies low, completes it in cycle m+2 at the
earliest and acts. One whose handshakes both completed by cycle k+1 is in
flight when the reset reaches the register block, like a retirement
transfer of cycle k+1. It is lost when its pulse falls in cycles k+2 to
m+1 and acts otherwise, so every write whose pulse falls in cycle m+2 or
later acts, the first cycle after reset included. A CTRL write is taken
while ``rst_n`` is in effect. In the ``axi_clk`` cycles that begin at
edges k+1 to m, AWREADY rises in the cycle after the one in which AWVALID
first shows offset 0x000, and WREADY once that address has been taken, so
the write takes two ``axi_clk`` cycles more than usual. Outside those
cycles the readies are high when the channel is idle.

While ``axi_rst_n`` is in effect the CTRL register and the AXI channels are
reset and no AXI channel accepts a transfer. A write whose later handshake
completes at edge k or earlier takes effect. A transfer whose handshake
completes at the edge ending cycle k, or has not completed by then, is
dropped, and a response not taken by then is discarded. CTRL returns to
0, so tracing stops as at a software disable (Section 3.7). The ``clk``
domain keeps running.

2.3 Modes
---------

Mode ``func`` holds ``scan_en`` at 0. Mode ``shift`` holds ``scan_en`` at 1,
and the tester drives both clock ports at 10 ns. Every flop is a scan flop
and every chain stays inside one clock domain. Clock gates are integrated
gating cells whose test enable is ``scan_en``. A clock gate's enable
includes every reset and clear of the registers behind it.

2.4 Skew Between the Clock Ports
--------------------------------

The arrival of ``axi_clk`` at its port may differ from that of ``clk`` by at
most 40 ps either way. The constraints model this as source latency on
``axi_clk``. The two trees share no path, so no common-path credit is
taken. The register block at the west end is where the two trees meet,
and its flops on both clocks are balanced within that skew.

3 Partition ``dte_encoder``
===========================

3.1 Shadow
----------

A 40-bit byte address splits into tag (bits 39:12), set (bits 11:6), word
(bits 5:3) and byte (bits 2:0). A line is 64 bytes, held as four 128-bit
words of the value macro at address {set, addr[5:4]}. Bit 3 selects the
64-bit half, the low half being the even word. Each way has one tag macro
(64 x 28) and one value macro (256 x 128).

Validity is kept per 64-bit word in flops, 2 ways x 64 sets x 8 words
(1,024 bits). A way hits when its tag matches and at least one of its
eight word-valid bits is set. A word is present when its way hits and the
word's own valid bit is set. A tag left in a macro by a line whose words
were all cleared therefore never hits, and that line is allocated again
exactly as the decoder allocates it. Under these rules the two ways of a
set never hit together. Should they, way 0 is taken.

A way is empty when none of its eight valid bits is set. On an
allocation the victim is way 0 if it is empty, else way 1 if it is empty,
else the way named by the set's replacement bit. The replacement bit is
then written to point at the other way (1 - victim). It changes only on an
allocation, never on a suppressed load or a store that hits.

The replacement bits, the address and timestamp delta bases and every
word-valid bit are cleared by ``rst_n`` and at every rise of the effective
enable (Section 3.7). The macros are not cleared.

3.2 Operations
--------------

An operation carries a type, a 40-bit byte address, 64 data bits, eight
byte enables and a 32-bit timestamp. An access never crosses a 64-bit
word, so bits 2:0 of the address are not used. Byte i of the word is
``data[8i+7:8i]`` and is enabled by ``be[i]``. An access is full when
``be`` is 8'hFF and partial otherwise (``be`` may be 0).

Table 4 gives the type codes.

.. table:: Table 4. Operation types

   ======  ==========  ===============================================
   Code    Type        Handling
   ======  ==========  ===============================================
   0       load        looked up, emits a packet unless suppressed
   1       store       always emits a packet and an invalidation
   2, 3    reserved    accepted, dropped and counted at the top
   ======  ==========  ===============================================

Table 5 gives the outcome of every case. Present, hit and empty are as in
Section 3.1, and the shadow word is the 64-bit half of the value word of
the hitting way. Every operation that emits a packet writes its packet
into the output FIFO, holds ready low for one cycle (Section 3.4) and,
where the table says so, updates the shadow. Allocation means choosing
a victim, writing the tag, clearing the victim's eight valid bits and
writing the replacement bit, all as one update together with the word.

.. table:: Table 5. Outcome of each operation

   ========  =====================================  ========  ==================================================
   Type      Case                                   Packet    Shadow update
   ========  =====================================  ========  ==================================================
   load      full, word present, value equal        none      none
   load      full, word present, value differs      load      word replaced, stays valid
   load      full, way hits, word absent            load      word written, valid set
   load      full, no way hits                      load      line allocated, word written, valid set
   load      partial, present, enabled bytes equal  none      none
   load      partial, present, a byte differs       load      enabled bytes merged, stays valid
   load      partial, word absent                   load      none
   store     full, word present                     store     word replaced
   store     full, way hits, word absent            store     word written, valid set
   store     full, no way hits                      store     line allocated, word written, valid set
   store     partial, word present                  store     enabled bytes merged
   store     partial, word absent                   store     none
   reserved  any                                    none      none
   ========  =====================================  ========  ==================================================

A partial load with ``be`` = 0 on a present word is suppressed, and on an
absent word it emits a load packet with no data bytes. A partial store
with ``be`` = 0 on a present word is a writer that leaves the word
unchanged (Section 3.3).

The periodic resynchronization of Section 10 can send a suppressed load
anyway. Such a load updates nothing and does not hold ready low.

A reserved operation never reads the macros and never writes the shadow.
One accepted while the traced bit is 1 still counts as a traced operation
in A, R and C for the credit rule of Section 3.4.

Every traced store, whatever its outcome, is sent to the other three
partitions as an invalidation of its set. On receipt a partition clears
the eight valid bits of both ways of that set. Replacement bits, tags and
macro contents are unchanged.

3.3 Pipeline
------------

Every stage takes one cycle, and no stage stalls after acceptance. Cycle
a is the cycle in which the operation sits in the port registers (stage
A), so it was accepted at the port in cycle a-1. The macros are read at
the clock edge that ends cycle a, using the address held in A.

.. table:: Table 6. Partition pipeline

   =====  =======  ==================================================================
   Stage  Cycle    Work
   =====  =======  ==================================================================
   A      a        port registers (no logic ahead of them), macro read address
   R      a+1      macro read data, word-valid and replacement bits of the set read
   C      a+2      tag compare, bypass from older writers, 64-bit compare,
                   post-write 128-bit word formed
   D      a+3      landing invalidations applied, outcome and victim decided,
                   ready dropped for cycle a+4 if a packet is emitted, except
                   for a resynchronized load
   E      a+4      XOR, zero-byte compression, address and timestamp deltas, packet
   W      a+5      macro write, valid and replacement update, FIFO push
   H      a+6      W's update held one more cycle for the bypass only
   =====  =======  ==================================================================

Because every operation that emits a packet, except a resynchronized load,
holds ready low in cycle a+4, no operation is accepted in a+4 and stage A
is empty in a+5. The macro port at the edge that ends a+5 is then free for
W's write. An operation that emits no packet never writes, so a suppressed
load keeps the port for reads and loads that hit sustain one per cycle.

An operation Y in A in cycle a reads the macros at the end of cycle a and
the flops in cycle a+1. Every older writer X with a-4 <= a_X <= a-1 has
not yet committed its update at those times. In cycle a+2, when Y is in C,
those writers are in D, E, W and H. Y takes from each of them, oldest
first, every part of its update to the same set: the tag and way (of
every writer, not only of an allocation), the clearing of the line on an
allocation, each word-valid set (unless it is cancelled, below), the
whole 128-bit value word matched on set, address bits 5:4 and way, and
the replacement bit. The victim of an
allocation is chosen in D from the forwarded valid and replacement bits.
The post-write word of a store or a fill is formed by the end of C, so
that D, E, W and H hold it.

3.3.1 Invalidation window
~~~~~~~~~~~~~~~~~~~~~~~~~

A store in stage A in cycle b drives ``inv_tx_valid`` and ``inv_tx_set``
from a flop loaded from the port registers (cycle b+1). One spine register
follows (b+2), and every other partition's ``inv_rx`` register holds the
lane in cycle b+3. The path has the same three registers for every pair
of partitions. In cycle b+3 the receiving partition (core i) compares the
set with every operation in flight and clears the set's valid flops at
the end of the cycle, so the cleared bits are read from cycle b+4. Three
lanes are served in one cycle, so invalidations never contend.

The merged order (Section 4.2) sorts operations by their cycle in A and
breaks ties by core index, lower first. The window rules make every
operation see exactly the stores that precede it in that order.

- Operations in R and C in cycle b+3 were in A after cycle b and follow
  the store. The state they read and every bypass they hold from writers
  that precede the store are marked absent for that set.
- An operation in D in cycle b+3 was in A in cycle b. It follows the store
  when the store's core index is lower than i, and is then treated as
  above, in the same cycle, before its outcome is decided. Otherwise it
  precedes the store.
- Operations in E, W and H, and one in D that precedes the store, have a
  pending valid-set to that set cancelled. A cancelled set is neither
  written to the flops nor forwarded. The clear wins over a set in the
  same cycle.
- A load that replaces or merges a present word sets its valid bit again,
  so a landing cancels that set as it cancels the set of a store.
- In C the landing clears the operation's view of the set first, and C
  then takes its bypass in the same cycle from the writers that are left.
- A writer that follows the store and is older than Y keeps its set, and Y
  takes it by bypass (finding DR-1). An allocation's tag, line clear,
  replacement bit and value word are never cancelled, since the decoder
  applies them before the store clears the set.

3.4 Ready and Credit
--------------------

``ret_ready`` is a flop output. The value shown in cycle t+1 is decided in
cycle t. It is high only when all of these hold:

- the partition is not in reset in cycle t+1 (decided from the ``rst_n``
  port, one register ahead of the partition's own reset);
- no operation that emits a packet, except a resynchronized load, is in D
  in cycle t;
- tracing is off (Section 3.7), or the free FIFO slots in cycle t are at
  least the traced operations in A, R and C, plus those in D, E and W that
  push, plus two.

The two extra slots cover the operation that may be accepted in cycle t,
which is not yet visible because ``ret_valid`` arrives late in the cycle,
and the one that the new ready admits in cycle t+1. Pops in cycle t are
not counted. A resynchronized load (Section 10.4) does not hold ready low.
It is counted in D among the operations that push, and it pushes in W.

Each ready value carries a traced bit, decided with it from the effective
enable. The traced bit for cycle t+1 is the partition's registered
enable (Section 3.7) in cycle t. An operation accepted while the traced
bit is 0 is discarded: it takes no FIFO slot, sends no invalidation and
leaves the shadow alone. An operation accepted while it is 1 is traced,
even if the enable falls before it completes.

3.5 Packets
-----------

A packet is 4 to 19 bytes. Byte 0 is the header of Table 7. The fields of
Table 8 follow in order, each least significant byte first.

.. table:: Table 7. Packet header (byte 0)

   ======  ========  ==============================================================
   Bits    Field     Meaning
   ======  ========  ==============================================================
   1:0     core      core index (``core_id``)
   3:2     kind      0 full load, 1 partial load, 2 full store, 3 partial store
   5:4     tsize     timestamp delta length, tsize + 1 bytes
   7:6     asize     0: 1-byte, 1: 2-byte, 2: 3-byte signed word-address delta;
                     3: 5-byte absolute word address
   ======  ========  ==============================================================

.. table:: Table 8. Packet fields after the header

   =============  ================  ===================================================
   Kind           Field             Content
   =============  ================  ===================================================
   all            timestamp delta   (ts - ts_base) mod 2^32, shortest of 1 to 4 bytes
   all            address           word-address delta or absolute, per asize
   full load      data              8 bytes of the loaded value
   partial load   byte enables      ``be``
   partial load   data              the enabled bytes, in increasing byte order
   full store     mask              bit i set when XOR byte i is nonzero
   full store     data              the nonzero XOR bytes, in increasing byte order
   partial store  byte enables      ``be``
   partial store  mask              bit i set when enabled XOR byte i is nonzero
   partial store  data              the nonzero XOR bytes, in increasing byte order
   =============  ================  ===================================================

The word address is ``addr[39:3]``. The delta is taken from the word
address of the previous packet of the same core, as the signed difference
of the two 37-bit values (no wrap-around). It is
sent in 1, 2 or 3 bytes when it fits the signed range of that length
(the shortest is used), and otherwise the 37-bit word address is sent
zero-extended in 5 bytes. The timestamp delta uses the timestamp of the
previous packet of the same core. Both bases are updated by every packet
and by nothing else, and both are 0 after reset and after every rise of
the effective enable.

A store's XOR byte i is the store's byte i XOR the shadow's byte i when
the word is present, and the store's byte i itself when it is absent.
For a partial store only enabled bytes are XORed, and disabled bytes
count as zero. A full store whose XOR is zero sends a mask of 0 and no
data, which gives the shortest packet of 4 bytes.

Table 9 gives the lengths.

.. table:: Table 9. Packet length in bytes

   =============  ===========================================  =====  =====
   Kind           Length                                       Min    Max
   =============  ===========================================  =====  =====
   full load      1 + T + A + 8                                11     18
   partial load   1 + T + A + 1 + popcount(be)                 4      18
   full store     1 + T + A + 1 + popcount(mask)               4      19
   partial store  1 + T + A + 2 + popcount(mask)               5      19
   =============  ===========================================  =====  =====

T is 1 to 4 and A is 1, 2, 3 or 5.

3.6 Output FIFO and Packet Port
-------------------------------

The output FIFO holds ``D`` packets. A packet is pushed in stage W, and the
partition raises ``pkt_push`` in that cycle. ``pkt_valid`` is high while the
FIFO is not empty and ``pkt_data`` shows the head packet, which leaves when
``pkt_valid`` and ``pkt_ready`` are both high at a clock edge. ``pkt_data``
holds the length in bytes in bits 156:152 and the packet bytes in bits
151:0 (byte n in bits 8n+7:8n). Bytes past the length are zero. While
``pkt_valid`` is 0, ``pkt_data`` is undefined.

Because every partition pushes a fixed six cycles after acceptance, the
top orders the packets by their push cycle (Section 4.2).

3.7 Enable and Synchronization
------------------------------

The partition's ``cfg_enable`` is the top's effective enable (Section 4.6),
which every partition receives in the same cycle. While it is 0 the
partition accepts every operation with ready high (apart from the write
bubbles of operations still in flight) and discards it, operations in
flight complete, and packets already in the FIFO are kept and drained as
the trace path allows. In the first cycle in which the registered enable
is 1 after being 0, the partition clears its valid flops, replacement
bits and delta bases. Operations traced after that see the empty shadow.
The top never raises the effective enable while a traced operation is
still in flight (Section 4.6), so no older update survives the clear.

``cfg_resync_period[7:0]`` is driven by the top from CTRL and sets the
period of the periodic resynchronization (Section 10).

4 Top ``dte_top``
=================

4.1 Spine
---------

The spine registers carry each partition's packet port, ``pkt_push``,
invalidation lane, reset and enable. Every path has the same register
count for all four partitions. The packet path to the merge unit is a
two-entry buffer with a registered ready (``S`` = 2 packets outside each
partition FIFO). The ready is high when at most one entry is held after
the clock edge. ``pkt_push`` and the enable pass exactly one spine register
each, and the partition registers ``cfg_enable`` once more. The
invalidation lane has exactly one spine register, so that it lands in b+3
(Section 3.3.1).

4.2 Merge Unit and Order FIFO
-----------------------------

Each cycle in which any partition's delayed ``pkt_push`` is high, the merge
unit writes the four-bit push mask into the order FIFO. A rise of the
effective enable writes a synchronization entry (mask 0). The order FIFO
has 4 x (D + S) + 1 entries, one of them reserved for the single
synchronization entry that may be pending. A write to a full order FIFO is
an assertion failure in the testbench. When a push mask and a
synchronization entry fall in one cycle, the mask is written first. The
hold-off of Section 4.6 keeps the two apart, and the RTL asserts that
they never meet.

The merge unit pops the head entry. For a mask it takes one packet from
each marked partition in core-index order, one packet per cycle, and pops
the entry after the last one. For a synchronization entry it tells the
packer to close the current word and write a synchronization word.

Every partition pushes six cycles after acceptance, so the merged order
is the order of acceptance cycles with the core index breaking ties.

4.3 Packer and Funnel Word Format
---------------------------------

The packer writes the packet bytes, in merged order and without gaps,
into 64-bit words. Byte 0 of every word is a word header, and bytes 1 to 7
carry the stream, so program data can never imitate a header. A packet
may straddle words.

.. table:: Table 10. Word header (bits 7:0 of every word)

   ======  ========  ============================================================
   Bits    Field     Meaning
   ======  ========  ============================================================
   2:0     count     stream bytes in bytes 1 to count (0 to 7)
   4:3     kind      0 data, 1 synchronization, 2 error marker, 3 not used
   7:5     -         0
   ======  ========  ============================================================

A data word normally holds 7 stream bytes. When the packer holds a partial
word and no packet has arrived for 16 consecutive cycles, it writes the
partial word with its count and zero bytes after it. Only cycles in which
the merge unit offers the packer nothing count as idle, so a packet held
back by a full word queue never cuts a stalled stream into partial words.
Before a synchronization word it writes any partial word in the same way.
The synchronization word is 64'h8 (kind 1, count 0, payload 0), and the
next packet starts in the next word. The error-marker word is 64'h10.

4.4 Trace Buffer
----------------

The trace buffer is two 2048 x 39 macros (``u_tbuf_lo`` and ``u_tbuf_hi``)
used as one 2048-word memory. Bits 31:0 of a word are protected by the
code of Section 4.5 in ``u_tbuf_lo`` and bits 63:32 in ``u_tbuf_hi``. A phase
flop, cleared by reset, alternates the macros between write cycles
(phase 0) and drain cycles (phase 1), one 64-bit word each. The buffer is
a circular FIFO with write and read pointers and a level of 0 to 2048
words. When it is full the packer and the merge unit stall, the partition
FIFOs fill and the cores see ready low, so no traced packet is lost.

4.5 SEC-DED Code
----------------

Each 32-bit half d[31:0] is stored as a 39-bit codeword {c[6:0], d[31:0]}.
Data bit j takes the position p(j) that is the j-th integer from 3 upward
that is not a power of two (3, 5, 6, 7, 9, ... 38). Check bit c[i] for i =
0 to 5 is the XOR of every d[j] whose p(j) has bit i set. c[6] is the XOR
of d[31:0] and c[5:0], so the whole codeword has even parity.

On a drain the six-bit syndrome s is the recomputed c[5:0] XOR the stored
one, and q is the XOR of all 39 stored bits.

.. table:: Table 11. Syndrome decoding

   ================  ============================  ======================
   q, s              Meaning                       Action
   ================  ============================  ======================
   q = 0, s = 0      no error                      none
   q = 1, s = 0      c[6] flipped                  corrected, counted
   q = 1, s = 2^i    c[i] flipped                  corrected, counted
   q = 1, s = p(j)   d[j] flipped                  d[j] inverted, counted
   q = 1, other s    uncorrectable                 counted as uncorrectable
   q = 0, s != 0     double error, uncorrectable   counted as uncorrectable
   ================  ============================  ======================

Counts are per codeword, so one drained word adds 0, 1 or 2 to each
counter. The syndromes of both halves are registered at the east end
before they are counted, following the syndrome monitoring of
"Adaptive ECC for Tailored Protection of Nanoscale Memory", Section III.A,
in which any nonzero syndrome marks a memory failure.

A word with an uncorrectable half is sent to the funnel as the
error-marker word, and the top then resynchronizes (Section 4.6). The
decoder discards everything from the marker to the next synchronization
word.

The INJECT register arms up to two bit flips, at codeword positions 0 to
77 (0 to 38 for the low codeword, 39 to 77 for the high one, data bits
first). The next word written to the buffer has those bits inverted after
encoding, and the arm is then cleared.

4.6 Effective Enable and Resynchronization
-------------------------------------------

The effective enable is a ``clk`` register. It falls when CTRL.ENABLE is 0,
at the first edge that sees it at 0, and when an uncorrectable word is
drained. The fall edge f is e+1 for a CTRL write of ENABLE 0 taken at edge
e, and d+1 for an uncorrectable word drained in cycle d. A fall at edge f
keeps the effective enable 0 in cycles f to f+15 (the hold-off), which is
longer than the enable path, the partition pipeline and the push path
together, so that every traced operation has left stage H and its push
mask is in the order FIFO before the next rise. It rises, at edge f+16 at
the earliest, when CTRL.ENABLE is 1, the hold-off has passed, no
synchronization entry is still in the order FIFO, and ``rst_n`` is not in
effect. Every rise writes a synchronization entry and clears the shadows
(Section 3.7). After ``rst_n`` ends with CTRL.ENABLE at 1, the effective
enable rises at the first chance and a synchronization word follows, as
after a software enable.

The hold-off count is elapsed after ``rst_n``, so the first rise needs no
wait. An uncorrectable word drained while the effective enable is 0, in
the cycle that ends with a rise too, neither delays the rise nor starts
the hold-off again, and the rise's synchronization word follows the
marker. The decoder is not affected, because no operation is traced while
the enable is 0, the hold-off of the last fall already covers every
operation still in flight, and the decoder discards everything from the
marker to the synchronization word that the next rise writes.

4.7 Funnel Port
---------------

``fnl_valid`` and ``fnl_data`` are flop outputs at the east edge. A word
leaves when ``fnl_valid`` and ``fnl_ready`` are high at a clock edge.
``fnl_ready`` drives only the load enable of the output register, since a
sender that saw the ready one cycle late would offer an accepted word
twice. The drain side sees a registered copy of each departure, so a
two-entry skid buffer behind the output register absorbs the words already
read from the buffer when the funnel stops. ``fnl_data`` holds while
``fnl_valid`` is high and the word has not left.

4.8 Registers
-------------

The register block is an AXI4-Lite slave with 12-bit addresses and 32-bit
data. The register map of "Scoria-DTE Ports and Registers", Section 3,
gives every register with its clock, reset and access. Event counters are 32 bits, count on ``clk`` and saturate at
2^32 - 1. A write loads them (byte strobes honoured), which clears or
presets them. A write and an event in the same cycle load the written
value and the event is not counted.

5 Decoder Replay
================

A decoder keeps four shadows with the rules of Section 3 and replays the
stream word by word. It skips to the next synchronization word after an
error marker. On a synchronization word it empties all four shadows,
clears the replacement bits, sets every delta base to 0 and starts the
next packet at the next word. Packets are replayed in stream order, which
is the merged order. A load packet is applied as Table 5 applies the
load, and the packet of a resynchronized load (Section 10.3) then leaves
the shadow unchanged. A store packet restores each enabled byte as shadow byte XOR data
(zero where the word is absent), applies the store as Table 5 does, and
then clears the store's set in the other three shadows. Each traced load
that emitted no packet, taken in merged order, finds its value in the
decoder's shadow of its core.

6 Sustained Rates
=================

The trace buffer writes one word every second cycle, and each word carries
7 stream bytes, so the trace path sustains 3.5 bytes a cycle for the whole
cluster. Loads that hit emit nothing and are accepted one per cycle on
every core at once. An operation that emits a packet, except a
resynchronized load, holds ready low for the next cycle, so one core
sustains at most one store or miss every second cycle. Table 12 gives the
resulting rates.

.. table:: Table 12. Sustained rates

   ==========================================  ==================================
   Traffic                                     Sustained rate
   ==========================================  ==================================
   loads that hit, each core                   1 a cycle (``load_rate_pct`` 100)
   stores or misses, one core                  the smaller of 0.5 and 3.5 / L  
   stores or misses, four cores together       3.5 / L a cycle in total
   ==========================================  ==================================

L is the mean packet length in bytes. A full store that changes one byte
close to the previous address is 5 bytes long, so four cores sustain 0.7
such stores a cycle together. Beyond these rates ready is held low through
the FIFOs and no trace is lost. With the periodic resynchronization on,
hitting loads emit packets too, and Section 10.5 gives their rate.

7 Scan
======

Every flop is a scan flop, swapped in after the floorplan and stitched by
location after global placement, at most 600 flops a chain, each chain in
one clock domain and ending on no synchronizer. Once the partition's clock
tree stands, its chains are stitched again from whole leaf groups (the
flops on one leaf net of the tree), so that nearly every hop joins two
flops with the same clock arrival. On the first layouts the hops between
leaf nets took hold buffers in shift mode in five cases of six, and the
hops inside one leaf net none (run 018). The partition has 16
chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. The top has 72:
``scan_in[16k+15:16k]`` for partition k, ``scan_in[70:64]`` for its own
``clk`` flops and ``scan_in[71]`` for its ``axi_clk`` flops. The RTL declares
the scan ports and ties the scan outputs low until the chains are
stitched.

Timing repair in the flow leaves ``scan_en`` free. With ``scan_en`` held at 1
the timer sees no edge through the clock gates, although the cells pass
every edge, and shift hold into gated flops would never be repaired
although sign-off times it in mode ``shift``.

8 Floorplan and Clocking
========================

8.1 Partition
-------------

In its own frame (R0) the partition has its outer edge, facing the core,
to the north, and the ``ret_`` pins on it. The value macros stand upright
on the west (MY) and east (R0) sides with their pins facing the middle,
so their address pins are near the north input registers and their read
data near the compare logic. The tag macros sit between them in the north
half. Logic flows from the north edge to the output FIFO and the ``pkt_``,
``inv_`` and ``cfg_`` pins on the south (inner) edge. Every flop is a scan
flop.

The outline is fixed at RTL freeze from 54% standard-cell utilization,
measured on the placed scan netlist as standard-cell area over the core
area outside the macros and their halos. The first estimate is about
3,600 um2 of standard cells and 4,100 um2 of macros with halos, about
107 x 101 um. Section 9.5 gives the outline fixed at RTL freeze.

8.2 Top
-------

The top is about 290 x 242 um in the first estimate, and Section 9.5
gives the die fixed at RTL freeze. ``u_enc0`` and ``u_enc1`` sit on the north
edge (R0) and ``u_enc2`` and ``u_enc3`` on the south edge (MX), about 3 um
inside the die edge, with a 10 um channel (12 um at most) between west and
east partitions. The spine, about 34 um high, runs between the rows with
the register block, clock entry and reset at the west end, the merge unit
in the middle and the packer and trace-buffer control at the east end.
The trace-buffer macros stand upright at the east end with their pins
facing west, and a strip along the east edge holds the funnel registers,
reached over the macros on M6.

8.3 Clocks
----------

The top's ``clk`` tree enters at the west edge and runs along the spine to
four equal branches, one to each partition's clock pin at the middle of
its inner edge, and to the trace buffer and the funnel strip. Each
partition pin is a sink with that partition's own insertion delay. Inside
the partition the SRAM clock pins hang on the register tree early, with
the offset set at the fast corner, where hold is checked.

The lead that the SRAM clock pins need follows from the macros' 50 ps hold
time. The shortest path into a macro input is a flop's clock-to-output and
one inverter, about 50 ps at the fast corner, so with the 8 ps hold
uncertainty and the derates a lead of 2 ps meets hold on the worst input,
and 10 ps leaves margin for placement. The flow aims at 50 ps and lands at
41 to 43 ps, because each pin is tapped from an existing tree net. On the
run 018 layout this leaves at least 36.1 ps of hold slack at every one of
the 348 timed macro inputs (median 56.7 ps) and costs the write and
address paths no setup that sign-off finds, so the 50 ps is the flow's
aim, not a requirement.

The top's ``clk`` trunk is built by script from the west port along the
spine: one buffer for each quarter of the spine with taps for its free
registers and its clock gates, and one buffer midway between the four
partition pins with a tap at each pin. The tree builder builds only below
the taps and behind the gates. Delay cells then bring every group to the
latest at the fast corner, the partitions 40 ps after the top's registers
by the insertion delay of their Liberty view, because the partitions'
packet and invalidation outputs leave flops at the inner edge and reach
spine registers a few microns away. ``axi_clk`` is balanced against
``clk`` in the register block by buffers at its root.

8.4 Power
---------

The partition has M1 and M2 rails, M5 and M6 straps and supply pins on
M6. The top adds the same grid in the spine and the edge strips, M7 straps
over everything and an M8 and M9 mesh. The static IR-drop limit of 2.5% a
rail is shared as 1.0% in the partition and 1.5% at the top. Macro power
for the drop is 3.0 mW for each 256 x 128, 0.5 mW for each 64 x 28 and
4.0 mW for each 2048 x 39 macro.

9 Budgets
=========

9.1 Retirement Port
-------------------

The core drives and samples the retirement port 722 ps into the 1,111 ps
cycle, which leaves 389 ps between the top's edge and the partition's
first flop. The top takes 50 ps of it for its port buffer, a few microns
of wire and its share of OCV, so the partition's ``ret_`` inputs and
``ret_ready`` are budgeted at 772 ps. Inside the partition, setup (36 ps),
uncertainty (30 ps), OCV and its own port buffer leave about 230 ps for
wire and margin. Partition timing views are written without the clock
port's driving cell.

Table 13 follows one retirement input from the core to the partition's
first flop.

.. table:: Table 13. Retirement input path

   ===========================================  ===========  ============
   Item                                         Delay (ps)   Left (ps)
   ===========================================  ===========  ============
   Clock period                                              1,111
   Core logic ahead of the top's port           722          389
   Top port buffer, wire and OCV                50           339
   Setup of the partition's first flop          36           303
   Setup uncertainty                            30           273
   Partition OCV and port buffer                about 43     about 230
   ===========================================  ===========  ============

The 772 ps partition budget is the core's 722 ps plus the top's 50 ps. It
is the input delay of every ``ret_`` input and the output delay of
``ret_ready`` at the partition's pins. The output path is split in the same
way, with the clock-to-output delay of the ``ret_ready`` flop in place of
the setup time. A driving cell on the clock port would add about 25 ps to
every arc of the partition's views, a delay that the top's own clock tree
already supplies at the pin.

9.2 Ports Between Partition and Spine
-------------------------------------

Every ``pkt_``, ``inv_`` and ``cfg_`` port is registered on both sides, and
each side gets half the period (555 ps) for its flop, wire and buffer.
The budgets hold in every one of the four placements, since the pins sit
on the inner edge in each of them.

The north row places the partition as drawn (R0), and the south row
mirrors it about the east-west axis (MX). The mirror moves the outer edge
and its ``ret_`` pins to the south, toward the south cores, and turns the
inner edge north, so in both rows the inner edge faces the spine. The
mirror keeps every pin at the same distance from the west end of its
edge, and the clock pin stays at the middle of the inner edge. Each spine
register is placed opposite its pin, so the wire between them is the same
for all four instances, and the longer run along the spine lies between
the top's own registers. The partition's internal wires are not changed by the
mirror, so one hardened layout with one set of pins and budgets serves
both rows.

9.3 Top Ports
-------------

Each port group of the top has an external delay, taken as a share of its
clock period, that applies to its inputs and outputs alike. Table 14 gives
the shares and what is left inside the top.

.. table:: Table 14. Top port budgets

   ==============  =========  ===========  =====================  ============
   Ports           Clock      Period (ps)  Outside (ps)           Inside (ps)
   ==============  =========  ===========  =====================  ============
   ``retK_*``      clk        1,111        722 (65%)              389
   ``fnl_*``       clk        1,111        445 (40%)              666
   ``s_axi_*``     axi_clk    2,222        1,111 (50%)            1,111
   ==============  =========  ===========  =====================  ============

The 389 ps of the retirement port are shared with the partition as in
Section 9.1. The funnel's 666 ps cover ``fnl_ready`` from its port to its
entry register and ``fnl_valid`` and ``fnl_data`` from the east-edge flops
to their ports. Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every
output drives 5 fF.

9.4 Static IR Drop
------------------

The specification allows a static drop of 2.5% a rail. A cell inside a
partition sees the drop of the top's grid at the partition's M6 supply
pins plus the drop of the partition's own grid, so the two levels share
the limit. The top takes the larger share because its mesh carries the
current of all four partitions as well as its own. Table 15 gives the
shares at the 0.63 V sign-off supply.

.. table:: Table 15. IR-drop shares

   ==========  =======  =========
   Level       Share    Drop (mV)
   ==========  =======  =========
   partition   1.0%     6.3
   top         1.5%     9.45
   total       2.5%     15.75
   ==========  =======  =========

Each level is signed off against its own share, and a script adds the
top's drop at each partition's pins to that partition's own drop
(Section 11.5).

9.5 Area
--------

The depth ``D`` of the output FIFO was set by the first synthesis of the
partition, which swept it over its legal range of 8 to 32 (runs 001 and
002). Each FIFO entry costs about 280 cells, and the rest of the partition
synthesizes to about 12,000 cells, below the first estimate. At D = 32 the
partition has 21,431 cells, 1,569 short of the planned 23,000, which only
a depth of about 37 would reach, outside the legal range. D is therefore
32, and the planned size of the partition is corrected to about 21,400
cells. Neither level is padded.
Table 16 gives the sizes.

.. table:: Table 16. Cells of each level

   ===========  ===============  ==================  =======
   Level        Planned          Synthesized         Run
   ===========  ===============  ==================  =======
   partition    about 21,400     21,431 (D = 32)     002
   partition    about 21,400     21,130 (D = 32)     004
   top          15,000           12,000              004
   ===========  ===============  ==================  =======

The second partition figure is the RTL whose default ``D`` is 32, with its
packet builder and FIFO changed after the sweep. The top's figure is its
own logic, the partitions being black boxes, with the order FIFO of
4 x (32 + 2) + 1 = 137 entries.

The partition outline follows from its flop count. At D = 16 the
partition has about 4,900 flops, every one an SDFHx1 scan flop of
0.36 um2. Table 17 derives the first outline at 54% utilization.

.. table:: Table 17. Partition area estimate

   ==============================  ====================================  =============
   Item                            Derivation                            Area (um2)
   ==============================  ====================================  =============
   Scan flops                      4,900 x 0.36                          1,764
   Standard cells after scan       flops and logic                       about 3,600
   Value macros                    2 x 16.72 x 84                        2,809
   Tag macros                      2 x 14.63 x 6                         176
   Macros with halos               2,985 and about 1,115 of halo         about 4,100
   Core area for cells at 54%      3,600 / 0.54                          about 6,670
   Outline                         6,670 + 4,100                         about 10,770
   ==============================  ====================================  =============

About 107 x 101 um (10,807 um2) holds this, the height being a whole
number of 0.27 um rows (374 rows, 100.98 um).

The top is built around the partitions. Its height is 3 + 101 + 34 + 101
+ 3 = 242 um, made of the two partition rows, each 3 um inside the die
edge, and the 34 um spine between them. The two partitions of a row and
the 10 um channel take 107 + 10 + 107 = 224 um of the 290 um width. The
remaining 66 um hold the west margin and, at the east end, the two
trace-buffer macros (20.33 x 166.6 um each, side by side because they are
too tall to stack), their halos and the funnel strip. The aspect ratio is
290 / 242, or 1.2 : 1. The channel may widen to 12 um at most.

At D = 32 the first outline of 106.974 x 100.980 um held the placed scan
netlist at 59.7%. Both sides grew by 3.51 um (65 sites and 13 rows), which
keeps the aspect ratio of the top near 1.2 : 1 and brings the partition to
54.2%. The top's die then follows from the partition outline, with the
margins, the channel and the spine in whole rows and on M5 tracks. Its
width is 3.024 + 2 x 110.484 + 10.044 + 63.14 = 297.176 um, rounded up to
whole sites, and its height 2 x 2.970 + 2 x 104.490 + 34.020 = 248.940 um.
Table 18 gives the outlines fixed at RTL freeze.

.. table:: Table 18. Outlines at RTL freeze

   ===========================================  ==========================  =====
   Item                                         Value                       Run
   ===========================================  ==========================  =====
   Partition standard cells, placed scan        4,240.4 um2                 007
   Partition area outside macros and halos      7,816.6 um2                 007
   Partition utilization                        54.2%                       007
   Partition outline                            110.484 x 104.490 um        007
                                                (2,046 sites by 387 rows)
   Top die                                      297.216 x 248.940 um        009
   ===========================================  ==========================  =====

9.6 Macro Power
---------------

The kit's macro Liberty already carries about 2.5 mW of clock and leakage
power for each macro, and sign-off adds the ``macro_mw`` figure of its
configuration on top of it. To avoid counting either twice, ``macro_mw`` is
entered as the estimate of Section 8.4 minus the Liberty's own power for
that macro, floored at 0. Table 19 gives the arithmetic for each macro
type.

.. table:: Table 19. Macro power in the IR-drop analysis

   ====================  =============  =============  ============  =============
   Macro                 Estimate (mW)  Liberty (mW)   macro_mw      Total (mW)
   ====================  =============  =============  ============  =============
   fakeram_256x128       3.0            2.56           0.44          3.0
   fakeram7_64x28        0.5            2.55           0             2.55
   fakeram7_2048x39      4.0            2.56           1.45          4.01
   ====================  =============  =============  ============  =============

The total equals the estimate wherever the estimate exceeds the Liberty's
own power. The tag macro's Liberty power alone is about five times its
0.5 mW estimate and ``macro_mw`` cannot go below 0, so the analysis carries
about 2.5 mW for each tag macro, which errs on the safe side. A partition
then carries 2 x 3.0 + 2 x 2.55 = 11.1 mW of macro power, against
7.0 mW in the estimates and about 17 mW with both figures added in full.
The top's two trace-buffer macros carry 8.0 mW. The Liberty figures of the
partition's macros are those of its sign-off power report (workload run,
typical corner, 2.55 to 2.57 mW each, run 010), and the trace buffer's
Liberty figure, 2.56 mW a macro, is that of the top's sign-off (run 015).
Its ``macro_mw`` of 1.45 mW was entered before that run from the other
macros' 2.55 mW, so the analysis carries 0.01 mW more than the estimate.

9.7 RTL Freeze
--------------

The RTL is frozen at its present state, on which the outlines of Table 18
rest. The partition's outline comes from its placed scan netlist (run 007)
and the top's die from that outline (run 009). From now on every RTL
change needs a reason from a report, a review or a failing test.

One change has been made since. The mutant check simulated the shadow's
clear mask wrongly as written, a part-select at a variable base, and the
mask is now picked by the way with the same function (run 012). Both
levels were rebuilt on it (run 013) and signed off (runs 014 and 015), on
the outlines above. The periodic resynchronization of Section 10 is added
after the freeze as an ECO on the same outlines.

10 Periodic Resynchronization
=============================

A partition can send a suppressed load anyway, at a fixed period, so that
a decoder receives the value of a load that it predicts at regular
intervals. Every Nth consecutive suppressed load of a core is emitted as a
load packet. N is ``cfg_resync_period``, which the top drives to all four
partitions from CTRL.RESYNC_PERIOD ("Scoria-DTE Ports and Registers",
Section 3). N = 0 turns the function off and is the reset value. With
N = 0 the partition works exactly as Sections 3 to 6 describe.

The change was asked for after the RTL freeze of Section 9.7. It adds
logic in stage D only and keeps the partition's outline and pins, so it
is brought into the frozen layout as an ECO (Section 10.6). For the same
operations accepted in the same cycles, the shadow, the replacement bits
and the merged order are those of N = 0, and only the packet stream gains
the packets of the resynchronized loads. The extra packets can make the
credit rule accept later operations later, as any packets do.

10.1 Count
----------

Each partition keeps one count, the number of suppressed loads of its
core since the count last restarted. A suppressed load is a traced load
whose outcome in Table 5 is no packet: a full load of a present word with
an equal value, or a partial load of a present word whose enabled bytes
are equal (``be`` = 0 included). The outcome is taken in D after the
landing invalidations of that cycle have been applied (Section 3.3.1), so
a hit that the store of a lower core turns into a miss in D emits its
load packet and is not counted.

A suppressed load that reaches D with the count at N - 1 is the
resynchronized load. It is emitted, and the count restarts. Any other
suppressed load increments the count. The loads counted between two
restarts are the consecutive suppressed loads of this section, and N - 1
of them are suppressed before the Nth is emitted.

Table 27 gives the effect of every event on the count of core K. A
restart sets the count to 0.

.. table:: Table 27. Events and the count of core K

   ==============================================  ==============================================
   Event                                           Count
   ==============================================  ==============================================
   suppressed load of core K in D, count < N - 1   incremented
   suppressed load of core K in D, count = N - 1   restarts, and the load is emitted
   packet of core K in D (a load that emits, a     restarts
   traced store, a resynchronized load)
   load of core K that a landing store of a        restarts, since the load emits
   lower core turns into a miss
   reserved operation, or an operation accepted    unchanged
   with the traced bit at 0
   packet or invalidation of another core that     unchanged
   leaves the outcome of core K's load alone
   ``rst_n`` in effect                             restarts
   fall of the effective enable                    unchanged
   first cycle of the registered enable at 1       restarts, with the shadow clear of Section 3.7
   new N taken into use (Section 10.2)             restarts
   N = 0                                           held at 0
   ==============================================  ==============================================

A fall of the enable does not restart the count. Operations accepted
with the traced bit at 1 complete as traced operations (Section 3.4), so a
suppressed load still in flight after the fall is counted and can be
emitted. No operation is traced between the fall and the next rise, and
the rise restarts the count in the cycle in which it clears the shadow.
The first resynchronized load after a synchronization word is therefore
the Nth suppressed load of its core traced after that word. The same
holds after the resynchronization that follows an error marker
(Section 4.6), which is a fall and a rise of the effective enable.

Table 28 gives the range of N.

.. table:: Table 28. Values of N

   ========  ==========================================================
   N         Behaviour
   ========  ==========================================================
   0         off, the reset value, with the count held at 0
   1         every suppressed load is emitted, so no load is suppressed
   2 to 255  N - 1 loads suppressed, then the Nth emitted
   ========  ==========================================================

At N = 255 the count runs from 0 to 254, which fits its 8 bits.

10.2 Period and Its Changes
---------------------------

N reaches each partition through one spine register, is sampled by a
partition register at its pin and is taken into use by a second register
one cycle later. Let e be the edge at which CTRL takes a write, which is
the ``axi_clk`` edge after the later of the write's AW and W handshakes
and is also a ``clk`` edge. The spine drives the new value from edge e+1,
the partition samples it at e+2 and takes it into use at e+3. The count
restarts at e+3 when the value in use changes.

A load in D in cycle e+3 or later, which is a load in A from cycle e,
uses the new N and counts from 0. A load in D in cycle e+2 or earlier uses
the old N and the old count, and it is still emitted if it completes the
old count. A write that leaves RESYNC_PERIOD unchanged, with the same
value or with strobe bit 1 low, restarts nothing.

A write that sets ENABLE and RESYNC_PERIOD together puts N into use at
e+3, the cycle in which the partition sees the rise of the effective
enable (Sections 4.1, 4.6). The first operation traced after the rise
reaches D in cycle e+8 at the earliest, so it finds the new N in use. N
and the enable leave the spine in the same way after ``rst_n``.

The two resets act as follows.

- ``rst_n`` restarts the count and sets both partition registers and the
  spine register to 0. CTRL keeps its value, so after the reset the
  partitions take N again, the count restarts once more, and N is in use
  before the first operation traced after the rise.
- ``axi_rst_n`` alone returns CTRL to 0 (Section 2.2). Tracing stops as at
  a disable, and N becomes 0 through the path above, which restarts the
  count and turns the function off. A traced load still in D before the 0
  is in use counts under the old N and can still be emitted. Software
  writes RESYNC_PERIOD again with ENABLE.

10.3 Packet and Decoder
-----------------------

A resynchronized load is sent as the load packet that Table 5 gives for a
load that emits. A full load is a full-load packet (kind 0) with its 8
data bytes, and a partial load is a partial-load packet (kind 1) with its
``be`` and its enabled bytes. A partial load with ``be`` = 0 gives a
packet of 1 + T + A + 1 bytes (4 at the least) with no data bytes. The
timestamp and address deltas are taken from the bases, and the packet
moves both bases as every packet does (Section 3.5). Nothing in the packet
marks it, and the lengths of Table 9 apply. The partition raises
``pkt_push`` for it in W, six cycles after acceptance, and CORE_PKTS
counts it. Its packet takes the place of its load in the merged order
(Section 4.2).

The decoder applies the packet as any load packet (Section 5). Its shadow
of that core equals the encoder's, so it finds the word present with an
equal value, or with equal enabled bytes, and Table 5 then leaves the
shadow unchanged. No word is written, no valid bit is set and no
replacement bit moves, so the decoder's shadow stays exactly as the
encoder's. The decoder needs neither N nor the count. Any other load
packet of a present word carries a value that differs from the shadow, so
a load packet that finds its word present and equal is always a
resynchronized load. A decoder can use it to confirm its shadow.

The encoder writes nothing for a resynchronized load. It makes no macro
write, no valid-set, no allocation and no replacement update, and it
leaves no writer record for the bypass of Section 3.3. The merged order
still sorts operations by their cycle in A and breaks ties by core index
(Section 4.2). For the same acceptance cycles, the shadow and the
replacement bits therefore follow exactly the sequence that they follow
with N = 0.

10.4 Pipeline, Ready and Credit
-------------------------------

The count is taken in D (cycle a+3), from the outcome as it stands after
the landing invalidations of that cycle. A resynchronized load sets only
what makes E build a packet and W push it, and it moves the delta bases.
The macro write, the valid and replacement updates and the writer
records follow the outcome of Table 5 as before.

A resynchronized load needs one FIFO slot and no macro write slot, and
ready is not held low in cycle a+4 for it. The bubble of Section 3.4 keeps
stage A empty while W writes the macros, and a resynchronized load has
nothing to write. Loads that hit are therefore still accepted one a cycle
while the credit allows it.

The FIFO slot is the one that the credit rule of Section 3.4 counts for an
operation in D that pushes. Until this change every such operation held
ready low, so the RTL could leave the D term out of its sum. A
resynchronized load in D is now added to the FIFO count that the credit
check sees in that cycle, and in E and W it is counted as every packet
that pushes. The FIFO never overflows, and when the trace path is slower
than the packets, ready falls through the credit rule alone.

A load of core i that hits and a store of core j to the same line, both in
A in cycle b, meet in D in cycle b+3 as follows.

- With j lower than i the store comes first in the merged order. The load
  is treated as following it, finds the set empty and emits its load
  packet as a miss. The count restarts, and the load is not a
  resynchronized load.
- With j higher than i the load comes first and keeps its hit. If it is
  suppressed with the count at N - 1, it is emitted as a resynchronized
  load in its place before the store. It has no valid-set for the landing
  to cancel. The set is cleared at the end of cycle b+3, and the decoder
  applies the load packet before the store packet clears the set in its
  shadow of core i.

10.5 Load Rate
--------------

Four cores that issue back-to-back hitting loads emit one packet a core
every N loads. With L the mean length of these packets, the cluster
sends 4 r L / N bytes a cycle when each core is accepted r loads a cycle.
The trace path carries 3.5 bytes a cycle (Section 6), and a core takes at
most one load a cycle, so each core sustains r = min(1, 3.5 N / 4L) loads a
cycle.

The hitting loads of the workload run (Section 11.3) are full loads whose
words lie within 15 words of one another and whose timestamps advance by
1 to 3 a load. Their packets have T = 1 while the timestamp moves less
than 256 between two packets, and A = 1, so L = 1 + 1 + 1 + 8 = 11 bytes
and r = 7N / 88. Every core sustains one load a cycle from N = 13, which
needs 44 / 13 = 3.38 bytes a cycle. N = 12 needs 3.67 bytes a cycle. At N
= 255 the timestamp delta reaches two bytes, and L = 12.

Table 29 gives the rate for several N. The bytes a cycle are those that
four cores at one load a cycle would need. The last column gives the
figures that the testbench's workload run measured on the changed design
(``load_rate_pct`` at N = 13 and ``load_rate_pct_nN`` for the others, run
024), as given below the table.

.. table:: Table 29. Sustained rate of hitting loads against N

   =====  ======  ========================  ===================  ==============
   N      L       Bytes a cycle at 1 load   Sustained rate (%)   Measured (%)
   =====  ======  ========================  ===================  ==============
   1      11      44.0                      8.0                  8.0
   2      11      22.0                      15.9                 15.9
   4      11      11.0                      31.8                 31.8
   8      11      5.50                      63.6                 63.6
   12     11      3.67                      95.5                 95.5
   13     11      3.38                      100                  100
   16     11      2.75                      100                  100
   32     11      1.38                      100                  100
   255    12      0.19                      100                  100
   =====  ======  ========================  ===================  ==============

The workload run of the changed design (Section 11.3) has the periodic
resynchronization on at N = 13, the smallest N at which every core
sustains one load a cycle. Its sign-off figure ``load_rate_pct`` is
printed at that N and must be 100, and this run gives the activity for
power. For every other N of Table 29 the testbench repeats the phase of
hitting loads apart from the workload run and prints ``load_rate_pct_nN``
(``load_rate_pct_n8`` for N = 8), the loads that the four cores together
are accepted per cycle past the fill of the FIFOs, divided by four, in
percent. These figures fill the last column and are not sign-off limits.
A short run shows more than the sustained rate for N of 12 or less,
because the partition FIFOs and the spine first absorb about 4 x (32 + 2)
packets.

10.6 Implementation
-------------------

The logic is one module, ``dte_enc_resync`` (instance ``u_resync`` of
``dte_encoder``), placed in stage D beside the value compare path so that
its cells can be found by instance name in the synthesized netlist and
added to the frozen layout by an ECO. A flat netlist names only its flops,
so the ECO's synthesis keeps the hierarchy (``SYNTH_HIERARCHY=1``), which
puts every cell of the module under ``u_resync``. Table 30 gives its
registers.

.. table:: Table 30. Registers of the periodic resynchronization

   ==========================  =====  ======  ======  ===================================================
   Register                    Bits   Clock   Reset   Content
   ==========================  =====  ======  ======  ===================================================
   ``resync_period_port_q``    8      clk     rst_n   ``cfg_resync_period`` sampled at the pin
   ``resync_period_q``         8      clk     rst_n   N in use, a change against the port copy restarts
   ``resync_count_q``          8      clk     rst_n   suppressed loads since the last restart
   ==========================  =====  ======  ======  ===================================================

The module decides the resynchronized load from the D outcome and feeds
two existing connections of the partition. The flag that the packet
builder registers into E and that moves the delta bases becomes the D
outcome or the resynchronized load, and the FIFO count that the credit
check reads gains the resynchronized load in D. The macro write, the
valid and replacement updates and the ready bubble keep the D outcome
alone.

To keep the D outcome off the ready path, the credit takes the slot for
every operation in D that finds the count at N - 1 (N not 0), whether it
is suppressed or not. An operation that emits instead holds ready low in
any case, so ready is the same as with the exact term.

The pins and the packet format do not change. ``cfg_resync_period`` is now
read, so the sign-off configuration of the changed partition must drop
the unread-input allowance of finding DR-19.

The 24 new flops run on the plain clock, with the count's enable in
logic. Section 2.3 requires only that a clock gate's enable include every
reset and clear of the flops behind it, and it requires no gate. Both
period registers load in every cycle and have no enable. The count
changes with most operations in D, and its gate's enable would need
``rst_n``, the enable rise, the change of N and every packet, so a gate
would save little. A new gate would also add a branch to the partition's
frozen clock tree, whereas plain flops join an existing leaf net. The
flops are scan flops like every other (Section 7).

The ECO links each of the 24 flops into the scan chain of the leaf group
that it joins, with its scan enable on ``scan_en``. The partition's chains
hold at most 523 flops (run 018), so a chain holds at most 547 even with
all 24, within the 600 of Section 7. The shift check of Section 11.5 runs
on the ECO layout and expects the chains that take the new flops to be
24 flops longer in all than in the frozen layout, and every other chain
unchanged.

The frozen sources stay unchanged. The change is kept as patches in
``eco/`` for the reference model, the RTL, the Murphi models and the
testbench, which ``make eco-src`` applies in that order to a copy under
``build/eco/src``.
``designs/dte_encoder_eco.json`` names the patched copy.

10.7 Verification
-----------------

The reference model counts suppressed loads per partition at their merged
position, with the restarts of Table 27, and gives a resynchronized load
its packet without the ready bubble. It takes N as Section 11.1 states.
With N = 0 it gives the packets and acceptance cycles of the unchanged
model. Its tests cover N = 0, 1, 2 and 255, a change of N in mid-count,
a change at its acceptance cycle with loads in D in cycles e+2 and e+3,
``rst_n`` as a new model, the restarts and the decoder's replay.

The pipeline model of Section 11.2 takes the change through a patch of
its own. N is 0 or 1, chosen at the start, and N = 1 sends every
suppressed load, so the count stays at 0. The model adds the output FIFO,
from which the funnel may take the head packet in any cycle, and the
credit rule of Section 3.4 with its D term. A push into a full FIFO is an
error, and the decoder checks that a load packet finds its word present
and equal exactly when the load is resynchronized (Section 10.3). A
resynchronized load in D reaches the credit limit only with four
operations in flight and a FIFO of three slots, so the runs of the change
have one tag. ``make eco-model`` runs the configurations and the planted
fault of Table 31 on the patched copy, and ``make eco-model
ECO_MODEL_GOALS="model check-fails"`` runs every configuration and fault
of the patched models. Table 31 gives the results with two threads
(``ECO_MODEL_THREADS=2``). The times leave out the compile.

.. table:: Table 31. Model runs of the change

   =======================  ============================================  ==========  ========  ==============
   Run                      Size                                          States      Time (s)  Result
   =======================  ============================================  ==========  ========  ==============
   pipeline-resync          1 set, 2 ways, 1 tag, 2 words, full           1,071,308   43        pass
                            accesses, 4 operations in A to W, FIFO of
                            3 slots, 1 invalidation held, N = 0 or 1
   pipeline-resync-partial  as pipeline-resync, with full, partial and    1,921,742   62        pass
                            ``be`` = 0 accesses and no invalidations
   no-d-term                as pipeline-resync without invalidations,     166,062     5         counterexample
                            credit sum without the D term
   =======================  ============================================  ==========  ========  ==============

Both passing runs hit the covers of a resynchronized load in W beside a
read in A and of the D term alone holding ready low, so both cases are
reachable under the specified rules. They leave the eviction covers unhit,
which need a second tag, and the partial run also leaves the landing
covers unhit. The runs leave out N above 1 and with it the count and its
restarts, a change of N, reset and the enable, a second tag with four
operations in flight, partial accesses together with invalidations, and
the order model. The reference model's tests and the testbench cover
these.

The fault no-d-term ends with "output FIFO overflow" at N = 1. Its state
count is what the threads explored before the counterexample, which
varies a little from run to run. Table 32 gives its trace, with the cycle
of each operation of core 1 in stage A. The funnel takes the first packet
in cycle 6 and no other.

.. table:: Table 32. Trace of the fault no-d-term

   ======  ====================================  =============================
   Cycle   Operation                             Packet
   ======  ====================================  =============================
   0       load P word 0, data 0, full           load, data 0 (miss)
   6       load P word 0, data 0, full           load, data 0 (resynchronized)
   9       load P word 0, data 0, full           load, data 0 (resynchronized)
   10      load P word 0, data 0, full           load, data 0 (resynchronized)
   11      load P word 0, data 0, full           load, data 0 (resynchronized)
   ======  ====================================  =============================

In cycle 9 the load of cycle 6 is in D and the load of cycle 9 in A, so
the credit sum is 1 + 1 + 2 = 4 against 3 free slots and ready must be low
in cycle 10. Without the D term the sum is 3, the load in A in cycle 11 is
accepted, and its push in cycle 16 finds the FIFO full after the pushes
of cycles 11, 14 and 15. The case ``resync_credit_d_term`` below meets the
same limit with stores.

The testbench checks the changed design with at least the following
cases, each against its own shadow model and the restart rules above.
Those named are directed cases of their own.

- N = 0 after reset and after ``axi_rst_n``, with streams equal to those of
  the unchanged design;
- N = 1, 2 and 255 on hitting loads, full and partial, ``be`` = 0
  included, with ready never held low for a resynchronized load;
- ``resync_no_bubble``: N = 1 and a hitting full load of core 0 accepted
  in cycle 9, with ready high in cycle 14 and ``pkt_push`` in cycle 15;
- ``resync_empty_partial_load``: N = 1, a full-load packet at timestamp
  1,000, then a partial load with ``be`` = 0 of the same word at
  timestamp 1,300, whose packet has T = 2 and 5 bytes;
- ``resync_period_change``: a change of N with loads in D in cycles e+2
  and e+3, and a write that keeps N;
- restarts by a store, by a miss, by a landing store of a lower core, by
  ``rst_n`` and by an enable toggle with loads in flight;
- the two orders of a resynchronized load and a same-line store of another
  core in one cycle;
- N = 1 on four cores with the funnel stalled until every FIFO is full,
  with no FIFO overflow;
- ``resync_credit_d_term``: N = 1, the funnel stalled with 3 free slots in
  the FIFO of core 0, a hitting full load of core 0 accepted in cycle 9
  and stores offered in cycles 12, 13 and 14, of which the third is not
  accepted in cycle 14 and no push finds the FIFO full;
- the workload run at N = 13 and the figures of Table 29 (Section 10.5).

11 Verification
===============

11.1 Reference Model
--------------------

The reference model (``model/dte_model.py``) is written in Python from
Sections 3 to 5, ahead of the RTL. From the operations accepted at the
four retirement ports, with their acceptance cycles, it forms the packets
of each partition, the merged order, the funnel words with their headers
and check bits, and the counter values. Its decoder replays the funnel
words as Section 5 describes and checks every suppressed load against the
shadow of its core.

The model applies each operation at its merged position instead of
following the pipeline, since the window rules of Section 3.3.1 make the
RTL match that order. It has no resets and no AXI registers beyond the
counters, and it models the enable only by its rise. It takes each N of
the periodic resynchronization together with the first acceptance cycle
that uses it, which is cycle e-1 at the port for a CTRL write taken at
edge e (Section 10.2). ``rst_n`` is modelled by starting a new model,
which takes N again before its first rise. The error marker and
the resynchronization after it are left to the caller. Its scheduler takes
``fnl_ready`` as always high and keeps every case clear of the credit
limit by a pessimistic drain instead of the credit rule. The model's own
tests run in CI.

``model/gen_cases.py`` writes the directed trace cases of ``tests/cases``
from the model, each as the offered operations and the packets expected
after the first synchronization word. Before it writes a case it checks
that every operation is accepted in the intended cycle, that the outcomes
named in the case hold, and that the decoder replays the packed words to
the same operations. CI fails when the committed cases differ from the
generator's output. Table 20 lists the cases.

.. table:: Table 20. Trace cases

   ========================  ============================================================  =======
   Case                      Sequence                                                      Finding
   ========================  ============================================================  =======
   dr01_inv_bypass           invalidation of set 5 landing while another core stores Z     DR-1
                             then Y to one word, in ten timings and core pairs
   dr23_same_word_stores     store pairs to one word accepted 1 to 4 cycles apart and      DR-23
                             offered 5 apart, full and partial
   dr24_adjacent_words       stores and fills to both halves of one 128-bit macro word     DR-24
   dr25_alloc_bypass         reload of an evicted line, two misses to one set and a load   DR-25
                             of the new line's cleared word, 1 to 4 cycles apart
   dr26_inv_landing          load on core i from 1 cycle before to 7 after a store on      DR-26
                             core j, for all 12 core pairs
   dr27_outcomes             store-miss allocation, partial-load merge, replacement bit    DR-27
   rev2_store_h_bypass       second store accepted three cycles after the first is in A,   R2-1
                             to the same word and to the other half
   random_mixed              400 operations of every type on four cores and four sets      R2-2
   ========================  ============================================================  =======

11.2 Model Checking
-------------------

The ordering and pipeline rules are model-checked in Murphi before the RTL
that implements them is written. Both models check data, order and
deadlock. Table 21 lists them.

.. list-table:: Table 21. Murphi models
   :header-rows: 1
   :widths: 20 45 35

   * - Model
     - Scope
     - Checks
   * - ``murphi/order.m``
     - Stores and their invalidation lanes landing in b+3, push masks and
       synchronization entries in the order FIFO with its reserved entry,
       and the decoder's replay. A message that a state does not expect is
       an error.
     - Every suppressed load is predicted by the decoder. The merged order
       is the decoder's order. The order FIFO never overflows, and no core
       waits forever for ready.
   * - ``murphi/pipeline.m``
     - One partition cycle by cycle, stages A to H, with Tables 5 and 6,
       the ready bubble, the bypass from D, E, W and H and the window
       rules of Section 3.3.1, against landing invalidations from the
       other cores. The output FIFO, the credit rule and N of 0 or 1 are
       added for the runs of Section 10.7.
     - After every operation in merged order the tags, valid bits,
       replacement bits and value words equal the decoder's shadow. The
       output FIFO never overflows, and the pipeline never stops accepting.

Each model runs at the smallest size at which requests still collide, and
states that size and what it leaves out. The models are run by ``make
model``, outside CI, and a model that runs past five minutes is cut down.
Every counterexample becomes a directed case of the testbench.

Table 22 gives the configurations that ``make model`` runs, with four
threads, and their results. The times leave out the compile.

.. table:: Table 22. Model configurations and results

   ================  ==================================================  ==========  ========
   Run               Size                                                States      Time (s)
   ================  ==================================================  ==========  ========
   pipeline          1 set, 2 ways, 3 tags, 2 words, full accesses,      8,626,550   235
                     2 operations in A to W, 1 invalidation held
   pipeline-partial  1 set, 2 ways, 2 tags, 2 words, full, partial and   1,781,473   29
                     ``be`` = 0, 2 operations, no invalidations
   order             2 cores, D = 2, S = 2, 9 order entries, loads and   688,858     18
                     stores, 2 values, enable toggles, at most 2
                     operations or packets held
   order-fill        as order, stores only, 1 value, no limit on         2,529,838   56
                     operations or packets held
   ================  ==================================================  ==========  ========

Data is one bit a word, which stands for the whole 64-bit value, and a
partial access enables that bit or nothing. The pipeline model steps
core 1, which has one lower and one higher neighbour, and sees the stores
of cores 0 and 2 only as invalidations that land in b+3. The pipeline run
takes about four fifths of the five-minute limit.

No configuration found a counterexample under the rules of this
specification. The pipeline run hit the cover of every case of findings
DR-1, DR-23, DR-24, DR-25 and DR-26 and of the H bypass, so each case is
reachable under these rules.

``make -C murphi check-fails`` runs the planted faults of Table 23. Each
removes one rule of this specification and must end in a counterexample,
and every one did. Their traces are listed in "Scoria-DTE Murphi Bench
Cases", Section 3, and are not yet among the cases that the testbench
replays.

.. table:: Table 23. Planted faults

   ===================  ========  ===========================================================
   Fault                Finding   Rule removed
   ===================  ========  ===========================================================
   no-h-bypass          R2-1      bypass from H into C
   cancel-follower      DR-1      a writer in D that follows the store keeps its set
   drop-follower        DR-1      C takes the valid-set forwarded by a following writer in D
   word64-match         DR-24     value bypass matched on the 128-bit word
   no-repl-bypass       DR-25     replacement-bit bypass
   no-line-clear        DR-25     line-clear bypass on an allocation
   no-d-word            DR-23     post-write word forwarded from D
   land-b4              DR-26     landing in b+3, in the pipeline model
   order-land-b4        DR-26     three registers on the invalidation path, in the order model
   order-tie-high       DR-26     D follows a store of a lower core only
   order-short          DR-2      reserved synchronization entry of the order FIFO
   hold-short           R2-4      hold-off of 16 cycles (6 in the fault)
   no-credit            DR-3      two extra FIFO slots of the ready rule
   no-d-term            RC-4      D term of the credit rule, in the changed model
   ===================  ========  ===========================================================

The fault no-d-term is run on the patched copy of Section 10.7, and its
trace is given there.

The models leave out the following, which is left to the testbench:

- packet bytes, lengths and deltas, the packer, the trace buffer, ECC, the
  error marker and the funnel (the merge unit feeds the decoder directly);
- reset, reserved operation types and untraced operations, and the change
  of Section 10 outside the runs of Section 10.7;
- in the pipeline model, more than one set, a second invalidation in the
  window while the first is held, a third operation in flight, and partial
  accesses together with invalidations;
- in the order model, the pipeline between the port and D, which is
  reduced to stage occupancy with the shadow read and written at once in
  D, and more than one word of shadow;
- more than two cores.

11.3 Testbench
--------------

The top-level testbench (``tb/dte_tb.sv``) is self-checking and is written
from this specification by an engineer other than the author of the RTL.
It runs on the RTL and on the netlists. Table 24 lists its runs, as the
sign-off configurations of both levels name them.

Every run checks the funnel stream, packet by packet in merged order,
against the bench's own shadow model of the four cores. In every cycle it
checks that ``retK_ready`` and ``fnl_valid`` are low while ``rst_n`` is in
effect, that no output is unknown after reset, that every ready is high
from 40 cycles after a disable, that ``fnl_data`` holds while the funnel
stalls, and that AXI responses come only when owed and are held until
taken. Idle retirement ports and AXI buses carry random data. At the end
of every run the event counters and STATUS are read against the bench's
own counts.

.. table:: Table 24. Testbench runs

   ===========  ====================================================================
   Run          Stimulus and checks
   ===========  ====================================================================
   workload     a mixed phase with a random funnel, then back-to-back hitting
                loads, full stores that change one byte and full loads that miss,
                on four cores at once; gives the activity for power
   resets       ``rst_n`` alone in mid-traffic, followed by a sync word; the
                four-load sequence after ``rst_n`` alone; valid held across
                ``rst_n`` pulses of 1 to 3 cycles; release on both ``axi_clk``
                parities; ``axi_rst_n`` alone, of one and two edges with a write
                held across it, and after odd and even numbers of writes;
                register writes while ``rst_n`` is in effect; both resets together
   ordering     Z and Y stores around another core's store; same-word and
                other-half store pairs 1 to 5 cycles apart, full and partial, in
                both ways; fills followed by a store to the other half; eviction
                and two misses 1 to 3 cycles apart; store-miss allocation,
                partial-load merge and the four-load replacement sequence; stores
                to absent words of a present line; data equal to the sync and
                marker words; every word of both ways over stale macro contents;
                accesses to the other way and to the allocated way 1 to 5 cycles
                behind an allocation; stores 1 to 4 cycles behind a writer whose
                valid-set a landing invalidation cancels; reserved types and
                ``be`` = 0 among random traffic
   landing      lines kept in every set of every core while the others are
                written; replacement and invalidation in every set, back to back
                and spaced apart; a load on core i from 1 cycle before to 7 after
                a store on core j, for all 12 core pairs
   credit       staggered stores with the funnel stalled until the trace buffer,
                the order FIFO and every partition FIFO are full; one slot at a
                time with misses and stores; a disable with everything full;
                re-enable with packets kept and three toggles with the funnel
                stalled; 19-byte packets through every FIFO entry; a single
                store, then idle
   enable       the four-load sequence after a toggle; STATUS around a fall;
                disable and re-enable 0 to 21 cycles apart with stores in flight;
                a disable behind a stalled funnel; toggles with a random funnel
   ecc          INJECT writes that arm nothing; single flips of data, check and
                parity bits in each half; one flip in each half; double flips in
                each half with the error marker and the resynchronization;
                ECC_CORR and ECC_UNCORR saturated; one INJECT write after
                ``rst_n`` released on either parity
   registers    reset values; CTRL fields and byte strobes; unmapped and
                read-only offsets; INJECT kept through writes to other offsets;
                every counter loaded byte by byte; counters
                after traffic; CORE_PKTS, CORE_STALLS and CORE_RSVD through
                saturation; a counter write meeting a stall from 3 cycles before
                to 4 after it; LEVEL with the funnel stalled
   random       ten phases of constrained random traffic on 1 to 4 sets with
                the funnel ready, stalled or random, run with seeds 1, 2 and 3;
                seeds 1 and 3 add enable toggles
   cases        every trace case of Table 20 against its expected packets and
                acceptance cycles
   ===========  ====================================================================

The workload run prints the figure ``load_rate_pct``, the loads accepted
per core per cycle in a phase of back-to-back hitting loads, in percent,
taken from the slowest of the four cores. It must be at least 100. It also
prints ``store_rate`` and ``miss_rate``, the operations a cycle of the
whole cluster past the fill of the FIFOs, which must be at least 95% of
3.5 / 5 and 3.5 / 11 (Section 6). On the changed design the whole run has
the periodic resynchronization on at N = 13 (Section 10.5).

In the whole sign-off of both levels (run 018) every bench run passed on
the RTL, on the synthesized and on the final netlist from three random
starts and from all ones. With the cases added in run 017, the
partition's bench catches 29 of 30 mutants (26 required) and 20 of 20 in
control logic (14 required), and the top's 28 of 30 and 20 of 20. Lines are covered in full at both levels, branches in
full in the partition and to 99.4% in the top. The three survivors cannot
change an output, by the reasoning of run 017; no proof of the command
settles them.

11.4 Sign-off
-------------

Sign-off is the ``signoff`` command, configured in ``signoff/`` for
``dte_encoder`` and ``dte_top``. It runs the testbench on the RTL and the
netlists with coverage and mutants, equivalence checking, clock-domain
checks, setup and hold in both modes at the slow and fast corners with
extracted parasitics and OCV, the port budgets, slew, capacitance and
fanout, placement, routing, antennas, the power grid, static IR drop, DRC
and LVS. The project keeps no copy or wrapper of these checks. The design
is signed off when one ``make signoff`` run from a clean checkout passes at
both levels and the scripts of Section 11.5 pass.

The partition's whole sign-off gives SIGNOFF PASS (run 014), and so does
the top's (run 015), on the layouts rebuilt after the last RTL change.

11.5 Project Scripts
--------------------

The project's own scripts cover what the ``signoff`` command does not
measure. Table 25 lists them with their limits.

.. table:: Table 25. Project checks

   ======================  =================================================  ======================
   Check                   Method                                             Limit
   ======================  =================================================  ======================
   scan shift              shift simulation through every chain of both       600 flops a chain
                           levels in mode ``shift``
   four-state reset        short four-state simulation through both resets    no control output
                                                                              unknown after reset
   flat timing             both levels flat, extracted parasitics             top port budgets
   utilization             placed scan netlist of the partition               54% at RTL freeze
   channel width           channel between west and east partitions           12 um
   SLVT share              SLVT cells over all cells at each level            25%
   invalidation latency    cycles from a store's acceptance until the other   7 cycles
                           shadows read the cleared set
   IR drop between levels  top's drop at each partition's pins plus the       2.5% a rail
                           partition's own drop
   ======================  =================================================  ======================

By Section 3.3.1 a store accepted in cycle b-1 is cleared from the other
shadows for reads from cycle b+4, a latency of 5 cycles. At the ports a load of another core sees the store when it is
accepted in the same cycle (a higher core index) or one cycle later, and
the landing run prints that gap for every pair.

Every script is tried in CI on good and bad inputs of its own. Table 26
gives the script and make target of each check and what it has been run
on.

.. table:: Table 26. Scripts of the project checks

   ======================  ===================================  =================  ======================================
   Check                   Script                               Target             Run on the design
   ======================  ===================================  =================  ======================================
   scan shift              ``scripts/checks/scan_shift.py``     check-scan-shift   16 and 72 chains, final and ECO
                                                                                   layouts, run 024
   four-state reset        ``scripts/checks/reset_x.py``        check-reset-x      RTL and patched RTL, run 024 and CI
   flat timing             ``scripts/checks/flat_timing.py``    check-flat-timing  5.1 ps setup, 5.1 ps hold on the
                                                                                   changed design, run 024
   utilization             ``scripts/check_floorplan.py``       check-floorplan    54.2%, run 007
   channel width           ``scripts/top/check_channel.py``     test-top-channel   10.0 um, run 024
   SLVT share              ``scripts/checks/slvt_share.py``     check-slvt         0.88% of 113,487 cells, run 024
   invalidation latency    ``scripts/checks/inv_latency.py``    check-inv-latency  0 or 1 cycles, all 12 pairs, run 024
   IR drop between levels  ``scripts/checks/ir_total.py``       check-ir           1.41% a rail, run 024
   abstract pins           ``scripts/checks/abstract_pins.py``  handoff            both hand-off abstracts, run 024
   ======================  ===================================  =================  ======================================

12 The 1.0 GHz Grade
====================

The 1.0 GHz grade is the changed design of Section 10 built for a
1,000 ps clock at the same SS, 0.63 V, 100 C corner. It keeps the
outlines, pins and placements of release 1.0.

12.1 Clocks and Port Budgets
----------------------------

``axi_clk`` is still divided by two from the source of ``clk``, and the
clock uncertainty, the derates and the skew between the clock ports of
Section 2.4 are unchanged. Every port budget keeps its share of the period
and its minimum delay of 0, and the shift mode keeps its 10 ns clock.
Table 33 gives the clocks and the maximum delays of the port budgets
against release 1.0.

.. table:: Table 33. Clocks and port budgets of the grade (ps)

   ========================================  ============  ==============
   Item                                      Release 1.0   1.0 GHz grade
   ========================================  ============  ==============
   ``clk`` period                            1,111         1,000
   ``axi_clk`` period                        2,222         2,000
   Setup uncertainty                         30            30
   Hold uncertainty                          8             8
   ``retK_*`` at the top (65%)               722           650
   ``ret_*`` at the partition                772           700
   Partition's spine ports (50%)             555           500
   ``fnl_*`` (40%)                           445           400
   ``s_axi_*`` (50% of ``axi_clk``)          1,111         1,000
   ``rst_n``                                 555           500
   ``axi_rst_n``                             1,111         1,000
   Scan ports in mode ``func``               555           500
   ========================================  ============  ==============

The core drives and samples the retirement port 650 ps into the cycle,
which leaves 350 ps between the top's edge and the partition's first
flop. The top keeps 50 ps of it for its port buffer and wire, so the
partition's ``ret_`` inputs and ``ret_ready`` are budgeted at 700 ps and
300 ps are left inside the partition. Table 34 follows one retirement
input as Table 13 does for release 1.0. It leaves about 191 ps for wire
and margin, against about 230 ps in release 1.0.

.. table:: Table 34. Retirement input path at 1,000 ps

   ===========================================  ===========  ============
   Item                                         Delay (ps)   Left (ps)
   ===========================================  ===========  ============
   Clock period                                              1,000
   Core logic ahead of the top's port           650          350
   Top port buffer, wire and OCV                50           300
   Setup of the partition's first flop          36           264
   Setup uncertainty                            30           234
   Partition OCV and port buffer                about 43     about 191
   ===========================================  ===========  ============

12.2 Release 1.0 Layouts at 1,000 ps
------------------------------------

The routed layouts of the changed design of release 1.0 were timed with
the grade's constraints, flat and the partition alone, for setup at the
slow corner (run 025). Table 35 gives every class with a failing end.
A class marked met has no end within 30 ps of failing, and n/a one that
has no paths at that level.

.. table:: Table 35. Failing ends of release 1.0 at 1,000 ps (run 025)

   =========================  =====  ======  ========  =========  =========  =========
   Class                      Flat   Flat    Flat      Partition  Partition  Partition
                              ends   worst   TNS       ends       worst      TNS
   =========================  =====  ======  ========  =========  =========  =========
   retirement input           302    -33.9   -2,165.0  0          met        0
   retirement to counters     5      -18.3   -38.7     n/a        n/a        n/a
   register block             2      -68.9   -69.0     n/a        n/a        n/a
   clk/axi_clk crossing       1      -14.2   -14.2     n/a        n/a        n/a
   lookup and macros          12     -12.6   -131.7    3          -12.6      -32.7
   ``u_port``                 4      -11.6   -46.2     1          -11.6      -11.6
   ``pkt_ready`` to FIFO      0      met     0         6          -9.2       -31.6
   gates
   all                        326    -68.9   -2,464.9  10         -12.6      -75.9
   =========================  =====  ======  ========  =========  =========  =========

Of the 326 failing ends of the flat level 324 miss by less than 30 ps,
and so do all 10 of the partition. The retirement inputs hold 88% of the
flat TNS and fail flat only. The partition alone meets its ``ret_``
budget by 30 ps or more, while the top spends 127.1 ps against its 50 ps
on the worst end. The spine, the merge unit, the packer, the trace buffer
and the funnel port have no failing end. No end fails hold at the fast
corner, and the hold slacks equal those at 1,111 ps.

12.3 Levers
-----------

Each failing class is closed with the cheapest lever that its data
allows, in this order: the threshold voltage (Vt), sizing and buffering,
the clock (the partitions' 40 ps lag, the trunk's latency and useful skew
at leaf nets), placement and pins inside the fixed outlines, and last
RTL retiming that keeps every cycle at the ports. SLVT cells are placed
by slack after routing, within the specification's 25% of cells, of
which release 1.0 uses 0.88% (run 024). Table 36 gives the levers of
each class and the picoseconds it needs, its worst slack negated.

.. table:: Table 36. Levers of each failing class (run 025)

   =========================  ======  ================================================
   Class                      Needed  Levers in order
                              (ps)
   =========================  ======  ================================================
   retirement input           33.9    The partitions' lag (Section 12.6), whose hold
                                      cells take 96.1 of the 127.1 ps spent at the
                                      top on the worst end, then Vt and sizing of
                                      the port buffer, then useful skew at the
                                      ``u_port`` leaf nets within the partition's
                                      own hold slack at its pins.
   retirement to counters     18.3    The partitions' lag, which sets the flat
                                      reference, then Vt and sizing of the port
                                      buffer and hold cell.
   register block             68.9    Sizing of the four hold cells at the counter's
                                      D pin (244.6 ps, with 64.8 ps of hold slack),
                                      then Vt on the increment chain.
   clk/axi_clk crossing       14.2    Sizing of the six hold cells on the path.
   lookup and macros          12.6    Vt and sizing on the compare and the count
                                      enable, then useful skew at their leaf nets.
   ``u_port``                 11.6    Vt and sizing of the resynchronization ECO's
                                      cells into ``ret_ready``.
   ``pkt_ready`` to FIFO      9.2     None flat, where it passes by 30 ps or more.
   gates                              Alone, sizing of its 78.3 ps hold cell.
   =========================  ======  ================================================

No RTL retiming is planned. Every failing end but the packet counter's
misses by less than 34 ps, and the counter's hold cells alone take
244.6 ps of its path.

12.4 Spare Cells
----------------

Both levels of the grade carry spare cells, so that a fix after tape-out
can be made in metal alone. They are placed after the first global
placement in islands at the centroid of the logic that each could serve,
and the legal placement that follows moves them a few microns at most.
Every island has the same mix. Table 37 gives the islands.

.. table:: Table 37. Spare cell islands

   =========  ==========  ==============================================
   Level      Island      Logic at its centroid
   =========  ==========  ==============================================
   partition  compare     ``u_lookup.d_equal``, ``d_present``, ``d_hit``
   partition  resync      ``u_resync``, the resynchronization counter
   partition  packet      ``u_packet.w_packet``, the FIFO write pointer
   partition  shadow      ``u_shadow``, the word-valid flops
   partition  port        ``u_port``, the input registers and ready
   top        merge       ``u_merge``
   top        registers   ``u_reg_clk`` and ``u_reg_axi``
   top        packer      ``u_packer`` and ``u_tbuf``
   top        spine       ``u_spine``
   top        funnel      ``u_funnel``
   =========  ==========  ==============================================

Table 38 gives the mix of one island. The kit has no 2:1 multiplexer, so
an AO22x1 with a spare inverter on its select serves as one.

.. table:: Table 38. Spare cells of one island

   ==================  =========  ===
   Cell                Partition  Top
   ==================  =========  ===
   NAND2xp5            8          6
   NOR2xp33            8          6
   AOI21xp5            6          4
   OAI21xp5            6          4
   AOI22xp5            4          2
   OAI22xp5            4          2
   INVx2               10         8
   BUFx2               6          4
   AO22x1              6          4
   SDFHx1              10         8
   all                 68         48
   ==================  =========  ===

A partition holds 340 spares and 75 tie cells, and the top 240 and 50,
about 1.4% of the cells at each level. Every input of a spare gate is
tied low by a TIELOx1 cell, which serves at most 12 pins, and its output
is left open. The gates, their tie cells and tie nets are kept from
repair. A spare flop is clocked by ``clk`` with its D tied low, takes
``scan_en`` on SE and is stitched into the chain behind the nearest
chained flop, so the design stays full scan and a metal-only change that
uses the flop finds it scanned. The stitch by leaf after the tree orders
it among its leaf group. The register island's flops are on ``clk`` too.
A fix in the ``axi_clk`` register unit moves a spare flop's clock pin to
a nearby ``axi_clk`` leaf net, which is also a change in metal alone. A
spare flop whose D, SI and SE are all tied low may stand off the chains,
and the floorplan and scan shift checks count it apart.

12.5 Hold Margin
----------------

Every timed end of the grade keeps at least 5 ps of hold slack at the
fast corner beyond the 8 ps hold uncertainty, at each level's own
sign-off and in flat timing of both levels. The margin covers what lies
outside the checked views: a metal-only fix on the spare cells reroutes
wires beside the ends it passes, the SRAM views are typical only, and
sign-off's extraction read up to 3 ps less hold than the flow's own on
the top of release 1.0 (5.1 ps against 2.1 ps, run 024). The flow aims
above the margin by what each step was seen to lose. The partition's
repair after the tree aims at 14 ps, because the routed wires took 4.6 ps
of its first aim of 10 ps (run 026). The top's hold ECO on the routed
database pads every end under 8 ps in its own and in the flat reference,
each 2 ps past it, so that sign-off's extraction still finds 5 ps. Each
level's sign-off configuration of the grade holds the margin as a goal
of 0.005 ns on ``hold_slack_ns``, and the flat-timing check fails a hold
slack under 5 ps.

12.6 Partition Lag and Hold Cells
---------------------------------

The top's trunk clocks the partitions a set time after its own registers
at the fast corner (Section 8.3). The lag trades hold padding between two
kinds of paths. A longer lag pads the retirement inputs, whose minimum
delay at the top's port is 0, ahead of the later partition registers, and
those cells cost setup out of the 350 ps of the retirement port. A
shorter lag pads the partitions' packet and invalidation outputs into
the spine instead, which have 500 ps a side. Flat timing also counts the
port budgets from a register near the mean of all registers, partition
registers included, so a long lag moves that reference later and takes
setup from the retirement inputs that the top's own counters read.

The top was laid out with lags of 0, 20 and 40 ps on the same partition
and with the same settings otherwise (run 028). Table 39 gives the
results.

.. table:: Table 39. Top of the grade against the partition lag (run 028)

   ==================================  =======  =======  =======
   Figure                              0 ps     20 ps    40 ps
   ==================================  =======  =======  =======
   setup, top's own view (slow)        -1.2     27.2     16.4
   setup, flat (slow)                  35.0     29.6     -22.8
   hold, flat (fast)                   5.1      5.1      5.1
   hold cells at the ports             514      557      1,280
   hold cells, partition to spine      473      189      36
   hold cells in all                   1,846    1,525    2,095
   placed cells of the top             16,901   16,580   17,194
   ==================================  =======  =======  =======

The grade takes a lag of 20 ps, the only one that meets setup in both
views, with the fewest hold cells. Of the 350 ps of the retirement port
the top's hold padding then takes about 20 ps at the fast corner, about
35 ps at the slow one, inside its 50 ps share. The ``ret_ready`` output
may leave a partition 300 + 20 = 320 ps after the top's registers, which
leaves 30 ps for the port buffer and wire to the top's edge. The hold ECO
holds the top's outputs 10 ps stricter, release 1.0's 30 ps less the
20 ps by which the lag is shorter.

13 Release 1.2: Register Change in Metal
========================================

Release 1.2 changes two registers of the top of the 1.0 GHz grade. Its
base layers are those of release 1.1, as after a base-layer tape-out, so
the change is made on the spare cells of Section 12.4 in metal alone. The
partition is release 1.1's and does not change. "Scoria-DTE Ports and
Registers", Section 3.1, gives both changes as software sees them, and its
Table 4 the cases where requests meet.

13.1 ECC_SYND Hold
------------------

In releases 1.0 and 1.1 every drained word with an error loads ECC_SYND,
so the corrected words drained after an uncorrectable one overwrite its
syndrome before software can read it. Release 1.2 adds a hold flop
(``synd_hold``, ``clk``, ``rst_n``). A drained word that is uncorrectable
in either half sets it, and while it is set no drained word loads
ECC_SYND, so ECC_SYND keeps the syndrome of the first uncorrectable word
since the hold was last released. A write of ECC_UNCORR releases the hold,
whatever its data and strobes. The hold does not depend on FREEZE.

The write of ECC_UNCORR takes effect in the cycle of its ``clk`` pulse
(cycle e+1 for a write taken at edge e, Section 2.1). In that cycle the
hold is already released, so a drained word with an error loads ECC_SYND,
and an uncorrectable word sets the hold again. ECC_UNCORR takes the
written value and does not count that word, as Section 4.8 says, but its
syndrome is kept. Table 40 gives the rules for a word drained in cycle d,
whose events reach the registers in that cycle.

.. table:: Table 40. ECC_SYND and its hold for a word drained in cycle d

   ==============================================  ===================  ====================
   Condition in cycle d                            ECC_SYND at d+1      Hold at d+1
   ==============================================  ===================  ====================
   Word with an error, hold clear                  loaded               set if uncorrectable
   Word with an error, hold set                    kept                 set
   Write pulse of ECC_UNCORR, word with an error   loaded               set if uncorrectable
   Write pulse of ECC_UNCORR, no word with error   kept                 clear
   No word with an error, no write pulse           kept                 kept
   ==============================================  ===================  ====================

13.2 CTRL.FREEZE
----------------

CTRL[1] is FREEZE. While it reads 1, the 14 event counters (ECC_CORR,
ECC_UNCORR and CORE_PKTS, CORE_STALLS and CORE_RSVD of each core) count no
event and keep their values, so that software reads a consistent set. A
register write still loads a counter while frozen, with the rules of
Section 4.8.

FREEZE is a flop of the CTRL register, clocked by ``axi_clk`` and reset by
``axi_rst_n`` like the rest of CTRL, so ``rst_n`` leaves it as written, a
write while ``rst_n`` is in effect sets it, and a read of CTRL returns it
with ENABLE and RESYNC_PERIOD of the same edge. A CTRL write taken at
``axi_clk`` edge e with strobe 0 set loads it at e.

The counters take FREEZE through one ``clk`` register
(``counting_freeze``), which follows it in every cycle and so needs no
reset of its own. The paths from FREEZE to that register have one ``clk``
period, as every ``axi_clk`` to ``clk`` path has (Section 2.1), and the
register starts the gating of the counters at a ``clk`` edge, as the
events themselves do. The counters therefore see a new value from cycle
e+1. An event that reaches its counter in cycle c is dropped if
``counting_freeze`` reads 1 in cycle c. Table 41 gives the cycle in which
each kind of event reaches its counter. A CTRL write taken at edge e that
sets FREEZE drops every event that reaches a counter in cycle e+1 or
later, and one that clears FREEZE counts every event that reaches a
counter from cycle e+1.

.. table:: Table 41. Cycle in which an event reaches its counter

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

With ``axi_rst_n`` sampled low at ``axi_clk`` edge k, FREEZE is 0 from
cycle k+2 with the rest of CTRL (Table 3), the counters see it one ``clk``
cycle later, and it stays 0 until written.

13.3 Requests that Meet
-----------------------

Table 4 of "Scoria-DTE Ports and Registers" gives the outcomes. They
follow from the rules above without exception.

- A write of ECC_UNCORR and an uncorrectable word drained in one cycle.
  The write wins for the counter, which does not count the word. The
  hold is released in that cycle, so the word's syndrome is loaded and
  the word sets the hold again.
- A write that leaves ECC_UNCORR nonzero releases the hold all the same.
- A word with one correctable and one uncorrectable half counts one in
  each counter, loads both halves' syndromes and sets the hold.
- A counter write, an event of that counter and a change of FREEZE in one
  cycle. The write loads the written bytes and the event is not counted,
  whatever FREEZE reads.
- A read of CTRL and a CTRL write that changes FREEZE, taken at the same
  edge. The read returns every field from before the write or every
  field from after it, as for any register (Section 2.1).
- ``rst_n`` alone clears the counters, ECC_SYND and the hold and leaves
  FREEZE as written, so a frozen set of counters restarts at 0 and stays
  frozen. ``axi_rst_n`` alone clears FREEZE and leaves the counters, the
  hold and ECC_SYND.

13.4 Implementation on the Spare Cells
--------------------------------------

The RTL change adds ``ctrl_freeze`` to the CTRL register of ``u_reg_axi``
and to its read data, and ``counting_freeze`` and ``synd_hold`` to
``u_reg_clk``. Every counter's increment is forced to 0 while
``counting_freeze`` is 1, and ECC_SYND's load takes the hold. The patch is
applied after the resynchronization patches, so that releases 1.0 and 1.1
build unchanged.

The ECO is a stage on release 1.1's routed top. It maps the change onto
spare cells, reconnects their pins and routes the changed nets, and it
adds, removes, resizes and moves no cell. The fill stays as it is. Every
object is found by query of the routed database, never by a generated
name. Registers and ports are found by their RTL names. A signal that the
routed netlist holds only inside a cone is found by the fan-out of a named
register, or by evaluating the cones of the nets near a named register
over every value of their support, at most 16 registers, against the
RTL's function of that signal. Before any edit the stage applies the plan
to a copy of the netlist and evaluates every new input of a flop, every
gated event and every clock gate's enable against the RTL's function
over every value of its inputs, and it shows that no path from an event
to its counter avoids the gate.

Each counter's events are gated where the event leaves its register:
those loads of the register's output, or of the buffers and inverters
behind it, whose fan-out reaches only that counter move to a gated net,
and the scan input and every other load stay. A counter is instead held
at its clock gate, whose enable opens only while not frozen or for a write
or the reset, where its event path had under 115 ps of setup slack in
release 1.1, or where every cut of its event's tree would touch a net with
wires on M6 or above. The events of the ECC counters are gated on the
count bits of the drained word, because ``drain_valid`` has wires on M6.
Table 42 gives the logic that the stage made (run 033).

.. table:: Table 42. Logic of the change on the spares (run 033)

   ================================  =================================================  ======
   Function                          Logic                                              Spares
   ================================  =================================================  ======
   FREEZE                            SDFHx1 on the ``axi_clk`` leaf of the CTRL flops,  1
                                     chained behind RESYNC_PERIOD[7]
   FREEZE input                      NOR2 and AO22 multiplexer, spine island            2
   FREEZE, true output               INVx2                                              1
   ``counting_freeze``               two SDFHx1 on ``clk``, input through four BUFx2    7
                                     for hold, one inverter
   Counters held at the clock gate   OAI21 and inverter (stall 0 and 2, reserved 2,     14
                                     packets 0, 1 and 2), AO22 (reserved 3, corrected)
   Counters gated at the event       NOR2 or NAND2 (stall 1 and 3, reserved 1,          9
                                     packets 3), NOR2 and inverter (reserved 0), AO22
                                     and NOR2 with inverter (uncorrectable count bits)
   ``synd_hold``                     SDFHx1, four NOR2 stand-ins                        5
   ECC_SYND error flag               AO22 as an OR                                      1
   CTRL[1] read data                 NOR2, AO22 in the spine island                     2
   all                                                                                  42
   ================================  =================================================  ======

The register island gives 39 of its 48 spares and the spine island, about
100 um east, 3 gates of the paths with an ``axi_clk`` period. The new nets
are routed on M2 to M4 with their guides on those layers, and every other
net is held while the router runs. The router still moves a standing wire
where it lies over a spare's pins, and where the low layers round it are
full it moves that wire up to M6. The stage then plans again without the
spares that such a wire crossed, until M6, M7, V5 and V6 keep every shape,
at most four times. The changed nets join existing wires on M5 in a few
places, so V4 and M5 change with them, and the run record lists them.

Every new path is timed at both corners. The paths from the AXI side into
the counting copies have one ``clk`` period, as every ``axi_clk`` to
``clk`` path has (Section 2.1). FREEZE's ``axi_clk`` leaf is about 80 ps
earlier than the copies' ``clk`` leaves at the fast corner, so four spare
buffers keep that path's hold above Section 12.5's margin. Any hold repair
that the new paths need uses spare buffers and wire only.

13.5 Verification and Sign-off
------------------------------

The reference model and the testbench are patched apart from the RTL,
from this section and "Scoria-DTE Ports and Registers". The testbench of
release 1.1 stays as it is, and the patched bench adds directed cases for
every row of Table 4 that this release adds and for each reset alone. The
sign-off configuration ``dte_top_1g_metal`` takes the grade's limits and
release 1.1's final top as its frozen start, and keeps its ports, pins,
pin order, outline and base layers, and the routing layers that the
change leaves unchanged. Its equivalence check compares the final netlist
with the synthesis of the patched RTL. ``make signoff-metal`` builds the
change from release 1.1's routed top and runs the sign-off of both levels
and the project's checks on the changed layout.

14 Release 1.3: Power Recovery
==============================

Release 1.3 is a full-layer revision of the 1.0 GHz grade. It carries
release 1.2's function, the resynchronization change of Section 10 and
the register change of Section 13, built into its RTL, and lays out both
levels again with the die, the partition outline, the pins, the pin order
and the partition placements of release 1.1. It spends less power on the
same workload by stopping clocks that do no work. Table 43 gives the
goals. They are judged on the sign-off's power check, which runs the
testbench's ``+test=workload`` at the signed-off period with the typical
corner and the ``func`` mode, and counts every macro at no less than its
estimate of Section 8.4.

.. table:: Table 43. Power goals of release 1.3 (mW)

   ==============================================  ==========  ======
   Figure                                          Release     Goal
                                                   1.2
   ==============================================  ==========  ======
   Partition, all                                  15.09       12.00
   Partition, standard cells with the clock tree   2.91        2.33
   Block, four partitions included                 73.33       60.00
   Top's own standard cells with the clock tree    4.37        3.50
   ==============================================  ==========  ======

Every other limit of the 1.0 GHz grade holds: clocks, uncertainty, port
budgets, IR-drop shares, the SLVT share, cell counts, outline, routing
layers and the load rate of the workload. Both levels keep spare cells
in islands as Section 12.4 gives them, every flop on a scan chain, the
hold margin of Section 12.5 in flat timing, and at least 20 ps of flat
setup slack at the slow corner. Standard-cell area at either level stays
within 2% of release 1.2's.

14.1 Power of Release 1.2
-------------------------

Release 1.2's layouts were put through the sign-off's power check alone
(run 035), and every instance of its report was given a class by its
cell and by the clock that reaches it. A flop is free when its clock pin
toggles on every edge of ``clk``, and gated otherwise. The clock tree is
every buffer between a clock port and a clock pin, delay cells of the
top's trunk included. Table 44 gives both levels by class. The leakage
of the standard cells is 0.04 mW in the partition and 0.02 mW at the top
at the typical corner, so a change of threshold voltage would not pay.

.. table:: Table 44. Power of release 1.2 by class (run 035, mW)

   ==================================  =========  ======  =========  ======
   Class                               Partition  Cells   Top's own  Cells
   ==================================  =========  ======  =========  ======
   Macros, Liberty                     11.30      4       5.68       2
   Macros with their estimates         12.18              8.58
   Flops, free clock                   0.35       237     1.05       816
   Flops, gated clock                  1.12       8,141   0.73       2,657
   Clock gates                         0.06       105     0.03       34
   Clock tree                          0.85       371     1.76       489
   Combinational                       0.44       14,283  0.71       11,191
   Hold buffers                        0.04       1,254   0.03       1,353
   Spare cells                         0.06       405     0.05       285
   Standard cells                      2.91               4.37
   ==================================  =========  ======  =========  ======

The macros' Liberty charges 2.69 pJ on every rising edge at the clock
pin whatever ``ce_in`` reads, and every macro clock runs on every cycle,
while the workload accesses a tag macro in 36% of its cycles, a value
macro in 35 to 41% and a trace-buffer macro in 94%. Table 45 gives the
units that carry the rest.

.. table:: Table 45. Largest units of release 1.2 (run 035, mW)

   =========================  ======  =================================================
   Unit                       Power   What draws it
   =========================  ======  =================================================
   Partition clock tree       0.85    53 leaf buffers of the ungated tree, about 8
                                      sinks each, 0.48 mW, for 237 flops, 105 gates
                                      and the spare flops
   ``u_lookup``               0.93    Stage registers behind the stage valids, at
                                      35% of the cycles, with data that toggles
   ``u_port``                 0.24    158 free flops, loaded with the cores' idle
                                      data on every cycle
   Top clock tree             1.76    200 delay cells of the trunk, 0.52 mW, and
                                      the leaves of the free taps, 0.49 mW
   ``u_merge.u_order``        0.69    573 free flops of the order FIFO's 136 entries
   ``u_packer``, ``u_tbuf``,  0.27    Partial word, pointers and invalidation sets on
   ``u_spine``                        the free clock
   =========================  ======  =================================================

14.2 Levers
-----------

Each lever acts at its cause and, where it belongs there, in the RTL.
Every new clock gate is the project's ``dte_clock_gate``, whose test
enable is the level's ``scan_en``. A gate's enable is a superset of the
cycles in which any register behind it loads, so that every register
holds what the ungated design would hold whenever its value is read, and
it includes the reset of every register behind it that has one (the
unit's own reset input, which at the top comes from ``dte_reset``). Table
46 gives the levers, what each gained on the goals' figures, and its
cost. The gains come from the power checks of the successive layouts of
run 036, each lever added in turn, and lever 5's from the layouts that
took levers 3 and 4 along with a higher slew aim.

.. table:: Table 46. Levers of release 1.3

   ===  ====================================  ===========  ===============================================
   No.  Lever                                 Gain (mW)    Cost
   ===  ====================================  ===========  ===============================================
   1    A clock gate in each SRAM wrapper,    3.82 in the  Six gates, four in each partition and two at
        enabled by the macro's ``ce_in``,     partition    the top. Each sits beside its macro, and its
        at both levels                                     clock pin is tapped from the register tree
                                                           ahead of the registers, so the enable, which
                                                           comes from flops, has almost a cycle. The
                                                           gate's delay takes about 15 ps of the SRAM
                                                           clock's lead.
   2    Lane sets of ``u_lookup`` behind any  0.06         Three gates. The count's enable takes
        lane's valid, the resynchronization                ``d_valid`` from its flop rather than
        count behind reset, the enable's                   ``d_emit``, so no late path reaches a gate.
        rise, a new period or a valid D, the
        two period registers behind reset,
        a new value at the port or a
        difference between the two
   3    The shadow's 64 set gates behind one  0.21         Two gates, and one gate more on the clock
        gate that opens for a write, the                   path of each of those registers.
        clear of all sets or any landing
        clear, and the FIFO's ring entry
        gates behind one that opens for a
        ring write
   4    Stage E's writer record and the       0.25         Three gates. A superset of the emit and the
        packet's stage E behind a D that may               write comes from the D flops and the landing
        emit (a store, a set that lands, or                compare, which are early, since the emit
        a load whose flops are not equal),                 itself is decided late in D.
        the packet also behind an armed
        resynchronization, and the XOR words
        behind a valid store in C
   5    Partition leaf buffers sized to       in 2 to 4    Leaves stay within 62 ps of slew at the slow
        their loads                                        corner, which keeps sign-off's 60 ps limit at
                                                           the typical corner.
   6    The order FIFO's 136 stored entries   0.63         17 gates and an enable decoded from the write
        (the 137th is its head register) in                index.
        17 groups of 8, each behind a gate
   7    ``u_packer`` partial word,            0.08         Three gates. The trace buffer's pointer gate
        ``u_tbuf`` pointers and level,                     opens for its reset and for the macro's
        ``u_spine`` invalidation sets                      enable.
   8    BUFx2 in the top trunk's delay        0.20         About 200 cells as before, each for half the
        chains in place of BUFx4                           energy of a picosecond.
   ===  ====================================  ===========  ===============================================

Two levers were laid out and dropped (run 036). Gating stage A of
``u_port`` by ``ret_valid`` saves 0.04 mW, because the cores offer an
operation in 81% of the workload's cycles, while the gate's enable is a
port with the 300 ps left inside the partition, and the hold padding that
the top put on ``ret_valid`` then missed setup at the gate by 31.3 ps. A
trunk that padded each spine quarter's clock gates behind a shared feed,
and gates of like lack in bins behind buffers of their own, took 214 to
250 cells rather than fewer, since the gates' own trees differ in depth,
and it made ``clk`` in the register block up to 70 ps later against
``axi_clk`` at the fast corner than at the slow one, beyond the 40 ps that
Section 2.4 allows between them. Levers 1 and 7 also stop the
trace-buffer macros' clocks, which shows in the Liberty figures only
(Section 14.6). No lever touches a counter of the register block, whose
clock gates release 1.1 already has.

14.3 Budgets
------------

Table 47 divides each goal among the classes of Table 44, each class
with its own leakage. The budget of a class is what the levers of Table
46 left in run 036 with a little room, and the run record sets each
sign-off figure against it. The partition's standard cells have no room
under their goal beyond that of the classes, and the top keeps 0.09 mW.
The trace buffer is accessed in 94% of the workload's cycles, so its
gates save little and its macros count near their Liberty power with
the adder of Section 14.6.

.. table:: Table 47. Power budgets of release 1.3 (mW)

   ======================================  =========  ==========
   Class                                   Partition  Top's own
   ======================================  =========  ==========
   Tag macros, Liberty                     2.30
   Value or trace macros, estimates        6.30       8.30
   Flops                                   1.22       1.10
   Clock gates                             0.06       0.06
   Clock tree                              0.55       1.40
   Combinational                           0.40       0.75
   Hold buffers and spare cells            0.10       0.10
   Standard cells                          2.33       3.41
   All, the top with four partitions       10.93      55.43
   ======================================  =========  ==========

14.4 Gated Clocks in Operation
------------------------------

A ``dte_clock_gate`` latches its enable while the clock is low and passes
the next rising edge when the enable was high ahead of it. Its enable
must therefore meet the gate's setup before the edge at the gate, which
comes earlier than the edge at the registers behind it by that gate's own
tree. The flow times every gate's enable as a setup check at both
corners, and sign-off does the same.

**First access after an idle stretch.** A gate needs no warm-up cycle.
The register or macro behind it takes the edge of the first cycle whose
enable is high, as the ungated design would. A macro's read data holds
while its clock is stopped, as it does while ``ce_in`` is low, so a read
whose data is used in the next cycle, when the clock has stopped again,
sees the data of its own access.

**A store and a load to one set.** The tag and value macros have one
port, shared by the read of stage A and the write of stage W, and every
writer holds ready low in its cycle E, so A is empty while W writes. The
macro's enable is the OR of both, and its gate opens in either case.

**Reset.** Every gate in front of registers with a reset has that reset
in its enable, taken from the unit's own reset input: ``reset_n`` in the
partition, and at the top each unit's ``rst_n`` from ``dte_reset``, never
the top's port. A register with a reset value therefore takes it on the
first edge of its reset. The shadow's update gate opens with the clear
of all sets, which reset and the enable's rise bring, and the trace
buffer's pointer gate opens for its reset as well as for the macro's
enable.

**Invalidations while a clock is stopped.** The lane sets load whenever
any lane is valid, and every use of a set is qualified by its lane's
valid, so a landing invalidation is seen in the cycle it arrives
whatever the set registers held before. The shadow's update gate opens
for any landing clear, so no clear waits on a stopped clock. A FIFO ring
entry loads only on a ring write, the W push that does not go straight to
the head register, resynchronized packets included, and its gate sits
behind the ring gate, which opens for exactly that write.

**Resynchronization count.** The count changes only in a cycle with
reset, a rise of the enable, a new period or a valid D. Its gate opens in
exactly those cycles, so the count that Section 10 defines is kept across
every stretch in which D is empty. The two period registers of Section
10.6, which load on every cycle in release 1.2, load in release 1.3 only
behind a gate that opens in reset, when ``cfg_resync_period`` differs
from the port copy, or when the port copy differs from the value in use.
Each register then holds exactly what it would hold ungated.

**FREEZE and the ECC_SYND hold.** The register block keeps release 1.2's
logic and gates unchanged. Each counter's gate opens for its reset, a
write or a nonzero increment, and FREEZE forces every increment to zero,
so a frozen counter's gate stays closed unless software writes it or
reset comes. ECC_SYND and its hold flag have no gate and load on the
free clock, as in release 1.2.

**Scan.** The test enable of every gate is ``scan_en``, so in shift every
gate passes every edge and each chain shifts as in release 1.2. In
capture ``scan_en`` is low and each gate works from its enable, which the
chains set like any other logic. The macros' gates pass every edge in
shift too. The scan shift check flushes every chain through every gate on
the layouts.

14.5 Clock Trunk of the Top
---------------------------

The trunk keeps the structure and the balance of Section 8.3: each group
is brought to the latest at the fast corner within 8 ps, and the
partitions lie 20 ps after the top's registers as Section 12.6 gives. Its
delay cells are BUFx2 rather than BUFx4, since a BUFx2 gives a picosecond
for about half the energy and, as a buffer, follows the ``axi_clk`` root
buffers over the corners. The trace-buffer gates are tapped from the
trunk ahead of the registers, as the SRAM pins were.

With BUFx2 chains the tree stage's estimates put ``clk`` in the register
block about 60 ps later than the routed layout does, against 30 ps in
release 1.1, and the routed gap between the two clocks there lies 42 ps
lower at the fast corner than at the slow one (run 036). The ``axi_clk``
root buffers are therefore aimed 45 ps ahead of ``clk`` at the slow corner
of the estimates, which brings the routed gaps to about 20 ps either way,
and the 40 ps limit of Section 2.4 is judged on the routed layout, by the
final stage and by sign-off.

14.6 Macro Power and the IR-Drop Check
--------------------------------------

A macro's figure in the IR-drop check never falls below its estimate of
Section 8.4. Where a gated macro's Liberty power falls below its
estimate, ``power.macro_mw`` adds the difference. The configuration takes
one figure for each macro cell, so it is the estimate less the smallest
Liberty power of that cell's instances on the workload. At the top each
partition brings its own run's power, in which the value macros already
count at their estimates. Because the Liberty power follows the access
rate, a project check reads each level's sign-off power report and fails
when any macro's Liberty power with its ``macro_mw`` falls below its
estimate. The tag macros' Liberty power
stays above their 0.5 mW estimate and gets nothing. The gains from
gating the value and trace-buffer macros therefore show only in the
Liberty figures of the run record, and the goals count those macros at
their estimates.

14.7 Verification and Sign-off
------------------------------

The testbench of release 1.1 runs unchanged with the patches of release
1.2. The bench patch of release 1.3 adds two tests, each run after one of
the twelve runs in the same simulation (``+then``), since sign-off takes
twelve runs at most. Table 48 gives them. The RTL patch of this section
is applied after release 1.2's patches, so that releases 1.0 to 1.2
build unchanged.

.. table:: Table 48. Tests added in release 1.3

   ==========  ==============  =====================================================
   Test        Runs after      Cases
   ==========  ==============  =====================================================
   counters    registers       Every per-core counter and both ECC counters preset
                               to each value with one bit clear, to 2^32 - 3 and to
                               2^32 - 1, then counted, a word with both halves
                               corrected among them; each byte strobe alone on a
                               saturated counter; stall counter writes meeting a
                               stall; ``rst_n`` alone with every counter saturated
                               and FREEZE at 1
   gating      resets          lp_reset_stalled, ``rst_n`` of one, two and three
                               edges with the funnel stalled and about 40 words
                               buffered; lp_resync_period_idle, a new N with stage
                               D empty in e+1 and e+2 and a load in D in e+3;
                               lp_resync_same_line, a resynchronized load and a
                               store of another core to its line in one cycle, in
                               both orders, with the FIFO ring wrapped;
                               lp_order_wrap, the order FIFO full and its write
                               index past entry 136 at least four times
   ==========  ==============  =====================================================

A per-core counter's increment is one bit, so a saturated count closes
its gate, and the saturating arm of its sum and the write term of its
gate's enable can change no count. Mutants of those terms therefore
survive every test. A project check proves each such mutant equal to the
counter with scan_en at 0 and shows that the same mutants of the sum do
change an ECC counter, whose increment can be two. The sign-off configurations
``dte_encoder_1g_lp`` and ``dte_top_1g_lp`` take the limits of their
names. ``make signoff-lp`` builds both levels from the patched RTL, runs
their sign-off and the project's checks on the new layouts.

15 Release 1.4: Reset Repairs
=============================

Release 1.4 is release 1.3 with the register block's behaviour at reset
that Section 2.2 and the ports and registers give. The partition, its RTL
and its layout are release 1.3's. The top is laid out again from its
changed RTL with release 1.3's constraints, layout settings, die, pins
and partition placements, so every limit and goal of release 1.3 holds.
Table 49 lists the changes, all in the register block.

.. table:: Table 49. Register block changes of release 1.4

   ==============================  ==================================================
   Signal                          Change
   ==============================  ==================================================
   ``s_axi_bvalid``,               loaded with the sampled ``axi_rst_n`` as a term,
   ``s_axi_rvalid``                so both are low from the first cycle in reset
   ``s_axi_awready``,              low while the ``clk`` side's sample of ``rst_n``
   ``s_axi_wready``                is low, except for a write of CTRL, whose address
                                   is taken once AWVALID shows it and whose data
                                   once the address is held
   ``clk`` copies of the write     no reset, so a pulse outside the reset always acts
   phase
   ==============================  ==================================================

The readies read the ``clk`` domain's first reset register
(``rst_sample_n``) on ``axi_clk``. The path is an ordinary one between the
synchronous clocks, timed with one ``clk`` period, and has no exception.
The testbench's resets run drives every case of Section 2.2 at both
resets' edges, and the four-state check judges every ready and valid of
the ports from the first cycle in reset. The run ends with ``rst_n``
pulses of 1, 2, 3 and 9 cycles, each released on both ``axi_clk``
parities, with a stall or a reserved handshake on every core in cycle
k+1. Both events reach their counters in cycle k+2, in reset, and are
lost, so every CORE_STALLS and CORE_RSVD register is read after the reset
against the events from cycle m+2 on. The sign-off configurations
``dte_encoder_1g_reset`` and ``dte_top_1g_reset`` take release 1.3's
limits, and ``make signoff-reset`` builds the top, runs the sign-off of
both levels and the project's checks.
