#!/usr/bin/env python3
# =============================================================================
# check_views.py      Ports and arcs of a macro's timing views
# =============================================================================

import argparse
import re
import sys

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    """The library group of a Liberty file, with its groups and simple attributes."""
    words = [word for word in TOKEN.findall(open(path).read()) if not word.startswith("/*") and word != "\\\n"]
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else ""
        if following == ":":
            value = []
            position += 2
            while position < len(words) and words[position] != ";":
                value.append(unquote(words[position]))
                position += 1
            stack[-1].attributes[word] = " ".join(value)
            position += 1
        elif following == "(":
            if ")" not in words[position:position + 64]:
                raise ValueError(f"{path}: '{word}(' is not closed near word {position}")
            close = words.index(")", position)
            arguments = [unquote(item) for item in words[position + 2:close] if item != ","]
            if close + 1 < len(words) and words[close + 1] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(word, []).append(arguments)
                position = close + 2 if close + 1 < len(words) and words[close + 1] == ";" else close + 1
        else:
            raise ValueError(f"{path}: unparsed word '{word}' near word {position}")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def read_lef_pins(path, macro):
    """{pin: direction} of the macro's signal pins, and its size."""
    pins = {}
    size = None
    inside = False
    pin = None
    for line in open(path):
        fields = line.split()
        if fields[:2] == ["MACRO", macro]:
            inside = True
        elif inside and fields[:2] == ["END", macro]:
            break
        elif not inside or not fields:
            continue
        elif fields[0] == "SIZE":
            size = (float(fields[1]), float(fields[3]))
        elif fields[0] == "PIN":
            pin = fields[1]
            pins[pin] = {"direction": None, "use": "SIGNAL"}
        elif pin and fields[0] == "DIRECTION":
            pins[pin]["direction"] = fields[1].lower()
        elif pin and fields[0] == "USE":
            pins[pin]["use"] = fields[1]
        elif pin and fields[:2] == ["END", pin]:
            pin = None
    signals = {name: pin["direction"] for name, pin in pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
    return signals, size


def table_values(group):
    values = []
    for row in group.attributes.get("values", []):
        for item in row:
            values.extend(float(number) for number in item.split(",") if number.strip())
    return values


def read_view(path, cell_name):
    """Pins with their direction and timing groups, from one view."""
    library = read_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.names == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells named {cell_name}")
    pins = {}
    for holder in [cells[0]] + cells[0].children("bus"):
        for pin in holder.children("pin"):
            direction = pin.attributes.get("direction", holder.attributes.get("direction", ""))
            pins[pin.names[0]] = {"direction": direction, "timing": pin.children("timing")}
    return pins


def clock_to_output(pins):
    """{(output, clock): (shortest, longest)} over every edge-triggered arc."""
    found = {}
    for name, pin in pins.items():
        for timing in pin["timing"]:
            if timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            values = []
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall"):
                    values += table_values(table)
            if not values:
                continue
            key = (name, timing.attributes.get("related_pin", ""))
            low, high = found.get(key, (min(values), max(values)))
            found[key] = (min(low, *values), max(high, *values))
    return found


def clock_trees(pins):
    """{clock: (early, late)} of the clock tree arcs at the smallest slew."""
    found = {}
    for name, pin in pins.items():
        early = []
        late = []
        for timing in pin["timing"]:
            kind = timing.attributes.get("timing_type")
            for table in timing.groups:
                values = table_values(table)
                if table.kind in ("cell_rise", "cell_fall") and values:
                    if kind == "min_clock_tree_path":
                        early.append(values[0])
                    elif kind == "max_clock_tree_path":
                        late.append(values[0])
        if early and late:
            found[name] = (min(early), max(late))
    return found


def main():
    parser = argparse.ArgumentParser(description="Check a macro's LEF against its Liberty views")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--no-arcs", nargs="*", default=[], help="ports that have no arc by design")
    parser.add_argument("views", nargs="+", help="Liberty views, slowest corner first")
    options = parser.parse_args()

    problems = []
    ports, size = read_lef_pins(options.lef, options.cell)
    if not ports or size is None:
        print(f"FAIL views: no macro {options.cell} with signal pins in {options.lef}")
        return 1
    print(f"{options.lef}: {len(ports)} signal pins, {size[0]} x {size[1]} um")

    timings = []
    for path in options.views:
        try:
            pins = read_view(path, options.cell)
        except (OSError, ValueError) as error:
            problems.append(str(error))
            timings.append(None)
            continue

        # Pins against the LEF
        for name in sorted(set(ports) - set(pins)):
            problems.append(f"{path}: port {name} has no pin")
        for name in sorted(set(pins) - set(ports)):
            problems.append(f"{path}: pin {name} is no port of the LEF")
        for name in sorted(set(ports) & set(pins)):
            if pins[name]["direction"] != ports[name]:
                problems.append(f"{path}: {name} is {pins[name]['direction']} here and {ports[name]} in the LEF")

        # Arcs: a port is the pin of a timing group or the related pin of one
        related = set()
        groups = 0
        for pin in pins.values():
            groups += len(pin["timing"])
            for timing in pin["timing"]:
                related.update(timing.attributes.get("related_pin", "").split())
        bare = sorted(name for name in pins if not pins[name]["timing"] and name not in related)
        for name in bare:
            if name not in options.no_arcs:
                problems.append(f"{path}: port {name} has no arc")
        for name in options.no_arcs:
            if name in pins and name not in bare:
                problems.append(f"{path}: {name} is listed as without arcs but has some")
        arcs = clock_to_output(pins)
        print(f"{path}: {len(pins)} pins, {groups} timing groups, {len(pins) - len(bare)} ports with arcs, "
              f"without: {' '.join(bare) or 'none'}")
        if arcs:
            print(f"{path}: clock to output {min(low for low, _ in arcs.values()):.1f} "
                  f"to {max(high for _, high in arcs.values()):.1f} ps over {len(arcs)} arcs")
        for clock, (early, late) in sorted(clock_trees(pins).items()):
            print(f"{path}: {clock} tree {early:.1f} to {late:.1f} ps")
        timings.append(arcs)

    # Clock to output falls from each corner to the next faster one
    for index in range(1, len(timings)):
        slower, faster = timings[index - 1], timings[index]
        if slower is None or faster is None:
            continue
        if set(slower) != set(faster):
            problems.append(f"{options.views[index]}: clock-to-output arcs differ from {options.views[index - 1]}")
        for key in sorted(set(slower) & set(faster)):
            if not (faster[key][0] < slower[key][0] and faster[key][1] < slower[key][1]):
                problems.append(f"{options.views[index]}: {key[1]} to {key[0]} takes "
                                f"{faster[key][0]:.1f} to {faster[key][1]:.1f} ps, not less than "
                                f"{slower[key][0]:.1f} to {slower[key][1]:.1f} in {options.views[index - 1]}")

    for problem in problems[:40]:
        print(f"  {problem}")
    if len(problems) > 40:
        print(f"  and {len(problems) - 40} more")
    if problems:
        print(f"FAIL views: {len(problems)} problems")
        return 1
    print(f"PASS views: {len(options.views)} views of {options.cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
