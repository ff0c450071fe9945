"""Summary of a make signoff run: the time and exit status of each step, and each check's figure and verdict."""

import argparse
import os
import re
import sys
import time

# Steps of make signoff, in the order it runs them. Releases 1.1 and 1.2 build 1.0, apply their ECOs, sign off
# the ECOs' configurations, and write the hand-off views before the checks, since one check reads them.
# Release 2.0 builds its own levels, then release 1.2 and its top abstract, which the 2.0 one is compared
# with, and 2.1 builds 2.0 as well. Release 2.2 builds 2.1 and makes its metal change on both levels, with the
# references of 2.1, 2.3 builds 2.2 and makes its merge patch on the 2.2 top, and 2.4 builds 2.3 and makes its
# merge patch on the 2.3 top. Each 1.x release compares the digests of the files that it ships with its record,
# and 2.0 to 2.4 those of every earlier release that their build holds.
BUILD_STEPS = ["synth_oct_slice", "synth_oct_top", "slice_flow", "slice_views", "top_flow", "top_gds"]
ECO_BUILD_STEPS = ["eco_synth", "eco_slice", "eco_slice_views", "eco_lef_check", "eco_top", "eco_frozen_tables"]
CHECK_STEPS = ["check_flat_timing", "check_clock_tree", "check_tap_arrival", "check_utilization", "check_slvt",
               "check_hold_buffers", "check_idle_power", "check_scan_shift", "check_xprop"]
ECO2_BUILD_STEPS = ["eco2_synth", "eco2_top", "eco2_frozen_tables"]
BUILD_1200_STEPS = ["synth_oct_slice_1200", "synth_oct_top_1200", "slice_1200_flow", "slice_1200_views",
                    "top_1200_flow", "top_1200_gds"]
BUILD_SPARES_STEPS = ["synth_oct_slice_1200", "synth_oct_top_1200", "slice_spares_flow", "slice_spares_views",
                      "top_spares_flow", "top_spares_gds"]
METAL_BUILD_STEPS = ["metal_synth", "metal_slice", "metal_slice_views", "metal_slice_verify", "metal_top",
                     "metal_top_verify"]
