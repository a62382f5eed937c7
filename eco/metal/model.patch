--- a/model/README.rst
+++ b/model/README.rst
@@ -34,7 +34,12 @@
    ``pack_words``             word header, 7 stream bytes a word, partial word
                               closed before a sync word and after 16 idle cycles
    ``ecc_encode``             SEC-DED encode, decode, injection and drain
-   ``drain_words``            error markers, ECC_CORR, ECC_UNCORR and ECC_SYND
+   ``drain_words``            error markers, ECC_CORR, ECC_UNCORR, ECC_SYND and
+                              its hold
+   ``Registers``              the 14 event counters, CTRL, ECC_SYND and its
+                              hold, one ``clk`` cycle a step
+   ``count_events``           counters after a scheduled case under FREEZE
+                              changes and counter writes
    ``Decoder``                replay of a word stream into four shadows
    ``round_trip``             decoder replay checked against the model's stream
    ``schedule``               acceptance cycles of offered operations
@@ -58,6 +63,7 @@
 The cases in ``tests/cases`` are regenerated from the repository root with::
 
    python3 model/gen_cases.py
+   python3 model/gen_metal_cases.py
 
 The generator checks each case before it writes it. Every operation is
 accepted in the cycle the case intends, the outcomes named in the case
@@ -150,10 +156,44 @@
 the merge unit stalled or the enable toggled, and their cases drive only
 the operations of the trace. Each case's header says what it leaves out.
 
+Table 4 lists the cases of CTRL.FREEZE in ``tests/cases/metal``, which
+``tests/cases/metal/cases.txt`` names. Their ``.ops`` files add three kinds
+of line to the format. A ``freeze`` line gives the first cycle in which
+the counters see a new FREEZE, e + 1 for a CTRL write taken at edge e, a
+``write`` line the cycle e + 1 of a counter write's ``clk`` pulse with its
+offset, data and strobes, and an ``expect`` line a register's value once
+the stream is quiet. The bench completes the handshake of either write
+four cycles earlier. Both cycles are even, so that every AXI handshake
+falls on a rising edge of ``axi_clk``. The expected
+values come from ``count_events`` over the scheduler's stall, packet and
+reserved-operation cycles.
+
+.. table:: Table 4. Cases of CTRL.FREEZE
+
+   ========================  ==============================================================
+   Case                      Sequence
+   ========================  ==============================================================
+   metal_freeze_edges        stalls, packets and reserved operations of each core reaching
+                             their counters in the cycles around FREEZE turning 1 and 0
+   metal_freeze_writes       counter writes, frozen and not and with partial strobes, each
+                             in the cycle of an event of that counter and of the others
+   ========================  ==============================================================
+
 4 Limits
 ========
 
-The model has no resets and no AXI registers beyond the counters. The enable is modelled only by its rise.
+The model has no AXI registers beyond CTRL, the counters and ECC_SYND.
+``Registers`` takes each reset as a call: ``clk_reset`` for ``rst_n`` and
+``axi_reset`` with the ``clk`` edge of the ``axi_clk`` edge that first
+samples ``axi_rst_n`` low.
+
+A drained word with one correctable and one uncorrectable half needs three
+flipped bits, and INJECT flips two, so the testbench cannot make one. That
+row of Table 4 of "Scoria-DTE Ports and Registers" is checked here alone,
+by ``test_mixed_word_counts_one_in_each_counter`` and the mixed word of
+``test_release_and_drain_in_one_cycle``.
+
+The enable is modelled only by its rise.
 A fall with traced operations in flight, the error marker written on an
 uncorrectable drain and the resynchronization after it are left to the
 caller, and the decoder then discards everything from the marker to the
--- a/model/dte_model.py
+++ b/model/dte_model.py
@@ -365,6 +365,7 @@
         self.packets = [0] * CORES
         self.reserved = [0] * CORES
         self.stalls = [0] * CORES
+        self.events = []
         self.period_changes = []
 
     def enable_rise(self):
@@ -403,6 +404,8 @@
         self.take_period_changes(cycle)
         if op.type not in (LOAD, STORE):
             self.reserved[op.core] += 1
+            if cycle is not None:
+                self.events.append((cycle + 1, core_rsvd(op.core)))
             outcome = Outcome(op, None, cycle)
             self.stream.append(outcome)
             return outcome
@@ -413,6 +416,8 @@
             self.invalidate_others(op)
         if packet is not None:
             self.packets[op.core] += 1
+            if cycle is not None:
+                self.events.append((cycle + PUSH_DELAY + 1, core_pkts(op.core)))
         outcome = Outcome(op, packet, cycle, partition.resynced)
         self.stream.append(outcome)
         return outcome
