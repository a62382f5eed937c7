#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py
# Shift simulation through every scan chain
# ==========================================================================
"""Trace every scan chain of a stitched netlist from scan_in[k] to
scan_out[k], then shift a pattern through all chains at once in the
four-state simulator with scan_en at 1, and fail unless each bit reaches
scan_out after exactly the chain's length with the traced polarity.

Chains are followed through buffers, inverters and the scan pins of
instances whose module is among the netlist files. A DEF is first written
out as Verilog with --def-command.
"""

import argparse
import glob
import os
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_cells  # noqa: E402
from netlist import NetlistError, read_verilog  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCAN_FLOP = re.compile(r"^SDF([HL])x\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_(R|L|SL)$")
TIE_LOW = re.compile(r"^TIELO\w*_ASAP7_75t_(R|L|SL)$")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
BENCH = "scan_shift_tb"


class ChainError(Exception):
    pass


class Scope:
    """Connectivity of one module, with assigned nets merged."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.assigns:
            if not right.startswith("1'b"):
                self.parent[self.find(left)] = self.find(right)
        self.loads = defaultdict(list)
        self.pins = {}
        for instance in module.instances:
            bits = instance.pin_bits(modules)
            self.pins[instance.name] = {pin: self.find(net) for pin, net in bits.items()}
            for pin, net in bits.items():
                self.loads[self.find(net)].append((instance, pin))
        self.outputs = {}
        for port, direction in module.directions.items():
            if direction == "output":
                for bit in module.bits(port):
                    self.outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def tied_low(self, net):
        return any(pin == "L" and TIE_LOW.match(instance.master) for instance, pin in self.loads[net])

    def is_spare(self, instance):
        """A spare flop is named spare_* and has D, SI and SE tied low."""
        if not instance.name.startswith("spare_"):
            return False
        pins = self.pins[instance.name]
        return all(pin in pins and self.tied_low(pins[pin]) for pin in ("D", "SI", "SE"))

    def flops(self, prefix=""):
        """Names of every scan flop in this module and below, spares aside."""
        found = []
        for instance in self.module.instances:
            if SCAN_FLOP.match(instance.master):
                if not self.is_spare(instance):
                    found.append(prefix + instance.name)
            elif instance.master in self.modules:
                found += scope_of(instance.master, self.modules).flops(f"{prefix}{instance.name}/")
        return found


SCOPES = {}


def scope_of(name, modules):
    if name not in SCOPES:
        SCOPES[name] = Scope(modules[name], modules)
    return SCOPES[name]


def ends(scope, net, scan_in, scan_out):
    """Scan pins and scan outputs reached from net through buffers and
    inverters, each with the inversion picked up on the way."""
    found = []
    seen = set()
    queue = [(scope.find(net), 0)]
    while queue:
        net, inverted = queue.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        for port_bit in scope.outputs.get(net, []):
            if BUS_BIT.match(port_bit) and BUS_BIT.match(port_bit).group(1) == scan_out:
                found.append(("out", port_bit, inverted))
        for instance, pin in scope.loads.get(net, []):
            master = instance.master
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", instance, inverted))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = scope.pins[instance.name].get("Y")
                if output is not None:
                    queue.append((output, inverted ^ bool(INVERTER.match(master))))
            elif master in scope.modules and BUS_BIT.match(pin) and BUS_BIT.match(pin).group(1) == scan_in:
                found.append(("enter", (instance, pin), inverted))
    return found


def trace(scope, start, scan_in, scan_out, prefix=""):
    """(flop names, inversion, scan output bit) of the chain from start."""
    flops = []
    inverted = 0
    net = start
    where = start
    while True:
        reached = ends(scope, net, scan_in, scan_out)
        if not reached:
            raise ChainError(f"{prefix}{where} reaches no scan flop and no {scan_out} bit")
        if len(reached) > 1:
            names = [item[1] if item[0] == "out" else item[1].name if item[0] == "flop" else
                     f"{item[1][0].name}.{item[1][1]}" for item in reached]
            raise ChainError(f"{prefix}{where} forks to {', '.join(names[:4])}")
        kind, target, extra = reached[0]
        inverted ^= extra
        if kind == "out":
            return flops, inverted, target
        if kind == "flop":
            if SCAN_FLOP.match(target.master).group(1) == "L":
                raise ChainError(f"{prefix}{target.name} is a falling-edge flop ({target.master})")
            name = prefix + target.name
            if name in flops:
                raise ChainError(f"{prefix}{where} loops back to {target.name}")
            flops.append(name)
            net = scope.pins[target.name].get("QN")
            if net is None:
                raise ChainError(f"{name} has no QN connection")
            inverted ^= 1
            where = f"{target.name}.QN"
            continue
        instance, pin = target
        inner = scope_of(instance.master, scope.modules)
        inner_flops, inner_inverted, exit_bit = trace(inner, pin, scan_in, scan_out, f"{prefix}{instance.name}/")
        flops += inner_flops
        inverted ^= inner_inverted
        net = scope.pins[instance.name].get(exit_bit)
        if net is None:
            raise ChainError(f"{prefix}{instance.name}.{exit_bit} is not connected")
        where = f"{instance.name}.{exit_bit}"


def chains_of(modules, top, scan_in, scan_out):
    scope = scope_of(top, modules)
    module = scope.module
    if scan_in not in module.ranges or scan_out not in module.ranges:
        raise ChainError(f"{top} has no {scan_in} or no {scan_out} port")
    chains = []
    for bit in reversed(module.bits(scan_in)):
        index = int(BUS_BIT.match(bit).group(2)) if BUS_BIT.match(bit) else 0
        flops, inverted, exit_bit = trace(scope, bit, scan_in, scan_out)
        expected = f"{scan_out}[{index}]" if BUS_BIT.match(bit) else scan_out
        if exit_bit != expected:
            raise ChainError(f"the chain from {bit} ends at {exit_bit}")
        if not flops:
            raise ChainError(f"the chain from {bit} holds no flop")
        chains.append((index, flops, inverted))
    on_chains = [name for _, flops, _ in chains for name in flops]
    if len(set(on_chains)) != len(on_chains):
        raise ChainError("a flop lies on two chains")
    left = sorted(set(scope.flops()) - set(on_chains))
    if left:
        raise ChainError(f"{len(left)} scan flops are on no chain, such as {', '.join(left[:3])}")
    indices = sorted(index for index, _, _ in chains)
    if indices != list(range(len(chains))):
        raise ChainError(f"the chains are numbered {indices}, not 0 to {len(chains) - 1}")
    return sorted(chains)


def bench_text(module, chains, clocks, scan_enable, scan_in, scan_out, seed):
    count = len(chains)
    longest = max(len(flops) for _, flops, _ in chains)
    bits = longest + 24
    edges = bits + longest
    generator = random.Random(seed)
    patterns = [generator.getrandbits(bits) for _ in chains]

    lines = ["// generated by scan_shift.py", "`timescale 1ns/1ps", "", f"module {BENCH};", ""]
    lines += [f"  localparam int CHAINS = {count};",
              f"  localparam int BITS   = {bits};",
              f"  localparam int EDGES  = {edges};",
              "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(flops)) for _, flops, _ in chains) + "};",
              "  localparam bit INVERT [CHAINS] = '{" + ", ".join(str(inverted) for _, _, inverted in chains) + "};",
              "  localparam bit [BITS-1:0] PATTERN [CHAINS] = '{"
              + ", ".join(f"{bits}'h{pattern:x}" for pattern in patterns) + "};", ""]

    connections = []
    for port in module.ports:
        span = module.ranges.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        lines.append(f"  logic {width}{port};")
        connections.append(f".{port}({port})")
    lines += ["", f"  {module.name} dut ({', '.join(connections)});", ""]

    inputs = [port for port in module.ports if module.directions.get(port) == "input"]
    others = [port for port in inputs if port not in clocks and port not in (scan_enable, scan_in)]
    lines += ["  logic clock = 1'b0;", "  int   edge_count = -1;", "  int   errors = 0;", "  int   checked = 0;", ""]
    lines += [f"  assign {clock} = clock;" for clock in clocks]
    lines += ["", "  initial begin"]
    lines += [f"    {port} = '0;" for port in others]
    lines += [f"    {scan_enable} = 1'b1;", f"    {scan_in} = '0;",
              f"    for (int k = 0; k < CHAINS; k++) {scan_in}[k] = PATTERN[k][0];",
              "    forever begin", "      #5 clock = 1'b1;", "      edge_count++;", "      #5 clock = 1'b0;", "    end",
              "  end", ""]
    lines += ["  // Bit n enters at edge n and leaves the last flop at edge n + LENGTH - 1",
              "  always @(negedge clock) begin",
              "    for (int k = 0; k < CHAINS; k++) begin",
              "      int first;",
              "      first = edge_count - LENGTH[k] + 1;",
              "      if (first >= 0 && first < BITS) begin",
              "        checked++;",
              f"        if ({scan_out}[k] !== (PATTERN[k][first] ^ INVERT[k])) begin",
              "          errors++;",
              "          if (errors <= 20)",
              f'            $display("SCAN_SHIFT FAIL chain %0d bit %0d: {scan_out} is %b, expected %b",',
              f"                     k, first, {scan_out}[k], PATTERN[k][first] ^ INVERT[k]);",
              "        end",
              "      end",
              f"      {scan_in}[k] <= edge_count + 1 < BITS ? PATTERN[k][edge_count + 1] : 1'b0;",
              "    end",
              "    if (edge_count == EDGES) begin",
              "      if (errors == 0 && checked == CHAINS * BITS)",
              '        $display("SCAN_SHIFT PASS %0d chains, %0d bits checked", CHAINS, checked);',
              "      else",
              '        $error("SCAN_SHIFT FAIL %0d wrong of %0d bits checked", errors, checked);',
              "      $finish;",
              "    end",
              "  end", "", "endmodule", ""]
    return "\n".join(lines)


def def_to_verilog(args, index, path):
    out = os.path.join(args.work, f"netlist_{index}.v")
    environment = dict(os.environ, DEF_FILE=path, VERILOG_FILE=out, LEF_FILES=" ".join(args.lef))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "def_to_verilog.tcl")
    log = os.path.join(args.work, f"def_to_verilog_{index}.log")
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(args.def_command) + [script], stdout=handle,
                                stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
    if result.returncode != 0 or not os.path.isfile(out):
        raise ChainError(f"{path} was not written out as Verilog; see {log}")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", nargs="*", help="stitched netlist files, the top's first")
    parser.add_argument("--def", dest="def_files", action="append", default=[],
                        help="stitched DEF, the top's first, before any netlist files")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files for --def")
    parser.add_argument("--def-command", help="command that runs an OpenROAD Tcl script, for --def")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "axi_clk"])
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--max-length", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sim", default=f"bash {os.path.join(ROOT, 'tools', 'sim_run.sh')}",
                        help="simulation command, given TOP and a file list")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--timeout", type=float, default=1800)
    args = parser.parse_args()
    if not args.netlist and not args.def_files:
        parser.error("give netlist files or --def")

    os.makedirs(args.work, exist_ok=True)
    log = os.path.join(args.work, "scan_shift.log")
    try:
        files = []
        for index, path in enumerate(args.def_files):
            if not os.path.isfile(path):
                raise ChainError(f"no file {path}")
            if not args.def_command or not args.lef:
                raise ChainError("--def needs --def-command and --lef")
            files.append(def_to_verilog(args, index, path))
        files += args.netlist
        missing = [path for path in files if not os.path.isfile(path)]
        if missing:
            raise ChainError("missing " + ", ".join(missing))
        modules = read_verilog(files)
        if args.top not in modules:
            raise ChainError(f"no module {args.top} in the netlist")
        chains = chains_of(modules, args.top, args.scan_in, args.scan_out)
    except (ChainError, NetlistError, OSError, subprocess.TimeoutExpired) as error:
        print(f"ERROR: {error}")
        print("scan shift FAIL (chains not traced)")
        return 1

    module = modules[args.top]
    clocks = [clock for clock in args.clocks if module.directions.get(clock) == "input"]
    print(f"{'chain':>5} {'flops':>6} {'inverted':>9}")
    too_long = []
    for index, flops, inverted in chains:
        print(f"{index:>5} {len(flops):>6} {'yes' if inverted else 'no':>9}")
        if len(flops) > args.max_length:
            too_long.append(index)
    print(f"{len(chains)} chains, {sum(len(flops) for _, flops, _ in chains)} flops, clocks {' '.join(clocks)}")
    if not clocks:
        print("ERROR: none of the clocks is an input of the top")
        print("scan shift FAIL (not run)")
        return 2

    try:
        bench = os.path.join(args.work, f"{BENCH}.sv")
        with open(bench, "w") as handle:
            handle.write(bench_text(module, chains, clocks, args.scan_enable, args.scan_in, args.scan_out, args.seed))
        sources = [os.path.abspath(path) for path in files]
        sources += sorted(glob.glob(os.path.join(ROOT, "rtl", "models", "*.sv")))
        sources.append(kit_cells.write_cells(os.path.join(args.work, "asap7_cells.v")))
        sources.append(os.path.abspath(bench))
        listing = os.path.join(args.work, "files.f")
        with open(listing, "w") as handle:
            handle.write("\n".join(sources) + "\n")
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(args.sim) + [BENCH, listing], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
        with open(log, errors="replace") as handle:
            text = handle.read()
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"ERROR: {error}")
        print("scan shift FAIL (not run)")
        return 2

    faults = [line for line in text.splitlines() if "SCAN_SHIFT FAIL" in line]
    passes = [line for line in text.splitlines() if line.startswith("SCAN_SHIFT PASS")]
    for line in faults[:20]:
        print(line.strip())
    for index in too_long:
        print(f"chain {index} has {len(chains[index][1])} flops, more than {args.max_length}")
    if faults or too_long:
        print(f"scan shift FAIL, see {log}")
        return 1
    if result.returncode != 0 or len(passes) != 1:
        print(f"ERROR: the simulation exited with {result.returncode} and {len(passes)} pass lines; see {log}")
        print("scan shift FAIL (not run)")
        return 2
    print(passes[0])
    print("scan shift PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
