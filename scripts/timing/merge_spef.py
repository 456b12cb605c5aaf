#!/usr/bin/env python3
# =============================================================================
# merge_spef.py      One flat SPEF of the block from its own and its tiles'
# =============================================================================
"""Merge the block's SPEF and each tile's SPEF into one flat SPEF.

The block's SPEF holds its own nets, with each tile as a macro; each tile's
SPEF holds the tile's nets up to its ports. Read one by one, with
``read_spef -path`` for each tile, the timer keeps a single network for a
net that crosses a tile's edge, and it lost a part of the tile's wire there:
on tile 11's kout_acc[63] it kept 4.39 fF of the 6.11 fF that the tile's
SPEF gives. This script joins each crossing net into one network instead.
The block's node at the tile's pin and the tile's node at its port become
one internal node of the block's net, every tile name gets the tile's
instance path, and the tiles' internal nodes are renumbered apart.

Usage: merge_spef.py --block BLOCK.spef --tile TILE.spef
                     --block-netlist BLOCK.v --tile-netlist TILE.v
                     -o FLAT.spef [--cell attn_tile]

Every tile instance that the block's SPEF names as a macro of the cell is
merged. A tile port whose block net has no wire (an unread output) keeps
its own network under the block net's name, found in the block's netlist.
A tile port on no net, a port net with two ports, or a line that the
script does not parse stops it with an error.
"""

import argparse
import re
import sys

# Node numbers of the tiles' internal nodes and of the joints
TILE_NODE_BASE = 1000000
JOINT_NODE_BASE = 900000


def fail(message):
    sys.exit("merge_spef: " + message)


def read_sections(path):
    """Split a SPEF into header lines, name map, ports and D_NET sections."""
    header, name_map, ports, nets = [], {}, [], []
    state = "header"
    current = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            stripped = line.strip()
            if state == "header":
                if stripped == "*NAME_MAP":
                    state = "map"
                    continue
                if stripped == "*PORTS":
                    state = "ports"
                    continue
                if stripped.startswith("*D_NET"):
                    state = "nets"
                else:
                    header.append(line)
                    continue
            if state == "map":
                if stripped == "":
                    continue
                if stripped == "*PORTS":
                    state = "ports"
                    continue
                if stripped.startswith("*D_NET"):
                    state = "nets"
                else:
                    match = re.fullmatch(r"\*(\d+)\s+(\S+)", stripped)
                    if not match:
                        fail(f"{path}:{number}: unparsed name map line: {line}")
                    name_map[int(match.group(1))] = match.group(2)
                    continue
            if state == "ports":
                if stripped == "":
                    continue
                if stripped.startswith("*D_NET"):
                    state = "nets"
                else:
                    ports.append(stripped)
                    continue
            # state nets
            if stripped.startswith("*D_NET"):
                if current is not None:
                    fail(f"{path}:{number}: *D_NET inside another")
                parts = stripped.split()
                if len(parts) != 3:
                    fail(f"{path}:{number}: unparsed *D_NET line: {line}")
                current = {"name": parts[1], "total": float(parts[2]),
                           "conn": [], "cap": [], "res": [], "line": number}
                section = None
                continue
            if current is None:
                if stripped == "":
                    continue
                fail(f"{path}:{number}: line outside a net: {line}")
            if stripped in ("*CONN", "*CAP", "*RES"):
                section = stripped[1:].lower()
                continue
            if stripped == "*END":
                nets.append(current)
                current = None
                continue
            if stripped == "":
                continue
            if section is None:
                fail(f"{path}:{number}: line before *CONN: {line}")
            current[section].append(stripped)
    if current is not None:
        fail(f"{path}: last net has no *END")
    return header, name_map, ports, nets


def port_widths(path, cell):
    """Declared ranges of the cell's ports: name -> (msb, lsb) or None."""
    widths = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("module "):
                inside = text.split()[1].split("(")[0] == cell
                continue
            if inside and text.startswith("endmodule"):
                break
            match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$", text) if inside else None
            if match:
                bits = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
                widths[match.group(4)] = bits
    if not widths:
        fail(f"no ports of {cell} in {path}")
    return widths


