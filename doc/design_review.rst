.. ==========================================================================
.. design_review.rst
.. Findings of the plan reviews and their cover
.. ==========================================================================

==========================
Scoria-DTE Design Review
==========================

1 Findings on the First Plan
============================

The first plan of the encoder was checked against its requirements by
working concrete cases through it step by step: area and pin counts
against the floorplan, timing budgets across the boundary and the
corners, the clock and power plans and the design's own hazards. Each
finding is a case that breaks that plan. The fix is the one now in the
specification, whose sections are named. Testbench runs are named as in
Section 11.3 of the specification.

Table 1 lists the findings on the first plan.

.. list-table:: Table 1. Findings on the first plan
   :header-rows: 1
   :widths: 8 9 35 30 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - Core 0 stores to set 5 in cycle b while core 1 stores Z and then Y
       to one word of set 5 in cycles b and b+1. The landing in b+3 marks
       Y's word absent and drops Y's bypass from Z, so Y is XORed against
       zero while the decoder XORs it against Z.
     - The landing clear acts on state read from the flops and macros and
       on bypass from writers that precede the store in merged order. A
       same-core writer that follows the store keeps its valid-set, and a
       younger operation takes it by bypass (Section 3.3.1).
     - murphi/pipeline.m, its DR-1 cover and the faults cancel-follower
       and drop-follower; ordering run, Z and Y around a store of another
       core from one cycle before Z to two after it, both core orders,
       with the word present, absent and Y partial, the R-stage variant
       among them; case dr01_inv_bypass
   * - DR-2
     - serious
     - With the funnel stopped and each core storing in a cycle of its
       own, every push takes an order-FIFO entry. Four FIFOs of 16
       packets and one packet held in the spine need 68 entries against
       64, and D = 22 needs 92. A lost mask misorders the stream for the
       rest of the trace.
     - The order FIFO holds 4 x (D + S) entries, S being the packets held
       outside each partition FIFO, and a write to a full order FIFO is a
       testbench assertion failure. It now has one more entry (R2-6),
       with S = 2, so at D = 32 it has 4 x (32 + 2) + 1 = 137 entries
       (Sections 4.1, 4.2).
     - credit run, staggered stores on four cores with the funnel stalled
       until the trace buffer, the order FIFO and every partition FIFO
       are full at D = 32, under the RTL's order-FIFO assertion;
       murphi/order.m and its fault order-short
   * - DR-3
     - serious
     - Ready is a flop, so the operation accepted in the cycle that first
       shows the new ready is not yet counted. With the top stalled and
       load misses every cycle, 17 operations enter for 16 slots.
     - Ready counts the operations in flight plus a margin, and a push
       into a full FIFO is an assertion failure. The margin is now two
       slots (R2-5, Section 3.4).
     - credit run, one-byte load misses on core 0 taking one slot at a
       time while the funnel takes a word in 4% of cycles, under the
       RTL's FIFO push assertion; murphi/order.m and its fault no-credit
   * - DR-4
     - serious
     - A reset registered in the spine and again at the partition edge
       leaves ready high for up to three cycles of reset. A one-cycle
       rst_n resets the order FIFO before the partitions and leaves a
       stray mask that shifts every later packet of that core. The first
       AXI edge that samples axi_rst_n completes a write whose response
       never comes.
     - Every unit of a domain enters and leaves reset in the same cycle,
       every ready is low while the logic behind it is in reset, and the
       latency and the shortest pulse are stated (Section 2.2).
     - resets run, valid held on every core across rst_n pulses of one
       to three cycles, axi_rst_n of one and two edges with a write held
       across it, both resets together with traffic at once after them;
       readies and fnl_valid checked low in every reset cycle of every
       run
   * - DR-5
     - serious
     - Software clears the enable while the funnel is stopped and the
       FIFOs are full. Ready stays low on the FIFO credit, so all four
       cores hang with tracing off.
     - With tracing off, ready ignores the FIFO, queued packets are kept
       and drained later, and the synchronization entry follows them in
       the order FIFO (Sections 3.4, 3.7, 4.2).
     - credit run, disable with the trace buffer and every FIFO full and
       80 operations that must be taken within 200 cycles, then re-enable
       with packets queued; enable run, disable and re-enable behind a
       stalled funnel; every ready checked high from 40 cycles after a
       disable in every run
   * - DR-6
     - serious
     - After an enable toggle or rst_n alone the macros keep their old
       tags. A load whose tag matches a way without valid words is filled
       in place, while the decoder allocates by the replacement bit, so
       the victims differ and a later suppressed load cannot be
       predicted.
     - A way hits only with a matching tag and at least one valid word,
       and the replacement bits and delta bases are cleared with the
       valid bits (Section 3.1).
     - enable run and resets run, the four-load sequence after an enable
       toggle and after rst_n alone; netlist runs from all-ones contents
       are sign-off's gate-level runs, which passed at both levels
       (runs 014 and 015)
   * - DR-7
     - serious
     - At D = 16 the partition has about 4,900 flops, every one an SDFHx1
       scan flop of 0.36 um2, so its cells need about 3,600 um2. That is
       74% of the room left in the first 100 x 90 um outline, not 54%.
     - The partition is 110.484 x 104.490 um and the top 297.216 x
       248.940 um with a 34 um spine. The outline is fixed from the placed
       scan netlist at RTL freeze (Sections 8.1, 8.2, 9.5, 9.7).
     - utilization check of the floorplan checker on the placed scan
       netlist, 54.2% at run 007
   * - DR-8
     - serious
     - The trace path carries 8 bytes every second cycle for the whole
       cluster. One core storing back to back needs about 6 bytes a
       cycle, and after the later change four cores with N = 4 need about
       11, so load_rate_pct falls to about 36.
     - The sustained rates are stated, and the later change states the
       load rate as a function of N, with N = 0 meaning off and being the
       reset value. The rates are now 3.5 bytes a cycle (R2-3, Sections
       6, 10).
     - workload run, load_rate_pct of hitting loads on four cores and the
       sustained store and miss rates past the FIFO fill; workload of the
       changed design at N = 13
   * - DR-9
     - serious
     - A one-cycle clk event seen from axi_clk is counted 0, 1 or 2
       times. A register write held for one axi_clk cycle spans two clk
       edges, so an injection flips two words or none, depending on the
       parity of the reset edge.
     - Counters and injection state are on clk, a register write reaches
       clk as a one-cycle pulse made with a phase bit, and every
       register's clock and reset are stated (Section 2.1).
     - ecc run, one INJECT write flips exactly one word after rst_n is
       released on either axi_clk parity; resets run, release on both
       parities; registers run, a counter write meeting a stall from
       three cycles before to four after it
   * - DR-10
     - serious
     - The kit's macro Liberty carries about 2.5 mW of clock and leakage
       power for each macro, and sign-off adds macro_mw on top. Entering
       the estimates as they stand counts macro power twice, about 17 mW
       a partition against 7.0 mW.
     - macro_mw is entered as the estimate minus the Liberty's own power
       for that macro, floored at 0 (Section 9.6).
     - static IR drop of the partition in sign-off, 0.56% at run 014
       with macro_mw set from the Liberty figures of run 010b (2.55 to
       2.57 mW a macro); the top's drop in sign-off and the project's
       IR-drop check between levels (run 015)
   * - DR-11
     - minor
     - A double-bit error in a drained word reaches the funnel unmarked,
       and the decoder loses its framing and shadow state.
     - The word is sent as the error-marker word and the top
       resynchronizes as at an enable rise. Errors are counted per 32-bit
       codeword (Sections 4.3, 4.5, 4.6).
     - ecc run, double flips in each half through INJECT, checked for the
       error-marker word, ECC_UNCORR, ECC_SYND and the resynchronization
   * - DR-12
     - minor
     - After one short packet and a long run of hitting loads the packer
       keeps a partial word, and the store never reaches the funnel.
     - After 16 idle cycles the partial word is written. Its header now
       gives the byte count, and zero bytes fill the rest (Section 4.3).
     - credit run, a single store and then idle, which must reach the
       funnel after the idle flush
   * - DR-13
     - minor
     - rst_n alone with the enable at 1 restarts the delta bases with no
       synchronization packet, so later addresses decode wrongly.
     - After rst_n the effective enable rises at the first chance and a
       synchronization word follows, as after a software enable (Section
       4.6).
     - resets run, rst_n alone in mid-traffic with CTRL.ENABLE at 1, which
       must be followed by a synchronization word
   * - DR-14
     - minor
     - Eight chains of 600 flops hold 4,800 flops, fewer than the 4,900
       to 7,300 of the partition.
     - The partition has 16 chains (9,600 flops at most) and the top 72
       (Section 7).
     - scan shift simulation through every chain, 16 chains of the
       final partition and 72 of the final top; chain check of the
       floorplan checker on the placed partition, 16 chains of at most
       600 flops at run 007
   * - DR-15
     - minor
     - The top's grid lay only in the spine, leaving the port buffers in
       the edge strips and the funnel registers without rails.
     - The top's grid covers the spine and the edge strips (Section 8.4).
     - early sign-off check of the top's netlist (run 004); grid check of
       sign-off at the top, passed at run 009e
   * - DR-16
     - minor
     - The timing model of the partition added the clock driver's 25 ps
       to every arc, and the top's 40 ps share of the retirement port
       fell short by its OCV.
     - The top's share is 50 ps, the partition budget 772 ps, and the
       partition views are written without the clock port's driving cell
       (Section 9.1).
     - top-level timing in sign-off with the partition's own Liberty
       (run 015); flat timing of both levels, 52.4 ps setup and 5.8 ps
       hold after the top's hold ECO (run 013)
   * - DR-17
     - minor
     - The 50 ps early offset of the SRAM clock, set at SS, shrinks to
       about 29 ps at the fast corner, where hold is checked against the
       macro's 50 ps.
     - The offset is set at the fast corner (Section 8.3).
     - hold at the fast corner in sign-off, 6.5 ps in the partition (run
       008b) and 5.7 ps at the top (run 009e)
   * - DR-18
     - minor
     - With scan_en held at 1 in the flow the clock gates pass no edge,
       so shift hold into gated flops is never repaired, while sign-off
       times it.
     - The flow repairs timing with scan_en free, and a clock gate's
       enable includes every reset and clear of the flops behind it
       (Sections 2.3, 7).
     - hold in mode shift at the fast corner in sign-off, 6.0 ps (run
       014); four-state reset check, run on the RTL in CI and not yet on
       a netlist
   * - DR-19
     - minor
     - The frozen partition never reads cfg_resync_period, which fails
       the structure check of sign-off.
     - The port is listed as an unread input, with its reason, in the
       partition's sign-off configuration until the later change
       (Sections 3.7, 10).
     - structure check of dte_encoder in sign-off, passed at run 010b
   * - DR-20
     - minor
     - Counter width, wrap, saturation and clearing were unstated, and
       their limits cannot be reached in a short testbench run.
     - Counters are 32 bits, saturate, and are loaded by a write, so the
       testbench presets them (Section 4.8).
     - registers run, CORE_PKTS, CORE_STALLS and CORE_RSVD preset near
       the limit and counted through it, and a write meeting an event;
       ecc run, ECC_CORR and ECC_UNCORR saturated
   * - DR-21
     - minor
     - Only M6 runs east to west, so the crossing of the trace-buffer
       macros on M5 to M7 could not be routed.
     - The funnel strip is reached over the macros on M6 (Section 8.2).
     - top-level routing, no router faults and the routing check of
       sign-off passed at run 009e
   * - DR-22
     - minor
     - Reading the trace buffer, decoding the syndrome and updating the
       counters across the die in one cycle leaves about 80 ps on the
       typical-only SRAM view.
     - The syndromes of both halves are registered at the east end before
       they are counted (Section 4.5).
     - top-level timing in sign-off, run 009e
   * - DR-23
     - serious
     - Full stores of 1 and then 2 to one word in consecutive cycles. The
       second store's C needs the first store's new word, which was built
       only in E, so it XORs against the old word and the decoder ends
       with 2 XOR 1 XOR the old value instead of 2. With partial enables
       the second write restores the first store's old bytes.
     - The post-write 128-bit word is formed by the end of C and held in
       D, E, W and H (Section 3.3).
     - murphi/pipeline.m, its DR-23 cover and the fault no-d-word;
       ordering run, same-word store pairs 1 to 5 cycles apart, full and
       partial, in way 0 and way 1; case dr23_same_word_stores
   * - DR-24
     - serious
     - Stores to words 2 and 3 of one line in consecutive cycles share
       one 128-bit macro word. The bypass matched only the 64-bit word,
       so the second read-modify-write wrote back the stale half and word
       2 reverted with its valid bit still set.
     - The bypass is matched on set, address bits 5:4 and way, and
       carries both halves (Section 3.3).
     - murphi/pipeline.m, its DR-24 cover and the fault word64-match;
       ordering run, stores to both halves 1 to 5 cycles apart and a fill
       followed by a store to the other half 1 to 4 cycles later; case
       dr24_adjacent_words
   * - DR-25
     - serious
     - A load in cycle c0 allocates over line P, and a load of P in c1
       still reads tag P and is suppressed, although the decoder has
       evicted P. Two misses to one set in consecutive cycles read the
       same replacement bit and take the same way.
     - Every older writer of the set forwards its tag and way, line
       clear, valid-set with its cancel, 128-bit word and replacement
       bit, and the victim is chosen in D (Section 3.3).
     - murphi/pipeline.m, its two DR-25 covers and the faults
       no-repl-bypass and no-line-clear; ordering run, reload of an
       evicted line and two misses to one set 1 to 3 cycles apart; case
       dr25_alloc_bypass
   * - DR-26
     - serious
     - Read strictly, registering the invalidation on both sides moves
       its compare to b+4. A store of a higher-index core then leaves a
       later load in D with its hit, and the load is suppressed while the
       decoder has the word absent.
     - The invalidation path has exactly three registers for every pair
       of partitions, and the compare and clear are in b+3 (Sections
       3.3.1, 4.1).
     - landing run, a load on core i from one cycle before to seven
       after a store on core j, for all 12 core pairs; case
       dr26_inv_landing; murphi/pipeline.m and its fault land-b4;
       murphi/order.m and its faults order-land-b4 and order-tie-high;
       the landing gap printed for each pair (0 or 1 cycles) and checked
       by the project's invalidation-latency check in CI
   * - DR-27
     - minor
     - Allocation on a store miss, the merge of a partial load that
       mismatches, which outcomes drop ready, how the replacement bit
       changes and when the resynchronization count is taken were open.
       An RTL and a testbench that choose differently make the shadows
       disagree.
     - Table 5, the ready rule and the replacement rule settle each, and
       the count is taken in D. The reference model follows them
       (Sections 3.1, 3.2, 3.4, 10).
     - reference model; ordering run, store-miss allocation, partial-load
       merge and the four-load replacement sequence; case dr27_outcomes

