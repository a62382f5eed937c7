# ==========================================================================
# netlist.py
# Routed netlist, placement and cell functions for the metal ECO
# ==========================================================================

import collections
import gzip
import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "SN", "CON", "H", "L"}
SUPPLY_PINS = {"VDD", "VSS"}


# --------------------------------------------------------------------------
# Liberty functions
# --------------------------------------------------------------------------
def read_functions(paths):
    """Output pin functions of every combinational cell, as Python text."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = cell.group(1)
            start = cell.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            if re.search(r"\b(ff|latch|clock_gating_integrated_cell)\b", body):
                continue
            pins = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk)
                if direction and direction.group(1) == "output" and function:
                    pins[pin.group(1)] = to_python(function.group(1))
            if pins:
                functions[name] = pins
    return functions


def to_python(expression):
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1'b0\b|\b0\b", "ZERO", text)
    text = re.sub(r"\b1'b1\b|\b1\b", "ONES", text)
    return text


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------
class Netlist:
    """Flat Verilog netlist with placement and wire layers from DEF."""

    def __init__(self, verilog, top):
        text = open(verilog).read()
        body = text[text.index("module " + top):]
        body = body[:body.index("endmodule")]
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = set()
        for match in re.finditer(r"^\s*(input|output)\s+(\[[^\]]*\]\s*)?([^;]+);", body, re.M):
            for name in match.group(3).split(","):
                self.ports.add(name.strip().lstrip("\\"))
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
        for match in statement.finditer(body):
            cell = match.group(1)
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = match.group(2).lstrip("\\")
            pins = {}
            for pin in connection.finditer(match.group(3)):
                net = pin.group(2).strip().lstrip("\\").strip()
                if net == "":
                    continue
                pins[pin.group(1)] = net
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in SUPPLY_PINS:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.location = {}
        self.layers = {}
        self.low_wires = []

    def read_def(self, path):
        """Component origins (um) and the routing layers of each net."""
        units = 1000.0
        section = None
        net = None
        with open(path) as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                elif line.startswith("END "):
                    section = None
                elif section == "components":
                    match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                    if match:
                        name = match.group(1).replace("\\", "")
                        self.location[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
                elif section == "nets":
                    match = re.match(r"\s*- (\S+)", line)
                    if match:
                        net = match.group(1).replace("\\", "")
                        self.layers[net] = set()
                        continue
                    if net is not None:
                        self.layers[net].update(re.findall(r"\b(M\d)\b", line))
                        # M2 wires, the layer that reaches the cells' pins
                        wire = re.search(r"\bM2\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", line)
                        if wire:
                            x0, y0 = int(wire.group(1)), int(wire.group(2))
                            x1 = x0 if wire.group(3) == "*" else int(wire.group(3))
                            y1 = y0 if wire.group(4) == "*" else int(wire.group(4))
                            self.low_wires.append((net, min(x0, x1) / units, min(y0, y1) / units,
                                                   max(x0, x1) / units, max(y0, y1) / units))

    # ----------------------------------------------------------------------
    # Queries
    # ----------------------------------------------------------------------
    def is_register(self, name):
        return self.cells[name].startswith(("SDF", "DFF"))

    def is_buffer(self, name):
        return self.cells[name].startswith(("BUF", "HB", "INV"))

    def is_inverter(self, name):
        return self.cells[name].startswith("INV")

    def output(self, name):
        for pin in ("Y", "QN", "Q", "GCLK"):
            if pin in self.pins[name]:
                return self.pins[name][pin]
        return None

    def outputs(self, name):
        """Every output net of a cell, the full adder's two included."""
        return [net for pin, net in self.pins[name].items() if pin in OUTPUT_PINS]

    def register(self, rtl_name):
        """The flop that holds an RTL register bit, by its kept name."""
        found = [name for name in self.cells
                 if self.is_register(name) and name.split("$")[0] == rtl_name]
        if len(found) != 1:
            raise LookupError(f"register {rtl_name}: {len(found)} flops")
        return found[0]

    def top_layer(self, net):
        layers = self.layers.get(net)
        if layers is None:
            raise LookupError(f"net {net} is not in the DEF")
        return max((int(layer[1:]) for layer in layers), default=0)

    def where(self, name):
        if name not in self.location:
            raise LookupError(f"cell {name} has no placement")
        return self.location[name]

    def endpoints(self, net, seen=None):
        """Register, clock-gate, macro and port pins reached from a net."""
        if seen is None:
            seen = set()
        found = set()
        if net in self.ports:
            found.add("port:" + net)
        for name, pin in self.loads.get(net, []):
            cell = self.cells[name]
            if self.is_register(name) or cell.startswith(("ICG", "fakeram", "dte_")) or cell.startswith(("DHL", "DLL")):
                found.add(name + "/" + pin)
                continue
            for out in self.outputs(name):
                if out in seen:
                    continue
                seen.add(out)
                found |= self.endpoints(out, seen)
        return found

    def fanin_nets(self, net, depth):
        """Nets in the combinational fan-in of a net, to a given depth."""
        nets = {net}
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                if current not in self.driver:
                    continue
                name, _pin = self.driver[current]
                if self.is_register(name):
                    continue
                for pin, source in self.pins[name].items():
                    if pin in OUTPUT_PINS or pin in SUPPLY_PINS or source in nets:
                        continue
                    nets.add(source)
                    following.append(source)
            frontier = following
        return nets

    def buffer_tree(self, net, polarity=1):
        """Nets behind buffers and inverters from a net, with polarity."""
        tree = [(net, polarity)]
        for name, pin in self.loads.get(net, []):
            if pin == "SI" or not self.is_buffer(name):
                continue
            out = self.output(name)
            tree += self.buffer_tree(out, -polarity if self.is_inverter(name) else polarity)
        return tree

    def tree_depth(self, root):
        """Buffer and inverter stages from a tree's root to each of its nets."""
        depth = {root: 0}
        frontier = [root]
        while frontier:
            following = []
            for net in frontier:
                for name, pin in self.loads.get(net, []):
                    if pin == "SI" or not self.is_buffer(name):
                        continue
                    out = self.output(name)
                    if out not in depth:
                        depth[out] = depth[net] + 1
                        following.append(out)
            frontier = following
        return depth


