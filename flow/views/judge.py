"""Judges the log of one read-back session, or sums up the judgements of every session.

judge.py session NAME LOG STATUS VIEW...   prints one PASS or FAIL line for each view
judge.py summary OUT RESULT... -- VIEW...  writes one line for each view and fails if any view failed
"""
import re
import sys

# Messages of the tools and of the scripts
PROBLEM = re.compile(r"^(Error|Warning|ERROR|WARNING)\b|\[(ERROR|WARNING) [A-Z]+-\d+\]|^FLOW ERROR")
# The kit's own libraries give timing groups from output ports, which the timer skips. They are not
# hand-off views, so only this message is let pass, and only while the kit is read.
KIT_MESSAGES = re.compile(r"^Warning 1212: .*timing group from output port")
# The layout read-back reads no timing libraries, so linking notes each master as without one.
LAYOUT_NOTES = re.compile(r"\[WARNING ORD-2011\] LEF master \S+ has no liberty cell")


def judge_session(name, log, status, views):
    reasons = {view: [] for view in views}
    read = set()
    current = None
    done = False
    try:
        with open(log, errors="replace") as channel:
            lines = channel.read().splitlines()
    except OSError as error:
        lines = []
        for view in views:
            reasons[view].append(f"no log ({error.strerror})")
    for line in lines:
        marker = re.match(r"^READ (\S+)$", line)
        if marker:
            current = marker.group(1)
            read.add(current)
            continue
        failure = re.match(r"^FAIL (\S+): (.*)$", line)
        if failure:
            reasons.setdefault(failure.group(1), []).append(failure.group(2))
            continue
        if line == "READBACK DONE":
            done = True
            continue
        if PROBLEM.search(line):
            if current == "kit" and KIT_MESSAGES.search(line) or LAYOUT_NOTES.search(line):
                continue
            # A problem while the kit or nothing yet is read leaves every view of the session unchecked.
            targets = [current] if current in reasons else views
            for view in targets:
                reasons[view].append(line.strip())
    for view in views:
        if view not in read:
            reasons[view].append("not read")
        if not done or status != 0:
            reasons[view].append(f"session ended early (exit {status})" if not done else f"exit {status}")
    for view in views:
        if reasons[view]:
            count = len(reasons[view])
            more = f" (and {count - 1} more)" if count > 1 else ""
            print(f"FAIL {view} {name}: {reasons[view][0]}{more}")
        else:
            print(f"PASS {view} {name}")


def summarize(output, results, views):
    verdicts = {view: [] for view in views}
    for path in results:
        try:
            with open(path) as channel:
                lines = channel.read().splitlines()
        except OSError:
            lines = []
        for line in lines:
            match = re.match(r"^(PASS|FAIL) (\S+) (\S+)(?:: (.*))?$", line)
            if match and match.group(2) in verdicts:
                verdicts[match.group(2)].append(match.groups())
    lines = []
    for view in views:
        entries = verdicts[view]
        failed = [entry for entry in entries if entry[0] == "FAIL"]
        if not entries:
            lines.append(f"FAIL {view}: not read by any session")
        elif failed:
            lines.append(f"FAIL {view}: {failed[0][2]}: {failed[0][3]}")
        else:
            sessions = ", ".join(entry[2] for entry in entries)
            lines.append(f"PASS {view}: {sessions}")
    with open(output, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if any(line.startswith("FAIL") for line in lines) else 0


if __name__ == "__main__":
    if sys.argv[1] == "session":
        judge_session(sys.argv[2], sys.argv[3], int(sys.argv[4]), sys.argv[5:])
    elif sys.argv[1] == "summary":
        split = sys.argv.index("--")
        sys.exit(summarize(sys.argv[2], sys.argv[3:split], sys.argv[split + 1:]))
    else:
        sys.exit(f"unknown mode {sys.argv[1]}")
