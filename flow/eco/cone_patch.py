#!/usr/bin/env python3
"""Functional patch of a netlist: the logic that a resynthesised netlist has and the old one lacks."""
import argparse
import gzip
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeregfile)")
TIE_CELLS = {"1'b0": "TIELOx1_ASAP7_75t_R", "1'b1": "TIEHIx1_ASAP7_75t_R"}


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def split_bits(expression):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(split_bits(part))
        return bits
    return [expression]


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        current += char
    if current.strip():
        parts.append(current)
    return parts


def read_netlist(path, module, directions):
    text = open(path).read()
    start = re.search(r"^module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        fail(f"{path} has no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    widths = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            ports[name] = kind
            if width:
                high, low = map(int, width.strip()[1:-1].split(":"))
                widths[name] = (high, low)
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path} has assign statements, which this script does not read")
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("wire", "input", "output", "module"):
            continue
        if master not in directions:
            fail(f"no LEF macro for {master} ({name})")
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            bits = split_bits(expression)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        cells[name] = (master, pins)
    return ports, widths, cells


def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    return functions


def python_expression(function):
    if not re.fullmatch(r"[A-Za-z0-9_!*+^() ]+", function):
        fail(f"function {function} has an operator this script does not read")
    return function.replace("!", " ~").replace("*", "&").replace("+", "|")


def pin_direction(directions, master, pin):
    base = re.sub(r"\[[0-9]+\]$", "", pin)
    direction = directions[master].get(pin) or directions[master].get(base)
    if direction is None:
        fail(f"{master} has no pin {pin}")
    return direction


class Netlist:
    def __init__(self, path, module, directions, blocks=()):
        self.ports, self.widths, self.cells = read_netlist(path, module, directions)
        self.directions = directions
        self.blocks = set(blocks)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin_direction(directions, master, pin) == "OUTPUT":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.memo = {}

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0])) or self.cells[name][0] in self.blocks

    def macro(self, name):
        """A register file or a hardened block, whose outputs each get values of their own."""
        return self.cells[name][0].startswith("fakeregfile") or self.cells[name][0] in self.blocks

    def inputs(self, name):
        master, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items()
                      if pin_direction(self.directions, master, pin) == "INPUT")

    def boundary(self, net):
        """How a net is named across both netlists, or None for a gate's output."""
        if net in TIE_CELLS:
            return ("constant", net)
        base = re.sub(r"\[[0-9]+\]$", "", net)
        if base in self.ports and self.ports[base] == "input":
            return ("port", net)
        if net not in self.driver:
            fail(f"net {net} has no driver")
        cell, pin = self.driver[net]
        if self.sequential(cell):
            return ("register", cell, pin)
        return None

    def values(self, net, functions, source):
        """Simulated values of a net, one bit for each random vector."""
        if net in self.memo:
            return self.memo[net]
        bound = self.boundary(net)
        if bound:
            result = source(bound)
        else:
            cell, pin = self.driver[net]
            master = self.cells[cell][0]
            function = functions.get((master, pin))
            if function is None:
                fail(f"no function for {master}/{pin}")
            names = {p: self.values(n, functions, source) for p, n in self.inputs(cell)}
            result = eval(python_expression(function), {"__builtins__": {}}, names) & MASK
        self.memo[net] = result
        return result


