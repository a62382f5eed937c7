#!/usr/bin/env python3
# ==========================================================================
# plan.py
# Release 1.2 register change mapped onto spare cells
# ==========================================================================
"""Write the edits of the metal-only change as Tcl for the ECO stage.

Every object is found by query of the routed netlist: registers and ports
by their RTL names, signals inside cones by the fan-out of a named
register or by their function over the values of their support.
"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from netlist import Evaluator, Netlist, crossed, read_functions, truth  # noqa: E402

FREEZE_NET = "metal_freeze"


class PlanError(Exception):
    pass


class NoCut(PlanError):
    """No load of the tree can be moved without touching a kept layer."""


# --------------------------------------------------------------------------
# Spare cells and the gates they can stand for
# --------------------------------------------------------------------------
# Each logical gate lists the spare masters that can take it, first the
# plain one, with the logical inputs on each master pin. Pins left out stay
# on their tie-low nets.
MAPPINGS = {
    "NAND2": [("NAND2xp5", {"A": "a", "B": "b"}),
              ("OAI21xp5", {"A1": "a", "A2": "a", "B": "b"}),
              ("OAI22xp5", {"A1": "a", "A2": "a", "B1": "b", "B2": "b"})],
    "NOR2": [("NOR2xp33", {"A": "a", "B": "b"}),
             ("AOI21xp5", {"A1": "a", "A2": "a", "B": "b"}),
             ("AOI22xp5", {"A1": "a", "A2": "a", "B1": "b", "B2": "b"})],
    "INV": [("INVx2", {"A": "a"}),
            ("NAND2xp5", {"A": "a", "B": "a"}),
            ("NOR2xp33", {"A": "a", "B": "a"}),
            ("AOI21xp5", {"A1": "a", "A2": "a", "B": "a"}),
            ("OAI21xp5", {"A1": "a", "A2": "a", "B": "a"}),
            ("AOI22xp5", {"A1": "a", "A2": "a", "B1": "a", "B2": "a"}),
            ("OAI22xp5", {"A1": "a", "A2": "a", "B1": "a", "B2": "a"})],
    "BUF": [("BUFx2", {"A": "a"}),
            ("AO22x1", {"A1": "a", "A2": "a", "B1": "a", "B2": "a"})],
    "AO22": [("AO22x1", {"A1": "a", "A2": "b", "B1": "c", "B2": "d"})],
    "AND2": [("AO22x1", {"A1": "a", "A2": "b"})],
    "AOI22": [("AOI22xp5", {"A1": "a", "A2": "b", "B1": "c", "B2": "d"})],
    "OR2": [("AO22x1", {"A1": "a", "A2": "a", "B1": "b", "B2": "b"})],
    "OAI21": [("OAI21xp5", {"A1": "a", "A2": "b", "B": "c"}),
              ("OAI22xp5", {"A1": "a", "A2": "b", "B1": "c", "B2": "c"})],
    "AOI21": [("AOI21xp5", {"A1": "a", "A2": "b", "B": "c"}),
              ("AOI22xp5", {"A1": "a", "A2": "b", "B1": "c", "B2": "c"})],
    "FLOP": [("SDFHx1", {"D": "a"})],
}

# Boolean function of each logical gate, for the plan's own check
FUNCTIONS = {
    "NAND2": lambda v: ~(v["a"] & v["b"]),
    "NOR2": lambda v: ~(v["a"] | v["b"]),
    "INV": lambda v: ~v["a"],
    "BUF": lambda v: v["a"],
    "AO22": lambda v: (v["a"] & v["b"]) | (v["c"] & v["d"]),
    "AND2": lambda v: v["a"] & v["b"],
    "OR2": lambda v: v["a"] | v["b"],
    "OAI21": lambda v: ~((v["a"] | v["b"]) & v["c"]),
    "AOI21": lambda v: ~((v["a"] & v["b"]) | v["c"]),
    "AOI22": lambda v: ~((v["a"] & v["b"]) | (v["c"] & v["d"])),
}

# Nets with wires on this layer or above are never touched, so that their
# masks stay as they are
KEEP_LAYER = 6

# A master other than the plain one costs this much wire (um), so that a
# plain cell a little further away is taken first
SUBSTITUTE_COST = 8.0

# A spare under another net's M2 or M3 wire makes the router move that
# wire, up to M6 where the low layers are full, to reach its pins: it is
# taken only as if this much further away
CROSSED_COST = 40.0


class Spare:
    def __init__(self, name, master, island, place):
        self.name = name
        self.master = master
        self.island = island
        self.place = place


def find_spares(netlist):
    spares = []
    for name, cell in netlist.cells.items():
        match = re.match(r"spare_([a-z]+)_(\d+)$", name)
        if not match:
            continue
        master = cell.split("_ASAP7")[0]
        pins = netlist.pins[name]
        if master.startswith("SDFH"):
            tied = pins.get("D", "")
            free = tied.startswith("spare_") and "_low_" in tied
        else:
            free = not any(pin in pins for pin in ("Y",))
        if free:
            spares.append(Spare(name, master, match.group(1), netlist.where(name)))
    if not spares:
        raise PlanError("no free spare cells (spare_<island>_<n>) in the netlist")
    return spares


# --------------------------------------------------------------------------
# Plan
# --------------------------------------------------------------------------
class Plan:
    def __init__(self, netlist, evaluator, spares, islands):
        self.netlist = netlist
        self.evaluator = evaluator
        self.spares = spares
        self.islands = islands
        self.gates = []
        self.moves = []
        self.clock_moves = []
        self.new_nets = []
        self.notes = []
        self.used = set()
        self.gatings = []
        self.crossed = set()
        self.enables = []
        self.enable_gated = []
        self.copy_chain = ["BUF"] * 3
        self.enable_single = []
        self.read_island = None
        self.copy_island = None
        self.single_gates = []

    # ----------------------------------------------------------------------
    # Queries
    # ----------------------------------------------------------------------
    def qn(self, rtl_name):
        flop = self.netlist.register(rtl_name)
        return flop, self.netlist.pins[flop]["QN"]

    def polarity_nets(self, root, polarity):
        """Nets of a buffer tree, as (net, polarity, top layer)."""
        return [(net, sign, self.netlist.top_layer(net))
                for net, sign in self.netlist.buffer_tree(root, polarity)]

    def pick(self, root, polarity, want, near):
        """A net of the tree with the wanted polarity, low and near first."""
        best = None
        for net, sign, layer in self.polarity_nets(root, polarity):
            if sign != want or layer >= KEEP_LAYER:
                continue
            place = self.net_place(net)
            cost = (layer > 4, distance(place, near))
            if best is None or cost < best[0]:
                best = (cost, net)
        return best[1] if best else None

    def net_place(self, net):
        if net in self.netlist.driver:
            return self.netlist.where(self.netlist.driver[net][0])
        loads = self.netlist.loads.get(net, [])
        if loads:
            return self.netlist.where(loads[0][0])
        raise PlanError(f"net {net} has no placed pin")

    def find_function(self, anchors, registers, predicate, depth=8, name=""):
        """Nets near anchor pins equal to a function of named registers.

        The registers are given by RTL name, and the predicate reads their
        values by those names. Returns (net, polarity) for every net whose
        function over its whole support is the predicate (+1) or its
        complement (-1).
        """
        netlist = self.netlist
        variable_of = {}
        for register in registers:
            flop, qn = self.qn(register)
            variable_of[qn] = register
        variables = sorted(variable_of)
        wanted = truth(lambda row: predicate({variable_of[net]: 1 - row[net] for net in variables}), variables)
        candidates = set()
        for inst, pin in anchors:
            candidates |= netlist.fanin_nets(netlist.pins[inst][pin], depth)
        found = []
        for net in sorted(candidates):
            support = self.evaluator.support(net, limit=len(variables) + 2)
            if not support or not support <= set(variables):
                continue
            tables, ones = self.evaluator.values([net], variables)
            table = tables[net]
            if netlist.top_layer(net) >= KEEP_LAYER:
                continue
            if table == wanted:
                found.append((net, 1))
            elif table == ones ^ wanted:
                found.append((net, -1))
        self.notes.append(f"{name}: {len(found)} nets by function among {len(candidates)}")
        return found

    # ----------------------------------------------------------------------
    # Gates
    # ----------------------------------------------------------------------
    def net(self, name):
        self.new_nets.append(name)
        return name

    def gate(self, kind, inputs, output, near, island=None, label=""):
        """A logical gate, for a spare of the given island or the nearest."""
        self.gates.append({"kind": kind, "inputs": inputs, "output": output, "near": near,
                           "island": island, "label": label})
        return output

    def move(self, inst, pin, net):
        old = self.netlist.pins[inst][pin]
        self.moves.append((inst, pin, old, net))

    # ----------------------------------------------------------------------
    # Gating of a signal for a set of endpoints
    # ----------------------------------------------------------------------
    def gate_for(self, label, root, polarity, inside, freeze, freeze_n, single=False):
        """Gate the signal of a buffer tree on the loads that reach only
        endpoints for which inside() holds. The tree's root carries the
        signal x at the given polarity, and the gated signal is x while
        FREEZE is 0 and 0 while it is 1."""
        netlist = self.netlist

        def reach(inst, pin):
            if netlist.is_register(inst) or netlist.cells[inst].startswith("ICG"):
                return {inst + "/" + pin}
            ends = set()
            for out in netlist.outputs(inst):
                ends |= netlist.endpoints(out)
            return ends

        # Subtrees whose every endpoint is inside, as cut options
        def options(net, sign):
            """Lists of (inst, pin, sign) that together cut net's inside loads."""
            cuts = [[]]
            for inst, pin in netlist.loads.get(net, []):
                if pin == "SI":
                    continue
                ends = reach(inst, pin)
                if not ends or not any(inside(end) for end in ends):
                    continue
                pure = all(inside(end) for end in ends)
                if netlist.is_buffer(inst) and not netlist.is_register(inst):
                    out = netlist.output(inst)
                    inner = options(out, -sign if netlist.is_inverter(inst) else sign)
                    choices = inner[:]
                    if pure:
                        choices.append([(inst, pin, sign)])
                elif pure:
                    choices = [[(inst, pin, sign)]]
                else:
                    raise PlanError(f"{label}: {inst}/{pin} reaches both the counter and other logic")
                cuts = [cut + choice for cut in cuts for choice in choices]
                if len(cuts) > 4096:
                    cuts = cuts[:4096]
            return cuts

        tree = self.polarity_nets(root, polarity)
        depth = netlist.tree_depth(root)
        best = None
        for cut in options(root, polarity):
            if not cut:
                continue
            if any(netlist.top_layer(netlist.pins[inst][pin]) >= KEEP_LAYER for inst, pin, _ in cut):
                continue
            moved = set()
            for inst, pin, sign in cut:
                if netlist.is_buffer(inst):
                    moved |= {net for net, _ in netlist.buffer_tree(netlist.output(inst))}
            signs = sorted({sign for _, _, sign in cut})
            cells = 0
            sources = {}
            for sign in signs:
                # One inverting gate needs a source of the other polarity
                pool = [(net, layer) for net, s, layer in tree
                        if s == -sign and net not in moved and layer < KEEP_LAYER]
                if pool:
                    cells += 1
                    sources[sign] = pool
                else:
                    cells += 2
                    sources[sign] = []
            layer = max(netlist.top_layer(netlist.pins[inst][pin]) for inst, pin, _ in cut)
            cost = (cells, layer > 4, len(cut))
            if best is None or cost < best[0]:
                best = (cost, cut, sources, moved)
        if best is None:
            raise NoCut(f"{label}: no cut of {root}'s tree keeps to the layers below M{KEEP_LAYER}")
        (cells, _high, _count), cut, sources, moved = best
        near = centroid([netlist.where(inst) for inst, _, _ in cut])
        made = {}
        for sign in sorted({sign for _, _, sign in cut}):
            gated = self.net(f"metal_{label}_{'x' if sign > 0 else 'xn'}")
            pool = sources[sign]
            if pool and not single:
                # The source nearest the root, ahead of any hold buffer
                source = min(pool, key=lambda item: (depth[item[0]], item[1] > 4, distance(self.net_place(item[0]), near)))[0]
                if sign > 0:
                    # x and not FREEZE from the complement
                    self.gate("NOR2", {"a": source, "b": freeze}, gated, near, label=label)
                else:
                    self.gate("NAND2", {"a": source, "b": freeze_n}, gated, near, label=label)
            else:
                # The same polarity only: an inverting gate and an inverter
                same = min(((net, layer) for net, s, layer in tree
                            if s == sign and net not in moved and layer < KEEP_LAYER),
                           key=lambda item: (depth[item[0]], item[1] > 4, distance(self.net_place(item[0]), near)))[0]
                if single:
                    # One AO22 as an AND or OR gate, where a path is short of time
                    self.gate("AND2" if sign > 0 else "OR2",
                              {"a": same, "b": freeze_n if sign > 0 else freeze}, gated, near, label=label)
                    made[sign] = gated
                    continue
                inner = self.net(f"metal_{label}_{'xn' if sign > 0 else 'x'}_inner")
                if sign > 0:
                    self.gate("NAND2", {"a": same, "b": freeze_n}, inner, near, label=label)
                else:
                    self.gate("NOR2", {"a": same, "b": freeze}, inner, near, label=label)
                self.gate("INV", {"a": inner}, gated, near, label=label)
            made[sign] = gated
        moves = []
        for inst, pin, sign in cut:
            self.move(inst, pin, made[sign])
            moves.append(self.moves[-1])
        self.gatings.append((label, root, inside, moves, freeze, freeze_n))
        self.notes.append(f"{label}: {len(cut)} loads moved, {cells} gate cells, from {root}")
        return cut

    # ----------------------------------------------------------------------
    # Gating at a counter's clock gate
    # ----------------------------------------------------------------------
    def take_budget(self, masters, island="registers"):
        """Count one spare of the given masters in an island as taken, if
        one is left, so that a gate with another form is planned in time."""
        if not hasattr(self, "budget"):
            self.budget = {}
            for spare in self.spares:
                key = (spare.island, spare.master)
                self.budget[key] = self.budget.get(key, 0) + 1
        for master in masters:
            if self.budget.get((island, master), 0) > 0:
                self.budget[(island, master)] -= 1
                return True
        return False

    def gate_enable(self, label, prefix, offset, freeze, freeze_n):
        """Hold a counter's clock gate shut while frozen, unless a write or
        the reset loads the counter in that cycle."""
        netlist = self.netlist
        gates = [name for name in netlist.cells
                 if name.startswith(prefix) and netlist.cells[name].startswith("ICG")]
        if len(gates) != 1:
            raise PlanError(f"{label}: {len(gates)} clock gates under {prefix}")
        icg = gates[0]
        enable = netlist.pins[icg]["ENA"]
        anchors = [(icg, "ENA")] + [(name, "D") for name in netlist.cells
                                    if name.startswith(prefix + "count[") and netlist.is_register(name)]
        names = ["u_reg_clk.phase_seen", "u_reg_clk.phase_acted", CLK_RESET] + WRITE_ADDRESS

        def write(v):
            return (v["u_reg_clk.phase_seen"] ^ v["u_reg_clk.phase_acted"]) & (word(v, WRITE_ADDRESS) == offset)

        found = self.find_function(anchors, names, lambda v: write(v) | (1 - v[CLK_RESET]),
                                   depth=6, name=f"{label} write or reset")
        loads = one(found, f"{label} write or reset", netlist)
        near = netlist.where(icg)
        if 1 in loads and prefix.rstrip(".") in self.enable_single:
            # One AO22 where the enable has the least time to spare
            gated = self.gate("AO22", {"a": enable, "b": loads[1], "c": enable, "d": freeze_n},
                              self.net(f"metal_{label}_enable"), near, label=label)
            self.move(icg, "ENA", gated)
            self.enables.append((label, icg, enable, gated, offset))
            self.notes.append(f"{label}: clock gate {icg} held while frozen")
            return
        if 1 in loads and self.take_budget(("OAI21xp5", "OAI22xp5")):
            # Shut while frozen, unless a write or the reset loads the counter
            shut = self.gate("OAI21", {"a": freeze_n, "b": loads[1], "c": enable},
                             self.net(f"metal_{label}_shut"), near, label=label)
        else:
            if -1 not in loads:
                loads[-1] = self.gate("INV", {"a": loads[1]}, self.net(f"metal_{label}_kept"), near, label=label)
            opens = self.gate("NAND2", {"a": freeze, "b": loads[-1]}, self.net(f"metal_{label}_open"), near, label=label)
            shut = self.gate("NAND2", {"a": enable, "b": opens}, self.net(f"metal_{label}_shut"), near, label=label)
        gated = self.gate("INV", {"a": shut}, self.net(f"metal_{label}_enable"), near, label=label)
        self.move(icg, "ENA", gated)
        self.enables.append((label, icg, enable, gated, offset))
        self.notes.append(f"{label}: clock gate {icg} held while frozen")

    # ----------------------------------------------------------------------
    # Flops and scan chains
    # ----------------------------------------------------------------------
    def d_chain_root(self, flop):
        """The net ahead of the buffers and inverters that drive a flop's D
        alone, with the polarity of the D value on it."""
        netlist = self.netlist
        net = netlist.pins[flop]["D"]
        polarity = 1
        while net in netlist.driver:
            inst, _pin = netlist.driver[net]
            if not netlist.is_buffer(inst) or netlist.is_register(inst):
                break
            source = netlist.pins[inst]["A"]
            if len(netlist.loads.get(source, [])) != 1 or source in netlist.ports:
                break
            if netlist.is_inverter(inst):
                polarity = -polarity
            net = source
        return net, polarity

    def take_flop(self, near, island, label):
        best = None
        for spare in self.spares:
            if spare.name in self.used or not spare.master.startswith("SDFH") or spare.island != island:
                continue
            pins = self.netlist.pins[spare.name]
            if any(self.netlist.top_layer(pins[pin]) >= KEEP_LAYER for pin in ("D", "SI", "QN", "CLK") if pin in pins):
                continue
            cost = distance(spare.place, near)
            if best is None or cost < best[0]:
                best = (cost, spare)
        if best is None:
            raise PlanError(f"no free spare flop in island {island} for {label}")
        self.used.add(best[1].name)
        self.gates.append({"kind": "FLOP", "spare": best[1], "label": label, "pins": {}})
        return best[1].name

    def scan_branch(self, flop):
        """The first pin on a flop's QN net that leads to the next scan input."""
        netlist = self.netlist
        qn = netlist.pins[flop]["QN"]
        found = []
        for inst, pin in netlist.loads.get(qn, []):
            if pin == "SI":
                found.append((inst, pin))
            elif netlist.is_buffer(inst) and not netlist.is_inverter(inst):
                ends = netlist.endpoints(netlist.output(inst))
                if ends and all(end.endswith("/SI") for end in ends):
                    found.append((inst, pin))
        if len(found) != 1:
            raise PlanError(f"{flop}: {len(found)} scan branches on its QN net")
        return found[0]

    def axi_anchor(self, flop, axi_clock):
        """The axi_clk flop nearest a spare, on the same clock tree, whose
        scan output and clock nets keep to the low layers."""
        netlist = self.netlist
        tree = {net for net, _sign in netlist.buffer_tree(axi_clock)}
        root = axi_clock
        while root in netlist.driver and netlist.is_buffer(netlist.driver[root][0]):
            root = netlist.pins[netlist.driver[root][0]]["A"]
        tree = {net for net, _sign in netlist.buffer_tree(root)}
        best = None
        for name in netlist.cells:
            if not netlist.is_register(name) or name.startswith("spare_"):
                continue
            pins = netlist.pins[name]
            if pins.get("CLK") not in tree:
                continue
            try:
                branch = self.scan_branch(name)
            except PlanError:
                continue
            nets = [pins["QN"], pins["CLK"], netlist.output(branch[0]) if branch[1] != "SI" else pins["QN"]]
            if any(netlist.top_layer(net) >= KEEP_LAYER for net in nets):
                continue
            cost = distance(netlist.where(name), netlist.where(flop))
            if best is None or cost < best[0]:
                best = (cost, name)
        if best is None:
            raise PlanError("no axi_clk flop to chain FREEZE behind on the low layers")
        return best[1]

    def chain_after(self, flop, after):
        """Move a flop from its chain to the place behind another flop."""
        netlist = self.netlist
        previous = netlist.pins[flop]["SI"]
        own_next = self.scan_branch(flop)
        after_next = self.scan_branch(after)
        self.move(own_next[0], own_next[1], previous)
        self.move(after_next[0], after_next[1], netlist.pins[flop]["QN"])
        self.move(flop, "SI", netlist.pins[after]["QN"])
        self.notes.append(f"scan: {flop} moved behind {after}")

    # ----------------------------------------------------------------------
    # Spares
    # ----------------------------------------------------------------------
    def assign(self, previous=None):
        """Take the nearest free spare of a master that can serve. Gates
        whose output net had a spare in the previous plan keep it where it
        is still free, so that a new plan moves only the gates it must."""
        previous = previous or {}
        by_name = {spare.name: spare for spare in self.spares}
        for gate in self.gates:
            if gate["kind"] == "FLOP" or gate["output"] not in previous:
                continue
            name = previous[gate["output"]]
            spare = by_name.get(name)
            if spare is None or name in self.used:
                continue
            for master, pins in MAPPINGS[gate["kind"]]:
                if spare.master == master:
                    self.used.add(name)
                    gate["spare"] = spare
                    gate["pins"] = {pin: gate["inputs"][logical] for pin, logical in pins.items()}
                    break
        order = sorted((index for index, gate in enumerate(self.gates) if gate["kind"] != "FLOP"),
                       key=lambda index: len(MAPPINGS[self.gates[index]["kind"]]))
        for index in order:
            gate = self.gates[index]
            if "spare" in gate:
                continue
            best = None
            for rank, (master, pins) in enumerate(MAPPINGS[gate["kind"]]):
                for spare in self.spares:
                    if spare.name in self.used or spare.master != master:
                        continue
                    if gate["island"] and spare.island != gate["island"]:
                        continue
                    if spare.island not in self.islands:
                        continue
                    cost = distance(spare.place, gate["near"]) + rank * SUBSTITUTE_COST
                    if spare.name in self.crossed:
                        cost += CROSSED_COST
                    if best is None or cost < best[0]:
                        best = (cost, spare, pins)
            if best is None:
                raise PlanError(f"no free spare for {gate['kind']} ({gate['label']}) in islands {self.islands}")
            _cost, spare, pins = best
            self.used.add(spare.name)
            gate["spare"] = spare
            gate["pins"] = {pin: gate["inputs"][logical] for pin, logical in pins.items()}


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# --------------------------------------------------------------------------
# The change
# --------------------------------------------------------------------------
def bits(name, low, high):
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def word(values, names):
    return sum(values[name] << index for index, name in enumerate(names))


