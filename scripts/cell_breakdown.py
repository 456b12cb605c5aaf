#!/usr/bin/env python3
# =============================================================================
# cell_breakdown.py      Cells and area of a netlist by unit and kind
# =============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict


class ParseError(Exception):
    pass


# -----------------------------------------------------------------------------
# Cell LEFs
# -----------------------------------------------------------------------------

def read_lefs(paths):
    """{macro: (area, {pin: direction})} of every MACRO in the LEFs."""
    macros = {}
    for path in paths:
        macro = pin = None
        size = None
        pins = {}
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and macro is None:
                    macro, size, pins = words[1], None, {}
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise ParseError(f"{path}:{number}: bad SIZE line: {line.strip()}")
                    size = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and pin is None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    pins[pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        if size is None:
                            raise ParseError(f"{path}:{number}: macro {macro} has no SIZE")
                        macros[macro] = (size, pins)
                        macro = None
    return macros


# -----------------------------------------------------------------------------
# Flat netlist
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"""
      (?P<space>\s+)
    | (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<escaped>\\\S+)
    | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<symbol>[()\[\]{};:,.=])
    """, re.X | re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


def tokens(path):
    """(kind, text, line) of every token of a file."""
    text = open(path).read()
    line = 1
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            excerpt = text[position:text.find("\n", position)][:60]
            raise ParseError(f"{path}:{line}: cannot read '{excerpt}'")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
            found.append((kind, value, line))
        line += match.group(0).count("\n")
        position = match.end()
    found.append(("end", "", line))
    return found


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.alias = {}
        self.tokens = tokens(path)
        self.index = 0
        self.parse()

    # Token stream
    def peek(self):
        return self.tokens[self.index]

    def take(self, expected=None):
        kind, value, line = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}'")
        self.index += 1
        return value

    def fail(self, message):
        kind, value, line = self.peek()
        text = open(self.path).read().splitlines()
        shown = text[line - 1].strip() if line <= len(text) else ""
        raise ParseError(f"{self.path}:{line}: {message} at '{value}' in: {shown[:100]}")

    def number(self):
        if not self.peek()[1].isdigit():
            self.fail("expected a number")
        return int(self.take())

    def identifier(self):
        kind, value, line = self.peek()
        if kind not in ("name", "escaped"):
            self.fail("expected a name")
        self.index += 1
        return value

    # Statements
    def parse(self):
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail("expected 'module'")
            if self.module is not None:
                self.fail("a second module, the netlist is not flat")
            self.take("module")
            self.module = self.identifier()
            self.header()
            while self.peek()[1] != "endmodule":
                if self.peek()[0] == "end":
                    self.fail("no 'endmodule'")
                self.statement()
            self.take("endmodule")
        if self.module is None:
            raise ParseError(f"{self.path}: no module")

    def header(self):
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in DECLARATIONS:
                    self.fail("ports declared in the header are not read")
                self.identifier()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

    def statement(self):
        kind, value, line = self.peek()
        if value in DECLARATIONS:
            self.declaration()
        elif value == "assign":
            self.take("assign")
            left = self.net()
            self.take("=")
            right = self.net()
            self.take(";")
            self.alias[left] = right
        elif kind in ("name", "escaped"):
            self.instance()
        else:
            self.fail("unknown statement")

    def declaration(self):
        direction = self.take()
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bits = range(min(high, low), max(high, low) + 1)
        while True:
            name = self.identifier()
            names = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
            if direction == "input":
                self.inputs.update(names)
            elif direction == "output":
                self.outputs.update(names)
            elif direction == "inout":
                self.fail("inout ports are not read")
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def net(self):
        kind, value, line = self.peek()
        if kind == "number":
            self.take()
            return None
        if value == "{":
            self.fail("concatenations are not read")
        name = self.identifier()
        while self.peek()[1] == "[":
            self.take("[")
            name = f"{name}[{self.number()}]"
            self.take("]")
        return name

    def instance(self):
        master = self.identifier()
        name = self.identifier()
        if name in self.cells:
            self.fail(f"instance {name} twice")
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = None if self.peek()[1] == ")" else self.net()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
            elif self.peek()[1] != ")":
                self.fail("expected ',' or ')'")
        self.take(")")
        self.take(";")
        self.cells[name] = (master, pins)