2 Second Review of the Plan
===========================

The specification that followed was checked again in the same way. Table
2 lists the findings.

.. list-table:: Table 2. Findings of the second review
   :header-rows: 1
   :widths: 8 9 35 30 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - serious
     - The bypass misses the operation four cycles behind a write. S1 is
       in A in cycle 0, and S2 to the same word is accepted in cycle 3
       and is in A in 4, R in 5 and C in 6. S1 writes the macro at the
       end of cycle 5, after S2 has read it, and has left W by cycle 6,
       so S2 sees neither the new word nor a bypass.
     - Stage H holds W's update for one more cycle for the bypass
       (Section 3.3).
     - murphi/pipeline.m, its cover of S1 at 0 and S2 at 4 and the fault
       no-h-bypass; ordering run, same-word stores four cycles apart; case
       rev2_store_h_bypass
   * - R2-2
     - serious
     - One byte mask cannot tell a full store from a partial one, so the
       decoder cannot know whether a store allocates or which bytes it
       writes.
     - The packet header has a kind field (full or partial), and partial
       stores and partial loads carry a byte-enable byte (Section 3.5).
     - reference model; ordering run, full and one-byte stores to absent
       words of a present line; random runs and case random_mixed
   * - R2-3
     - serious
     - Program data can imitate the error marker and the synchronization
       packet, since both were byte patterns inside the stream.
     - Byte 0 of every funnel word is a header outside the stream and
       inside the ECC. The trace rate is restated as 3.5 bytes a cycle
       (Sections 4.3, 6).
     - ordering run, loads and stores of data equal to the
       synchronization and marker words on every core; workload run
   * - R2-4
     - serious
     - Writes in flight survive the emptying of the shadow at
       resynchronization. A traced operation still in W or H when the
       shadow is cleared sets its valid bit after the clear, while the
       decoder starts from an empty shadow.
     - After every fall the effective enable stays 0 for 16 cycles,
       longer than the enable path, the pipeline and the push path
       together (Section 4.6).
     - enable run, disable and re-enable 0 to 21 cycles apart with stores
       in flight; murphi/order.m and its fault hold-short
   * - R2-5
     - serious
     - The ready rule accepts more packets than the FIFO has slots. With
       one free slot and an empty pipeline, the operation accepted in
       cycle 0, which the rule does not count, and the one admitted next
       both push. With the FIFO full and the enable at 0, an operation
       admitted without credit is traced if the enable rises before it
       arrives.
     - Ready needs the operations in flight plus two free slots, and each
       ready value carries a traced bit decided with it (Section 3.4).
     - credit run, one free slot at a time with misses and stores, and a
       disable with every FIFO full followed by a re-enable;
       murphi/order.m and its fault no-credit
   * - R2-6
     - serious
     - Synchronization entries overflow the order FIFO. With the order
       FIFO full of masks an enable rise finds no room, and repeated
       toggles add further entries.
     - The order FIFO has one reserved entry, and the enable does not
       rise while a synchronization entry is pending (Sections 4.2, 4.6).
     - credit run, three toggles with the funnel stalled and the order
       FIFO full, under the RTL's order-FIFO assertion; murphi/order.m and
       its fault order-short