WRITE_ADDRESS = bits("u_reg_axi.write_address", 2, 11)
READ_ADDRESS = bits("u_reg_axi.read_address", 2, 11)
AXI_RESET = "u_reset.axi_rst_unit_n"
CLK_RESET = "u_reset.rst_unit_n[6]"
CTRL = 0x000
ECC_UNCORR = 0x003
CORE_BASE = 0x008


def one(found, label, netlist=None):
    """A net of each polarity among those found, the one with the fewest
    buffers in its fan-in first, since hold buffers slow a path."""
    by_sign = {}
    for net, sign in found:
        depth = 0
        if netlist is not None:
            depth = sum(1 for cone_net in netlist.fanin_nets(net, 8)
                        if cone_net in netlist.driver and netlist.cells[netlist.driver[cone_net][0]].startswith(("HB", "BUF")))
        if sign not in by_sign or depth < by_sign[sign][0]:
            by_sign[sign] = (depth, net)
    if not by_sign:
        raise PlanError(f"{label}: no net of the routed netlist has this function")
    return {sign: net for sign, (depth, net) in by_sign.items()}


def build(plan):
    netlist = plan.netlist
    regs = {}

    # ----------------------------------------------------------------------
    # FREEZE flop and its clock
    # ----------------------------------------------------------------------
    # FREEZE is a CTRL flop, so the spare takes the clock net of ENABLE's
    # flop and joins the axi_clk scan chain behind it.
    enable_flop = netlist.register("u_reg_axi.ctrl_enable")
    freeze_flop = plan.take_flop(netlist.where(enable_flop), "registers", "FREEZE")
    anchor = plan.axi_anchor(freeze_flop, netlist.pins[enable_flop]["CLK"])
    axi_clock_net = netlist.pins[anchor]["CLK"]
    freeze_n = netlist.pins[freeze_flop]["QN"]
    plan.clock_moves.append((freeze_flop, "CLK", netlist.pins[freeze_flop]["CLK"], axi_clock_net))
    freeze = plan.gate("INV", {"a": freeze_n}, plan.net(FREEZE_NET), netlist.where(freeze_flop), label="freeze")
    regs["freeze"] = freeze_flop
    plan.chain_after(freeze_flop, anchor)

    # Load enable of CTRL byte 0, reset included, and its complement
    enable_d = (enable_flop, "D")
    found = plan.find_function(
        [enable_d], ["u_reg_axi.address_held", "u_reg_axi.data_held", "u_reg_axi.write_strobe[0]", AXI_RESET] + WRITE_ADDRESS,
        lambda v: (v["u_reg_axi.address_held"] & v["u_reg_axi.data_held"] & v["u_reg_axi.write_strobe[0]"]
                   & (word(v, WRITE_ADDRESS) == CTRL)) | (1 - v[AXI_RESET]),
        name="CTRL byte 0 load")
    load = one(found, "CTRL byte 0 load", netlist)
    near = netlist.where(freeze_flop)
    if 1 not in load:
        load[1] = plan.gate("INV", {"a": load[-1]}, plan.net("metal_ctrl_load"), near, label="freeze")
    if -1 not in load:
        load[-1] = plan.gate("INV", {"a": load[1]}, plan.net("metal_ctrl_load_n"), near, label="freeze")
    data_n = plan.pick(plan.qn("u_reg_axi.write_data[1]")[1], -1, -1, near)
    reset_n = plan.pick(plan.qn(AXI_RESET)[1], -1, -1, near)
    value = plan.gate("NOR2", {"a": data_n, "b": reset_n}, plan.net("metal_freeze_value"), near, label="freeze")
    held_next = plan.gate("AOI22", {"a": load[1], "b": value, "c": load[-1], "d": freeze},
                          plan.net("metal_freeze_next_n"), near, label="freeze")
    next_freeze = plan.gate("INV", {"a": held_next}, plan.net("metal_freeze_next"), near, label="freeze")
    plan.move(freeze_flop, "D", next_freeze)

    # ----------------------------------------------------------------------
    # CTRL[1] read data
    # ----------------------------------------------------------------------
    rdata = netlist.register("u_reg_axi.s_axi_rdata[1]")
    anchors = [(netlist.register(f"u_reg_axi.s_axi_rdata[{bit}]"), "D") for bit in (0, 1, 8, 9)]
    near = netlist.where(rdata)
    old_d = netlist.pins[rdata]["D"]
    found = plan.find_function(
        anchors, ["u_reg_axi.read_held", AXI_RESET] + READ_ADDRESS,
        lambda v: v["u_reg_axi.read_held"] & v[AXI_RESET] & (word(v, READ_ADDRESS) == CTRL),
        name="CTRL read select")
    if any(sign == 1 for _, sign in found):
        select = one(found, "CTRL read select")[1]
        picked = freeze
    else:
        # The select without read_held, which then joins FREEZE
        found = plan.find_function(
            anchors, [AXI_RESET] + READ_ADDRESS,
            lambda v: v[AXI_RESET] & (word(v, READ_ADDRESS) == CTRL),
            name="CTRL read address")
        select = one(found, "CTRL read address").get(1)
        if select is None:
            raise PlanError("CTRL read address: only its complement is in the netlist")
        held_n = plan.pick(plan.qn("u_reg_axi.read_held")[1], -1, -1, near)
        picked = plan.gate("NOR2", {"a": held_n, "b": freeze_n}, plan.net("metal_rdata1_freeze"), near,
                           label="read")
    # The read path has most of an axi_clk period to spare, so its AO22
    # comes from the next island and leaves the register island's to the
    # counters. Buffers of the register island drive the long wires there
    # and a buffer of that island drives the wire back.
    if plan.read_island:
        select = plan.gate("BUF", {"a": select}, plan.net("metal_rdata1_select"), near, label="read")
        picked = plan.gate("BUF", {"a": picked}, plan.net("metal_rdata1_picked"), near, label="read")
        kept_d = plan.gate("BUF", {"a": old_d}, plan.net("metal_rdata1_kept"), near, label="read")
        far = plan.gate("AO22", {"a": select, "b": picked, "c": kept_d, "d": kept_d},
                        plan.net("metal_rdata1_far"), near, island=plan.read_island, label="read")
        new_d = plan.gate("BUF", {"a": far}, plan.net("metal_rdata1_next"), near, island=plan.read_island, label="read")
    else:
        new_d = plan.gate("AO22", {"a": select, "b": picked, "c": old_d, "d": old_d},
                          plan.net("metal_rdata1_next"), near, label="read")
    plan.move(rdata, "D", new_d)

    # ----------------------------------------------------------------------
    # Counters
    # ----------------------------------------------------------------------
    # The counters take FREEZE through a clk register, cloned on two spare
    # flops so that each drives a few gates from a clk edge: one gives the
    # complement to the NAND gates and the clock gates, the other, through
    # an inverter, FREEZE itself to the NOR gates.
    counters_centre = centroid([netlist.where(name) for name in netlist.cells
                                if name.startswith("u_reg_clk.g_core[") and netlist.cells[name].startswith("ICG")])
    count_low = plan.take_flop(counters_centre, "registers", "counting")
    count_high = plan.take_flop(counters_centre, "registers", "counting")
    # FREEZE's axi_clk leaf is earlier than these clk leaves at the fast
    # corner, so the copies take it through spare buffers for hold
    padded = freeze
    for stage, kind in enumerate(plan.copy_chain):
        padded = plan.gate(kind, {"a": padded}, plan.net(f"metal_freeze_pad{stage}"), counters_centre,
                           island=plan.copy_island, label="counting")
    if plan.copy_chain.count("INV") % 2:
        raise PlanError("the chain ahead of the counting copies inverts FREEZE")
    plan.move(count_low, "D", padded)
    plan.move(count_high, "D", padded)
    counting_n = netlist.pins[count_low]["QN"]
    counting = plan.gate("INV", {"a": netlist.pins[count_high]["QN"]}, plan.net("metal_counting_freeze"),
                         netlist.where(count_high), label="counting")
    regs["counting"] = (count_low, count_high)
    freeze_axi, freeze_axi_n = freeze, freeze_n
    freeze, freeze_n = counting, counting_n

    # Counters whose event paths have little setup slack are stopped at
    # their clock gate's enable, which has more. The others drop the event
    # where it leaves its register.
    at_enable = set(plan.enable_gated)
    sources = []
    for core in range(4):
        sources.append((f"u_reg_clk.g_core[{core}].u_stalls.", f"u_reg_clk.stall[{core}]", f"stall{core}",
                        CORE_BASE + 4 * core + 1))
        sources.append((f"u_reg_clk.g_core[{core}].u_reserved.", f"u_reg_clk.reserved[{core}]", f"reserved{core}",
                        CORE_BASE + 4 * core + 2))
        sources.append((f"u_reg_clk.g_core[{core}].u_packets.", f"u_spine.g_lane[{core}].u_lane.push_delayed",
                        f"pkts{core}", CORE_BASE + 4 * core))
    for prefix, register, label, offset in sources:
        if prefix.rstrip(".") in at_enable:
            plan.gate_enable(label, prefix, offset, freeze, freeze_n)
            continue
        try:
            plan.gate_for(label, plan.qn(register)[1], -1,
                          lambda end, prefix=prefix: end.startswith(prefix), freeze, freeze_n)
        except NoCut as reason:
            plan.notes.append(f"{reason}, so it is stopped at its clock gate")
            plan.gate_enable(label, prefix, offset, freeze, freeze_n)
    increment_gated = []
    for prefix, label, offset in (("u_reg_clk.u_corrected.", "corr", 0x002), ("u_reg_clk.u_uncorrectable.", "uncorr", 0x003)):
        if prefix.rstrip(".") in at_enable:
            plan.gate_enable(label, prefix, offset, freeze, freeze_n)
        else:
            increment_gated.append(prefix)
    # The ECC counters' increments are the drained word's counts while
    # drain_valid is high. Either input can be gated: drain_valid for both
    # counters at once, or else each count bit for its own counter.
    counts = {"u_reg_clk.u_corrected.": ("u_tbuf.corrected_count", "corr", 0x002),
              "u_reg_clk.u_uncorrectable.": ("u_tbuf.uncorrectable_count", "uncorr", 0x003)}
    if increment_gated:
        try:
            plan.gate_for("ecc", plan.qn("u_tbuf.drain_valid")[1], -1,
                          lambda end: end.startswith(tuple(increment_gated)), freeze, freeze_n, single=True)
        except NoCut as reason:
            plan.notes.append(f"{reason}, so each count bit is gated")
            for prefix in increment_gated:
                register, label, offset = counts[prefix]
                try:
                    for bit in (0, 1):
                        plan.gate_for(f"{label}{bit}", plan.qn(f"{register}[{bit}]")[1], -1,
                                      lambda end, prefix=prefix: end.startswith(prefix), freeze, freeze_n,
                                      single=f"{label}{bit}" in plan.single_gates)
                except NoCut as reason:
                    plan.notes.append(f"{reason}, so it is stopped at its clock gate")
                    plan.gate_enable(label, prefix, offset, freeze, freeze_n)
    unknown = at_enable - {prefix.rstrip(".") for prefix, _r, _l, _o in sources} - {"u_reg_clk.u_corrected", "u_reg_clk.u_uncorrectable"}
    if unknown:
        raise PlanError(f"no counter {', '.join(sorted(unknown))}")

    # ----------------------------------------------------------------------
    # ECC_SYND hold
    # ----------------------------------------------------------------------
    anchors = [(name, "D") for name in netlist.cells
               if name.startswith("u_reg_clk.u_uncorrectable.count[") and netlist.is_register(name)]
    anchors += [(name, "ENA") for name in netlist.cells
                if name.startswith("u_reg_clk.u_uncorrectable.") and netlist.cells[name].startswith("ICG")]
    found = plan.find_function(
        anchors, ["u_reg_clk.phase_seen", "u_reg_clk.phase_acted"] + WRITE_ADDRESS,
        lambda v: (v["u_reg_clk.phase_seen"] ^ v["u_reg_clk.phase_acted"]) & (word(v, WRITE_ADDRESS) == ECC_UNCORR),
        depth=6, name="ECC_UNCORR write pulse")
    release = one(found, "ECC_UNCORR write pulse", netlist)
    hold_flop = plan.take_flop(netlist.where(netlist.register("u_reg_clk.last_syndrome[0]")), "registers", "hold")
    hold_n = netlist.pins[hold_flop]["QN"]
    regs["hold"] = hold_flop
    near = netlist.where(hold_flop)
    if 1 not in release:
        release[1] = plan.gate("INV", {"a": release[-1]}, plan.net("metal_release"), near, label="hold")
    kept = plan.gate("NOR2", {"a": hold_n, "b": release[1]}, plan.net("metal_hold_kept"), near, label="hold")
    valid_n = plan.pick(plan.qn("u_tbuf.drain_valid")[1], -1, -1, near)
    marker_n = plan.pick(plan.qn("u_tbuf.marker")[1], -1, -1, near)
    if valid_n is None or marker_n is None:
        raise PlanError("no low-layer net with the complement of drain_valid or marker")
    uncorrectable = plan.gate("NOR2", {"a": valid_n, "b": marker_n}, plan.net("metal_hold_word"), near, label="hold")
    # Next hold = not reset and (uncorrectable word or kept), in NOR gates
    reset = plan.pick(plan.qn(CLK_RESET)[1], -1, -1, near)
    if reset is None:
        raise PlanError(f"no low-layer net with the complement of {CLK_RESET}")
    neither = plan.gate("NOR2", {"a": uncorrectable, "b": kept}, plan.net("metal_hold_neither"), near, label="hold")
    next_hold = plan.gate("NOR2", {"a": neither, "b": reset}, plan.net("metal_hold_next"), near, label="hold")
    plan.move(hold_flop, "D", next_hold)

    # ECC_SYND loads only while the hold is clear or released
    plan.gate_for("synd", plan.qn("u_tbuf.error_seen")[1], -1,
                  lambda end: end.startswith("u_reg_clk.last_syndrome[") and end.endswith("/D"),
                  kept, None, single=True)
    return regs