ECO3_BUILD_STEPS = ["eco3_synth", "eco3_top", "eco3_frozen_tables"]
ECO4_BUILD_STEPS = ["eco4_synth", "eco4_top", "eco4_frozen_tables"]
REPORT_STEPS = ["handoff_reports"]
RELEASES = {
    "1.0": {"names": ["oct_slice", "oct_top"], "build": BUILD_STEPS,
            "checks": CHECK_STEPS + ["check_release_digests"], "digests": ["1.0"]},
    "1.1": {"names": ["oct_slice_eco", "oct_top_eco"], "build": BUILD_STEPS + ECO_BUILD_STEPS,
            "checks": ["handoff_views"] + CHECK_STEPS + ["check_timing_models", "check_release_digests"],
            "digests": ["1.1"]},
    "1.2": {"names": ["oct_slice_eco2", "oct_top_eco2"],
            "build": BUILD_STEPS + ECO_BUILD_STEPS + ECO2_BUILD_STEPS,
            "checks": ["handoff_views"] + CHECK_STEPS + ["check_timing_models", "check_merge_proof", "check_slice_kept",
                                                         "check_release_digests"],
            "digests": ["1.2"]},
    "2.0": {"names": ["oct_slice_1200", "oct_top_1200"], "build": BUILD_1200_STEPS,
            "reference": BUILD_STEPS + ECO_BUILD_STEPS + ECO2_BUILD_STEPS + ["top_abstract_1_2"],
            "checks": ["handoff_views"] + CHECK_STEPS + ["check_timing_models", "check_merge_proof",
                                                         "check_release_digests", "check_top_abstract"],
            "digests": ["1.0", "1.1", "1.2", "2.0"], "balanced": True},
    "2.1": {"names": ["oct_slice_spares", "oct_top_spares"], "build": BUILD_SPARES_STEPS,
            "reference": BUILD_STEPS + ECO_BUILD_STEPS + ECO2_BUILD_STEPS + BUILD_1200_STEPS + ["top_abstract_1_2"],
            "checks": ["handoff_views"] + CHECK_STEPS + ["check_timing_models", "check_merge_proof", "check_spares",
                                                         "check_spares_fault", "check_release_digests",
                                                         "check_top_abstract"],
            "digests": ["1.0", "1.1", "1.2", "2.0", "2.1"], "balanced": True},
    "2.2": {"names": ["oct_slice_metal", "oct_top_metal"], "build": BUILD_SPARES_STEPS + METAL_BUILD_STEPS,
            "reference": BUILD_STEPS + ECO_BUILD_STEPS + ECO2_BUILD_STEPS + BUILD_1200_STEPS + ["top_abstract_1_2"],
            "checks": ["handoff_views"] + CHECK_STEPS + ["check_timing_models", "check_merge_proof", "check_spares",
                                                         "check_spares_fault", "check_masks",
                                                         "check_release_digests", "check_top_abstract"],
            "digests": ["1.0", "1.1", "1.2", "2.0", "2.1"], "balanced": True, "spares_taken": True},
    "2.3": {"names": ["oct_slice_eco3", "oct_top_eco3"],
            "build": BUILD_SPARES_STEPS + METAL_BUILD_STEPS + ECO3_BUILD_STEPS,
            "reference": BUILD_STEPS + ECO_BUILD_STEPS + ECO2_BUILD_STEPS + BUILD_1200_STEPS + ["top_abstract_1_2"],
            "checks": ["handoff_views"] + CHECK_STEPS + ["check_timing_models", "check_merge_proof", "check_spares",
                                                         "check_spares_fault", "check_release_digests",
                                                         "check_top_abstract"],
            "digests": ["1.0", "1.1", "1.2", "2.0", "2.1", "2.2"], "balanced": True, "spares_taken": True},
    "2.4": {"names": ["oct_slice_eco4", "oct_top_eco4"],
            "build": BUILD_SPARES_STEPS + METAL_BUILD_STEPS + ECO3_BUILD_STEPS + ECO4_BUILD_STEPS,
            "reference": BUILD_STEPS + ECO_BUILD_STEPS + ECO2_BUILD_STEPS + BUILD_1200_STEPS + ["top_abstract_1_2"],
            "checks": ["handoff_views"] + CHECK_STEPS + ["check_timing_models", "check_merge_proof", "check_spares",
                                                         "check_spares_fault", "check_release_digests",
                                                         "check_top_abstract"],
            "digests": ["1.0", "1.1", "1.2", "2.0", "2.1", "2.2", "2.3"], "balanced": True, "spares_taken": True},
}

LEVELS = ["oct_slice", "oct_top"]
FLAT_SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("SS", "FF")]
CLOCK_SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("SS", "TT", "FF")]


def release_steps(release):
    names = RELEASES[release]["names"]
    runs = [f"signoff_{names[0]}", "top_bumps", f"signoff_{names[1]}"]
    parts = [("build", RELEASES[release]["build"])]
    if "reference" in RELEASES[release]:
        parts.append(("reference builds", RELEASES[release]["reference"]))
    parts += [("sign-off runs", runs), ("checks", RELEASES[release]["checks"]), ("reports", REPORT_STEPS)]
    reports = ([f"signoff_{name}.txt" for name in names] + ["tap_arrival.rpt", "idle_power.rpt"]
               + [f"flat_{mode}_{corner.lower()}.rpt" for mode, corner in FLAT_SESSIONS]
               + [f"clock_tree_{mode}_{corner.lower()}.rpt" for mode, corner in CLOCK_SESSIONS])
    if release in ("1.1", "1.2", "2.0", "2.1", "2.2", "2.3", "2.4"):
        reports += [f"timing_models_{level}_{corner.lower()}.rpt" for level in ("oct_top", "oct_slice")
                    for corner in ("SS", "FF")]
    return parts, reports

# A check's log line that gives a verdict. Each one must be read by a rule below, or the summary fails.
VERDICT = re.compile(r"^(PASS|FAIL|ESTIMATE|XPROP|ERROR|not run)\b")
NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"


class Row:
    def __init__(self, name, figure="", verdict="FAIL", reason=""):
        self.name = name
        self.figure = figure
        self.verdict = verdict
        self.reason = reason


