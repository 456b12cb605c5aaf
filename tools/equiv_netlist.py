#!/usr/bin/env python3
# =============================================================================
# equiv_netlist.py      Netlist copy for eqcheck, scan taken off
# =============================================================================

import argparse
import re
import sys


def port_pattern(name):
    return re.compile(r"\b(output|input)\s+(\[[^\]]+\]\s*)?" + re.escape(name) + r"\s*;")


def remove_ports(text, top, names):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv_netlist: module {top} not found")
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in names:
        if name not in ports:
            sys.exit(f"equiv_netlist: {top} has no port {name}")
    kept = [port for port in ports if port not in names]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # The port becomes a plain wire, so that its drivers stay connected
    for name in names:
        text, count = port_pattern(name).subn(
            lambda match: "wire " + (match.group(2) or "") + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"equiv_netlist: no declaration of port {name}")
    return text


def split_nets(connection):
    connection = connection.strip()
    if connection.startswith("{"):
        connection = connection[1:-1]
    return [net.strip() for net in connection.split(",")]


def drivers_of(text):
    """Input net of each buffer's and inverter's output net"""
    cell = re.compile(r"^\s*((?:BUF|HB|INV)\w*)\s+(?:\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(A|Y)\(([^()]*)\)")
    drivers = {}
    for match in cell.finditer(text):
        pins = dict(pin.findall(match.group(2)))
        if "A" in pins and "Y" in pins:
            drivers[pins["Y"].strip()] = (pins["A"].strip(), match.group(1).startswith("INV"))
    return drivers


def from_chain(net, chained, drivers):
    """Whether a net carries a block's scan output, through buffers and
    pairs of inverters"""
    inverted = False
    seen = set()
    while net not in chained:
        if net in seen or net not in drivers:
            return False
        seen.add(net)
        net, inverting = drivers[net]
        inverted ^= inverting
    return not inverted


def rejoin_box_scan(text, box, scan_in, scan_out, port):
    instance = re.compile(r"(\b" + re.escape(box) + r"\s+(?:\\\S+|\w+)\s*\()(.*?\)\s*\);)", re.S)
    pin_in = re.compile(r"\." + re.escape(scan_in) + r"\((\{.*?\}|[^(){}]*)\)", re.S)
    pin_out = re.compile(r"\." + re.escape(scan_out) + r"\((\{.*?\}|[^(){}]*)\)", re.S)

    chained = set()
    instances = instance.findall(text)
    if not instances:
        sys.exit(f"equiv_netlist: no instance of {box}")
    for _, body in instances:
        for match in pin_out.finditer(body):
            chained.update(split_nets(match.group(1)))
    drivers = drivers_of(text)

    rejoined = 0

    def rewrite(match):
        nonlocal rejoined
        nets = split_nets(match.group(1))
        width = len(nets)
        new = []
        for position, net in enumerate(nets):
            if from_chain(net, chained, drivers):
                new.append(net)
            else:
                new.append(f"{port}[{width - 1 - position}]")
                rejoined += 1
        return "." + scan_in + "({" + ", ".join(new) + "})"

    text = instance.sub(lambda match: match.group(1) + pin_in.sub(rewrite, match.group(2)), text)
    return text, rejoined


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist for the equivalence check")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], dest="removed")
    parser.add_argument("--box", help="hardened block whose scan inputs are rejoined")
    parser.add_argument("--box-scan-in", default="scan_in")
    parser.add_argument("--box-scan-out", default="scan_out")
    parser.add_argument("--scan-port", default="scan_in")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    text = remove_ports(text, arguments.top, arguments.removed)

    # The scan stitch feeds the first block's scan inputs from the top's own
    # flops, where the RTL takes the scan input port. Scan inputs that no
    # block drives are joined to that port again, as in the RTL.
    if arguments.box:
        text, rejoined = rejoin_box_scan(text, arguments.box, arguments.box_scan_in,
                                         arguments.box_scan_out, arguments.scan_port)
        print(f"equiv_netlist: {rejoined} scan input pins of {arguments.box} joined to {arguments.scan_port}")

    with open(arguments.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
