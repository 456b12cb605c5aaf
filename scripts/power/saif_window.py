#!/usr/bin/env python3
# =============================================================================
# saif_window.py      Window length as the duration of a SAIF file
# =============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Restate a windowed SAIF file over its window")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    args = parser.parse_args()

    text = open(args.source).read()
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not scale or not duration:
        print("POWER FAIL: no TIMESCALE or DURATION in", args.source)
        return 1
    unit_ns = int(scale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[scale.group(2)]
    end = int(duration.group(1))
    if abs(end * unit_ns - args.to_ns) > unit_ns:
        print(f"POWER FAIL: the file ends at {end * unit_ns} ns, not at {args.to_ns} ns")
        return 1
    window = round((args.to_ns - args.from_ns) / unit_ns)

    # T0 holds the time before the window too; it becomes what is left of it
    def restate(match):
        high, floating, unknown = int(match.group(2)), int(match.group(3)), int(match.group(4))
        low = window - high - floating - unknown
        if low < 0:
            raise ValueError(f"a net high for {high} of a {window} window")
        return f"(T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown})"

    try:
        text, nets = re.subn(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)", restate, text)
    except ValueError as error:
        print("POWER FAIL:", error)
        return 1
    if nets == 0:
        print("POWER FAIL: no nets in", args.source)
        return 1
    text = text.replace(duration.group(0), f"(DURATION {window})", 1)
    open(args.target, "w").write(text)
    print(f"{nets} nets over {args.to_ns - args.from_ns:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
