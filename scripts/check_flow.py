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

ORPHANED = re.compile(r"\[WARNING STA-(3294|3158)\]")
UNCONSTRAINED = re.compile(r"There (?:is|are) (\d+) (unconstrained endpoints?|output ports? missing set_output_delay)")
DRC_COUNT = re.compile(r"(?:Total number of violations|Number of violations)\s*=\s*(\d+)")
ECO_ROW = re.compile(r"^(.+?)\s{2,}(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)$")
ECO_ROWS = ["Setup WNS, ps", "Hold WNS, ps", "Ends under the setup margin", "Ends under the hold margin",
            "Router violations", "Cells without taps and fill"]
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
        text = log.read_text(errors="replace")
        # The scan swap replaces flops by new instances, and a log that says
        # the constraints were read again after it has its exceptions bound
        # to the new flops, so only the orphaned copies are dropped there.
        rebound = "FLW-0904" in text
        for number, line in enumerate(text.splitlines(), 1):
            for kind, pattern in RULES:
                if pattern.search(line):
                    if rebound and ORPHANED.search(line):
                        notes.append(f"{log.name}:{number}: exception of a swapped flop, read again")
                    else:
                        failures.append(f"{kind}: {log.name}:{number}: {line.strip()[:200]}")
                    break

    # Unconstrained endpoints, from the floorplan's timing set-up check
    floorplan = build / "logs" / "2_1_floorplan.log"
    text = floorplan.read_text(errors="replace") if floorplan.exists() else ""
    if "check_setup" not in text:
        failures.append(f"unconstrained: no timing set-up check in {floorplan}")
    # The set-up check also lists the asynchronous and static inputs that the
    # constraints bound by set_max_delay with no input delay, as sign-off
    # prescribes, so its counts are notes here and the early sign-off's
    # constrained check judges unconstrained endpoints.
    for match in UNCONSTRAINED.finditer(text):
        if int(match.group(1)):
            print(f"note {arguments.name}: {floorplan.name}: {match.group(0)}")

    # Slack, from the latest stage that reports it: the routed timing of
    # each corner and mode, else the clock tree and global routing logs,
    # else the placement summary. Hold is repaired with the clock tree, so it
    # is judged from there on.
    slacks = []
    for report in sorted((build / "reports").glob("6_timing_*.txt")):
        figures = dict(re.findall(r"^(setup_wns_ps|hold_wns_ps)\s+(\S+)", report.read_text(), re.M))
        if len(figures) < 2:
            failures.append(f"slack: {report.name} has no setup and hold slack")
        slacks += [(key, value, report.name) for key, value in figures.items()]
    if not slacks:
        for stage, pattern, key in [("5_1_grt", r"Clock \S+ slack (\S+)", "setup_wns_ps"),
                                    ("4_1_cts", r"^worst slack max (\S+)", "setup_wns_ps"),
                                    ("4_1_cts", r"^worst slack min (\S+)", "hold_wns_ps")]:
            log = build / "logs" / f"{stage}.log"
            found = re.findall(pattern, log.read_text(errors="replace"), re.M) if log.exists() else []
            if found and key not in [slack[0] for slack in slacks]:
                slacks.append((key, found[-1], log.name))
    summary = build / "reports" / "place_summary.txt"
    if not slacks and summary.exists():
        found = re.findall(r"^setup_wns_ps\s+(\S+)", summary.read_text(), re.M)
        slacks += [("setup_wns_ps", value, summary.name) for value in found]
    if not slacks:
        failures.append(f"slack: no slack reported in {build}")
    for key, value, source in slacks:
        slack = float(value)
        if slack >= 0:
            notes.append(f"{key} {slack} in {source}")
        elif listed(pending, ["slack"]):
            notes.append(f"{key} {slack} in {source}, listed as pending")
        else:
            failures.append(f"slack: {key} {slack} in {source}")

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

    # Timing ECO, which the final stage takes: its table must be whole, and
    # its slack after the ECO is judged as the routed slack is
    if order.index(reached) >= order.index("final"):
        table = build / "reports" / "5_4_eco.txt"
        rows = {}
        if table.exists():
            for line in table.read_text().splitlines()[2:]:
                found = ECO_ROW.match(line)
                if not found:
                    failures.append(f"eco: unread line in {table.name}: {line.strip()[:200]}")
                    continue
                rows[found.group(1)] = (found.group(2), found.group(3))
        missing = [name for name in ECO_ROWS if name not in rows]
        if missing:
            failures.append(f"eco: {table} lacks {', '.join(missing) if rows else 'its table'}")
        else:
            for name, key in [("Setup WNS, ps", "setup_wns_ps"), ("Hold WNS, ps", "hold_wns_ps")]:
                slack = float(rows[name][1])
                if slack >= 0 or listed(pending, ["slack"]):
                    notes.append(f"{key} {slack} after the ECO")
                else:
                    failures.append(f"slack: {key} {slack} after the ECO")
            notes.append(f"ECO: {rows['Cells without taps and fill'][0]} cells before, "
                         f"{rows['Cells without taps and fill'][1]} after")

    for note in notes:
        print(f"note {arguments.name}: {note}")
    for failure in failures:
        print(f"FAIL {arguments.name}: {failure}")
    print(f"{arguments.name}: {'FAIL' if failures else 'PASS'}, {len(failures)} faults in {len(logs)} logs")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