class Log:
    """Lines of one step's log, with the ones a rule has read marked."""

    def __init__(self, text):
        self.lines = text.splitlines()
        self.read = set()

    def find(self, pattern, start=0, end=None, search=False):
        expression = re.compile(pattern)
        for index in range(start, len(self.lines) if end is None else end):
            match = (expression.search if search else expression.match)(self.lines[index])
            if match:
                self.read.add(index)
                return index, match
        return None, None

    def find_all(self, pattern, start=0, end=None):
        expression = re.compile(pattern)
        found = []
        for index in range(start, len(self.lines) if end is None else end):
            match = expression.match(self.lines[index])
            if match:
                self.read.add(index)
                found.append(match)
        return found

    def unread(self):
        return [line for index, line in enumerate(self.lines) if index not in self.read and VERDICT.match(line)]


def judged(name, verdict_match, figure, missing):
    """A row from a verdict line and the figure lines that go with it."""
    if verdict_match is None:
        return Row(name, figure, "FAIL", "no PASS or FAIL line")
    if missing:
        return Row(name, figure, "FAIL", f"no {missing} line")
    verdict = verdict_match.group(1)
    return Row(name, figure, verdict, verdict_match.string.strip() if verdict == "FAIL" else "")


# Checks
def flat_timing(log):
    rows = []
    for mode, corner in FLAT_SESSIONS:
        label = f"{mode} {corner}"
        end, verdict = log.find(rf"^(PASS|FAIL) flat_timing {label}(?:: (.*))?$")
        start, header = log.find(rf"^flat timing {label}: ", 0, end)
        setup = hold = None
        if start is not None:
            _, setup = log.find(rf"^setup WNS\s+({NUMBER}) ps\s+TNS\s+({NUMBER}) ps$", start, end)
            _, hold = log.find(rf"^hold\s+WNS\s+({NUMBER}) ps\s+TNS\s+({NUMBER}) ps$", start, end)
        figure = ", ".join(f"{side} WNS {match.group(1)} ps" for side, match in (("setup", setup), ("hold", hold))
                           if match)
        missing = "flat timing" if header is None else "setup WNS" if setup is None else "hold WNS" if hold is None else ""
        rows.append(judged(f"flat_timing {label}", verdict, figure, missing))
    return rows


def clock_tree(log):
    rows = []
    for mode, corner in CLOCK_SESSIONS:
        label = f"{mode} {corner}"
        end, verdict = log.find(rf"^(PASS|FAIL) clock_tree {label}(?:: (.*))?$")
        start, header = log.find(rf"^flops \d+ on \S+, {label}$", 0, end)
        insertion = skew = slew = None
        if start is not None:
            _, insertion = log.find(rf"^insertion\s+({NUMBER}) ps at ", start, end)
            _, skew = log.find(rf"^skew\s+({NUMBER}) ps, earliest ", start, end)
            _, slew = log.find(rf"^(?:no constraint file limits the clock-path slew|clock-path slew: \d+ pins, "
                               rf"worst ({NUMBER}) ps)", start, end)
        parts = []
        if insertion:
            parts.append(f"insertion {insertion.group(1)} ps")
        if skew:
            parts.append(f"skew {skew.group(1)} ps")
        if slew and slew.group(1):
            parts.append(f"clock slew {slew.group(1)} ps")
        missing = ("flops" if header is None else "insertion" if insertion is None else "skew" if skew is None
                   else "clock-path slew" if slew is None else "")
        rows.append(judged(f"clock_tree {label}", verdict, ", ".join(parts), missing))
    return rows


def tap_arrival(log):
    rows = []
    for corner in ("ss", "ff"):
        _, match = log.find(rf"^(PASS|FAIL) {corner} tap spread ({NUMBER}) ps, limit {NUMBER} ps$")
        figure = f"spread {match.group(2)} ps" if match else ""
        rows.append(judged(f"tap_arrival {corner.upper()}", match, figure, ""))
    return rows


def utilization(log):
    _, match = log.find(rf"^(PASS|FAIL) utilization \S+ \((routed|not routed)\): ({NUMBER})% ")
    row = judged("utilization oct_slice", match, f"{match.group(3)}%" if match else "", "")
    if match and match.group(2) != "routed":
        row.verdict, row.reason = "FAIL", "not routed"
    channels = log.find_all(rf"^(PASS|FAIL) channel \S+ \S+: ({NUMBER}) um \(limit")
    if not channels:
        return [row, Row("channels oct_top", "", "FAIL", "no channel line")]
    widest = max(float(channel.group(2)) for channel in channels)
    failed = [channel for channel in channels if channel.group(1) == "FAIL"]
    verdict = "FAIL" if failed else "PASS"
    reason = f"{len(failed)} channels over the limit" if failed else ""
    return [row, Row("channels oct_top", f"{len(channels)} plain, widest {widest:.3f} um", verdict, reason)]


