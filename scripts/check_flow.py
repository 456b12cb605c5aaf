#!/usr/bin/env python3
# =============================================================================
# check_flow.py      Flow logs and reports of one level
# =============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# Stages in flow order, by the prefix of their logs
STAGES = [("1", "synth"), ("2", "floorplan"), ("3", "place"), ("4", "cts"),
          ("5", "route"), ("6", "final")]

# Messages that fail a level wherever they appear
RULES = [
    ("constraints", re.compile(r"\[WARNING STA-(3294|3158)\]")),
    ("constraints", re.compile(r"\[WARNING STA-\d+\].*\b(not found|matches nothing|names nothing)\b")),
    ("constraints", re.compile(r"\[SDC-\d+\]\s+\S+\.sdc:\d+")),
    ("macros",      re.compile(r"\[(WARNING|ERROR) (MPL|DPL)-\d+\]")),
    ("supply",      re.compile(r"\[(WARNING|ERROR) (PDN|PSM)-\d+\].*\b(unconnected|not connected|floating|no connection)",
                               re.I)),
    ("routing",     re.compile(r"\[(WARNING|ERROR) (GRT|DRT)-\d+\].*\b(unrouted|open net|not routed)", re.I)),
    ("errors",      re.compile(r"\[ERROR [A-Z]+-\d+\]")),
]

UNCONSTRAINED = re.compile(r"There (?:is|are) (\d+) (unconstrained endpoints?|output ports? missing set_output_delay)")
DRC_COUNT = re.compile(r"(?:Total number of violations|Number of violations)\s*=\s*(\d+)")
UNROUTED = re.compile(r"(\d+) (?:nets? (?:are |is )?unrouted|unrouted nets?)", re.I)


def stage_of(path):
    for prefix, name in STAGES:
        if path.name.startswith(prefix + "_"):
            return name
    return None


def read_pending(files, name):
    rows = []
    for file in files:
        path = Path(file)
        if not path.exists():
            continue
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                key = line.split()[0]
                if fnmatch.fnmatch(name, key.split(":")[0]):
                    rows.append(":".join(key.split(":")[1:]))
    return rows


def listed(pending, checks):
    return any(row == check or row.startswith(check + ":") for row in pending for check in checks)


def main():
    parser = argparse.ArgumentParser(description="Fails a level on faults that its flow logs report")
    parser.add_argument("--name", required=True, help="design name of the pending lists")
    parser.add_argument("--pending", action="append", default=[])
    parser.add_argument("build")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    logs = sorted((build / "logs").glob("*.log"))
    staged = [log for log in logs if stage_of(log)]
    if not staged:
        print(f"FAIL {arguments.name}: no stage logs in {build / 'logs'}")
        return 1
    reached = max((stage_of(log) for log in staged), key=[name for _, name in STAGES].index)
    order = [name for _, name in STAGES]
    pending = read_pending(arguments.pending, arguments.name)
    failures = []
    notes = []

    # Messages
    for log in logs:
        for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
            for kind, pattern in RULES:
                if pattern.search(line):
                    failures.append(f"{kind}: {log.name}:{number}: {line.strip()[:200]}")
                    break

    # Unconstrained endpoints, from the floorplan's timing set-up check
    floorplan = build / "logs" / "2_1_floorplan.log"
    text = floorplan.read_text(errors="replace") if floorplan.exists() else ""
    if "check_setup" not in text:
        failures.append(f"unconstrained: no timing set-up check in {floorplan}")
    for match in UNCONSTRAINED.finditer(text):
        if int(match.group(1)):
            failures.append(f"unconstrained: {floorplan.name}: {match.group(0)}")

    # Slack, from the summary of the last stage that writes one; hold is
    # repaired with the clock tree, so it is judged from there on
    summaries = [(order.index(stage), path) for stage in order
                 for path in [build / "reports" / f"{stage}_summary.txt"] if path.exists()]
    if not summaries:
        failures.append(f"slack: no stage summary in {build / 'reports'}")
    else:
        index, summary = max(summaries)
        figures = dict(line.split()[:2] for line in summary.read_text().splitlines() if len(line.split()) >= 2)
        keys = ["setup_wns_ps"] + (["hold_wns_ps"] if index >= order.index("cts") else [])
        for key in keys:
            if key not in figures:
                failures.append(f"slack: {summary.name} has no {key}")
                continue
            slack = float(figures[key])
            if slack >= 0:
                notes.append(f"{key} {slack} in {summary.name}")
            elif listed(pending, ["slack"]):
                notes.append(f"{key} {slack} in {summary.name}, listed as pending")
            else:
                failures.append(f"slack: {key} {slack} in {summary.name}")

    # Routing, once the router has run
    if order.index(reached) >= order.index("route"):
        route_logs = [log for log in staged if stage_of(log) == "route"]
        counts = [int(match.group(1)) for log in route_logs
                  for match in DRC_COUNT.finditer(log.read_text(errors="replace"))]
        if not counts:
            failures.append("routing: no violation count in the router's logs")
        elif counts[-1] and not listed(pending, ["routing", "drc"]):
            failures.append(f"routing: {counts[-1]} violations after detailed routing")
        else:
            notes.append(f"{counts[-1]} router violations")
        for log in staged:
            for match in UNROUTED.finditer(log.read_text(errors="replace")):
                if int(match.group(1)):
                    failures.append(f"routing: {log.name}: {match.group(0)}")
    else:
        notes.append(f"not routed yet, last stage {reached}")

    for note in notes:
        print(f"note {arguments.name}: {note}")
    for failure in failures:
        print(f"FAIL {arguments.name}: {failure}")
    print(f"{arguments.name}: {'FAIL' if failures else 'PASS'}, {len(failures)} faults in {len(logs)} logs")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