@@ -548,6 +553,10 @@
     uncorrectable: int
     syndromes: tuple
 
+    @property
+    def syndrome(self):
+        return self.syndromes[0] | self.syndromes[1] << 8
+
 
 def tbuf_drain(low, high):
     data_low, status_low, flags_low = ecc_decode(low)
@@ -559,29 +568,183 @@
     return Drain(word, corrected, uncorrectable, (flags_low, flags_high))
 
 
-# Injections maps a word's position in the stream to its flip positions.
-# The ECC_SYND value is that of the last word drained with any error.
+# Injections maps a word's position in the stream to its flip positions,
+# and releases holds the positions drained in the cycle of an ECC_UNCORR
+# write pulse. ECC_SYND keeps the first uncorrectable word's syndrome
+# until a release, and otherwise follows the last word with any error.
 @dataclass
 class DrainTotals:
     words: list
     corrected: int = 0
     uncorrectable: int = 0
     syndrome: int = 0
+    hold: bool = False
+
+
+def synd_hold(hold, syndrome, drain, release):
+    if drain is not None and drain.syndrome and (release or not hold):
+        syndrome = drain.syndrome
+    uncorrectable = drain is not None and drain.uncorrectable > 0
+    return syndrome, uncorrectable or (hold and not release)
 
 
-def drain_words(words, injections=None):
+def drain_words(words, injections=None, releases=()):
     totals = DrainTotals([])
     for position, word in enumerate(words):
         drain = tbuf_drain(*tbuf_write(word, (injections or {}).get(position, ())))
         totals.words.append(drain.word)
         totals.corrected += drain.corrected
         totals.uncorrectable += drain.uncorrectable
-        if any(drain.syndromes):
-            totals.syndrome = drain.syndromes[0] | drain.syndromes[1] << 8
+        totals.syndrome, totals.hold = synd_hold(totals.hold, totals.syndrome, drain,
+                                                 position in releases)
     return totals
 
 
 # ==========================================================================