3 Later Architecture Changes
============================

Changes that alter the architecture get the same check. Table 3 lists
the findings on the two changes made so far.

.. list-table:: Table 3. Later architecture changes
   :header-rows: 1
   :widths: 8 9 35 30 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - AC-1
     - serious
     - The macro write slot is the edge that ends cycle a+5, so a writer
       is not yet in the macro for a reader four cycles behind it, one
       cycle beyond the bypass set of D, E and W.
     - The bypass set gained stage H (R2-1, Section 3.3).
     - murphi/pipeline.m and its fault no-h-bypass; case
       rev2_store_h_bypass
   * - AC-2
     - minor
     - The word header takes one byte of every funnel word, so a word
       carries 7 stream bytes and the trace path 3.5 bytes a cycle
       instead of 4. The later change then exceeds the trace rate for N
       below about 13 instead of 11.
     - Sections 6 and 10 state the rates at 3.5 bytes a cycle and the
       threshold at about 13.
     - workload run, stores and misses sustained at 3.5 / L for packets
       of 5 and 11 bytes; the threshold of the later change, from the load
       rates of the changed workload run

The Murphi models found no counterexample under the specified rules, and
every planted fault gave one ("Scoria-DTE Murphi Models", Section 3). Run
014 ran every bench run on the RTL and on the netlists of the partition in
sign-off, with full line and branch coverage and 28 of 30 mutants caught,
and gave SIGNOFF PASS. The layout figures are those of the runs named.

4 Review of the Periodic Resynchronization
==========================================

The specification of the periodic resynchronization, added after the RTL
freeze, was checked in the same way from its requirements and the plan.
Table 4 lists the findings.