def per_level(log, check, pattern, figure):
    rows = []
    found = {}
    for match in log.find_all(rf"^(PASS|FAIL) {check} (\S+?)(?: \((routed|not routed)\))?: {pattern}"):
        level = re.search(r"oct_(slice|top)", match.group(2))
        if level:
            found.setdefault(level.group(0), match)
    for level in LEVELS:
        match = found.get(level)
        row = judged(f"{check} {level}", match, figure(match) if match else "", "")
        if match and match.group(3) == "not routed":
            row.verdict, row.reason = "FAIL", "not routed"
        rows.append(row)
    return rows


def slvt(log):
    return per_level(log, "slvt_share", rf"\d+ SLVT of \d+ cells, ({NUMBER})%", lambda match: f"{match.group(4)}%")


def hold_buffers(log):
    return per_level(log, "hold_buffers", rf"(\d+) hold cells, {NUMBER} of {NUMBER} um2, ({NUMBER})%",
                     lambda match: f"{match.group(5)}% ({match.group(4)} cells)")


def idle_power(log):
    _, match = log.find(rf"^(PASS|FAIL) idle_power: (?:({NUMBER}) mW idle, ({NUMBER}) mW under the workload, "
                        rf"({NUMBER})%|(.*))")
    figure = f"{match.group(4)}% ({match.group(2)} of {match.group(3)} mW)" if match and match.group(2) else ""
    row = judged("idle_power", match, figure, "")
    if match and match.group(5):
        row.verdict, row.reason = "FAIL", match.group(5)
    return [row]


def scan_shift(log, balanced=False):
    rows = []
    start = 0
    for level in LEVELS:
        head, header = log.find(rf"^{level}: (\d+) chains, (\d+) scan flops", start)
        end, match = log.find(rf"^(PASS|FAIL) scan_shift {level}: (\d+) chains, (\d+) of (\d+) scan flops$", start)
        if match is None:
            rows.append(Row(f"scan_shift {level}", "", "FAIL", "no PASS or FAIL line"))
            continue
        figure = f"{match.group(2)} chains, {match.group(3)} of {match.group(4)} scan flops"
        chains = log.find_all(r"^(PASS|FAIL) chain \d+: ", head if head is not None else start, end)
        row = judged(f"scan_shift {level}", match, figure, "header" if header is None else "")
        if row.verdict == "PASS" and len(chains) != int(match.group(2)):
            row.verdict, row.reason = "FAIL", f"{len(chains)} chain lines for {match.group(2)} chains"
        if row.verdict == "PASS" and any(chain.group(1) == "FAIL" for chain in chains):
            row.verdict, row.reason = "FAIL", "a chain failed"
        rows.append(row)
        start = end + 1
    # Chain balance: 2.0 holds its core-clock port chains to their mean, and 1.x has no such line
    found = log.find_all(r"^(PASS|FAIL) balance: (.*)$")
    if found or balanced:
        row = judged("scan_shift balance", found[-1] if found else None, "", "")
        figure = re.match(rf"chains \S+ hold ({NUMBER}) flops on average, chain (\d+) with \d+ is ({NUMBER})% from it",
                          found[-1].group(2)) if found else None
        if figure:
            row.figure = f"mean {figure.group(1)}, worst chain {figure.group(2)} at {figure.group(3)}%"
        if len(found) > 1:
            row.verdict, row.reason = "FAIL", f"{len(found)} balance lines"
        rows.append(row)
    return rows


def xprop(log):
    rows = []
    for level in ("slice", "top"):
        _, match = log.find(rf"XPROP (PASS|FAIL) {level}\b(.*)$", search=True)
        _, counts = log.find(rf"^{level}: (.*) (\d+) cycles with an unknown control output$")
        _, failed = log.find(rf"^FAIL xprop {level} \(exit (\d+)\)$")
        figure = f"{counts.group(2)} cycles with an unknown control output" if counts else ""
        row = judged(f"xprop {level}", match, figure, "" if counts else "unknown-output count")
        if failed:
            row.verdict, row.reason = "FAIL", f"exit {failed.group(1)}"
        rows.append(row)
    return rows


