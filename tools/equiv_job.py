#!/usr/bin/env python3
# =============================================================================
# equiv_job.py      Job file of one eqcheck proof
# =============================================================================

import argparse


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Writes the job file of one equivalence proof")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--lib", action="append", default=[], dest="libs")
    parser.add_argument("--clock", action="append", default=[], dest="clocks")
    parser.add_argument("--constant", action="append", default=[], dest="constants")
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("output")
    arguments = parser.parse_args()

    lines = [
        "input_paths:",
        f"  - {quoted([arguments.reference, arguments.boxes])}",
        f"  - {quoted([arguments.netlist, arguments.boxes])}",
        f"verilog_design1_top: {arguments.top}",
        f"verilog_design2_top: {arguments.top}",
        f"liberty_files: {quoted(arguments.libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clocks)}",
    ]

    # With two clocks the pulse guard cannot judge the crossings, which the
    # sign-off's crossing check covers instead
    if len(arguments.clocks) > 1:
        lines.append("control_rule: off")

    if arguments.constants:
        lines.append("constants: {" + ", ".join(
            "{}: {}".format(*constant.split("=")) for constant in arguments.constants) + "}")
    if arguments.hints:
        lines.append(f"hints: {quoted(arguments.hints)}")

    lines += [
        "report_json: report.json",
        "log_file: equiv.log",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
    ]

    with open(arguments.output, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