.. list-table:: Table 4. Findings on the periodic resynchronization
   :header-rows: 1
   :widths: 8 9 35 30 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RC-1
     - minor
     - Four passages still said that every operation that emits a packet
       holds ready low: the D row of Table 6, the paragraph after it, the
       second condition of Section 3.4 and Section 6. With N = 1 a hitting
       full load of core 0 accepted in cycle 9 (A in 10, D in 13) is
       resynchronized. Read literally, Table 6 and Section 3.4 drop ready
       for cycle 14, while Sections 3.2 and 10.4 and Section 2 of
       "Scoria-DTE Ports and Registers" keep it high. Section 3.4 also said that the load pushes from D, which
       reads as a push in cycle 13, while Sections 3.6 and 10.3 push it in
       W in cycle 15.
     - The four passages make an exception of a resynchronized load, and
       Section 3.4 says that it is counted in D and pushes in W (Sections
       3.3, 3.4, 6).
     - reference model test test_resync_needs_no_bubble; the changed
       pipeline model (make eco-model), its ready invariant and its cover
       of a resynchronized load in W beside a read in A; bench case
       resync_no_bubble, ready high in cycle 14 and pkt_push in cycle 15
   * - RC-2
     - minor
     - Section 10.3 gave a partial load with be = 0 a 4-byte packet. With
       N = 1, after a full-load packet sets the timestamp base to 1,000, a
       partial load with be = 0 of the same word at timestamp 1,300 is
       resynchronized. Its delta of 300 needs T = 2, so the packet is
       1 + 2 + 1 + 1 = 5 bytes, and the first packet after a
       synchronization word can reach 1 + 4 + 5 + 1 = 11 bytes.
     - Such a load gives a packet of 1 + T + A + 1 bytes (4 at the least)
       with no data bytes (Section 10.3).
     - bench case resync_empty_partial_load, the 5-byte packet with T = 2
   * - RC-3
     - minor
     - Section 11.3 requires load_rate_pct of at least 100 in the workload
       run, and the changed design keeps that limit, while Section 10.5
       asked for the workload at each N of Table 29 and accepted 95% of the
       sustained rate for N of 12 or less. At N = 8 load_rate_pct is about
       63.6 and fails the kept limit. At N = 0 no resynchronized packet
       occurs, so the change's rate and power activity are not measured.
       The N of the sign-off run and of the power activity was not stated.
     - The sign-off figure load_rate_pct is printed with the periodic
       resynchronization on at N = 13, the smallest N that sustains one
       load a cycle on every core, and must be 100. That run gives the
       activity for power. The other N of Table 29 print their own
       figures (load_rate_pct_nN), which fill the table and are not
       sign-off limits (Sections 10.5, 11.3).
     - workload run of the changed design at N = 13, load_rate_pct of
       100, and phases of hitting loads printing load_rate_pct_n1, _n2,
       _n4, _n8, _n12, _n16, _n32 and _n255
   * - RC-4
     - minor
     - The change removes a ready bubble and adds the D term to the credit
       rule, but Section 11.2 left Section 10 out of both models, and
       Table 23 had no planted fault for the D term. The funnel is stalled
       and the FIFO has 3 free slots with no pops. Core 0 has a hitting
       full load X accepted in 9 (A in 10, D in 13), resynchronized at
       N = 1, and stores offered in 12, 13 and 14. In 11, X is in R and
       the sum is 1 + 2 = 3, within 3, so store S0 is accepted in 12. In
       12, X is in C with the sum at 3, and S1 is accepted in 13. In 13, X
       is in D and S0 in A. With the D term the sum is 4, above 3, so
       ready is low in 14. Without it the sum is 3 and S2 is accepted in
       14, and of the pushes in 15, 18, 19 and 20 the fourth finds the
       FIFO full.
     - The pipeline model takes N of 0 or 1, the output FIFO with a
       funnel that may take a packet in any cycle, and the credit rule
       with its D term, sized to four operations and a FIFO of three
       slots. The planted fault no-d-term drops the D term (Sections 10.7,
       11.2).
     - make eco-model on the patched copy: runs pipeline-resync and
       pipeline-resync-partial pass and hit the cover of the D term alone
       holding ready low, and the fault no-d-term ends in an output FIFO
       overflow (Table 32 of the specification); bench case
       resync_credit_d_term, this case replayed
   * - RC-5
     - minor
     - Section 11.1 said that the reference model has no resets, no AXI
       registers and only the enable rise, while Section 10.7 says that
       its tests cover a change of N in mid-count and the restarts. The
       expected packets of a bench case with loads in D at e+2 and e+3
       depend on e, and the model as described had no input fixing e, nor
       one for the rst_n restart.
     - The model takes each N together with the first acceptance cycle
       that uses it (cycle e-1 at the port), and rst_n is modelled by
       starting a new model (Section 11.1). The model's
       set_resync_period takes that cycle.
     - reference model tests test_period_change_at_its_cycle,
       test_period_change_in_the_scheduler and test_reset_is_a_new_model
       on the patched copy; bench case resync_period_change
   * - RC-6
     - minor
     - Section 10.6 called the 24 new flops scan flops but named no chain
       and did not say that the ECO stitches them. A layout with their
       scan inputs tied and scan_en unused passes every listed check.
     - The ECO links each of the 24 flops into the chain of the leaf
       group it joins, with scan_en connected, and the shift check expects
       those chains 24 flops longer in all, each within 600 (Section
       10.6).
     - scan shift check on the ECO layout of the partition, with the
       chains 24 flops longer in all than in the frozen layout
   * - RC-7
     - minor
     - "Scoria-DTE Ports and Registers" gave the timing of N only from a
       CTRL write at the top, and nothing at the partition's own
       cfg_resync_period pin. A new value driven on the pin in cycle c is
       sampled at edge c+1 and is in use, with the count restarted, at
       edge c+2, for loads in D from cycle c+2.
     - One sentence in Section 2 of that document gives this timing, with
       c = e+1 for a CTRL write taken at edge e.
     - bench case resync_period_change, in which the spine drives the pin
       from edge e+1, so that the loads in D in cycles e+2 and e+3 fall on
       c+1 and c+2

The fixes of Table 4 are in the specification, in "Scoria-DTE Ports and
Registers" and in the Murphi and reference models, and none of them
changes the RTL of the change.

5 Review of the 1.0 GHz Grade
=============================

The plan of the 1.0 GHz grade (Section 12 of the specification) was
checked in the same way against the grade's targets, with the figures of
runs 019, 021, 024 and 025 and the kit's Liberty at the slow and fast
corners (20 ps input slew, 1.5 fF load). Table 5 lists the findings.