def instance_pins(path, cell, widths):
    """Each instance of the cell: instance name -> {pin bit: net name}."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    pattern = re.compile(r"\b" + re.escape(cell) + r"\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
    for match in pattern.finditer(text):
        name = match.group(1)
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for port, expr in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(2), re.S):
            if port not in widths:
                fail(f"{name}: port {port} not in {cell}")
            expr = expr.strip()
            items = [i.strip() for i in expr[1:-1].split(",")] if expr.startswith("{") else [expr]
            bits = widths[port]
            if bits is None:
                names = [port]
            else:
                msb, lsb = bits
                step = -1 if msb >= lsb else 1
                names = [f"{port}[{b}]" for b in range(msb, lsb + step, step)]
            if len(items) != len(names):
                fail(f"{name}: {len(items)} nets on {len(names)} bits of {port}")
            for bit, item in zip(names, items):
                pins[bit] = item[1:] if item.startswith("\\") else item
        found[name] = pins
    if not found:
        fail(f"no instance of {cell} in {path}")
    return found


def spef_name(name):
    """A Verilog name as the SPEF's name map writes it."""
    return re.sub(r"([\[\]./$])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--block", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--cell", default="attn_tile")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    b_header, b_map, b_ports, b_nets = read_sections(args.block)
    t_header, t_map, t_ports, t_nets = read_sections(args.tile)

    # Tile instances: macros of the cell on the block's *CONN lines
    tile_index = {}
    for net in b_nets:
        for conn in net["conn"]:
            parts = conn.split()
            if parts[0] == "*I" and "*D" in parts and parts[parts.index("*D") + 1] == args.cell:
                inst = int(parts[1].split(":")[0][1:])
                tile_index.setdefault(inst, None)
    if not tile_index:
        fail(f"no instance of {args.cell} in {args.block}")
    tiles = sorted(tile_index, key=lambda k: b_map[k])
    for order, inst in enumerate(tiles):
        tile_index[inst] = order

    # Each block net that touches a tile pin: (inst, pin) -> (net index, joint)
    joints = {}
    boundary = {}
    for net in b_nets:
        net_id = int(net["name"][1:])
        count = 0
        for conn in net["conn"]:
            parts = conn.split()
            if parts[0] != "*I":
                continue
            inst_text, pin = parts[1].split(":", 1)
            inst = int(inst_text[1:])
            if inst in tile_index:
                joints[(inst, pin)] = (net_id, JOINT_NODE_BASE + count)
                count += 1
        if count:
            boundary[net_id] = net

    # Tile pins whose block net has no wire: the net's name from the netlist
    widths = port_widths(args.tile_netlist, args.cell)
    pins = instance_pins(args.block_netlist, args.cell, widths)
    by_name = {name: index for index, name in b_map.items()}
    b_net_ids = {int(net["name"][1:]) for net in b_nets}
    unwired = {}
    for inst in tiles:
        verilog = b_map[inst].replace("\\", "")
        if verilog not in pins:
            fail(f"tile {verilog} not in {args.block_netlist}")
        for pin, net_name in pins[verilog].items():
            if (inst, pin) in joints:
                continue
            index = by_name.get(spef_name(net_name))
            if index is None or index in b_net_ids:
                fail(f"{verilog}/{pin}: net {net_name} is neither wireless nor in the block's SPEF")
            unwired[(inst, pin)] = index
            joints[(inst, pin)] = (index, JOINT_NODE_BASE)

    # The tile's port nets
    t_port_names = {}
    t_port_net = {}
    for port in t_ports:
        name = port.split()[0]
        t_port_names[name] = port.split()[1]
    for net in t_nets:
        found = [c.split()[1] for c in net["conn"] if c.split()[0] == "*P"]
        if len(found) > 1:
            fail(f"tile net {net['name']} has {len(found)} ports: {' '.join(found)}")
        if found:
            t_port_net[int(net["name"][1:])] = found[0]
    t_nets_by_id = {int(n["name"][1:]): n for n in t_nets}

    # Index offsets: the block's map first, then each tile's
    b_max = max(b_map)
    t_max = max(t_map)
    offsets = {inst: b_max + 1 + tile_index[inst] * (t_max + 1) for inst in tiles}

    node_pattern = re.compile(r"^\*(\d+)(?::(\S+))?$")

    def block_node(token):
        """A block node, with a tile pin turned into its joint."""
        match = node_pattern.match(token)
        if match and match.group(2) is not None:
            inst = int(match.group(1))
            if inst in tile_index:
                key = (inst, match.group(2))
                if key not in joints:
                    fail(f"block node {token} on no net")
                net_id, joint = joints[key]
                return f"*{net_id}:{joint}"
        return token

    def tile_node(token, inst):
        """A tile node in the flat SPEF."""
        offset = offsets[inst]
        if token in t_port_names:
            key = (inst, token)
            if key not in joints:
                fail(f"tile port {token} of {b_map[inst]} on no net of the block")
            net_id, joint = joints[key]
            return f"*{net_id}:{joint}"
        match = node_pattern.match(token)
        if not match:
            fail(f"unparsed tile node {token}")
        index = int(match.group(1))
        suffix = match.group(2)
        if index in t_port_net:
            port = t_port_net[index]
            key = (inst, port)
            if key not in joints:
                fail(f"tile port {port} of {b_map[inst]} on no net of the block")
            net_id, _ = joints[key]
            if suffix is None or not suffix.isdigit():
                fail(f"tile node {token} of a port net is no internal node")
            return f"*{net_id}:{TILE_NODE_BASE * (tile_index[inst] + 1) + int(suffix)}"
        if suffix is None:
            return f"*{index + offset}"
        return f"*{index + offset}:{suffix}"

    def rewrite(lines, mapper, number_from, kind):
        """CAP or RES lines with renumbered items and mapped nodes."""
        out = []
        number = number_from
        for line in lines:
            parts = line.split()
            try:
                float(parts[-1])
                valid = len(parts) == 4 or (kind == "cap" and len(parts) == 3)
            except (ValueError, IndexError):
                valid = False
            if not valid:
                fail(f"unparsed *{kind.upper()} line: {line}")
            if len(parts) == 3:
                out.append(f"{number} {mapper(parts[1])} {parts[2]}")
            else:
                out.append(f"{number} {mapper(parts[1])} {mapper(parts[2])} {parts[3]}")
            number += 1
        return out, number

    def conn_line(line, mapper):
        parts = line.split()
        if parts[0] not in ("*I", "*P"):
            fail(f"unparsed *CONN line: {line}")
        parts[1] = mapper(parts[1])
        return " ".join(parts)

    # Tile port nets merged into their block nets: block net -> additions
    additions = {net_id: {"conn": [], "cap": [], "res": [], "total": 0.0} for net_id in boundary}
    for index in set(unwired.values()):
        additions[index] = {"conn": [], "cap": [], "res": [], "total": 0.0}
    with open(args.output, "w") as out:
        out.write("// Generated by scripts/timing/merge_spef.py from\n")
        out.write(f"// {args.block} and {args.tile}; do not edit.\n")
        for line in b_header:
            out.write(line + "\n")
        out.write("\n*NAME_MAP\n")
        for index in sorted(b_map):
            out.write(f"*{index} {b_map[index]}\n")
        for inst in tiles:
            prefix = b_map[inst] + "/"
            for index in sorted(t_map):
                out.write(f"*{index + offsets[inst]} {prefix}{t_map[index]}\n")
        out.write("\n*PORTS\n")
        for port in b_ports:
            out.write(port + "\n")
        out.write("\n")

        # Block nets that touch no tile
        for net in b_nets:
            net_id = int(net["name"][1:])
            if net_id in boundary:
                continue
            write_net(out, net["name"], net["total"], net["conn"],
                      *rewrite_pair(net, block_node, rewrite))

        # Tile nets, each tile in turn
        for inst in tiles:
            mapper = lambda token, inst=inst: tile_node(token, inst)
            for net in t_nets:
                index = int(net["name"][1:])
                conn = [conn_line(c, mapper) for c in net["conn"] if c.split()[0] != "*P"]
                if index in t_port_net:
                    net_id, _ = joints[(inst, t_port_net[index])]
                    add = additions[net_id]
                    add["conn"].extend(conn)
                    add["cap"].extend(net["cap"])
                    add["res"].extend(net["res"])
                    add.setdefault("mappers", []).append((mapper, len(net["cap"]), len(net["res"])))
                    add["total"] += net["total"]
                    continue
                cap, res = rewrite_pair(net, mapper, rewrite)
                write_net(out, f"*{index + offsets[inst]}", net["total"], conn, cap, res)

        # Block nets joined with the tiles' port nets, and tile port nets
        # whose block net has no wire
        for index in set(unwired.values()):
            boundary[index] = {"name": f"*{index}", "total": 0.0, "conn": [], "cap": [], "res": []}
        for net_id, net in boundary.items():
            add = additions[net_id]
            conn = [conn_line(c, block_node) for c in net["conn"]
                    if not (c.split()[0] == "*I" and int(c.split()[1].split(":")[0][1:]) in tile_index)]
            conn.extend(add["conn"])
            cap, next_cap = rewrite(net["cap"], block_node, 1, "cap")
            res, next_res = rewrite(net["res"], block_node, 1, "res")
            cap_from, res_from = 0, 0
            for mapper, n_cap, n_res in add.get("mappers", []):
                more, next_cap = rewrite(add["cap"][cap_from:cap_from + n_cap], mapper, next_cap, "cap")
                cap.extend(more)
                more, next_res = rewrite(add["res"][res_from:res_from + n_res], mapper, next_res, "res")
                res.extend(more)
                cap_from += n_cap
                res_from += n_res
            write_net(out, net["name"], net["total"] + add["total"], conn, cap, res)

    missing = [(b_map[inst], port) for inst in tiles for port in t_port_names
               if (inst, port) not in joints]
    print(f"merge_spef: {len(tiles)} tiles, {len(unwired)} tile pins on block nets without wire, "
          f"{len(boundary)} block nets joined with "
          f"{sum(len(a.get('mappers', [])) for a in additions.values())} tile port nets, "
          f"{len(b_nets) - len(boundary) + len(tiles) * (len(t_nets) - len(t_port_net))} other nets")
    if missing:
        fail(f"{len(missing)} tile ports on no net of the block, first {missing[0]}")


def rewrite_pair(net, mapper, rewrite):
    cap, _ = rewrite(net["cap"], mapper, 1, "cap")
    res, _ = rewrite(net["res"], mapper, 1, "res")
    return cap, res


def write_net(out, name, total, conn, cap, res):
    out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
    for line in conn:
        out.write(line + "\n")
    out.write("*CAP\n")
    for line in cap:
        out.write(line + "\n")
    if res:
        out.write("*RES\n")
        for line in res:
            out.write(line + "\n")
    out.write("*END\n\n")


if __name__ == "__main__":
    main()