def timing_models(log):
    rows = []
    for level in ("oct_top", "oct_slice"):
        for corner in ("SS", "FF"):
            _, match = log.find(rf"^(PASS|FAIL) timing_models {level} {corner}\b(.*)$")
            rows.append(judged(f"timing_models {level} {corner}", match, "", ""))
    return rows


# The merge proof's tasks: the 1.2 and 1.0 proofs, the searches that reach six passes on 1.2 and the proofs that
# no lane reaches seven, the replay of the 1.1 counterexample on 1.2, and on 1.1 the search that must find a
# counterexample and the replay that must fail
MERGE_TASKS = ["prove_1_2", "reach_lane0_1_2", "reach_lane1_1_2", "bound_lane0_1_2", "bound_lane1_1_2", "prove_1_0",
               "replay_1_2", "search_1_1", "replay_1_1"]


def merge_proof(log):
    rows = []
    for task in MERGE_TASKS:
        _, match = log.find(rf"^(PASS|FAIL) merge_proof {task}: (.*)$")
        rows.append(judged(f"merge_proof {task}", match, match.group(2) if match else "", ""))
    return rows


# Stand-in for the slice's frozen check in 1.2: one line for each file, and a count
def slice_kept(log):
    items = log.find_all(r"^(PASS|FAIL) slice_kept (.+?): (.*)$")
    _, count = log.find(r"^(\d+) of (\d+) slice files kept$")
    if count is None:
        return [Row("slice_kept", "", "FAIL", "no count line")]
    failed = [match.group(2) for match in items if match.group(1) == "FAIL"]
    kept, named = int(count.group(1)), int(count.group(2))
    figure = f"{kept} of {named} files equal to 1.1's"
    if failed:
        return [Row("slice_kept", figure, "FAIL", "differ: " + ", ".join(failed))]
    if not items or kept != named or named != len(items):
        return [Row("slice_kept", figure, "FAIL", "count and lines disagree")]
    return [Row("slice_kept", figure, "PASS")]


# Digests of the files that each release ships: one verdict line for each release, and a line for each file that
# differs, is missing or has no record
def release_digests(log, releases):
    rows = []
    for release in releases:
        label = f"release_digests {re.escape(release)}"
        failures = log.find_all(rf"^FAIL {label}[: ](.*)$")
        _, match = log.find(rf"^PASS {label}: (\d+) of (\d+) files equal to \S+$")
        row = Row(f"release_digests {release}", f"{match.group(1)} of {match.group(2)} files" if match else "")
        if failures:
            row.reason = failures[-1].group(1).strip()
        elif match is None:
            row.reason = "no PASS or FAIL line"
        elif match.group(1) != match.group(2):
            row.reason = "not every file counted"
        else:
            row.verdict = "PASS"
        rows.append(row)
    return rows


# Top abstract against 1.2's: the reference's digest, then one verdict for each item and one for the whole
ABSTRACT_ITEMS = ["outline", "signal_pins", "supply_pins", "obstructions", "m9_straps"]


def top_abstract(log):
    rows = release_digests(log, ["1.2"])
    rows[0].name = "abstract reference"
    stopped = log.find_all(r"^FAIL abstract_compare: (.*)$")
    for item in ABSTRACT_ITEMS:
        failures = log.find_all(rf"^FAIL {item}: (.*)$")
        _, match = log.find(rf"^PASS {item}: (.*)$")
        row = Row(f"abstract {item}")
        if failures:
            row.reason = f"{len(failures)} lines, first: {failures[0].group(1)}"
        elif stopped:
            row.reason = stopped[0].group(1)
        elif match is None:
            row.reason = "no PASS or FAIL line"
        else:
            clauses = match.group(1).split("; ")[0].split(", ")
            row.figure, row.verdict = ", ".join(clauses[:2] if item == "m9_straps" else clauses[:1]), "PASS"
        rows.append(row)
    _, whole = log.find(r"^(PASS|FAIL) abstract_compare \S+: (.*)$")
    if whole is None and stopped:
        rows.append(Row("abstract_compare", "", "FAIL", stopped[0].group(1)))
    else:
        rows.append(judged("abstract_compare", whole, "", ""))
    return rows


