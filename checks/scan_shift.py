"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import os
import random
import re
import subprocess
import sys

from layout_files import CheckError, read_text

MARGIN = 128


def modules(paths):
    found = {}
    for path in paths:
        for match in re.finditer(r"^\s*module\s+(\S+?)\s*[(;#](.*?)^\s*endmodule", read_text(path), re.M | re.S):
            found[match.group(1)] = match.group(2)
    return found


def ports(body):
    declared = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);",
                                              body, re.M):
        msb = int(width[1:].split(":")[0]) if width else None
        for name in names.split(","):
            declared.append((direction, name.strip(), msb))
    return declared


# Scan flops in a module and, through its instances, in every module below it
def scan_flops(name, netlist, cache):
    if name not in cache:
        body = netlist[name]
        count = len(re.findall(r"^\s*SDF\w+_ASAP7_75t_\w+\s+\S+", body, re.M))
        for child in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", body, re.M):
            if child in netlist:
                count += scan_flops(child, netlist, cache)
        cache[name] = count
    return cache[name]


# A chain that runs through both levels is listed in the reports of both, so its parts add up.
def expected_lengths(reports):
    lengths = {}
    for entry in reports:
        path, _, offsets = entry.partition("@")
        offsets = [int(offset) for offset in offsets.split(",")] if offsets else [0]
        counts = {}
        for line in read_text(path).splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CheckError(f"{path}: unread line {line}")
            counts[int(fields[0])] = counts.get(int(fields[0]), 0) + 1
        for offset in offsets:
            for chain, count in counts.items():
                lengths[offset + chain] = lengths.get(offset + chain, 0) + count
    return lengths


def harness(top, declared, chains, cycles):
    lines = ["module scan_shift_tb;"]
    connections = []
    clocks = []
    for direction, name, msb in declared:
        width = f"[{msb}:0] " if msb is not None else ""
        if direction == "input":
            lines.append(f"  logic {width}{name};")
            if name.endswith("clk"):
                clocks.append(name)
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  logic [{chains - 1}:0] pattern [0:{cycles - 1}];")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("  initial begin")
    lines.append('    $readmemh("pattern.hex", pattern);')
    for direction, name, msb in declared:
        if direction != "input":
            continue
        if name.endswith("rst_n"):
            lines.append(f"    {name} = '1;")
        elif name == "scan_en":
            lines.append(f"    {name} = 1'b1;")
        elif name not in clocks:
            lines.append(f"    {name} = '0;")
    for clock in clocks:
        lines.append(f"    {clock} = 1'b0;")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      #4;")
    lines.append('      $display("OUT %h", scan_out);')
    lines.append("      #1;")
    lines.extend(f"      {clock} = 1'b1;" for clock in clocks)
    lines.append("      #5;")
    lines.extend(f"      {clock} = 1'b0;" for clock in clocks)
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", clocks


# The delay and polarity with which a chain's output repeats its input
def measure(sent, seen, longest):
    for delay in range(0, min(longest, len(sent) - MARGIN) + 1):
        window = seen[delay:]
        source = sent[:len(window)]
        if window == source:
            return delay, "true"
        if all(a != b for a, b in zip(window, source)):
            return delay, "inverted"
    return None, None


# Shift cycles per pattern follow the longest chain, so the chains of one clock are held near their mean.
def balance(measured, percent, span):
    first, _, last = span.partition("-")
    if not first.isdigit() or not last.isdigit():
        raise CheckError(f"--balanced {span} is not FIRST-LAST")
    chains = range(int(first), int(last) + 1)
    missing = [chain for chain in chains if chain not in measured]
    if missing:
        print(f"FAIL balance: chains {missing} were not measured")
        return False
    mean = sum(measured[chain] for chain in chains) / len(chains)
    worst = max(chains, key=lambda chain: abs(measured[chain] - mean))
    spread = 100.0 * abs(measured[worst] - mean) / mean
    verdict = "PASS" if spread <= percent else "FAIL"
    print(f"{verdict} balance: chains {span} hold {mean:.1f} flops on average, chain {worst} with {measured[worst]} "
          f"is {spread:.1f}% from it (at most {percent:g}%)")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the top's first")
    parser.add_argument("--model", action="append", default=[], help="cell and macro models")
    parser.add_argument("--report", action="append", default=[],
                        help="chain report FILE[@OFFSET,...]: chain c of FILE is (part of) port chain OFFSET + c")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--balance", type=float, help="most percent by which a chain may differ from the mean")
    parser.add_argument("--balanced", default="", help="chains FIRST-LAST held to --balance, on one clock")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except CheckError as error:
        print(f"FAIL scan_shift: {error}")
        return 1


