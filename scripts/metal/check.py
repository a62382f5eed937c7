# ==========================================================================
# check.py
# Functions of the planned change on the edited netlist
# ==========================================================================
"""Apply the plan to a copy of the netlist and check the functions it
makes, over every value of their inputs, against the RTL's. A plan that
fails stops the ECO stage before any edit."""

import collections
import copy

from netlist import Evaluator, truth


class CheckError(Exception):
    pass


def edited(plan):
    """A copy of the netlist with the plan's cells, nets and moves."""
    netlist = copy.copy(plan.netlist)
    netlist.cells = dict(plan.netlist.cells)
    netlist.pins = {name: dict(pins) for name, pins in plan.netlist.pins.items()}
    for gate in plan.gates:
        spare = gate["spare"]
        pins = netlist.pins[spare.name]
        for pin, net in gate["pins"].items():
            pins[pin] = net
        if gate["kind"] != "FLOP":
            pins["Y"] = gate["output"]
    for inst, pin, old, new in plan.moves + plan.clock_moves:
        if netlist.pins[inst].get(pin) != old:
            raise CheckError(f"{inst}/{pin} is on {netlist.pins[inst].get(pin)}, not {old}")
        netlist.pins[inst][pin] = new
    netlist.driver = {}
    netlist.loads = collections.defaultdict(list)
    for name, pins in netlist.pins.items():
        for pin, net in pins.items():
            if pin in ("VDD", "VSS"):
                continue
            if pin in ("Y", "QN", "Q", "GCLK", "SN", "CON", "H", "L"):
                if net in netlist.driver:
                    raise CheckError(f"net {net} has two drivers")
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    return netlist


def clone_mask(variables, clones):
    """Rows in which every pair of cloned flops holds one value."""
    rows = 1 << len(variables)
    mask = (1 << rows) - 1
    for first, second in clones:
        if first in variables and second in variables:
            a = variables.index(first)
            b = variables.index(second)
            keep = 0
            for row in range(rows):
                if (row >> a & 1) == (row >> b & 1):
                    keep |= 1 << row
            mask &= keep
    return mask


def same(evaluator, net, variables, predicate, label, clones=()):
    """The net's function over the given variable nets is the predicate's,
    in every row where cloned flops agree."""
    tables, ones = evaluator.values([net], variables)
    wanted = truth(predicate, variables)
    mask = clone_mask(variables, clones)
    if (tables[net] ^ wanted) & mask:
        rows = (tables[net] ^ wanted) & mask
        row = (rows & -rows).bit_length() - 1
        values = {variable: row >> index & 1 for index, variable in enumerate(variables)}
        raise CheckError(f"{label}: net {net} differs from the RTL at {values}")
    return f"{label}: {net} equals the RTL's function over {len(variables)} inputs"