# Spare clusters and pin buffers: every item of each level, the slice's log first
SPARE_ITEMS = {"oct_slice": ["spare_count", "spare_mix", "spare_channels", "spare_reach", "spare_ties", "spare_clock",
                             "spare_scan"],
               "oct_top": ["spare_count", "spare_mix", "spare_reach", "spare_ties", "spare_clock", "spare_scan",
                           "pin_buffers"]}
SPARE_CASES = ["no_channel", "cluster_broken", "slice_branch", "always_on", "reg_clk", "pin_buffer"]
# A metal change's lists of taken spares: the taken cells' own item at each level, and the lists with a taken
# cell left out or a cell of a whole cluster added
SPARE_TAKEN_CASES = ["slice_unlisted", "slice_unused", "top_unlisted"]


def spares(log, taken=False):
    rows = []
    headers = log.find_all(r"^spare check of (\S+)$")
    starts = [index for index, line in enumerate(log.lines) if line.startswith("spare check of ")]
    for position, level in enumerate(SPARE_ITEMS):
        start = starts[position] if position < len(starts) else None
        end = starts[position + 1] if position + 1 < len(starts) else None
        for item in SPARE_ITEMS[level] + (["spare_taken"] if taken else []):
            match = None
            if start is not None:
                _, match = log.find(rf"^(PASS|FAIL) {item} (.*)$", start, end)
            rows.append(judged(f"spares {level} {item}", match, match.group(2) if match else "", ""))
        if start is not None:
            log.find_all(r"^channel of \S+: c\d+$", start, end)
            log.find_all(r"^\d+ passed, \d+ failed$", start, end)
    if len(headers) != len(SPARE_ITEMS):
        rows.append(Row("spares", "", "FAIL", f"{len(headers)} levels checked, not {len(SPARE_ITEMS)}"))
    return rows


def spares_fault(log, taken=False):
    rows = []
    for case in SPARE_CASES + (SPARE_TAKEN_CASES if taken else []):
        _, match = log.find(rf"^rejected spares_{case}: (.*)$")
        row = Row(f"spares_fault {case}", match.group(1)[:60] if match else "")
        if match:
            row.verdict = "PASS"
        else:
            row.reason = "not rejected"
        rows.append(row)
    _, whole = log.find(r"^the spare check rejected every bad layout of SLICE TOP$")
    rows.append(Row("spares_fault", "", "PASS" if whole else "FAIL", "" if whole else "no closing line"))
    return rows


def masks(log):
    rows = []
    for cell in LEVELS:
        _, match = log.find(rf"^(PASS|FAIL) masks: .*\b{cell}\b.*$")
        changed = re.search(r"changed (.*?);", match.group(0)) if match else None
        rows.append(judged(f"masks {cell}", match, changed.group(1) if changed else "", ""))
    for case in ("extra_m1", "same"):
        _, match = log.find(rf"^rejected {case}: (.*)$")
        row = Row(f"masks_fault {case}", match.group(1)[:44] if match else "")
        if match:
            row.verdict = "PASS"
        else:
            row.reason = "not rejected"
        rows.append(row)
    return rows


CHECKS = {"check_flat_timing": flat_timing, "check_clock_tree": clock_tree, "check_tap_arrival": tap_arrival,
          "check_utilization": utilization, "check_slvt": slvt, "check_hold_buffers": hold_buffers,
          "check_idle_power": idle_power, "check_scan_shift": scan_shift, "check_xprop": xprop,
          "check_timing_models": timing_models, "check_merge_proof": merge_proof,
          "check_slice_kept": slice_kept, "check_top_abstract": top_abstract, "check_spares": spares,
          "check_spares_fault": spares_fault, "check_masks": masks}


# Steps
def status(logs, step):
    """Exit status and wall seconds of a step, or None where it did not run."""
    path = os.path.join(logs, f"{step}.status")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        match = re.match(r"^exit (\d+) seconds (\d+)$", handle.read().strip())
    if match is None:
        raise SystemExit(f"unread status file {path}")
    return int(match.group(1)), int(match.group(2))