+# Counters, ECC_SYND and CTRL.FREEZE
+# ==========================================================================
+
+CTRL           = 0x000
+ECC_CORR       = 0x008
+ECC_UNCORR     = 0x00C
+ECC_SYND       = 0x010
+CTRL_FIELDS    = 0x0000_FF03
+FREEZE         = 0x0000_0002
+
+# CTRL is 0 from axi_clk edge k + 2, four clk edges after edge k
+AXI_RESET_LAG  = 4
+
+
+def core_pkts(core):
+    return 0x020 + 16 * core
+
+
+def core_stalls(core):
+    return 0x024 + 16 * core
+
+
+def core_rsvd(core):
+    return 0x028 + 16 * core
+
+
+COUNTERS = (ECC_CORR, ECC_UNCORR) + tuple(
+    offset(core) for core in range(CORES) for offset in (core_pkts, core_stalls, core_rsvd))
+
+
+def strobe_mask(strobes):
+    return sum(0xFF << (8 * index) for index in range(4) if strobes >> index & 1)
+
+
+# One step a clk cycle. The counters, ECC_SYND and the hold take their new
+# values at edge c + 1 from what cycle c reads. CTRL changes at an axi_clk
+# edge, given here as its clk edge, and the counters see FREEZE through a
+# register, so the value CTRL reads in cycle c - 1 gates the events that
+# reach a counter in cycle c. A write of a clk register is given as the
+# cycle of its pulse, e + 1 for one taken at edge e.
+class Registers:
+
+    def __init__(self):
+        self.cycle = 0
+        self.counters = {offset: 0 for offset in COUNTERS}
+        self.syndrome = 0
+        self.hold = False
+        self.ctrl_changes = []
+
+    # A change at edge e is seen by the counters from cycle e + 1, so one
+    # at the edge that started the previous cycle is still in time
+    def ctrl_from(self, edge, value):
+        if edge + 1 < self.cycle:
+            raise ModelError(f"CTRL change at edge {edge} behind cycle {self.cycle}")
+        self.ctrl_changes.append((edge, value & CTRL_FIELDS))
+        self.ctrl_changes.sort(key=lambda change: change[0])
+
+    def ctrl(self, cycle):
+        value = 0
+        for edge, change in self.ctrl_changes:
+            if edge <= cycle:
+                value = change
+        return value
+
+    def ctrl_write(self, edge, data, strobes=0xF):
+        mask = strobe_mask(strobes)
+        self.ctrl_from(edge, (self.ctrl(edge - 1) & ~mask) | (data & mask))
+
+    # axi_rst_n first sampled low at the clk edge of axi_clk edge k
+    def axi_reset(self, edge):
+        self.ctrl_from(edge + AXI_RESET_LAG, 0)
+
+    # The counters see value from cycle c on, through a CTRL write of byte
+    # 0 taken at edge c - 1 that keeps ENABLE
+    def freeze_from(self, cycle, value):
+        enable = self.ctrl(cycle - 2) & 1
+        self.ctrl_write(cycle - 1, enable | value << 1, 0b0001)
+
+    def clk_reset(self):
+        self.counters = {offset: 0 for offset in COUNTERS}
+        self.syndrome = 0
+        self.hold = False
+
+    def frozen(self, cycle):
+        return self.ctrl(cycle - 1) >> 1 & 1
+
+    @property
+    def freeze(self):
+        return self.frozen(self.cycle)
+
+    @property
+    def status_uncorr(self):
+        return int(self.counters[ECC_UNCORR] != 0)
+
+    # events maps a counter to its count reaching it this cycle, writes a
+    # register to (data, strobes) for the pulses of this cycle, and drain
+    # is the word drained this cycle
+    def step(self, events=None, writes=None, drain=None):
+        events = dict(events or {})
+        writes = writes or {}
+        freeze = self.freeze
+        if drain is not None:
+            for offset, count in ((ECC_CORR, drain.corrected), (ECC_UNCORR, drain.uncorrectable)):
+                if count:
+                    events[offset] = events.get(offset, 0) + count
+
+        for offset in COUNTERS:
+            if offset in writes:
+                data, strobes = writes[offset]
+                mask = strobe_mask(strobes)
+                self.counters[offset] = (self.counters[offset] & ~mask) | (data & mask)
+            elif events.get(offset) and not freeze:
+                self.counters[offset] = min(MASK32, self.counters[offset] + events[offset])
+
+        self.syndrome, self.hold = synd_hold(self.hold, self.syndrome, drain, ECC_UNCORR in writes)
+        self.cycle += 1
+
+    def run_to(self, cycle):
+        while self.cycle < cycle:
+            self.step()
+
+
+# Counters after the events of a scheduled cluster, under the FREEZE
+# changes given as (first cycle the counters see it, value) and the writes
+# as (pulse cycle, offset, data, strobes)
+def count_events(cluster, freeze_changes=(), writes=(), until=None):
+    registers = Registers()
+    for cycle, value in freeze_changes:
+        registers.freeze_from(cycle, value)
+    by_cycle = {}
+    for cycle, offset in cluster.events:
+        by_cycle.setdefault(cycle, {}).setdefault(offset, 0)
+        by_cycle[cycle][offset] += 1
+    pulses = {}
+    for cycle, offset, data, strobes in writes:
+        pulses.setdefault(cycle, {})[offset] = (data, strobes)
+    last = max(list(by_cycle) + list(pulses) + [cycle for cycle, _ in freeze_changes] + [0])
+    end = last + 1 if until is None else until
+    while registers.cycle < end:
+        registers.step(by_cycle.get(registers.cycle), pulses.get(registers.cycle))
+    return registers
+
+
+# ==========================================================================
 # Decoder replay
 # ==========================================================================
 
@@ -827,6 +990,7 @@
                 continue
             if cycle in ready_low[core]:
                 cluster.stalls[core] += 1
+                cluster.events.append((cycle + 1, core_stalls(core)))
                 continue
 
             op = fill(offer.op, cycle) if fill else offer.op