def check_plan(plan, functions):
    netlist = edited(plan)
    evaluator = Evaluator(netlist, functions)
    lines = []
    qn = {}

    def q(name):
        if name not in qn:
            flop = netlist.register(name) if not name.startswith("spare_") else name
            qn[name] = netlist.pins[flop]["QN"]
        return qn[name]

    def value(row, name):
        return 1 - row[q(name)]

    freeze_flop = next(gate["spare"].name for gate in plan.gates if gate["label"] == "FREEZE")
    counting = [gate["spare"].name for gate in plan.gates if gate["label"] == "counting" and gate["kind"] == "FLOP"]
    clones = [(q(counting[0]), q(other)) for other in counting[1:]]
    for flop in counting:
        lines.append(same(evaluator, netlist.pins[flop]["D"], [q(freeze_flop)],
                          lambda row: value(row, freeze_flop), f"{flop} input"))
    hold_flop = next(gate["spare"].name for gate in plan.gates if gate["label"] == "hold" and gate["kind"] == "FLOP")

    # FREEZE is a CTRL bit: loaded with write data bit 1, reset with CTRL
    address = [f"u_reg_axi.write_address[{bit}]" for bit in range(2, 12)]
    names = ["u_reg_axi.address_held", "u_reg_axi.data_held", "u_reg_axi.write_strobe[0]",
             "u_reset.axi_rst_unit_n", "u_reg_axi.write_data[1]", freeze_flop] + address

    def freeze_next(row):
        load = (value(row, "u_reg_axi.address_held") & value(row, "u_reg_axi.data_held")
                & value(row, "u_reg_axi.write_strobe[0]")
                & (sum(value(row, name) << index for index, name in enumerate(address)) == 0))
        if not value(row, "u_reset.axi_rst_unit_n"):
            return 0
        return value(row, "u_reg_axi.write_data[1]") if load else value(row, freeze_flop)

    lines.append(same(evaluator, netlist.pins[freeze_flop]["D"], [q(name) for name in names], freeze_next, "FREEZE next"))
    if netlist.pins[freeze_flop]["CLK"] != netlist.pins[netlist.register("u_reg_axi.ctrl_enable")]["CLK"]:
        raise CheckError("FREEZE is not on the clock net of CTRL.ENABLE")

    # Hold: set by an uncorrectable word, kept until released, reset by rst_n
    waddress = [f"u_reg_axi.write_address[{bit}]" for bit in range(2, 12)]
    names = ["u_reg_clk.phase_seen", "u_reg_clk.phase_acted", "u_tbuf.drain_valid", "u_tbuf.marker",
             "u_reset.rst_unit_n[6]", hold_flop] + waddress

    def release(row):
        return ((value(row, "u_reg_clk.phase_seen") ^ value(row, "u_reg_clk.phase_acted"))
                & (sum(value(row, name) << index for index, name in enumerate(waddress)) == 3))

    def hold_next(row):
        if not value(row, "u_reset.rst_unit_n[6]"):
            return 0
        word = value(row, "u_tbuf.drain_valid") & value(row, "u_tbuf.marker")
        return word | (value(row, hold_flop) & (1 - release(row)))

    lines.append(same(evaluator, netlist.pins[hold_flop]["D"], [q(name) for name in names], hold_next, "hold next"))

    # ECC_SYND: error_seen as its load sees it is masked while held
    names = ["u_tbuf.error_seen", "u_reg_clk.phase_seen", "u_reg_clk.phase_acted", hold_flop] + waddress
    for inst, pin, old, new in plan.moves:
        if new.startswith("metal_synd"):
            lines.append(same(evaluator, new, [q(name) for name in names],
                              lambda row: 1 - (value(row, "u_tbuf.error_seen")
                                               & (1 - (value(row, hold_flop) & (1 - release(row))))),
                              "ECC_SYND error flag"))
            break

    # Every gated event net: the event while FREEZE is 0, else no event,
    # and no path from the event to its counter that avoids the gate
    spares = {gate["spare"].name for gate in plan.gates}
    for label, root, inside, moves, kill, kill_n in plan.gatings:
        variables = sorted({root} | evaluator.support(kill, limit=24) | {q(flop) for flop in counting})
        mask = clone_mask(variables, clones)
        for inst, pin, old, new in moves:
            tables, ones = evaluator.values([old, new, kill], variables)
            event, result, stop = tables[old], tables[new], tables[kill]
            wanted = event & (ones ^ stop) if new.endswith("_x") else event | stop
            if (result ^ wanted) & mask:
                raise CheckError(f"{label}: {new} is not the gated {old}")
        reach = [end for end in blocked_endpoints(netlist, root, spares) if inside(end)]
        if reach:
            raise CheckError(f"{label}: {root} still reaches {reach[0]} without the gate")
        lines.append(f"{label}: {len(moves)} loads gated, and {root} reaches the counter only through the gate")

    # Clock gates held shut while frozen, but for a write or the reset
    for label, icg, old, new, offset in plan.enables:
        names = ["u_reg_clk.phase_seen", "u_reg_clk.phase_acted", "u_reset.rst_unit_n[6]"] + counting + waddress
        variables = [old] + [q(name) for name in names]

        def enable(row, old=old, offset=offset):
            write = ((value(row, "u_reg_clk.phase_seen") ^ value(row, "u_reg_clk.phase_acted"))
                     & (sum(value(row, name) << index for index, name in enumerate(waddress)) == offset))
            kept = value(row, counting[0]) & (1 - write) & value(row, "u_reset.rst_unit_n[6]")
            return row[old] & (1 - kept)

        lines.append(same(evaluator, new, variables, enable, f"{label} clock gate enable", clones))

    # CTRL[1] read data: the old input, or FREEZE when CTRL is read
    rdata = netlist.register("u_reg_axi.s_axi_rdata[1]")
    old_d = plan.netlist.pins[rdata]["D"]
    address = [f"u_reg_axi.read_address[{bit}]" for bit in range(2, 12)]
    names = ["u_reg_axi.read_held", "u_reset.axi_rst_unit_n", freeze_flop] + address
    lines.append(same(evaluator, netlist.pins[rdata]["D"], [old_d] + [q(name) for name in names],
                      lambda row: row[old_d] | (value(row, "u_reg_axi.read_held") & value(row, "u_reset.axi_rst_unit_n")
                                                & value(row, freeze_flop)
                                                & (sum(value(row, name) << index for index, name in enumerate(address)) == 0)),
                      "CTRL read data bit 1"))
    plan.notes += lines
    return lines


def blocked_endpoints(netlist, net, blocked, seen=None):
    """Endpoints reached from a net through cells other than the blocked."""
    if seen is None:
        seen = set()
    found = set()
    for name, pin in netlist.loads.get(net, []):
        if name in blocked:
            continue
        if netlist.is_register(name) or netlist.cells[name].startswith(("ICG", "fakeram", "dte_")):
            found.add(name + "/" + pin)
            continue
        for out in netlist.outputs(name):
            if out in seen:
                continue
            seen.add(out)
            found |= blocked_endpoints(netlist, out, blocked, seen)
    return found


def changed_ends(plan):
    """Register and clock-gate pins behind every new or moved connection."""
    netlist = edited(plan)
    ends = set()
    nets = set(plan.new_nets)
    for inst, pin, old, new in plan.moves:
        nets.add(new)
        if netlist.is_register(inst):
            ends.add(f"{inst}/{pin}")
    for gate in plan.gates:
        if gate["kind"] == "FLOP":
            nets.add(netlist.pins[gate["spare"].name]["QN"])
    for net in nets:
        ends |= {end for end in netlist.endpoints(net) if not end.startswith("port:")}
    return sorted(ends)
