"""Standard-cell power with the ports idle against power under the sustained workload."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

from layout_files import CheckError, read_text

LIMIT_PCT = 15.0
ANNOTATED_PCT = 95.0
WINDOWS = {"workload": ("workload_start_ns", "workload_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}


def simulate(command, extra, log):
    result = subprocess.run(shlex.split(command) + extra, capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode:
        raise CheckError(f"the netlist simulation ended with {result.returncode}, see {log}")
    return result.stdout


def plain(name):
    """A Verilog name without its escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


# Net activity
# Every bit of every net in the two scopes of a level is counted in each window: its changes between 0
# and 1, and its time at 1 and at an unknown value.
def window_activity(path, scopes, windows):
    names = {}
    scope = []
    times = {}
    values = {}
    counts = {window: {} for window in windows}
    with open(path) as handle:
        for line in handle:
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                where = "/".join(scope)
                if where in scopes:
                    width, code, name = int(fields[2]), fields[3], plain(fields[4])
                    bits = [name] if width == 1 else []
                    if width > 1:
                        msb, lsb = (int(value) for value in re.match(r"\[(\d+):(\d+)\]", fields[5]).groups())
                        step = -1 if msb >= lsb else 1
                        bits = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                    names.setdefault(code, []).append((where, bits))
            elif line.startswith("$enddefinitions"):
                break
        if not names:
            raise CheckError(f"{path}: no nets in {' '.join(sorted(scopes))}")
        now = 0
        state = {}

        # A value that holds from its change until a later time adds that time to each window it meets.
        def close(code, until):
            value, since = state[code]
            for window, (start, end) in windows.items():
                span = min(until, end) - max(since, start)
                if span <= 0:
                    continue
                entry = counts[window].setdefault(code, [[0, 0, 0] for _ in value])
                for bit, level in enumerate(value):
                    if level == "1":
                        entry[bit][0] += span
                    elif level != "0":
                        entry[bit][1] += span

        for line in handle:
            first = line[:1]
            if first == "#":
                now = int(line[1:])
                continue
            if first in "bB":
                value, code = line[1:].split()
            elif first in "01xXzZ":
                value, code = first, line[1:].strip()
            else:
                continue
            if code not in names:
                continue
            width = len(names[code][0][1])
            value = value.lower().rjust(width, "0" if value[0] in "01" else value[0].lower())
            if code in state:
                close(code, now)
                previous = state[code][0]
                for window, (start, end) in windows.items():
                    if start <= now < end:
                        entry = counts[window].setdefault(code, [[0, 0, 0] for _ in value])
                        for bit, (old, new) in enumerate(zip(previous, value)):
                            if old != new and old in "01" and new in "01":
                                entry[bit][2] += 1
            state[code] = (value, now)
        for code in state:
            close(code, max(end for start, end in windows.values()))
        missing = set(names) - set(state)
        if missing:
            raise CheckError(f"{path}: {len(missing)} nets have no value")
    activity = {}
    for window, (start, end) in windows.items():
        duration = end - start
        nets = {}
        for code, places in names.items():
            entry = counts[window].get(code)
            if entry is None:
                continue
            for where, bits in places:
                for bit, name in enumerate(bits):
                    high, unknown, toggles = entry[bit]
                    nets[(where, name)] = (duration - high - unknown, high, unknown, toggles)
        activity[window] = (duration, nets)
    return activity


# Pin activity
# The timer reads activity by cell pin, so every pin of a cell takes the activity of its net.
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def netlist_modules(paths):
    modules = {}
    for path in paths:
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", read_text(path), re.M | re.S):
            instances = []
            for master, name, pins in INSTANCE.findall(match.group(2)):
                if master not in ("module", "input", "output", "inout", "wire", "assign"):
                    connections = [(pin, plain(net)) for pin, net in CONNECTION.findall(pins)]
                    instances.append((master, plain(name), connections))
            modules[match.group(1)] = instances
    return modules


def scopes_of(modules, module, path):
    found = {path}
    for master, name, pins in modules[module]:
        if master in modules:
            found |= scopes_of(modules, master, f"{path}/{name}")
    return found


def escape(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def pin_saif(duration, nets, modules, top, scope, output):
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", "(TIMESCALE 1ps)",
             f"(DURATION {duration})"]
    counts = {"pins": 0, "found": 0}

    def level(module, path, depth):
        for master, name, pins in modules[module]:
            lines.append(" " * depth + f"(INSTANCE {escape(name)}")
            if master in modules:
                level(master, f"{path}/{name}", depth + 1)
            else:
                entries = []
                for pin, net in pins:
                    if re.match(r"^\d+'[bh]", net):
                        continue
                    counts["pins"] += 1
                    values = nets.get((path, net))
                    if values is not None:
                        counts["found"] += 1
                        entries.append(f"({pin} (T0 {values[0]}) (T1 {values[1]}) (TX {values[2]}) (TC {values[3]}))")
                if entries:
                    lines.append(" " * depth + " (NET " + " ".join(entries) + ")")
            lines.append(" " * depth + ")")

    lines.extend(f"(INSTANCE {escape(name)}" for name in scope.split("/"))
    level(top, scope, 1)
    lines.extend(")" for _ in scope.split("/"))
    lines.append(")")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return counts["found"], counts["pins"]