def run(arguments):
    netlist = modules(arguments.netlist)
    if arguments.top not in netlist:
        raise CheckError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    declared = ports(netlist[arguments.top])
    widths = {name: msb for direction, name, msb in declared}
    if "scan_in" not in widths or "scan_out" not in widths or "scan_en" not in widths:
        raise CheckError(f"{arguments.top} has no scan_en, scan_in and scan_out")
    chains = widths["scan_in"] + 1
    flops = scan_flops(arguments.top, netlist, {})
    expected = expected_lengths(arguments.report)
    longest = max(expected.values()) if expected else flops
    cycles = longest + 2 * MARGIN

    # Pattern and harness
    os.makedirs(arguments.build, exist_ok=True)
    draw = random.Random(arguments.seed)
    sent = [[draw.randrange(2) for _ in range(cycles)] for _ in range(chains)]
    with open(os.path.join(arguments.build, "pattern.hex"), "w") as handle:
        for cycle in range(cycles):
            word = sum(sent[chain][cycle] << chain for chain in range(chains))
            handle.write(f"{word:x}\n")
    text, clocks = harness(arguments.top, declared, chains, cycles)
    with open(os.path.join(arguments.build, "scan_shift_tb.sv"), "w") as handle:
        handle.write(text)
    print(f"{arguments.top}: {chains} chains, {flops} scan flops, clocks {' '.join(clocks)}, {cycles} shift cycles")

    # Build and run
    # The netlist starts from random register values, so nothing before the chain length is judged.
    build = [arguments.verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps", "-j", str(arguments.threads),
             "--x-initial", "unique", "--x-assign", "unique", "-CFLAGS", "-O1", "-Mdir", "obj", "-o", "scan_shift",
             "scan_shift_tb.sv"] + [os.path.abspath(path) for path in arguments.model + arguments.netlist]
    log = os.path.join(arguments.build, "build.log")
    with open(log, "w") as handle:
        if subprocess.run(build, cwd=arguments.build, stdout=handle, stderr=subprocess.STDOUT).returncode:
            raise CheckError(f"the netlist simulation did not build, see {log}")
    result = subprocess.run([os.path.join("obj", "scan_shift"), "+verilator+rand+reset+2",
                             f"+verilator+seed+{arguments.seed}"], cwd=arguments.build,
                            capture_output=True, text=True)
    with open(os.path.join(arguments.build, "run.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    words = re.findall(r"^OUT ([0-9a-fA-F]+)$", result.stdout, re.M)
    if result.returncode or len(words) != cycles:
        raise CheckError(f"the simulation ended with {result.returncode} after {len(words)} of {cycles} cycles")
    values = [int(word, 16) for word in words]

    # Chains
    passed = True
    total = 0
    measured = {}
    for chain in range(chains):
        seen = [(value >> chain) & 1 for value in values]
        length, polarity = measure(sent[chain], seen, longest)
        if length is None:
            print(f"FAIL chain {chain}: scan_out does not repeat scan_in within {longest} cycles")
            passed = False
            continue
        total += length
        measured[chain] = length
        want = expected.get(chain)
        verdict = "PASS" if want is None or want == length else "FAIL"
        passed = passed and verdict == "PASS"
        report = f", {want} in the chain report" if want is not None else ""
        print(f"{verdict} chain {chain}: {length} flops, {polarity}{report}")
    if expected and sorted(expected) != list(range(chains)):
        print(f"FAIL scan_shift: the chain reports cover chains {sorted(expected)}")
        passed = False
    if arguments.balance is not None:
        passed = balance(measured, arguments.balance, arguments.balanced) and passed
    if passed and total != flops:
        print(f"FAIL scan_shift: the chains hold {total} flops, the netlist has {flops} scan flops")
        passed = False
    print(f"{'PASS' if passed else 'FAIL'} scan_shift {arguments.top}: {chains} chains, {total} of {flops} scan flops")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