def read(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError:
        return None


# The sign-off command's own verdict is its last line. Only SIGNOFF PASS with exit 0 passes.
def verdict_row(level, text, code):
    lines = [line for line in (text or "").splitlines() if line.strip()]
    last = lines[-1].strip() if lines else ""
    if not re.match(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b", last):
        return Row(f"signoff {level}", "", "FAIL", "no verdict line")
    passed = re.match(r"^SIGNOFF PASS\b", last) is not None and code == 0
    reason = "" if passed else f"exit {code}" if code else "only SIGNOFF PASS passes"
    return Row(f"signoff {level}", last, "PASS" if passed else "FAIL", reason)


def step_rows(step, logs, reports, result, handoff_reports, release):
    code = result[0] if result else None
    if step.startswith("signoff_"):
        level = step[len("signoff_"):]
        if result is None:
            return [Row(f"signoff {level}", "", "FAIL", "not run")]
        return [verdict_row(level, read(os.path.join(reports, f"{step}.txt")), code)]
    if step == "handoff_reports":
        paths = {name: os.path.join(reports, name) for name in handoff_reports}
        missing = [name for name, path in paths.items() if not os.path.isfile(path) or os.path.getsize(path) == 0]
        present = [name for name in handoff_reports if name not in missing]
        row = Row("handoff reports", f"{len(present)} of {len(handoff_reports)}", "PASS")
        if missing:
            row.verdict, row.reason = "FAIL", "missing " + " ".join(missing)
        elif code != 0:
            row.verdict, row.reason = "FAIL", "not run" if code is None else f"exit {code}"
        return [row]
    if step == "check_release_digests":
        check = lambda log: release_digests(log, RELEASES[release]["digests"])
    elif step == "check_scan_shift":
        check = lambda log: scan_shift(log, RELEASES[release].get("balanced", False))
    elif step in ("check_spares", "check_spares_fault"):
        check = lambda log: CHECKS[step](log, RELEASES[release].get("spares_taken", False))
    elif step in CHECKS:
        check = CHECKS[step]
    else:
        return []
    text = read(os.path.join(logs, f"{step}.log")) if result else None
    log = Log(text or "")
    rows = check(log)
    if result is None:
        for row in rows:
            row.verdict, row.reason = "FAIL", "not run"
        return rows
    if text is None:
        return rows + [Row(step, "", "FAIL", "no log")]
    for line in log.unread():
        rows.append(Row(step, "", "FAIL", f"unparsed line: {line.strip()}"))
    if code != 0 and all(row.verdict == "PASS" for row in rows):
        rows.append(Row(step, "", "FAIL", f"exit {code} with every line passing"))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, help="folder of the steps' logs and status files")
    parser.add_argument("--reports", required=True, help="hand-off reports folder")
    parser.add_argument("--out", required=True, help="summary file")
    parser.add_argument("--release", default="2.0", choices=sorted(RELEASES), help="release that make signoff built")
    arguments = parser.parse_args()
    parts, handoff_reports = release_steps(arguments.release)

    lines = [f"Sign-off summary of release {arguments.release}", "", f"{'step':22} {'seconds':>8}  result"]
    rows = []
    failed_steps = 0
    for part, steps in parts:
        part_seconds = 0
        for step in steps:
            result = status(arguments.logs, step)
            if result is None:
                failed_steps += 1
                lines.append(f"{step:22} {'':>8}  not run")
            else:
                code, seconds = result
                part_seconds += seconds
                failed_steps += code != 0
                lines.append(f"{step:22} {seconds:8d}  {'PASS' if code == 0 else f'FAIL (exit {code})'}")
            rows.extend(step_rows(step, arguments.logs, arguments.reports, result, handoff_reports, arguments.release))
        lines.append(f"{part + ' in all':22} {part_seconds:8d}")

    start = os.path.join(arguments.logs, "signoff.start")
    if os.path.exists(start):
        lines.append(f"{'whole run':22} {round(time.time() - os.path.getmtime(start)):8d}")
    else:
        rows.append(Row("whole run", "", "FAIL", "no start stamp, so the wall time is not known"))

    lines += ["", f"{'check':24} {'figure':44} result"]
    for row in rows:
        result = row.verdict + (f" ({row.reason})" if row.reason else "")
        lines.append(f"{row.name:24} {row.figure:44} {result}")
    failed = [row for row in rows if row.verdict != "PASS"]
    lines.append("")
    if failed or failed_steps:
        lines.append(f"SUMMARY FAIL: {len(failed)} of {len(rows)} items and {failed_steps} steps failed or did not run")
    else:
        lines.append(f"SUMMARY PASS: {len(rows)} items passed")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 1 if failed or failed_steps else 0


if __name__ == "__main__":
    sys.exit(main())