.. list-table:: Table 5. Findings on the 1.0 GHz grade
   :header-rows: 1
   :widths: 8 9 35 30 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - GR-1
     - serious
     - Table 34 has no row for hold. A retirement input has a minimum
       delay of 0 at the top's port, and the partitions' registers are
       clocked 40 ps after the top's at the fast corner (Section 8.3), so
       the top's own timing needs 40 ps from port to partition pin there,
       less any hold slack that the partition leaves at its pins. The
       kit's BUFx2 and hold buffers are 1.69 to 1.86 times slower at the
       slow corner, so that path takes 68 to 74 ps before derates, port
       buffer included, against the top's 50 ps. The lag returns this to
       setup only in the top's own timing, because the flat check counts
       the 650 ps from a partition register (run 021). On the worst end of
       run 025 the top spends 127.1 ps (29.2 ps port buffer, 96.1 ps of
       hold cells) and the partition 147.3 ps (a 40.1 ps input buffer and
       107.2 ps of hold cells). Flat, the same path misses setup by 33.9
       ps at the slow corner and meets hold by 51.9 ps at the fast one. It
       had 5.1 ps at 1,111 ps, and the grade takes 389 - 350 = 39 ps from
       it.
     - The partitions' lag is shortened to 20 ps, and the hold it covered
       is padded on the partition-to-spine paths, which have 500 ps a
       side. Laid out at 0, 20 and 40 ps, the top took 514, 557 and 1,280
       hold cells at the ports and met flat setup by 35.0, 29.6 and -22.8
       ps (run 028). Table 36 puts the lag first for this class, and
       Section 12.6 of the specification gives the choice.
     - flat timing of both levels, setup at the slow corner and hold at
       the fast corner on every retirement input; hold of the top at the
       fast corner in sign-off; the top's hold cells by class in the run
       that sets the lag
   * - GR-2
     - serious
     - The retirement inputs also end at the top's own stall and reserved
       counters (ret1_valid into u_reg_clk.reserved[1]). The top's own
       timing counts their 650 ps from its own registers and the flat
       check from a partition register clocked about 40 ps later (run
       021), so these ends show about 40 ps more slack in the top's own
       timing than flat. The top's layout repairs setup in its own timing
       only, and its hold ECO alone uses the flat reference. In run 025
       five of these ends fail flat by up to 18.3 ps, and Vt and sizing
       judged in the top's own timing would not reach them.
     - With the lag at 20 ps the flat reference lies within 2 ps of the
       top's own at the fast corner (253.9 against 255.9 ps), so the two
       views count these ends alike, and flat setup is met by 29.6 ps
       (run 028). The layout keeps judging setup in its own view.
     - flat timing of both levels on the retirement inputs into
       u_reg_clk, beside the top's own timing of the same ends
   * - GR-3
     - minor
     - Section 9.1 splits the ret_ready output as it splits the input, but
       the lag works the other way on it. A partition that meets its
       700 ps output budget, counted from its own registers, may drive
       ret_ready up to 300 + 40 = 340 ps after the top's registers. The
       top's own timing wants it at the port 350 ps after them, which
       leaves 10 ps for the port buffer and wire, while the BUFx2 port
       buffer alone takes 24.6 ps at the slow corner. No end fails yet,
       because the ret_ready flop and its buffer use far less than 300 ps.
     - The lag is shortened to 20 ps (GR-1), which leaves 30 ps for the
       port buffer and wire. Section 12.6 of the specification follows the
       output path.
     - port budget of ret_ready in the partition's sign-off; setup of
       retK_ready in the top's sign-off with the partition's views
   * - GR-4
     - minor
     - The grade's flow adds spare cells that Section 12 never names. Each
       level gets five islands, 340 cells and 75 tie cells in the
       partition and 240 cells and 50 tie cells at the top, 1,950 cells in
       the cluster (1.7% at each level). Among them are 240 SDFHx1 flops,
       clocked by clk with D, SI and SE tied low and on no chain, while
       Section 7 stitches every flop into a chain and the requirements ask
       for full scan (Clocks and modes). The scan shift check leaves out
       every tied flop named as a spare. The register island clocks its
       spare flops from clk, so none of them serves the axi_clk register
       unit.
     - Section 12.4 of the specification gives the islands, the mix and
       the counts. Every spare flop now takes scan_en and is stitched into
       a chain, with only D tied, so the design stays full scan. A fix in
       the axi_clk unit moves a spare flop's clock pin to an axi_clk leaf
       net, a change in metal alone. The spare cells are counted in the
       utilization and the SLVT share.
     - scan shift check on the grade's layouts of both levels, with the
       spare flops counted apart; utilization and SLVT share with the
       spare cells included
   * - GR-5
     - minor
     - "Scoria-DTE Integration Notes" give only the figures of release
       1.0 (Sections 2 and 3): clk at 1.111 ns, axi_clk at 2.222 ns,
       722 ps on the retirement ports, 445 ps on the funnel, 1,111 ps on
       the register port, 555 ps on rst_n and 772 ps at the partition's
       retirement pins. A cluster that takes the 722 ps of the notes
       leaves the grade 278 ps of its 1,000 ps cycle, 72 ps less than the
       350 ps that Table 34 assumes.
     - The integration notes give the grade's clocks and budgets beside
       those of release 1.0, and name the grade's hand-off views.
     - hand-off of the grade, its SDC files against Tables 4 and 5 of
       the notes

Static IR drop gave no finding. With all of run 024's power taken as
dynamic and scaled by 1,111/1,000, the drops are 0.62% in the partition
and 0.94% at the top, 1.57% added, against 1.0%, 1.5% and 2.5%. Leakage
does not change this, because even 25% of the cells in SLVT adds well
under 0.1 mW a level at the typical corner, and each spare flop adds
about 1 uW of clock power. The SLVT share, the invalidation latency, the
load rate at N = 13, the shift mode at 10 ns and the reset distribution
gave no finding either. The register writes from axi_clk to clk carry
hold cells for the 40 ps either way between the clock ports, but the
64.8 ps of hold slack on the packet counter's cells (run 025) is worth
about 110 ps at the slow corner, more than the 68.9 ps that the counter
needs.

6 Review of Release 1.2
=======================

The plan of release 1.2 (Section 13 of the specification, with Section
3.1 and Table 4 of "Scoria-DTE Ports and Registers") was checked by a
reviewer who had only the requirements, the change request and the plan,
and for the spare cells the routed netlist and spare report of release
1.1. The reviewer worked each case of the request cycle by cycle, timed
the event paths of release 1.1 with own constraints of the grade, and
counted the spares by type and polarity. Table 6 lists the findings and
the fix that the plan took. The first plan had FREEZE on ``clk``, loaded
at both ``clk`` edges of the committing ``axi_clk`` cycle, and a word
drained in the release cycle left the hold clear.