--- a/model/gen_metal_cases.py
+++ b/model/gen_metal_cases.py
@@ -0,0 +1,167 @@
+#!/usr/bin/env python3
+# ==========================================================================
+# gen_metal_cases.py
+# Trace cases of CTRL.FREEZE and the counter writes
+# ==========================================================================
+
+import argparse
+import sys
+from pathlib import Path
+
+from dte_model import (CORES, STORE, core_pkts, core_rsvd, core_stalls, count_events)
+from gen_cases import REPO, START_CONDITION, Case, make_addr
+
+COMMAND = "python3 model/gen_metal_cases.py"
+RESERVED = 2
+
+REGISTER_LINES = """\
+A freeze line gives the first cycle in which the counters see FREEZE at
+the value, e + 1 for the CTRL write (ENABLE 1, RESYNC_PERIOD kept) taken
+at edge e, and a write line the cycle e + 1 of a counter write's clk
+pulse. Either write has its handshake four cycles earlier. Both cycles
+are even, and cycle 0 starts at a falling edge of axi_clk, so that every
+handshake completes at a rising one.
+The bench issues them in the order given. An expect line gives a
+register's value once the stream is quiet.
+Fields (hex): freeze cycle value; write cycle offset data strobes;
+expect offset value"""
+
+
+class MetalCase(Case):
+
+    def __init__(self, name, title):
+        super().__init__(name, title)
+        self.freezes = []
+        self.writes = []
+        self.expects = []
+
+    def freeze(self, cycle, value):
+        if cycle % 2:
+            raise ValueError(f"{self.name}: FREEZE change in odd cycle {cycle}")
+        self.freezes.append((cycle, value))
+
+    def write(self, cycle, offset, data, strobes=0xF):
+        if cycle % 2:
+            raise ValueError(f"{self.name}: write pulse in odd cycle {cycle}")
+        self.writes.append((cycle, offset, data, strobes))
+
+    # One port stall of core in cycle p: a store accepted in p - 5 and a
+    # reserved operation offered in p, which is accepted in p + 1
+    def stall(self, core, cycle, tag):
+        self.store(core, cycle - 5, make_addr(tag, 16 * core + cycle % 16, cycle % 8),
+                   0x5A00_0000_0000_0000 | cycle << 8 | core)
+        self.op(core, cycle, RESERVED + core % 2, make_addr(tag, 1, 0), cycle, accept=cycle + 1)
+
+    def run(self, fill=None):
+        super().run(fill)
+        times = sorted([cycle for cycle, _ in self.freezes] + [cycle for cycle, *_ in self.writes])
+        if any(later - earlier < 16 for earlier, later in zip(times, times[1:])):
+            raise ValueError(f"{self.name}: register writes closer than 16 cycles")
+        registers = count_events(self.cluster, self.freezes, self.writes)
+        self.expects = [(offset, registers.counters[offset]) for core in range(CORES)
+                        for offset in (core_pkts(core), core_stalls(core), core_rsvd(core))]
+        return self
+
+    def ops_text(self):
+        text = super().ops_text().replace(
+            f"Generated by model/gen_cases.py, do not edit (python3 model/gen_cases.py)",
+            f"Generated by model/gen_metal_cases.py, do not edit ({COMMAND})")
+        lines = [f"// {line}" for line in REGISTER_LINES.splitlines()]
+        timed = [(cycle, f"freeze {cycle:08x} {value:x}") for cycle, value in self.freezes]
+        timed += [(cycle, f"write {cycle:08x} {offset:03x} {data:08x} {strobes:x}")
+                  for cycle, offset, data, strobes in self.writes]
+        lines += [line for _, line in sorted(timed)]
+        lines += [f"expect {offset:03x} {value:08x}" for offset, value in self.expects]
+        return text + "\n".join(lines) + "\n"
+
+    def pkts_text(self):
+        return super().pkts_text().replace(
+            "Generated by model/gen_cases.py, do not edit (python3 model/gen_cases.py)",
+            f"Generated by model/gen_metal_cases.py, do not edit ({COMMAND})")
+
+
+# ==========================================================================
+# Edges of a FREEZE window
+# ==========================================================================
+
+# Core k stalls in cycle F - 4 + k before the counters see FREEZE turn 1
+# in cycle F, and in F - 1 - k before they see it turn 0, so that the
+# stall, the packet and the reserved operation of one core or another
+# reach their counters in the last cycle before each change and in its
+# cycle. The orders differ, so that a change taken a cycle early or late
+# moves some count.
+def case_freeze_edges():
+    case = MetalCase("metal_freeze_edges", "stalls, packets and reserved operations "
+                     "around the cycles in which FREEZE turns 1 and 0")
+    on, off = 40, 80
+    case.freeze(on, 1)
+    case.freeze(off, 0)
+    for core in range(CORES):
+        for cycle in (12 + core, on - 4 + core, 60 + core, off - 1 - core, 104 + core):
+            case.stall(core, cycle, 0x0_D100 + core)
+    return case.run()
+
+
+# ==========================================================================
+# Counter writes under FREEZE
+# ==========================================================================
+
+# Writes whose pulse falls with an event of the written counter and of
+# other counters, frozen and not, with and without every strobe
+def case_freeze_writes():
+    case = MetalCase("metal_freeze_writes", "counter writes while frozen and not, each "
+                     "in the cycle of an event of that counter and of the others")
+    case.write(24, core_stalls(1), 0x1122_3344)
+    case.freeze(48, 1)
+    case.write(64, core_stalls(1), 0xAABB_CCDD, 0b0101)
+    case.write(80, core_pkts(2), 0x0000_0100)
+    case.freeze(96, 0)
+    case.write(112, core_rsvd(3), 0x7700_0000, 0b1000)
+    case.write(128, core_stalls(0), 0x0000_0040)
+
+    # Stalls reaching cycle 24 before the first write, then at each pulse
+    for core in range(CORES):
+        case.stall(core, 23, 0x0_D200 + core)
+        case.stall(core, 35, 0x0_D200 + core)
+    for core in range(CORES):
+        case.stall(core, 63, 0x0_D300 + core)
+    # Packets of cores 2 and 3 reaching cycle 80
+    for core in (2, 3):
+        case.store(core, 73, make_addr(0x0_D400 + core, 30 + core, 1), 0x77)
+    # Reserved operations reaching cycle 112, and stalls reaching 128
+    for core in range(CORES):
+        case.op(core, 111, RESERVED, make_addr(0x0_D500, 2, core), core)
+        case.stall(core, 127, 0x0_D600 + core)
+    return case.run()
+
+
+def build_cases():
+    return [case_freeze_edges(), case_freeze_writes()]
+
+
+def write_cases(directory):
+    directory.mkdir(parents=True, exist_ok=True)
+    written = []
+    cases = build_cases()
+    for case in cases:
+        for suffix, text in ((".ops", case.ops_text()), (".pkts", case.pkts_text())):
+            path = directory / (case.name + suffix)
+            path.write_text(text)
+            written.append(path)
+    listing = directory / "cases.txt"
+    listing.write_text("".join(f"{case.name}\n" for case in cases))
+    written.append(listing)
+    return written
+
+
+def main():
+    parser = argparse.ArgumentParser(description="Write the trace cases of CTRL.FREEZE")
+    parser.add_argument("--out", type=Path, default=REPO / "tests" / "cases" / "metal")
+    args = parser.parse_args()
+    for path in write_cases(args.out):
+        print(f"{path.name:32} {path.read_text().count(chr(10)):5} lines")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -17,6 +17,9 @@
                        ecc_decode, ecc_encode, merged_order, pack_words,
                        round_trip, schedule, stream_items, tbuf_drain,
                        tbuf_write, ts_field)