# --------------------------------------------------------------------------
# Output
# --------------------------------------------------------------------------
def tcl_name(name):
    return "{" + name + "}"


def write_tcl(plan, path):
    lines = ["# Generated by scripts/metal/plan.py from the routed top; do not edit.", ""]
    for net in plan.new_nets:
        lines.append(f"metal_new_net {tcl_name(net)}")
    lines.append("")
    for gate in plan.gates:
        spare = gate["spare"]
        lines.append(f"# {gate['label']}: {gate['kind']} on {spare.master}")
        lines.append(f"metal_take {tcl_name(spare.name)} {spare.master}")
        for pin, net in sorted(gate["pins"].items()):
            lines.append(f"metal_connect {tcl_name(spare.name)} {pin} {tcl_name(net)}")
        if gate["kind"] != "FLOP":
            lines.append(f"metal_connect {tcl_name(spare.name)} Y {tcl_name(gate['output'])}")
    lines.append("")
    for inst, pin, old, new in plan.moves + plan.clock_moves:
        lines.append(f"metal_move {tcl_name(inst)} {pin} {tcl_name(old)} {tcl_name(new)}")
    open(path, "w").write("\n".join(lines) + "\n")


def write_report(plan, path):
    netlist = plan.netlist
    out = []
    out.append("Spare cells used")
    out.append(f"{'spare':<22} {'island':<10} {'master':<10} {'as':<6} {'function':<10} x (um)   y (um)")
    for gate in sorted(plan.gates, key=lambda g: g["spare"].name):
        spare = gate["spare"]
        out.append(f"{spare.name:<22} {spare.island:<10} {spare.master:<10} {gate['kind']:<6} "
                   f"{gate['label']:<10} {spare.place[0]:7.2f} {spare.place[1]:7.2f}")
    counts = {}
    for gate in plan.gates:
        key = (gate["spare"].island, gate["spare"].master)
        counts[key] = counts.get(key, 0) + 1
    out.append("")
    out.append("Spare cells by island and master")
    for (island, master), count in sorted(counts.items()):
        out.append(f"  {island:<10} {master:<10} {count}")
    out.append(f"  {'all':<21} {len(plan.gates)}")
    out.append("")
    out.append("Pins moved")
    for inst, pin, old, new in plan.moves + plan.clock_moves:
        out.append(f"  {inst}/{pin}: {old} (top layer M{netlist.top_layer(old)}) -> {new}")
    out.append("")
    out.append("Queries")
    out += ["  " + note for note in plan.notes]
    open(path, "w").write("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="dte_top")
    parser.add_argument("--islands", default="registers,spine,merge,packer,funnel")
    parser.add_argument("--at-enable-single", nargs="*", default=[],
                        help="counters of --at-enable whose enable takes one AO22, for setup")
    parser.add_argument("--read-island", default=None, help="island of the CTRL read-data gate")
    parser.add_argument("--copy-island", default=None,
                        help="island of the buffers ahead of the counting copies, whose wires there and back pad hold")
    parser.add_argument("--previous", default=None,
                        help="spares of the previous plan by output net, kept where still free")
    parser.add_argument("--avoid", default=None,
                        help="file of spares to leave unused, which an earlier route had to reach through a kept layer")
    parser.add_argument("--single", nargs="*", default=[],
                        help="event gates that take one AO22 in place of an inverting pair, for setup")

    parser.add_argument("--copy-chain", nargs="*", default=["BUF", "BUF", "BUF"],
                        help="spare buffers and inverters ahead of the counting copies' inputs, for hold")
    parser.add_argument("--at-enable", nargs="*", default=[],
                        help="counters (instance prefixes) stopped at their clock gate's enable")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--ends", required=True, help="register pins whose timing the change can move")

    args = parser.parse_args()

    netlist = Netlist(args.verilog, args.top)
    netlist.read_def(args.def_path)
    functions = read_functions(args.liberty)
    missing = sorted({cell for cell in netlist.cells.values()
                      if not cell.startswith(("SDF", "ICG", "fakeram", "dte_", "TAP", "FILL", "DECAP"))
                      and cell not in functions})
    if missing:
        raise PlanError(f"no Liberty function for {', '.join(missing[:8])}")
    spares = find_spares(netlist)
    if args.avoid and os.path.exists(args.avoid):
        avoid = set(open(args.avoid).read().split())
        spares = [spare for spare in spares if spare.name not in avoid]
    plan = Plan(netlist, Evaluator(netlist, functions), spares, args.islands.split(","))
    plan.crossed = crossed(netlist, [spare.name for spare in plan.spares])
    plan.notes.append(f"spares under other nets' low wires: {len(plan.crossed)} of {len(plan.spares)}")
    plan.enable_gated = args.at_enable
    plan.copy_chain = args.copy_chain
    plan.enable_single = args.at_enable_single
    plan.read_island = args.read_island
    plan.copy_island = args.copy_island
    plan.single_gates = args.single

    build(plan)
    previous = {}
    if args.previous and os.path.exists(args.previous):
        for line in open(args.previous):
            fields = line.split()
            if len(fields) == 2:
                previous[fields[0]] = fields[1]
    plan.assign(previous)
    from check import changed_ends, check_plan
    check_plan(plan, functions)
    write_tcl(plan, args.tcl)
    if args.previous:
        with open(args.previous, "w") as handle:
            for gate in plan.gates:
                if gate["kind"] != "FLOP":
                    handle.write(f"{gate['output']} {gate['spare'].name}\n")
    with open(args.ends, "w") as handle:
        for end in changed_ends(plan):
            handle.write(end + "\n")

    write_report(plan, args.report)
    print(open(args.report).read())


if __name__ == "__main__":
    try:
        main()
    except (PlanError, LookupError) as error:
        print(f"plan.py: {error}", file=sys.stderr)
        sys.exit(1)