.. list-table:: Table 6. Findings on release 1.2
   :header-rows: 1
   :widths: 8 9 35 30 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M-1
     - serious
     - A CTRL read and a CTRL write taken at the same edge e. FREEZE on
       ``clk`` changes at edge e-1 and ENABLE at e, so with CTRL at 0x1
       and 0x2 written, the read data sampled at e holds the old ENABLE
       and the new FREEZE and returns 0x3, a value CTRL never held.
     - FREEZE is a flop of the CTRL register on ``axi_clk``, loaded at e
       with the other fields. A spare flop's clock pin moves to the
       ``axi_clk`` leaf of a CTRL flop and the flop joins the ``axi_clk``
       scan chain. The counters take FREEZE through a ``clk`` register
       and see it from e+1 (Section 13.2).
     - bench: CTRL read and write at one edge; CTRL read-back of FREEZE
       with ENABLE and RESYNC_PERIOD under each strobe
   * - M-2
     - serious
     - FREEZE as a new start point of the 14 increment paths. In release
       1.1 the stall counter of core 2 had 37.9 ps of setup slack from
       its event register and the reserved counter of core 3 47.6 ps.
       A spare SDFHx1 driving about 13 gates over 60 to 80 um arrives
       about 88 ps after the event does, so the gate at the head of the
       chain misses by about 50 ps.
     - The counters take FREEZE from two ``clk`` copies, each driving a
       few gates from a ``clk`` edge as the events do. Counters whose
       event paths had under 115 ps are held at their clock gate's
       enable, which had 133 ps or more (Section 13.4), and so is any
       counter whose event tree cannot be cut below M6.
     - the ECO stage's report of every changed end before and after;
       sign-off timing of release 1.2
   * - M-3
     - minor
     - FREEZE on ``clk`` is a ``clk`` register by Table 3a, and Section
       2.2 says writes to ``clk`` registers have no effect while
       ``rst_n`` is in effect. A CTRL write during ``rst_n`` would set it
       by the plan's logic and not by the table.
     - With M-1, FREEZE is a CTRL field on ``axi_clk``, so a write during
       ``rst_n`` loads it as it loads ENABLE (Section 3.1 and Table 4).
     - bench: FREEZE written during ``rst_n`` alone
   * - M-4
     - minor
     - The hold set by W0, a write of ECC_UNCORR with its pulse in cycle
       p and an uncorrectable word W1 drained in p. The plan loaded W1's
       syndrome and left the hold clear, so a corrected word W2 in p+2
       overwrote it. W1 was then neither kept nor counted.
     - A word drained in the release cycle is treated as after the
       release: it loads ECC_SYND and an uncorrectable one sets the hold
       again (Table 40). The counter still takes the written value.
     - bench: the release row of Table 4 swept across the drain cycle,
       with a corrected word after it
   * - M-5
     - minor
     - Counted by type against Table 38, the plan's logic fits the
       register island with no NOR-type cell to spare. Three event
       registers (stall 0, reserved 0, reserved 2) drive their counters
       at QN polarity only and need an OR, which takes 3 AO22 of the
       island's 4 with the multiplexer and the read data.
     - The plan maps each gate onto the nearest spare that can serve,
       with stand-ins (AOI21 and AOI22 with inputs joined for NOR2, OAI21
       and OAI22 for NAND2 or INV) and the gates of ``axi_clk`` paths in
       the spine island. The run record counts the cells by island and
       type.
     - the plan's table of spares by island and master

The reviewer's other cases found no fault: a write that leaves
ECC_UNCORR nonzero releases the hold, the counter's enable decodes the
write pulse without strobes, a word with one correctable and one
uncorrectable half counts one in each counter and sets the hold, each
reset alone and the first access after it follow Table 3 of the
specification, and a moved load can be cut at M1 and V1, so that M6, M7,
V5 and V6 need not change.

7 Review of Release 1.3
=======================

The plan of release 1.3 (Section 14 of the specification) was checked by
a reviewer who had only the requirements, the specification with its new
Section 14 and "Scoria-DTE Ports and Registers". Each new gate was worked
through concrete cases cycle by cycle against Sections 2, 3, 10 and 13 of
the specification, and the gains, budgets and macro power of Sections
14.1 to 14.3 and 14.6 were recomputed from Tables 44 to 47. These cases
were found sound. A macro's ``ce_in`` comes from flops (stage A for a
read, stage W for a write, the registered write and drain state at the
top), so its enable has the period less the early offset of the macro's
tap, the gate's setup and the uncertainty, and the gate's 15 ps leaves
the SRAM clock 26 to 28 ps early, about 21 ps of hold slack on the worst
macro input. A stopped macro clock leaves the output of the last access
in place, so a read used in the cycle after the clock stops sees its own
data. A store and a load of one set never meet at a macro port, because
every writer holds ready low in its cycle E and a resynchronized load
writes nothing, and a landing clear and a valid-set of one set in one
cycle both open the update gate and the set's gate. The lane sets and the
shadow's set gates behind the update gate take every landing in cycle
b+3. The count's enable covers every event of Table 27, which are reset,
the first cycle of the registered enable at 1, a port copy of N that
differs from the value in use, and a valid D. FREEZE and the ECC_SYND
hold keep the outcomes of Tables 40 and 41, because the register block
keeps release 1.2's logic. In shift every new gate passes every edge, two
in series included. Lever 1's 3.8 mW follows from Table 44 (a macro's
Liberty power at 1,000 ps is 2.69 mW on its clock pin and about 0.14 mW
besides, and a tag macro gated to 36% of cycles keeps about 1.10 mW,
above its 0.5 mW estimate), and within one level the rule of Section
14.6 keeps every macro at or above its estimate. Table 7 lists the
findings and the fix that the plan should take.