VECTORS = 4096
MASK = (1 << VECTORS) - 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--lefs", required=True, nargs="+")
    parser.add_argument("--libs", required=True, nargs="+")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks, taken as macros")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    directions = read_directions(args.lefs)
    functions = read_functions(args.libs)
    old = Netlist(args.old, args.module, directions, args.blocks)
    new = Netlist(args.new, args.module, directions, args.blocks)

    # Random values at the boundary, the same in both netlists
    generator = random.Random(1)
    stored = {}

    def source(bound):
        if bound[0] == "constant":
            return 0 if bound[1] == "1'b0" else MASK
        if bound[0] == "port":
            key = bound
        elif bound[1] in new.cells and new.macro(bound[1]):
            key = bound
        else:
            key = ("register", bound[1])
        if key not in stored:
            stored[key] = generator.getrandbits(VECTORS)
        value = stored[key]
        return (~value & MASK) if bound[0] == "register" and bound[2] == "QN" else value

    # Changed registers
    # Both netlists see the same random values on every register output, macro output and input port, paired
    # by name, and each register and macro input is compared between them. An input whose values differ, and
    # every new register, is changed. Inputs with equal values count as unchanged, which the equivalence proof
    # of the final netlist against the new RTL confirms. Gate and net names of two synthesis runs don't match,
    # so the patch names each boundary of a cone by the register, macro or port that drives it.
    new_registers = sorted(name for name in new.cells if new.sequential(name))
    changed = []
    added = []
    for name in new_registers:
        if name not in old.cells:
            added.append(name)
            continue
        old_pins = dict(old.inputs(name))
        for pin, net in new.inputs(name):
            if pin == "CLK" or pin == "clk":
                continue
            if pin not in old_pins or old.values(old_pins[pin], functions, source) != new.values(net, functions, source):
                changed.append((name, pin, net))
    removed = sorted(name for name in old.cells if old.sequential(name) and name not in new.cells)
    for name in removed:
        if old.macro(name):
            fail(f"macro {name} removed by the change, which this script does not handle")

    # Gates of the changed cones
    gates = []
    seen = set()
    roots = [net for _, _, net in changed]
    for name in added:
        roots.extend(net for pin, net in new.inputs(name) if pin not in ("CLK", "clk"))
    stack = list(roots)
    while stack:
        net = stack.pop()
        if new.boundary(net):
            continue
        cell = new.driver[net][0]
        if cell in seen:
            continue
        seen.add(cell)
        gates.append(cell)
        stack.extend(n for _, n in new.inputs(cell))
    gates.sort()

    # Patch
    names = {cell: f"{args.prefix}{index}" for index, cell in enumerate(gates)}
    names.update({cell: cell for cell in added})
    net_names = {}

    def reference(net):
        bound = new.boundary(net)
        if bound is None:
            if net not in net_names:
                net_names[net] = f"{args.prefix}net{len(net_names)}"
            return f"new {net_names[net]}"
        if bound[0] == "port":
            return f"port {{{net}}}"
        if bound[0] == "constant":
            return f"constant {net}"
        cell, pin = bound[1], bound[2]
        if cell not in new.cells or (cell not in added and cell not in old.cells):
            fail(f"boundary register {cell} is in neither netlist")
        kind = "new" if cell in added else "inst"
        if kind == "new":
            if net not in net_names:
                net_names[net] = f"{args.prefix}net{len(net_names)}"
            return f"new {net_names[net]}"
        return f"inst {{{cell}}} {pin}"

    lines = []
    for cell in gates + added:
        master, pins = new.cells[cell]
        lines.append(f"cell {{{names[cell]}}} {master}")
        for pin, net in sorted(pins.items()):
            if pin in ("CLK", "clk") and cell in added:
                lines.append(f"clock {{{names[cell]}}} {pin}")
                continue
            if pin_direction(directions, master, pin) == "OUTPUT":
                if net not in net_names:
                    net_names[net] = f"{args.prefix}net{len(net_names)}"
                lines.append(f"connect {{{names[cell]}}} {pin} new {net_names[net]}")
            else:
                lines.append(f"connect {{{names[cell]}}} {pin} {reference(net)}")
    for name, pin, net in changed:
        lines.append(f"rewire {{{name}}} {pin} {reference(net)}")
    # Registers that the new netlist lacks leave their chains, and their cones go with the dead gates.
    for name in removed:
        lines.append(f"remove {{{name}}}")

    with open(args.out, "w") as out:
        out.write(f"# Functional patch from {args.old} to {args.new}, written by flow/eco/cone_patch.py\n")
        out.write("\n".join(lines) + "\n")
    with open(args.report, "w") as report:
        report.write(f"registers added {len(added)}\n")
        for name in added:
            report.write(f"  added {name}\n")
        if removed:
            report.write(f"registers removed {len(removed)}\n")
            for name in removed:
                report.write(f"  removed {name}\n")
        report.write(f"register inputs changed {len(changed)}\n")
        for name, pin, _ in changed:
            report.write(f"  changed {name}/{pin}\n")
        masters = {}
        for cell in gates:
            masters[new.cells[cell][0]] = masters.get(new.cells[cell][0], 0) + 1
        report.write(f"gates in the changed cones {len(gates)}\n")
        for master in sorted(masters):
            report.write(f"  {master} {masters[master]}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
