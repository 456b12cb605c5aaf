#!/usr/bin/env python3
# =============================================================================
# grid_straps.py      Supply straps and vias of a routed DEF
# =============================================================================

import argparse
import collections
import re
import sys

WIRE = re.compile(r"(?:NEW|\+ ROUTED) (\w+) (\d+) \+ SHAPE (\w+) "
                  r"\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
VIA = re.compile(r"(?:NEW|\+ ROUTED) (\w+) (\d+) \+ SHAPE (\w+) "
                 r"\( (-?\d+) (-?\d+) \) (\w+)")
VIA_LAYERS = re.compile(r"^\s*- (\S+) .*\+ LAYERS (\w+) \w+ (\w+)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")


def read_def(path, macro):
    wires = collections.defaultdict(list)
    vias = collections.defaultdict(list)
    via_layers = {}
    tiles = []
    units = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            head = line.split()[:1]
            if head == ["UNITS"]:
                units = int(line.split()[3])
            elif head in (["VIAS"], ["COMPONENTS"], ["SPECIALNETS"]):
                section = head[0]
            elif head == ["END"]:
                section = None
            elif section == "VIAS":
                match = VIA_LAYERS.match(line)
                if match:
                    via_layers[match.group(1)] = (match.group(2), match.group(3))
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match and match.group(2) == macro:
                    if match.group(5) != "N":
                        sys.exit(f"{match.group(1)}: orientation {match.group(5)} is not handled")
                    tiles.append((match.group(1), int(match.group(3)), int(match.group(4))))
            elif section == "SPECIALNETS":
                match = re.match(r"\s*- (\S+) ", line)
                if match:
                    net = match.group(1)
                    continue
                match = WIRE.search(line)
                if match:
                    layer, width, _, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    wires[(net, layer)].append((int(x1), int(y1), int(x2), int(y2), int(width)))
                    continue
                match = VIA.search(line)
                if match:
                    vias[(net, match.group(6))].append((int(match.group(4)), int(match.group(5))))
                    continue
                sys.exit(f"unparsed special wiring: {line.strip()}")
    if units is None:
        sys.exit("no UNITS line")
    return units, wires, vias, via_layers, tiles


def read_pins(path, nets):
    pins = {net: [] for net in nets}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PIN"]:
                current = words[1] if words[1] in pins else None
            elif words[:1] == ["OBS"] or words[:2] == ["END", current]:
                current = None
            elif words[:1] == ["RECT"] and current:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                pins[current].append(((x1 + x2) / 2, (y1 + y2) / 2))
    for net in nets:
        if not pins[net]:
            sys.exit(f"{path}: no RECT of pin {net}")
    return pins


def centres(segments, axis):
    return sorted({(segment[axis] + segment[axis + 2]) // 2 for segment in segments})


def steps(values):
    return dict(collections.Counter(b - a for a, b in zip(values, values[1:])))


def main():
    parser = argparse.ArgumentParser(description="Supply straps and vias of a routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--macro-lef", required=True, help="LEF of the hardened tile")
    parser.add_argument("--macro", default="attn_tile")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--near", type=float, nargs=2, metavar=("X", "Y"),
                        help="list the straps of each rail nearest this point (um)")
    args = parser.parse_args()

    nets = args.nets.split(",")
    units, wires, vias, via_layers, tiles = read_def(args.def_file, args.macro)
    pins = read_pins(args.macro_lef, nets)
    um = 1.0 / units
    failures = 0

    for net in nets:
        # straps on M6 to M9
        across = {}
        for layer, axis in (("M6", 1), ("M7", 0), ("M8", 1), ("M9", 0)):
            segments = wires.get((net, layer), [])
            if not segments:
                print(f"FAIL {net} {layer}: no straps")
                failures += 1
                continue
            across[layer] = centres(segments, axis)
            widths = sorted({round(segment[4] * um, 3) for segment in segments})
            spans = collections.Counter((min(s[1 - axis], s[3 - axis]), max(s[1 - axis], s[3 - axis]))
                                        for s in segments)
            print(f"{net} {layer} {len(across[layer])} straps, width {widths} um, "
                  f"first at {across[layer][0] * um:.3f} um, pitch "
                  f"{ {round(step * um, 3): count for step, count in steps(across[layer]).items()} }, "
                  f"span {[(round(low * um, 3), round(high * um, 3)) for low, high in spans]}")
            if args.near:
                point = args.near[axis] / um
                nearest = sorted(across[layer], key=lambda value: abs(value - point))[:2]
                print(f"    nearest {[round(value * um, 3) for value in sorted(nearest)]}")

        # vias at every crossing of adjacent strap layers
        for lower, upper in (("M6", "M7"), ("M7", "M8"), ("M8", "M9")):
            if lower not in across or upper not in across:
                continue
            names = sorted(name[1] for name in vias
                           if name[0] == net and via_layers.get(name[1]) == (lower, upper))
            found = len({point for name in names for point in vias[(net, name)]})
            expected = len(across[lower]) * len(across[upper])
            verdict = "ok  " if found == expected else "FAIL"
            failures += found != expected
            print(f"{verdict} {net} {lower} to {upper} {names}: {found} of {expected} crossings")

        # each tile pin reaches every M6 strap of its rail
        m5_m6 = [points for name, points in vias.items()
                 if name[0] == net and via_layers.get(name[1]) == ("M5", "M6")]
        if not m5_m6 or "M6" not in across:
            print(f"FAIL {net}: no M5 to M6 vias")
            failures += 1
            continue
        landed = collections.Counter(x for x, _ in {point for points in m5_m6 for point in points})
        rows = set(across["M6"])
        for tile, x0, _ in sorted(tiles, key=lambda tile: tile[1]):
            counts = []
            for px, _ in pins[net]:
                x = x0 + round(px / um)
                counts.append(landed.get(x, 0))
            short = [count for count in counts if count != len(rows)]
            verdict = "ok  " if not short else "FAIL"
            failures += bool(short)
            print(f"{verdict} {net} {tile}: {len(counts)} pins, M5 to M6 vias per pin {sorted(set(counts))}, "
                  f"{len(rows)} straps")

    if not tiles:
        print(f"FAIL no instance of {args.macro}")
        failures += 1
    print("FAIL grid-straps" if failures else "PASS grid-straps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