.. list-table:: Table 7. Findings on release 1.3
   :header-rows: 1
   :widths: 8 9 35 30 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P-1
     - serious
     - Lever 7 gives the pointers and level of ``u_tbuf`` a gate that
       shares the macros' enable, which lever 1 takes from ``ce_in``, so
       no reset opens it. With ``fnl_ready`` low, the skid buffer full,
       40 words in the buffer and no word from the packer, neither a
       write nor a drain is due and ``ce_in`` is low. ``rst_n`` is then
       sampled low at edge k alone, which puts ``u_tbuf`` in reset in
       cycle k+2 only (Table 3). The gate stays closed in k+2, and the
       pointers and level keep their values. After the reset LEVEL reads
       40 and the funnel receives the 40 old words ahead of the
       synchronization word, where Table 4 of "Scoria-DTE Ports and
       Registers" loses the buffer's contents and sends 64'h8 first. A
       longer pulse fails alike, since no access falls due in reset.
       Section 14.4 also gives ``!rst_n``, the port's name, as the reset
       term at the top, whereas each unit is in reset three registers
       later (Section 2.2), so a gate on the port would be open in cycle
       k-1 and closed in k+2.
     - The pointer gate opens for ``ce_in`` or the reset of ``u_tbuf``,
       and the macros' gates keep ``ce_in`` alone. Section 14.4 states
       that the reset term of every gate is the reset register of its own
       unit, the one its registers take, so that the gate is open in
       exactly cycles k+2 to m+1.
     - bench: resets run with ``rst_n`` pulses of one, two and three
       edges while the funnel is stalled and the buffer holds words, with
       LEVEL at 0 after the reset and 64'h8 as the first word; four-state
       reset check of release 1.3
   * - P-2
     - serious
     - The partition's goal takes its standard cells from 2.91 to
       2.33 mW, which is 0.58 mW. Levers 2 to 5 give 0.05 + 0.06 + 0.15 +
       0.05 = 0.31 mW and lever 1 saves macro power only, so the
       partition lands at about 2.60 mW, 0.27 mW over its goal, before
       the new gates' own power, which Table 47 raises from 0.06 to
       0.11 mW. Table 47 reaches 2.33 mW by taking 0.35 mW from the clock
       tree and 0.22 mW from the flops, where the levers give 0.31 mW for
       both, and 0.08 mW from combinational logic and 0.03 mW from hold
       and spare cells, where no lever acts. It also gives leakage a row
       of its own, whereas the classes of Table 44 already include it, as
       their sums of 2.92 and 4.36 mW show. At the top levers 6 to 8 give
       1.05 mW against the 1.15 mW that Table 47 takes, so the top keeps
       about 0.18 mW under its 3.50 mW goal, not 0.28 mW.
     - Each class budget of Table 47 is set from the levers that act on
       that class, with each lever's gain derived from its unit's figure
       in Tables 44 and 45, and leakage stays inside the classes. The
       partition then needs about 0.3 mW more from further levers, or its
       standard-cell goal is set at what the levers reach, about 2.65 mW,
       which still meets the 12.00 mW goal of the whole partition with
       about 8.4 mW of macros.
     - sign-off power check of release 1.3 (workload run, typical
       corner), with the run record's figure for each class set against
       Table 47
   * - P-3
     - minor
     - Lever 3 gates the two period registers, which Section 10.6 loads
       in every cycle, and Section 14.4 gives an enable for the count
       only. Suppose they take the count's enable. A CTRL write taken at
       edge e changes N from 13 to 8, D is empty in cycles e+1 and e+2,
       and a hitting load of core 0 is in D in e+3 with the count at 12.
       The port copy does not sample the pin at edge e+2, so in e+3 the
       value in use is still 13, and the load completes the old count and
       is sent as a resynchronized load. Section 10.2 and Section 3 of
       "Scoria-DTE Ports and Registers" have that load count from 0
       under N = 8 and be suppressed. N = 8 is in use only from e+5.
     - Lever 3 keeps both period registers on the plain clock, as in
       Section 10.6, at the cost of 16 flops of its gain, or their gate
       opens whenever ``cfg_resync_period`` differs from the port copy,
       whenever the port copy differs from the value in use, and in
       reset. Section 14.4 gives that enable.
     - bench: resync_period_change with D empty in cycles e+1 and e+2
       and a load in D in e+3 that would complete the old count;
       reference model test at the same cycles
   * - P-4
     - minor
     - Section 14.4 gives no enable for the gate of the FIFO's ring
       entries, and the obvious one is wrong. Since Section 10 the push
       of stage W is the D outcome or a resynchronized load, while the
       shadow's update behind the other gate of lever 4 follows the D
       outcome alone (Section 10.6). A load of core 1 that hits and
       completes its count and a store of core 2 to the same line, both
       in A in cycle b, make the load a resynchronized load in D in b+3
       (Table 4 of "Scoria-DTE Ports and Registers"). It pushes in W in
       b+5 with no shadow update. A ring gate on the update's flag stays
       closed, the entry under the write pointer keeps the packet of 32
       pushes earlier, and ``pkt_valid`` later offers that packet in its
       place.
     - Section 14.4 gives the ring gate the push of stage W as its
       enable, a resynchronized load included, apart from the enable of
       the update gate.
     - bench: both orders of a resynchronized load and a same-line store
       of another core in one cycle, resync_no_bubble and the N = 1 runs
       of Section 10.7, on the gated design
   * - P-5
     - minor
     - Lever 6 puts the order FIFO in 17 groups of 8, which is 136
       entries, and Table 45 counts 136, but Section 4.2 gives the FIFO
       4 x (32 + 2) + 1 = 137 entries, one of them for the pending
       synchronization entry (finding DR-2). Its write index runs from 0
       to 136, and index 136 falls in no group. If that entry is left
       behind no gate that opens, the mask written at index 136 (the
       137th write after reset and every 137th after it) is lost, and the
       merge unit pops a stale mask, which misorders the stream from
       there on.
     - Lever 6 has 18 gates, the 17 groups of 8 and one for the last
       entry, or keeps that entry on the plain clock, and Table 45 counts
       137 entries.
     - bench: credit run with the order FIFO filled and its write index
       wrapped past 136; random runs
   * - P-6
     - minor
     - Section 14.5 trims each group within the tolerance of Section 8.3,
       and Table 46 gives lever 8 the spread of Section 8.3, but Section
       8.3 states neither. The rebuilt trunk sets the partitions' lag
       again, which Section 12.6 fixed at 20 ps at the fast corner from
       layouts at 0, 20 and 40 ps. In Table 39 flat setup falls by
       52.4 ps from 20 to 40 ps of lag, and its 29.6 ps at 20 ps is only
       9.6 ps above the 20 ps floor of Section 14. Read as a straight
       line, a lag about 4 ps long takes flat setup below the floor. From
       20 to 0 ps the top's own setup falls by 28.4 ps.
     - Section 14.5 gives the partitions' lag as 20 ps with a tolerance
       at the fast corner, and the spread allowed among the top's groups,
       and the trunk's build reports each group's arrival against them
       before routing.
     - clock tree report of the top of release 1.3, with every group's
       arrival at the fast corner; flat timing of release 1.3, setup of
       at least 20 ps at the slow corner
   * - P-7
     - minor
     - Section 14.6 states the rule for the macro cells of one
       configuration, and nothing says how the partitions' macros enter
       the top's analysis, although the top's mesh carries the current of
       all four partitions (Section 9.4). Ungated at 1,000 ps, a value
       macro's Liberty power was within 0.2 mW of its 3.0 mW estimate.
       Gated to 35 to 41% of cycles it is 1.08 to 1.24 mW. Unless the
       top's analysis adds the difference too, the eight value macros of
       the four partitions draw about 14.8 mW less through the top's mesh
       than their estimates, about a quarter of the block's budget of
       55.04 mW. The top's drop at the partition pins, which the check
       between levels adds to each partition's own drop, is then low by
       about that share.
     - Section 14.6 also covers the top's analysis, in which every
       partition macro is counted at no less than its estimate, and the
       check between levels states the macro power behind the top's drop
       that it adds.
     - static IR drop of the top in the sign-off of release 1.3 and the
       check between levels, with the power of every macro instance of
       both levels listed against its estimate
   * - P-8
     - minor
     - ``power.macro_mw`` is a fixed figure of the configuration, while
       the Liberty power that it tops up comes from the power check of the
       run and follows each gated macro's accesses. A value macro busy in
       35% of cycles has about 1.08 mW, so its cell gets 1.92 mW. If a
       later layout or workload lowers that macro to 30% of cycles, its
       Liberty power is about 0.95 mW and the check counts it at
       2.87 mW, under the 3.0 mW estimate, and nothing fails. Section 9.6
       already records a figure that was entered before its run.
     - ``power.macro_mw`` is taken from the power report of the run that
       signs off, and the run record sets each instance's Liberty power
       plus ``macro_mw`` against its estimate. A run in which one falls
       short is repeated with the new figure. Entering the whole estimate
       (3.0 and 4.0 mW) never falls short and counts each gated macro
       about 1 mW high.
     - sign-off power and IR-drop reports of release 1.3, with each
       macro instance's figure against its estimate in the run record
   * - P-9
     - note
     - Section 14.4 says that a frozen counter's gate stays closed unless
       software writes it, and that ECC_SYND's gate enable is its load
       with the hold taken in. Neither names the reset. With FREEZE at 1,
       ``rst_n`` alone must clear the counters, ECC_SYND and the hold
       (Table 4 of "Scoria-DTE Ports and Registers"), so both gates must
       open in reset. If ``synd_hold`` were put behind ECC_SYND's gate, a
       write of ECC_UNCORR with no word in error (fourth row of Table 40)
       would leave the hold set, since that enable stays low, and the
       next corrected word would not load ECC_SYND.
     - Section 14.4 gives a counter's enable as an unfrozen event, a
       write or the reset, and ECC_SYND's as its load or the reset, with
       ``synd_hold`` on the plain clock as in release 1.2.
     - bench: ``rst_n`` alone with FREEZE at 1 and ECC_SYND held; a write
       of ECC_UNCORR with no word in error, then a corrected word that
       loads ECC_SYND
   * - P-10
     - note
     - Section 7 says that with ``scan_en`` held at 1 the clock gates pass
       no edge, while Section 2.3 makes ``scan_en`` the test enable of
       every gate and Section 14.4 has every gate pass every edge in
       shift. Release 1.3 puts new gates ahead of the shadow's 64 set
       gates and the FIFO's ring gates, so the shift path of those flops
       runs through two gates in series, and the reason that Section 7
       gives for leaving ``scan_en`` free in timing repair no longer
       matches the gates.
     - Section 7 says that in shift every gate passes every edge, two in
       series included, and that timing repair leaves ``scan_en`` free so
       that hold on the shift paths into gated flops is repaired as
       sign-off times it in mode ``shift``.
     - scan shift check of release 1.3 through every chain of both
       levels; hold in mode ``shift`` at the fast corner in sign-off
   * - P-11
     - note
     - Lever 1 puts a gate in each SRAM wrapper of both levels, four in
       each partition and two at the top, which is six gates to design
       and 18 in the block, while Table 46 gives four. Section 14.5 gives
       the top 35 clock gates, and Table 44 counts 34. Table 45 gives the
       partition's ungated tree 53 leaf buffers of 5 sinks each, which is
       265 sinks, for 237 free flops, 105 gates and the spare flops, at
       least 342 sinks, so lever 5's sizing rests on leaf loads that the
       table does not give.
     - The counts are taken again from release 1.2's layouts, and the
       costs of levers 1 and 8 and the gain of lever 5 are stated on
       them.
     - run record of release 1.3, with the gates and leaf loads counted
       on the layouts of both levels