+from dte_model import (COUNTERS, CTRL_FIELDS, ECC_CORR, ECC_UNCORR, Registers, core_pkts,
+                       core_rsvd, core_stalls, count_events)
+import gen_metal_cases
 
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
 
@@ -367,6 +370,27 @@
     assert (totals.corrected, totals.uncorrectable) == (2, 1)
     # Data bits 25 and 26 of the high half sit at positions 31 and 33
     assert totals.syndrome == (31 ^ 33) << 8
+    assert totals.hold
+
+
+def test_drain_totals_keep_the_first_uncorrectable_syndrome():
+    words = [0x1111_2222_3333_4444, 0x5555_6666_7777_8888, 0x0, 0x9]
+    injections = {0: [5], 1: [64, 65], 2: [1, 2], 3: [7]}
+    first = tbuf_drain(*tbuf_write(words[1], [64, 65])).syndrome
+    second = tbuf_drain(*tbuf_write(words[2], [1, 2])).syndrome
+    last = tbuf_drain(*tbuf_write(words[3], [7])).syndrome
+
+    totals = drain_words(words, injections)
+    assert (totals.corrected, totals.uncorrectable, totals.hold) == (2, 2, True)
+    assert totals.syndrome == first
+
+    # Released as word 2 drains: it loads and holds again, so word 3 is kept out
+    totals = drain_words(words, injections, releases={2})
+    assert (totals.syndrome, totals.hold) == (second, True)
+
+    # Released as word 3 drains: a corrected word loads and leaves it clear
+    totals = drain_words(words, injections, releases={3})
+    assert (totals.syndrome, totals.hold) == (last, False)
 
 
 # ==========================================================================
@@ -800,10 +824,309 @@
     assert listed == gen_cases.murphi_names()
 
 
+PERIOD_LINE = re.compile(r"period [0-9a-f]{2}")
+
+
+# The resynchronization cases are written by hand and may set N
 @pytest.mark.parametrize("path", sorted(CASES.glob("*.ops")), ids=lambda path: path.stem)
 def test_case_format(path):
+    by_hand = path.stem.startswith("resync_")
     for suffix, pattern in ((".ops", OPS_LINE), (".pkts", PKTS_LINE)):
         lines = path.with_suffix(suffix).read_text().splitlines()
-        assert lines[0].startswith("// Generated by model/gen_cases.py")
+        if by_hand:
+            assert lines[0].startswith(f"// Case {path.stem}:")
+        else:
+            assert lines[0].startswith("// Generated by model/gen_cases.py")
         for line in lines:
-            assert line.startswith("//") or pattern.fullmatch(line), line
+            assert (line.startswith("//") or pattern.fullmatch(line)
+                    or (by_hand and suffix == ".ops" and PERIOD_LINE.fullmatch(line))), line
+
+
+# ==========================================================================
+# Release 1.2: counters under FREEZE
+# ==========================================================================
+
+METAL_CASES = CASES / "metal"
+ALL_EVENTS = {offset: 1 for offset in COUNTERS}
+
+
+def frozen_at(cycle):
+    registers = Registers()
+    registers.freeze_from(cycle, 1)
+    registers.run_to(cycle)
+    return registers
+
+
+def test_freeze_stops_all_fourteen_counters():
+    registers = frozen_at(4)
+    assert len(COUNTERS) == 14
+    for _ in range(3):
+        registers.step(ALL_EVENTS)
+    assert set(registers.counters.values()) == {0}
+
+    # Taken at the edge of this cycle, seen from the next
+    registers.ctrl_write(registers.cycle, 0b00)
+    registers.step(ALL_EVENTS)
+    assert set(registers.counters.values()) == {0}
+    registers.step(ALL_EVENTS)
+    assert set(registers.counters.values()) == {1}
+
+
+def test_counters_see_freeze_one_cycle_after_ctrl():
+    registers = Registers()
+    registers.ctrl_write(10, 0b11)
+    registers.ctrl_write(20, 0b01)
+    for _ in range(30):
+        registers.step({core_stalls(0): 1})
+    assert [cycle for cycle in range(30) if registers.ctrl(cycle) & 0b10] == list(range(10, 20))
+    counted = [cycle for cycle in range(30) if not registers.frozen(cycle)]
+    assert counted == list(range(11)) + list(range(21, 30))
+    assert registers.counters[core_stalls(0)] == len(counted)
+
+
+def test_freeze_needs_strobe_0():
+    registers = Registers()
+    registers.ctrl_write(4, 0b10, strobes=0b1110)
+    registers.run_to(6)
+    assert registers.freeze == 0
+    registers.ctrl_write(8, 0b10, strobes=0b0001)
+    registers.run_to(8)
+    assert (registers.ctrl(8), registers.freeze) == (0b10, 0)
+    registers.run_to(9)
+    assert registers.freeze == 1
+
+
+def test_ctrl_reads_its_fields_alone_and_whole():
+    registers = Registers()
+    registers.ctrl_write(3, 0xFFFF_FFFF)
+    assert registers.ctrl(3) == CTRL_FIELDS == 0x0000_FF03
+    registers.ctrl_write(7, 0x0000_5A00, 0b0011)
+    registers.ctrl_write(9, 0xFFFF_FF01, 0b1101)
+    # A read at the edge of a write returns one cycle's value or the next
+    assert [registers.ctrl(cycle) for cycle in (2, 6, 7, 8, 9)] == [
+        0, 0x0000_FF03, 0x0000_5A00, 0x0000_5A00, 0x0000_5A01]
+
+
+def test_reach_cycles_of_the_events():
+    # Reserved operation accepted in 10, a stall in 12, a load packet
+    # accepted in 14
+    cluster = Cluster()
+    cluster.enable_rise()
+    offers = [[Offer(Op(0, 2, addr(1, 1, 0), 0, 0xFF, 1), 10),
+               Offer(Op(0, STORE, addr(1, 2, 0), 5, 0xFF, 2), 11),
+               Offer(Op(0, 3, addr(1, 3, 0), 0, 0xFF, 3), 16)], [], [], []]
+    schedule(offers, cluster)
+    assert sorted(cluster.events) == [(11, core_rsvd(0)), (17, core_stalls(0)),
+                                      (18, core_pkts(0)), (18, core_rsvd(0))]
+
+    # Seen frozen in cycle 17 alone: the stall is lost and nothing else
+    registers = count_events(cluster, [(17, 1), (18, 0)])
+    assert registers.counters[core_stalls(0)] == 0
+    assert registers.counters[core_rsvd(0)] == 2
+    assert registers.counters[core_pkts(0)] == 1
+
+
+def test_write_loads_while_frozen_and_saturation_holds():
+    registers = frozen_at(2)
+    registers.step(writes={core_rsvd(1): (0xFFFF_FFFF, 0xF)})
+    registers.step(ALL_EVENTS)
+    assert registers.counters[core_rsvd(1)] == 0xFFFF_FFFF
+    registers.freeze_from(registers.cycle, 0)
+    registers.step(ALL_EVENTS)
+    assert registers.counters[core_rsvd(1)] == 0xFFFF_FFFF
+    assert registers.counters[core_rsvd(0)] == 1
+
+
+@pytest.mark.parametrize("freeze_before, freeze_after", [(0, 1), (1, 0), (0, 0), (1, 1)])
+def test_write_event_and_freeze_change_in_one_cycle(freeze_before, freeze_after):
+    registers = Registers()
+    registers.freeze_from(0, freeze_before)
+    registers.step(writes={core_pkts(2): (0x1122_3344, 0xF)})
+    registers.freeze_from(5, freeze_after)
+    registers.run_to(5)
+    registers.step(ALL_EVENTS, writes={core_pkts(2): (0xAABB_CCDD, 0b0110)})
+    assert registers.counters[core_pkts(2)] == 0x11BB_CC44
+    others = {registers.counters[offset] for offset in COUNTERS if offset != core_pkts(2)}
+    assert others == {0 if freeze_after else 1}
+
+
+def test_clk_reset_keeps_freeze_and_clears_counters():
+    registers = frozen_at(3)
+    registers.counters[ECC_CORR] = 9
+    registers.syndrome, registers.hold = 0x4142, True
+    registers.clk_reset()
+    assert (registers.counters[ECC_CORR], registers.syndrome, registers.hold) == (0, 0, False)
+    assert registers.freeze == 1
+
+    # A write in the first cycle after reset loads, and events stay uncounted
+    registers.step(ALL_EVENTS, writes={core_stalls(3): (0x20, 0xF)})
+    registers.step(ALL_EVENTS)
+    assert registers.counters[core_stalls(3)] == 0x20
+    assert {registers.counters[offset] for offset in COUNTERS if offset != core_stalls(3)} == {0}
+
+
+def test_axi_reset_clears_freeze_and_keeps_the_rest():
+    registers = frozen_at(0)
+    registers.syndrome, registers.hold = 0x0055, True
+    registers.counters[ECC_UNCORR] = 3
+    registers.ctrl_write(2, 0x0000_0403)
+    registers.axi_reset(10)
+    for _ in range(20):
+        registers.step({core_stalls(1): 1})
+    # CTRL is 0 from cycle k + 4, and the counters count from cycle k + 5
+    assert (registers.ctrl(13), registers.ctrl(14)) == (0x0000_0403, 0)
+    assert registers.counters[core_stalls(1)] == 20 - 15
+    assert (registers.counters[ECC_UNCORR], registers.syndrome, registers.hold) == (3, 0x0055, True)
+
+
+def test_freeze_changes_are_never_behind_the_cycle():
+    registers = Registers()
+    registers.run_to(5)
+    with pytest.raises(ModelError):
+        registers.freeze_from(4, 1)
+    registers.freeze_from(6, 1)
+    assert registers.freeze == 0
+    registers.step()
+    assert registers.freeze == 1
+
+
+# ==========================================================================
+# Release 1.2: ECC_SYND hold
+# ==========================================================================
+
+def drained(flips, word=0x0123_4567_89AB_CDEF):
+    return tbuf_drain(*tbuf_write(word, flips))
+
+
+CORRECTED = drained([5])
+OTHER_CORRECTED = drained([60])
+UNCORRECTABLE = drained([40, 41])
+OTHER_UNCORRECTABLE = drained([3, 10])
+MIXED = drained([9, 45, 60])
+
+
+def test_hold_table_rows():
+    registers = Registers()
+
+    # Error, hold clear: loaded, and held when uncorrectable
+    registers.step(drain=CORRECTED)
+    assert (registers.syndrome, registers.hold) == (CORRECTED.syndrome, False)
+    registers.step(drain=UNCORRECTABLE)
+    assert (registers.syndrome, registers.hold) == (UNCORRECTABLE.syndrome, True)
+
+    # Error, hold set: kept
+    for drain in (OTHER_CORRECTED, OTHER_UNCORRECTABLE):
+        registers.step(drain=drain)
+        assert (registers.syndrome, registers.hold) == (UNCORRECTABLE.syndrome, True)
+
+    # No word and no pulse: kept
+    registers.step()
+    registers.step(drain=drained([]))
+    assert (registers.syndrome, registers.hold) == (UNCORRECTABLE.syndrome, True)
+
+    # Pulse with no word: released, kept
+    registers.step(writes={ECC_UNCORR: (0, 0xF)})
+    assert (registers.syndrome, registers.hold) == (UNCORRECTABLE.syndrome, False)
+
+
+@pytest.mark.parametrize("drain", [CORRECTED, UNCORRECTABLE, MIXED, drained([])],
+                         ids=["corrected", "uncorrectable", "mixed", "clean"])
+def test_release_and_drain_in_one_cycle(drain):
+    registers = Registers()
+    registers.step(drain=OTHER_UNCORRECTABLE)
+    assert registers.hold
+    registers.step(writes={ECC_UNCORR: (0x40, 0xF)}, drain=drain)
+    assert registers.counters[ECC_UNCORR] == 0x40
+    assert registers.hold == (drain.uncorrectable > 0)
+    assert registers.syndrome == (drain.syndrome or OTHER_UNCORRECTABLE.syndrome)
+
+    # An uncorrectable word in the release cycle keeps the next one out
+    loaded = drain.syndrome if drain.uncorrectable else UNCORRECTABLE.syndrome
+    registers.step(drain=UNCORRECTABLE)
+    registers.step(drain=CORRECTED)
+    assert (registers.syndrome, registers.hold) == (loaded, True)
+
+
+@pytest.mark.parametrize("strobes", [0x0, 0x1, 0xF])
+def test_any_write_of_ecc_uncorr_releases(strobes):
+    registers = Registers()
+    registers.step(drain=UNCORRECTABLE)
+    registers.step(writes={ECC_UNCORR: (0x0, strobes)})
+    assert not registers.hold
+    assert registers.status_uncorr == (strobes & 1 == 0)
+    registers.step(drain=CORRECTED)
+    assert registers.syndrome == CORRECTED.syndrome
+
+
+def test_other_writes_do_not_release():
+    registers = Registers()
+    registers.step(drain=UNCORRECTABLE)
+    registers.step(writes={ECC_CORR: (0, 0xF), core_pkts(0): (0, 0xF)})
+    registers.step(drain=CORRECTED)
+    assert (registers.syndrome, registers.hold) == (UNCORRECTABLE.syndrome, True)
+
+
+def test_mixed_word_counts_one_in_each_counter():
+    assert (MIXED.corrected, MIXED.uncorrectable, MIXED.word) == (1, 1, MARKER_WORD)
+    registers = Registers()
+    registers.step(drain=MIXED)
+    assert registers.counters[ECC_CORR] == 1 and registers.counters[ECC_UNCORR] == 1
+    assert registers.syndrome & 0xFF == MIXED.syndromes[0] != 0
+    assert registers.syndrome >> 8 == MIXED.syndromes[1] != 0
+    assert registers.hold
+
+
+def test_hold_does_not_depend_on_freeze():
+    registers = frozen_at(1)
+    registers.step(drain=UNCORRECTABLE)
+    assert registers.counters[ECC_UNCORR] == 0
+    assert (registers.syndrome, registers.hold) == (UNCORRECTABLE.syndrome, True)
+    registers.step(drain=CORRECTED)
+    assert registers.syndrome == UNCORRECTABLE.syndrome
+    registers.step(writes={ECC_UNCORR: (5, 0xF)}, drain=CORRECTED)
+    assert (registers.syndrome, registers.hold) == (CORRECTED.syndrome, False)
+    assert (registers.counters[ECC_CORR], registers.counters[ECC_UNCORR]) == (0, 5)
+    registers.step(writes={ECC_UNCORR: (6, 0xF)}, drain=OTHER_UNCORRECTABLE)
+    assert (registers.syndrome, registers.hold) == (OTHER_UNCORRECTABLE.syndrome, True)
+    assert registers.counters[ECC_UNCORR] == 6
+
+
+def test_saturated_ecc_uncorr_still_holds():
+    registers = Registers()
+    registers.step(writes={ECC_UNCORR: (0xFFFF_FFFF, 0xF)})
+    registers.step(drain=drained([1, 2, 40, 41]))
+    assert registers.counters[ECC_UNCORR] == 0xFFFF_FFFF and registers.hold
+
+
+# ==========================================================================
+# Release 1.2: generated cases
+# ==========================================================================
+
+REGISTER_LINE = re.compile(r"freeze [0-9a-f]{8} [01]|write [0-9a-f]{8} [0-9a-f]{3} [0-9a-f]{8} [0-9a-f]"
+                           r"|expect [0-9a-f]{3} [0-9a-f]{8}")
+
+
+def test_committed_metal_cases_match_generator(tmp_path):
+    written = gen_metal_cases.write_cases(tmp_path)
+    assert len(written) == 2 * len(gen_metal_cases.build_cases()) + 1
+    for path in written:
+        committed = METAL_CASES / path.name
+        assert committed.exists(), path.name
+        assert committed.read_text() == path.read_text(), path.name
+
+
+@pytest.mark.parametrize("path", sorted(METAL_CASES.glob("*.ops")), ids=lambda path: path.stem)
+def test_metal_case_format(path):
+    lines = path.read_text().splitlines()
+    assert lines[0].startswith("// Generated by model/gen_metal_cases.py")
+    for line in lines:
+        assert line.startswith("//") or OPS_LINE.fullmatch(line) or REGISTER_LINE.fullmatch(line), line
+    expects = [line for line in lines if line.startswith("expect")]
+    assert len(expects) == 12
+
+
+def test_freeze_edges_case_moves_with_a_shifted_change():
+    case = gen_metal_cases.case_freeze_edges()
+    for shift in (-1, 1):
+        moved = count_events(case.cluster, [(cycle + shift, value) for cycle, value in case.freezes])
+        assert any(moved.counters[offset] != value for offset, value in case.expects), shift