# --------------------------------------------------------------------------
# Evaluation over a support
# --------------------------------------------------------------------------
class Evaluator:
    """Bit-parallel evaluation of nets over every value of their support."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions

    def support(self, net, limit=20, seen=None):
        """Register outputs and ports that a net depends on."""
        if seen is None:
            seen = {}
        if net in seen:
            return seen[net]
        netlist = self.netlist
        if net not in netlist.driver:
            result = {net}
        else:
            name, pin = netlist.driver[net]
            cell = netlist.cells[name]
            if netlist.is_register(name) or cell not in self.functions:
                result = {net}
            elif cell.startswith("TIE"):
                result = set()
            else:
                result = set()
                for input_pin, source in netlist.pins[name].items():
                    if input_pin in OUTPUT_PINS or input_pin in SUPPLY_PINS:
                        continue
                    result |= self.support(source, limit, seen)
                    if len(result) > limit:
                        break
        seen[net] = result
        return result

    def values(self, nets, variables):
        """Truth tables of nets as integers over 2**len(variables) rows."""
        rows = 1 << len(variables)
        ones = (1 << rows) - 1
        table = {}
        for index, variable in enumerate(variables):
            pattern = 0
            for row in range(rows):
                if row >> index & 1:
                    pattern |= 1 << row
            table[variable] = pattern
        netlist = self.netlist

        def value(net):
            if net in table:
                return table[net]
            if net not in netlist.driver:
                raise LookupError(f"net {net} is outside the support")
            name, pin = netlist.driver[net]
            cell = netlist.cells[name]
            if cell.startswith("TIEHI"):
                result = ones
            elif cell.startswith("TIELO"):
                result = 0
            else:
                scope = {"ZERO": 0, "ONES": ones}
                for input_pin, source in netlist.pins[name].items():
                    if input_pin not in OUTPUT_PINS and input_pin not in SUPPLY_PINS:
                        scope[input_pin] = value(source)
                result = eval(self.functions[cell][pin], {}, scope) & ones
            table[net] = result
            return result

        return {net: value(net) for net in nets}, ones


def truth(function, variables):
    """Truth table of a Python predicate over named variables."""
    result = 0
    rows = 1 << len(variables)
    for row in range(rows):
        assignment = {variable: row >> index & 1 for index, variable in enumerate(variables)}
        if function(assignment):
            result |= 1 << row
    return result


def crossed(netlist, names, width=1.0, height=0.27):
    """Cells that another net's M2 wire runs over, which the router must
    move to reach their pins."""
    boxes = {name: netlist.where(name) for name in names}
    found = set()
    for net, x0, y0, x1, y1 in netlist.low_wires:
        for name, (cx, cy) in boxes.items():
            if x1 > cx and x0 < cx + width and y1 > cy + 0.03 and y0 < cy + height - 0.03:
                if not any(pin_net == net for pin_net in netlist.pins[name].values()):
                    found.add(name)
    return found