def standard_cell_mw(path):
    """Sequential, combinational and clock cells, without macros and pads."""
    try:
        with open(path) as handle:
            report = json.load(handle)
        cells = sum(float(report[group]["total"]) for group in ("Sequential", "Combinational", "Clock"))
        total = float(report["Total"]["total"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read the power report {path}: {error}")
    return 1000.0 * cells, 1000.0 * total


def window_figures(path):
    if path is None:
        return WINDOWS
    windows = {}
    for line in read_text(path).splitlines():
        if line.strip() and not line.startswith("#"):
            fields = line.split()
            if len(fields) != 3 or fields[0] not in WINDOWS:
                raise CheckError(f"{path}: unread line {line}")
            windows[fields[0]] = (fields[1], fields[2])
    if sorted(windows) != sorted(WINDOWS):
        raise CheckError(f"{path} does not give both windows")
    return windows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the top's first")
    parser.add_argument("--simulate", required=True, help="simulation command of the harness")
    parser.add_argument("--plusargs", default="+test=workload +period_ns=0.943")
    parser.add_argument("--top", default="oct_top")
    parser.add_argument("--scope", default="power_window/bench/dut")
    parser.add_argument("--build", required=True)
    parser.add_argument("--power", required=True, help="command that runs checks/power_report.tcl")
    parser.add_argument("--windows", help="file of lines WINDOW START_FIGURE END_FIGURE, in place of the usual ones")
    parser.add_argument("--estimate", action="store_true", help="placed netlists with estimated parasitics")
    arguments = parser.parse_args()
    if arguments.estimate:
        print("ESTIMATE: idle power from placed netlists with estimated parasitics")
    try:
        return run(arguments)
    except CheckError as error:
        print(f"FAIL idle_power: {error}")
        return 1


def run(arguments):
    build = arguments.build
    os.makedirs(build, exist_ok=True)
    windows = window_figures(arguments.windows)
    modules = netlist_modules(arguments.netlist)
    if arguments.top not in modules:
        raise CheckError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")

    # Windows
    # A run without a dump gives the figures that bound the windows, and a second run dumps the span
    # that covers them.
    plusargs = shlex.split(arguments.plusargs)
    output = simulate(arguments.simulate, plusargs, os.path.join(build, "run.log"))
    if not re.search(r"^BENCH PASS$", output, re.M) or re.search(r"BENCH FAIL", output):
        raise CheckError(f"the workload does not pass on the netlist, see {build}/run.log")
    figures = dict(re.findall(r"^FIGURE (\w+) ([0-9.]+)$", output, re.M))
    bounds = {}
    for window, names in windows.items():
        for name in names:
            if name not in figures:
                raise CheckError(f"the workload prints no FIGURE {name}")
        bounds[window] = tuple(round(float(figures[name]) * 1000) for name in names)
        if bounds[window][1] <= bounds[window][0]:
            raise CheckError(f"the {window} window ends before it starts")
    first = min(start for start, end in bounds.values())
    last = max(end for start, end in bounds.values())
    dump = os.path.join(build, "activity.vcd")
    output = simulate(arguments.simulate, plusargs + [f"+dump_file={dump}", f"+dump_from_ns={first / 1000}",
                                                      f"+dump_until_ns={last / 1000}"],
                      os.path.join(build, "dump.log"))
    activity = window_activity(dump, scopes_of(modules, arguments.top, arguments.scope), bounds)
    os.remove(dump)

    # Power of each window
    results = {}
    for window, (duration, nets) in activity.items():
        saif = os.path.join(build, f"{window}.saif")
        found, pins = pin_saif(duration, nets, modules, arguments.top, arguments.scope, saif)
        report = os.path.join(build, f"{window}.json")
        environment = dict(os.environ, POWER_SAIF=saif, POWER_SCOPE=arguments.scope, POWER_JSON=report)
        log = os.path.join(build, f"{window}_power.log")
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(arguments.power), env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT).returncode
        annotated = re.search(r"^activity annotated (\d+) of (\d+) pins$", read_text(log), re.M)
        if status or annotated is None:
            raise CheckError(f"the power report of the {window} window failed, see {log}")
        share = 100.0 * int(annotated.group(1)) / max(1, int(annotated.group(2)))
        cells, total = standard_cell_mw(report)
        start, end = (figures[name] for name in windows[window])
        print(f"{window:8} window {start} to {end} ns: standard cells {cells:.3f} mW of {total:.3f} mW, "
              f"{found} of {pins} cell pins on dumped nets, activity on {share:.1f}% of the timer's pins")
        if share < ANNOTATED_PCT:
            raise CheckError(f"the {window} window gives activity to {share:.1f}% of pins, {ANNOTATED_PCT:.0f}% needed")
        results[window] = cells

    percent = 100.0 * results["idle"] / results["workload"]
    verdict = "PASS" if percent <= LIMIT_PCT else "FAIL"
    if arguments.estimate and verdict == "PASS":
        print(f"ESTIMATE: idle power {percent:.1f}% of the workload's (limit {LIMIT_PCT:.0f}%), which is not a pass")
        return 2
    print(f"{verdict} idle_power: {results['idle']:.3f} mW idle, {results['workload']:.3f} mW under the workload, "
          f"{percent:.1f}% (limit {LIMIT_PCT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