def read_def_components(path):
    """{instance: master} of the COMPONENTS section of a DEF."""
    components = {}
    inside = False
    with open(path) as design:
        for number, line in enumerate(design, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif inside and words[:2] == ["END", "COMPONENTS"]:
                return components
            elif inside and words[0] == "-":
                if len(words) < 3:
                    raise ParseError(f"{path}:{number}: bad component line: {line.strip()}")
                components[words[1].replace("\\", "")] = words[2]
    raise ParseError(f"{path}: no COMPONENTS section")


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
INVERTER = re.compile(r"^(INV|CKINV)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def base(master):
    return KIT_SUFFIX.sub("", master)


class Graph:
    """Drivers and sinks of every net among the cells with logic."""

    def __init__(self, netlist, macros):
        self.netlist = netlist
        self.masters = {}
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(dict)
        self.driver = {}
        self.sinks = defaultdict(list)
        self.physical = {}
        for name, (master, pins) in netlist.cells.items():
            if master not in macros:
                raise ParseError(f"{netlist.path}: instance {name} of {master}, which no LEF holds")
            if PHYSICAL.match(master):
                self.physical[name] = master
                continue
            self.masters[name] = master
            directions = macros[master][1]
            for pin, net in pins.items():
                if pin not in directions:
                    raise ParseError(f"{netlist.path}: pin {pin} of {name} is not on {master}")
                if net is None:
                    continue
                net = self.resolve(net)
                if directions[pin] == "OUTPUT":
                    if net in self.driver:
                        raise ParseError(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                    self.outputs[name].append(net)
                else:
                    self.inputs[name][pin] = net
                    self.sinks[net].append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.netlist.alias and net not in seen:
            seen.add(net)
            net = self.netlist.alias[net]
        return net

    def kind_of(self, name):
        master = base(self.masters[name])
        if FLOP.match(master):
            return "flop"
        if CLOCK_GATE.match(master):
            return "clock gate"
        return "logic"

    def is_register(self, name):
        return self.kind_of(name) in ("flop", "clock gate")

    def fanout(self, name):
        for net in self.outputs[name]:
            for sink, pin in self.sinks[net]:
                yield net, sink, pin

    def single_input(self, name):
        nets = list(self.inputs[name].values())
        return nets[0] if len(nets) == 1 else None


# -----------------------------------------------------------------------------
# Unit of each cell
# -----------------------------------------------------------------------------

def unit_of_name(name):
    if "." in name:
        return name.split(".", 1)[0]
    return None


def nearest_registers(graph):
    """{cell: register} of the nearest register downstream, ties by name."""
    label = {}
    layer = {}
    for name in graph.masters:
        if graph.is_register(name):
            continue
        found = [sink for net, sink, pin in graph.fanout(name) if graph.is_register(sink)]
        if found:
            label[name] = min(found)
            layer[name] = label[name]

    # Layer by layer upstream, each cell taking the least name of its sinks
    while layer:
        upstream = {}
        for name in layer:
            for net in graph.inputs[name].values():
                driver = graph.driver.get(net)
                if driver is None:
                    continue
                cell = driver[0]
                if cell in label or graph.is_register(cell):
                    continue
                if cell not in upstream or layer[name] < upstream[cell]:
                    upstream[cell] = layer[name]
        label.update(upstream)
        layer = upstream
    return label


def register_name(name):
    """Register name without the synthesis suffix of its cell."""
    return re.sub(r"\$_\w+_$", "", name)


# -----------------------------------------------------------------------------
# Kinds
# -----------------------------------------------------------------------------

KINDS = ["flops", "clock gates", "enable multiplexers", "inverters after flops",
         "inverters, other", "hold buffers", "repair cells", "port buffers",
         "clock-tree cells", "spare cells", "other logic"]

HOLD = re.compile(r"^hold")
REPAIR = re.compile(r"^(rebuffer|remap|load_slew)")
PORT_BUFFER = re.compile(r"^(input|output)\d|__buffer$")
CLOCK_TREE = re.compile(r"^clkbuf")
SPARE = re.compile(r"^spare_")

# Instance names that tell where a cell came from
ORIGINS = [
    ("synthesis, named", re.compile(r"\.")),
    ("synthesis, unnamed", re.compile(r"^_\d+_$")),
    ("hold*", HOLD),
    ("rebuffer*", re.compile(r"^rebuffer")),
    ("remap*", re.compile(r"^remap")),
    ("load_slew*", re.compile(r"^load_slew")),
    ("input*, output*, *__buffer", PORT_BUFFER),
    ("clkbuf*", CLOCK_TREE),
    ("spare_*", SPARE),
]


def origin(name):
    for label, pattern in ORIGINS:
        if pattern.search(name):
            return label
    return "other names"


def repeated_forward(graph, net, limit=8):
    """Nets that net reaches through buffers and inverters."""
    reached = [net]
    frontier = [net]
    for step in range(limit):
        following = [output for current in frontier for sink, pin in graph.sinks[current]
                     if REPEATER.match(base(graph.masters[sink])) for output in graph.outputs[sink]]
        if not following:
            break
        reached.extend(following)
        frontier = following
    return reached


def repeated_back(graph, net, limit=8):
    """Cell that drives net through buffers and inverters."""
    for step in range(limit):
        driver = graph.driver.get(net)
        if driver is None:
            return None
        cell = driver[0]
        if not REPEATER.match(base(graph.masters[cell])):
            return cell
        net = graph.single_input(cell)
        if net is None:
            return None
    return None


def enable_multiplexers(graph):
    """Cells that drive a flop's D and take that flop's own output back."""
    # Repeaters on either side are passed, because the repair splits nets
    # with buffers and with pairs of inverters
    found = set()
    for name in graph.masters:
        if graph.kind_of(name) != "logic" or len(graph.inputs[name]) < 2:
            continue
        for net in graph.outputs[name]:
            flops = {sink for reached in repeated_forward(graph, net)
                     for sink, pin in graph.sinks[reached]
                     if pin == "D" and graph.kind_of(sink) == "flop"}
            sources = {repeated_back(graph, input_net) for input_net in graph.inputs[name].values()}
            if flops & sources:
                found.add(name)
                break
    return found


# A multiplexer that the repair remapped keeps its kind, so that the count
# compares between synthesis and the routed netlist
def classify(graph):
    muxes = enable_multiplexers(graph)
    kinds = {}
    for name, master in graph.masters.items():
        cell = base(master)
        kind = graph.kind_of(name)
        if SPARE.match(name):
            kinds[name] = "spare cells"
        elif kind == "flop":
            kinds[name] = "flops"
        elif kind == "clock gate":
            kinds[name] = "clock gates"
        elif HOLD.match(name):
            kinds[name] = "hold buffers"
        elif name in muxes:
            kinds[name] = "enable multiplexers"
        elif REPAIR.match(name):
            kinds[name] = "repair cells"
        elif PORT_BUFFER.search(name):
            kinds[name] = "port buffers"
        elif CLOCK_TREE.match(name):
            kinds[name] = "clock-tree cells"
        elif INVERTER.match(cell):
            source = graph.single_input(name)
            driver = graph.driver.get(source) if source else None
            after_flop = driver is not None and graph.kind_of(driver[0]) == "flop"
            kinds[name] = "inverters after flops" if after_flop else "inverters, other"
        else:
            kinds[name] = "other logic"
    return kinds


# -----------------------------------------------------------------------------
# Hold-buffer paths
# -----------------------------------------------------------------------------

def start_points(graph, name, limit=64):
    """Nearest ports or registers upstream of a cell's inputs, by depth."""
    seen = {name}
    frontier = [name]
    for depth in range(limit):
        found = set()
        following = []
        for cell in frontier:
            for net in graph.inputs[cell].values():
                driver = graph.driver.get(net)
                if driver is None:
                    if net in graph.netlist.inputs:
                        found.add(net)
                    continue
                source = driver[0]
                if graph.is_register(source):
                    found.add(register_name(source))
                elif source not in seen:
                    seen.add(source)
                    following.append(source)
        if found:
            return sorted(found)
        frontier = following
        if not frontier:
            break
    return []


def end_points(graph, name, limit=64):
    """Nearest register pins or output ports downstream of a cell, by depth."""
    seen = {name}
    frontier = [name]
    for depth in range(limit):
        found = set()
        following = []
        for cell in frontier:
            for net in graph.outputs[cell]:
                if net in graph.netlist.outputs:
                    found.add((net, ""))
                for sink, pin in graph.sinks[net]:
                    if graph.is_register(sink):
                        found.add((register_name(sink), pin))
                    elif sink not in seen:
                        seen.add(sink)
                        following.append(sink)
        if found:
            return sorted(found)
        frontier = following
        if not frontier:
            break
    return []


def bus(name):
    """Name with its last bit index replaced by a star."""
    return re.sub(r"\[\d+\]$", "[*]", name)


def hold_paths(graph, kinds):
    """Hold buffers and their ends, grouped by start and end bus."""
    groups = Counter()
    ends = defaultdict(set)
    classes = Counter()
    for name in sorted(kinds):
        if kinds[name] != "hold buffers":
            continue
        starts = start_points(graph, name)
        if not starts:
            start = "(no start)"
        elif len(starts) == 1:
            start = bus(starts[0])
        else:
            start = f"{bus(starts[0])} and {len(starts) - 1} more"
        stops = end_points(graph, name)
        if not stops:
            end, pin = "(no end)", ""
        else:
            end, pin = stops[0]
        path = f"{start} -> {bus(end)}" + (f" ({pin})" if pin and pin != "D" else "")
        groups[path] += 1
        ends[path].add(end)
        source = "input port" if starts and starts[0] in graph.netlist.inputs else "register"
        target = "output port" if not pin else ("scan input (SI)" if pin == "SI" else f"register ({pin})")
        classes[f"{source} to {target}"] += 1
    return groups, ends, classes


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def table(title, rows, total_cells, total_area):
    lines = [title, "-" * len(title)]
    lines.append(f"{'':28}{'cells':>9}{'share':>9}{'area um2':>12}{'share':>9}")
    for label, cells, area in rows:
        lines.append(f"{label:28}{cells:9d}{100 * cells / total_cells:8.1f}%"
                     f"{area:12.1f}{100 * area / total_area:8.1f}%")
    lines.append(f"{'total':28}{total_cells:9d}{'':9}{total_area:12.1f}")
    return lines


def report(netlist, graph, macros, kinds, units, paths, physical, physical_source):
    area = {name: macros[master][0] for name, master in graph.masters.items()}
    total_cells = len(kinds)
    total_area = sum(area.values())
    lines = [f"Cell breakdown of {netlist.module} from {netlist.path}", ""]

    by_kind = Counter(kinds.values())
    area_kind = Counter()
    for name, kind in kinds.items():
        area_kind[kind] += area[name]
    rows = [(kind, by_kind[kind], area_kind[kind]) for kind in KINDS]
    lines += table("By kind", rows, total_cells, total_area) + [""]

    by_unit = Counter(units.values())
    area_unit = Counter()
    for name, unit in units.items():
        area_unit[unit] += area[name]
    rows = [(unit, by_unit[unit], area_unit[unit]) for unit in sorted(by_unit, key=lambda unit: -area_unit[unit])]
    lines += table("By unit", rows, total_cells, total_area) + [""]

    # Area of each unit by kind
    short = {"flops": "flop", "clock gates": "icg", "enable multiplexers": "enmux",
             "inverters after flops": "inv.q", "inverters, other": "inv", "hold buffers": "hold",
             "repair cells": "repair", "port buffers": "port", "clock-tree cells": "tree",
             "spare cells": "spare", "other logic": "logic"}
    present = [kind for kind in KINDS if by_kind[kind]]
    title = "Area by unit and kind, um2"
    lines += [title, "-" * len(title), f"{'':14}" + "".join(f"{short[kind]:>9}" for kind in present)]
    matrix = defaultdict(Counter)
    for name in kinds:
        matrix[units[name]][kinds[name]] += area[name]
    for unit in sorted(by_unit, key=lambda unit: -area_unit[unit]):
        lines.append(f"{unit:14}" + "".join(f"{matrix[unit][kind]:9.1f}" for kind in present))
    lines.append("")

    # Largest cells by area
    masters = Counter()
    count = Counter()
    for name, master in graph.masters.items():
        masters[(base(master), kinds[name])] += area[name]
        count[(base(master), kinds[name])] += 1
    title = "Largest cells by area"
    lines += [title, "-" * len(title)]
    for (master, kind), value in masters.most_common(15):
        lines.append(f"{master:18}{kind:24}{count[(master, kind)]:7d}{value:10.1f}")
    lines.append("")

    title = "Origin by instance name"
    lines += [title, "-" * len(title), f"{'':28}{'cells':>9}{'area um2':>12}"]
    by_origin = Counter()
    area_origin = Counter()
    for name in kinds:
        by_origin[origin(name)] += 1
        area_origin[origin(name)] += area[name]
    for label in [label for label, pattern in ORIGINS] + ["other names"]:
        if by_origin[label]:
            lines.append(f"{label:28}{by_origin[label]:9d}{area_origin[label]:12.1f}")
    lines.append("")

    title = f"Taps, fill and decap, left out ({physical_source})"
    lines += [title, "-" * len(title), f"{'':28}{'cells':>9}{'area um2':>12}"]
    groups_physical = Counter()
    area_physical = Counter()
    for master in physical.values():
        group = PHYSICAL.match(master).group(1).lower()
        groups_physical[group] += 1
        area_physical[group] += macros[master][0]
    for group in ("tapcell", "filler", "decap"):
        lines.append(f"{group:28}{groups_physical[group]:9d}{area_physical[group]:12.1f}")
    lines.append("")

    groups, ends, classes = paths
    if groups:
        title = "Hold buffers by start and end"
        lines += [title, "-" * len(title)]
        for label, number in classes.most_common():
            lines.append(f"{label:36}{number:9d}")
        lines.append("")

        title = "Hold buffers by path"
        lines += [title, "-" * len(title)]
        for path, number in sorted(groups.items(), key=lambda item: (-item[1], item[0])):
            lines.append(f"{path}: {number} buffers, {len(ends[path])} ends")
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Cells and area of a flat netlist by unit and kind")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the cells' MACROs")
    parser.add_argument("--def", dest="design", help="DEF of the same layout, for its taps and fill")
    parser.add_argument("--output", help="report file, else standard output")
    args = parser.parse_args()

    try:
        macros = read_lefs(args.lef)
        netlist = Netlist(args.netlist)
        graph = Graph(netlist, macros)
        physical = dict(graph.physical)
        physical_source = "netlist"
        if args.design:
            components = read_def_components(args.design)
            logic = {name for name, master in components.items() if not PHYSICAL.match(master)}
            if logic != set(graph.masters):
                raise ParseError(f"{args.design}: {len(logic ^ set(graph.masters))} cells differ from the netlist's")
            unknown = {master for master in components.values() if master not in macros}
            if unknown:
                raise ParseError(f"{args.design}: cells that no LEF holds: {' '.join(sorted(unknown))}")
            physical = {name: master for name, master in components.items() if PHYSICAL.match(master)}
            physical_source = "DEF"
    except ParseError as error:
        print(f"cell_breakdown: {error}", file=sys.stderr)
        return 1

    kinds = classify(graph)
    nearest = nearest_registers(graph)
    units = {}
    for name in graph.masters:
        if SPARE.match(name):
            units[name] = "spares"
        elif graph.is_register(name):
            units[name] = unit_of_name(name) or "top level"
        elif unit_of_name(name):
            units[name] = unit_of_name(name)
        elif name in nearest:
            units[name] = unit_of_name(nearest[name]) or "top level"
        else:
            units[name] = "ports"
    paths = hold_paths(graph, kinds)

    text = report(netlist, graph, macros, kinds, units, paths, physical, physical_source)
    if args.output:
        with open(args.output, "w") as out:
            out.write(text)
    else:
        print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