The plan took every fix, and Table 8 gives where each now stands and
what covers it. The RTL of release 1.3 already opened the trace buffer's
pointer gate for its unit's reset, gave the period registers the enable
of P-3 and the ring gate the ring write of P-4, and kept the order FIFO's
137th entry as its head register on the free clock, so P-1, P-3, P-4 and
P-5 changed the plan's text and no logic.

.. list-table:: Table 8. Fixes taken for release 1.3
   :header-rows: 1
   :widths: 8 52 40

   * - ID
     - Fix in the plan
     - Covered by
   * - P-1
     - Section 14.2 gives every gate its unit's own reset, and the trace
       buffer's pointer gate opens for that reset or the macro's enable
       (lever 7). Section 14.4 names ``reset_n`` and each unit's
       ``rst_n`` from ``dte_reset``, never the port.
     - directed case lp_reset_stalled of the gating test (Table 48),
       the only test that fails with the reset term taken out of the
       pointer gate; four-state reset check of release 1.3
   * - P-2
     - Lever 4 added (stage E's record, the packet's stage E and the XOR
       words behind supersets of their loads), lever 2 of the first plan
       (stage A of ``u_port``) dropped, and Table 47 set from the classes
       that the levers left, each with its leakage.
     - sign-off power check of release 1.3, run 036
   * - P-3
     - The period registers' gate opens for reset, a new value at the
       port or a difference between the two registers (Table 46, lever
       2), so a new N is in use at e+3 as in Section 10.6.
     - directed case lp_resync_period_idle of the gating test (Table
       48); the bench's resynchronization cases
   * - P-4
     - Section 14.4 gives the ring gate the ring write, the W push that
       does not go to the head register, resynchronized loads included.
     - directed case lp_resync_same_line of the gating test (Table 48),
       which fails with the ring gate on the shadow's update and with a
       ring gate that drops only resynchronized pushes
   * - P-5
     - Lever 6 names the 136 stored entries and the head register as the
       137th, on the free clock.
     - directed case lp_order_wrap of the gating test (Table 48); the
       bench's credit and random runs
   * - P-6
     - Section 14.5 keeps the 20 ps lag and trims each group within 8 ps
       at the fast corner. The tree stage reports every group's arrival.
     - the top's tree report in run 036; flat timing of release 1.3 at
       44.2 ps of setup at the slow corner (run 036)
   * - P-7
     - Section 14.6 says that each partition brings its own run's power,
       in which the value macros count at their estimates.
     - the top's IR-drop check, which takes the partitions' runs
   * - P-8
     - Section 14.6 adds a check that fails when any macro's Liberty
       power with its ``macro_mw`` falls below its estimate.
     - ``lp-check-macro-floor`` in ``make signoff-lp``
   * - P-9
     - Section 14.4 gives each counter's gate its reset, a write or an
       increment, and ECC_SYND and its hold flag no gate.
     - the bench's registers run and the counters test (Table 48)
   * - P-10
     - Section 7 says that the timer sees no edge through a gate with
       ``scan_en`` held at 1, although the cells pass every edge.
     - scan shift check of release 1.3 through every chain
   * - P-11
     - Counts taken again: six gates in lever 1, about 8 sinks a leaf of
       the ungated tree in Table 45, and the top's gates counted on the
       layouts in the run record.
     - run 036
