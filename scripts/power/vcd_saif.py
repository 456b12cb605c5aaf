#!/usr/bin/env python3
# =============================================================================
# vcd_saif.py      Windowed VCD of a netlist as pin-level SAIF
# =============================================================================

import argparse
import re
import sys

UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}


class Failure(Exception):
    pass


def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# Each module maps to its instances, as (name, type, {pin: net})
def read_netlists(paths):
    modules = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for body in re.finditer(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S):
            cells = []
            for statement in body.group(2).split(";"):
                match = instance.match(statement + ";")
                if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "reg"):
                    continue
                name = match.group(2)
                name = name[1:] if name.startswith("\\") else name
                pins = {}
                for port, net in pin.findall(match.group(3)):
                    if net.startswith("{"):
                        # A concatenation lists the bits of a [N-1:0] port from the top down
                        bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{}").split(",")]
                        for index, bit in enumerate(bits):
                            pins[f"{port}[{len(bits) - 1 - index}]"] = bit
                    elif net:
                        pins[port] = net.lstrip("\\").strip()
                cells.append((name, match.group(1), pins))
            modules[body.group(1)] = cells
    return modules


# -----------------------------------------------------------------------------
# Dump
# -----------------------------------------------------------------------------

# Scopes map to their nets as {bit name: code index}
def read_dump(path, root, start_ns, end_ns):
    channel = open(path)
    unit_ps = None
    path_now = []
    scopes = {}
    codes = {}
    for line in channel:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:]) if len(words) > 2 else next(channel)
            match = re.search(r"(\d+)\s*(fs|ps|ns|us)", text)
            if not match:
                raise Failure(f"timescale {text.strip()} not understood")
            unit_ps = int(match.group(1)) * UNITS_PS[match.group(2)]
        elif words[0] == "$scope":
            path_now.append(words[2].lstrip("\\"))
        elif words[0] == "$upscope":
            path_now.pop()
        elif words[0] == "$var" and path_now[:len(root)] == root:
            width, code, name = int(words[2]), words[3], words[4].lstrip("\\")
            ranged = len(words) > 6 and words[5].startswith("[")
            if ranged:
                bounds = words[5].strip("[]").split(":")
                high, low = int(bounds[0]), int(bounds[-1])
                step = -1 if high >= low else 1
                bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
            else:
                bits = [name] if width == 1 else [f"{name}[{index}]" for index in range(width - 1, -1, -1)]
            if code not in codes:
                codes[code] = len(bits)
            scope = scopes.setdefault(tuple(path_now[len(root):]), {})
            for offset, bit in enumerate(bits):
                scope[bit] = (code, offset)
        elif words[0] == "$enddefinitions":
            break
    if unit_ps is None:
        raise Failure(f"no timescale in {path}")
    if not scopes:
        raise Failure(f"no scope {'.'.join(root)} in {path}")

    # Per bit: value, time of the last change, T0, T1, TX, toggles
    start = round(start_ns * 1000.0 / unit_ps)
    end = round(end_ns * 1000.0 / unit_ps)
    state = {code: [["x", start, 0, 0, 0, 0] for _ in range(width)] for code, width in codes.items()}
    now = start
    first = None
    reached = False

    for line in channel:
        head = line[:1]
        if head == "#":
            time = int(line[1:])
            if first is None:
                first = time
            if time >= end:
                reached = True
                break
            now = max(time, start)
            continue
        if head in "bB":
            value, code = line[1:].split()
        elif head in "01xXzZ":
            value, code = head, line[1:].strip()
        else:
            continue
        bits = state.get(code)
        if bits is None:
            continue
        width = len(bits)
        value = value.lower()
        if len(value) < width:
            value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
        for bit, new in zip(bits, value[-width:]):
            new = "x" if new == "z" else new
            old = bit[0]
            if new == old:
                continue
            bit[2 + "01x".index(old)] += now - bit[1]
            if old != "x" and new != "x":
                bit[5] += 1
            bit[0], bit[1] = new, now
    channel.close()

    if first is None or first > start:
        raise Failure(f"the dump does not cover the opening of the window at {start_ns} ns")
    if not reached:
        raise Failure(f"the dump stops before the window closes at {end_ns} ns")
    for bits in state.values():
        for bit in bits:
            bit[2 + "01x".index(bit[0])] += end - bit[1]
    return unit_ps, end - start, scopes, state


# -----------------------------------------------------------------------------
# SAIF
# -----------------------------------------------------------------------------

def write_saif(target, root, top, modules, unit_ps, duration, scopes, state):
    counts = {"pins": 0, "unknown_ps": 0}

    def entry(out, indent, name, bit):
        out.write(f"{indent}({saif_name(name)} (T0 {bit[2]}) (T1 {bit[3]}) (TX {bit[4]}) (TC {bit[5]}))\n")
        counts["pins"] += 1
        counts["unknown_ps"] += bit[4]

    def scope(out, depth, path, module):
        nets = scopes.get(path)
        if nets is None:
            raise Failure(f"no dump of scope {'.'.join(root + list(path))}")
        indent = " " * depth
        out.write(f"{indent}(NET\n")
        for name, (code, offset) in nets.items():
            entry(out, indent + " ", name, state[code][offset])
        out.write(f"{indent})\n")
        for name, kind, pins in modules.get(module, []):
            if kind in modules:
                out.write(f"{indent}(INSTANCE {saif_name(name)}\n")
                scope(out, depth + 1, path + (name,), kind)
                out.write(f"{indent})\n")
                continue
            bits = [(port, nets[net]) for port, net in pins.items() if net in nets]
            if not bits:
                continue
            out.write(f"{indent}(INSTANCE {saif_name(name)}\n{indent} (NET\n")
            for port, (code, offset) in bits:
                entry(out, indent + "  ", port, state[code][offset])
            out.write(f"{indent} )\n{indent})\n")

    with open(target, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE {int(unit_ps)} ps)\n(DURATION {duration})\n")
        for depth, name in enumerate(root):
            out.write(" " * depth + f"(INSTANCE {saif_name(name)}\n")
        scope(out, len(root), (), top)
        for depth in reversed(range(len(root))):
            out.write(" " * depth + ")\n")
        out.write(")\n")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Toggle counts of a netlist's nets over a window, on every cell pin")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--scope", required=True, help="dotted path of the netlist's top, such as tile_window.tb.dut")
    parser.add_argument("--top", required=True, help="module of that scope")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    args = parser.parse_args()

    try:
        if args.to_ns <= args.from_ns:
            raise Failure(f"window {args.from_ns} to {args.to_ns} ns is empty or reversed")
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise Failure(f"no module {args.top} in {' '.join(args.netlist)}")
        root = args.scope.split(".")
        unit_ps, duration, scopes, state = read_dump(args.source, root, args.from_ns, args.to_ns)
        counts = write_saif(args.target, root, args.top, modules, unit_ps, duration, scopes, state)
    except Failure as error:
        print("POWER FAIL:", error)
        return 1
    unknown = 100.0 * counts["unknown_ps"] / (counts["pins"] * duration)
    print(f"{counts['pins']} pins over {args.to_ns - args.from_ns:.3f} ns, {unknown:.2f}% of their time unknown")
    return 0


if __name__ == "__main__":
    sys.exit(main())
