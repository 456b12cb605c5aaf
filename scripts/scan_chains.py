#!/usr/bin/env python3
# =============================================================================
# scan_chains.py      Traces scan chains through flat gate netlists
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|[^\s]",
                   re.DOTALL)

SCAN_CELL = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER    = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER  = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")

# Spare cells stand off every chain, and their flops are plain flops that no
# chain counts
SPARE_PREFIX = "spare_"


class ChainError(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.cells = {}
        self.loads = defaultdict(list)
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def bits(self, port):
        direction, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(path):
    with open(path) as stream:
        text = stream.read()
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("//") or word.startswith("/*"):
            continue
        yield word[1:] if word.startswith("\\") else word


def read_signal(stream, word):
    """One signal reference, with a bit select where there is one."""
    name = word
    word = next(stream)
    if word == "[":
        index = next(stream)
        if next(stream) != "]":
            raise ChainError(f"part select on {name} is not read")
        return f"{name}[{index}]", next(stream)
    return name, word


def read_connection(stream):
    """The contents of a pin's parentheses, as a list of bit nets, MSB first."""
    word = next(stream)
    if word == ")":
        return [], next(stream)
    if word == "{":
        nets = []
        word = next(stream)
        while word != "}":
            if word == ",":
                word = next(stream)
                continue
            net, word = read_signal(stream, word)
            nets.append(net)
        word = next(stream)
    else:
        net, word = read_signal(stream, word)
        nets = [net]
    if word != ")":
        raise ChainError(f"unexpected '{word}' in a pin connection")
    return nets, next(stream)


def read_netlist(path):
    modules = {}
    stream = tokens(path)
    module = None
    for word in stream:
        if word == "module":
            module = Module(next(stream))
            modules[module.name] = module
            while next(stream) != ";":
                pass
        elif word == "endmodule":
            module = None
        elif module is None:
            raise ChainError(f"{path}: '{word}' outside a module")
        elif word in ("input", "output", "inout", "wire"):
            direction = word
            msb = lsb = None
            word = next(stream)
            if word == "[":
                msb = int(next(stream))
                next(stream)
                lsb = int(next(stream))
                next(stream)
                word = next(stream)
            while word != ";":
                if word != "," and direction != "wire":
                    module.ports[word] = (direction, msb, lsb)
                word = next(stream)
        elif word == "assign":
            left, word = read_signal(stream, next(stream))
            if word != "=":
                raise ChainError(f"{path}: unread assign to {left}")
            right, word = read_signal(stream, next(stream))
            if word != ";":
                raise ChainError(f"{path}: unread assign to {left}")
            module.alias[left] = right
        else:
            master = word
            name = next(stream)
            if next(stream) != "(":
                raise ChainError(f"{path}: unread statement at {master} {name}")
            pins = {}
            word = next(stream)
            while word != ")":
                if word == ",":
                    word = next(stream)
                    continue
                if word != ".":
                    raise ChainError(f"{path}: ordered connections on {name} are not read")
                pin = next(stream)
                if next(stream) != "(":
                    raise ChainError(f"{path}: unread pin {pin} of {name}")
                nets, word = read_connection(stream)
                pins[pin] = nets
            if next(stream) != ";":
                raise ChainError(f"{path}: missing ';' after {name}")
            module.cells[name] = (master, pins)
    return modules


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

def index_loads(module, modules):
    """Every cell input pin by the net that it reads, bit by bit."""
    for name, (master, pins) in module.cells.items():
        macro = modules.get(master)
        for pin, nets in pins.items():
            if macro is None:
                if len(nets) > 1:
                    raise ChainError(f"{module.name}: bus on pin {pin} of cell {name}")
                bits = [pin]
            else:
                if pin not in macro.ports:
                    raise ChainError(f"{module.name}: {name} has no pin {pin}")
                bits = macro.bits(pin)
                if len(nets) == 1 and len(bits) > 1 and nets[0] in module.ports:
                    nets = module.bits(nets[0])
                if len(nets) != len(bits):
                    raise ChainError(f"{module.name}: {len(nets)} nets on the {len(bits)} bits of {name}.{pin}")
            for bit, net in zip(bits, nets):
                module.loads[module.net(net)].append((name, bit))


def output_net(module, name, pin):
    nets = module.cells[name][1].get(pin, [])
    if len(nets) != 1:
        return None
    return module.net(nets[0])


def macro_output_net(module, modules, name, bit):
    master, pins = module.cells[name]
    port = bit.split("[")[0]
    nets = pins.get(port, [])
    bits = modules[master].bits(port)
    if len(nets) == 1 and len(bits) > 1 and nets[0] in module.ports:
        nets = module.bits(nets[0])
    if len(nets) != len(bits):
        return None
    return module.net(nets[bits.index(bit)])


def chain_sinks(module, modules, net, ports):
    """Scan inputs and ports reached from a net through buffers and inverters,
    each with the parity of the inverters on the way."""
    sinks = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in ports.get(net, []):
            sinks.append(("port", port, parity))
        for name, pin in module.loads.get(net, []):
            master = module.cells[name][0]
            if name.startswith(SPARE_PREFIX):
                raise ChainError(f"{module.name}: spare cell {name} on a chain at pin {pin} (net {net})")
            if master in modules:
                if pin.startswith("scan_in") or pin.startswith("scan_cfg_in"):
                    sinks.append(("macro", (name, pin), parity))
            elif SCAN_CELL.match(master):
                if pin == "SI":
                    sinks.append(("flop", name, parity))
            elif BUFFER.match(master) and pin == "A":
                following = output_net(module, name, "Y")
                if following is not None:
                    pending.append((following, parity))
            elif INVERTER.match(master) and pin == "A":
                following = output_net(module, name, "Y")
                if following is not None:
                    pending.append((following, parity ^ 1))
    return sinks


# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

class Chain:
    def __init__(self, start, end):
        self.start = start
        self.end = end
        self.flops = 0
        self.parity = 0
        self.own = []
        self.macros = []


def trace(module, modules, start, end, memo):
    key = (module.name, start)
    if key in memo:
        return memo[key]
    if not module.loads:
        index_loads(module, modules)
    ports = defaultdict(list)
    for port, (direction, msb, lsb) in module.ports.items():
        if direction == "output":
            for bit in module.bits(port):
                ports[module.net(bit)].append(bit)

    chain = Chain(start, end)
    visited = set()
    net = module.net(start)
    while True:
        sinks = chain_sinks(module, modules, net, ports)
        stages = [sink for sink in sinks if sink[0] != "port" or sink[1].startswith("scan")]
        if not stages:
            raise ChainError(f"{module.name} {start}: chain broken after {chain.flops} flops (net {net})")
        if len(stages) > 1:
            named = ", ".join(str(stage[1]) for stage in stages)
            raise ChainError(f"{module.name} {start}: chain forks after {chain.flops} flops into {named}")
        kind, target, parity = stages[0]
        chain.parity ^= parity
        if kind == "port":
            if target != end:
                raise ChainError(f"{module.name} {start}: chain ends at {target}, not {end}")
            break
        if kind == "flop":
            if target in visited:
                raise ChainError(f"{module.name} {start}: chain loops at {target}")
            visited.add(target)
            chain.own.append(target)
            chain.flops += 1
            chain.parity ^= 1
            net = output_net(module, target, "QN")
            if net is None:
                raise ChainError(f"{module.name} {start}: scan cell {target} has no QN net")
            continue
        name, pin = target
        inner_end = pin.replace("_in", "_out")
        if pin != start:
            raise ChainError(f"{module.name} {start}: chain enters {name} at {pin}")
        master = module.cells[name][0]
        inner = trace(modules[master], modules, pin, inner_end, memo)
        chain.macros.append((name, inner))
        chain.flops += inner.flops
        chain.parity ^= inner.parity
        net = macro_output_net(module, modules, name, inner_end)
        if net is None:
            raise ChainError(f"{module.name} {start}: {name}.{inner_end} is not connected")
    memo[key] = chain
    return chain


def scan_cells(module):
    return {name for name, (master, pins) in module.cells.items() if SCAN_CELL.match(master)}


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a placed or final netlist.")
    parser.add_argument("--netlist", action="append", required=True, help="flat netlist, once a file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, default=8, help="chains from scan_in[i] to scan_out[i]")
    parser.add_argument("--config-chain", action="store_true", help="also scan_cfg_in to scan_cfg_out")
    parser.add_argument("--args", required=True, help="plusargs file for the testbench")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    try:
        modules = {}
        for path in options.netlist:
            modules.update(read_netlist(path))
        if options.top not in modules:
            raise ChainError(f"no module {options.top} in the netlists")
        top = modules[options.top]

        names = [(f"scan_in[{index}]", f"scan_out[{index}]") for index in range(options.chains)]
        if options.config_chain:
            names.append(("scan_cfg_in", "scan_cfg_out"))
        memo = {}
        chains = [trace(top, modules, start, end, memo) for start, end in names]

        # Every scan cell of every module on exactly one chain
        for module in modules.values():
            traced = [chain for (name, start), chain in memo.items() if name == module.name]
            if not traced:
                continue
            owned = [cell for chain in traced for cell in chain.own]
            cells = scan_cells(module)
            if len(owned) != len(set(owned)):
                raise ChainError(f"{module.name}: a scan cell lies on two chains")
            missing = cells - set(owned)
            if missing:
                example = sorted(missing)[0]
                raise ChainError(f"{module.name}: {len(missing)} of {len(cells)} scan cells on no chain, such as {example}")

        instances = defaultdict(int)
        for name, (master, pins) in top.cells.items():
            if master in modules:
                instances[master] += 1
        total = len(scan_cells(top)) + sum(count * len(scan_cells(modules[master]))
                                           for master, count in instances.items())
    except (ChainError, StopIteration, ValueError, KeyError) as error:
        print(f"scan_chains: {error or 'netlist ends early'}", file=sys.stderr)
        return 1

    if sum(chain.flops for chain in chains) != total:
        print(f"scan_chains: chains hold {sum(chain.flops for chain in chains)} flops, the netlist {total}",
              file=sys.stderr)
        return 1

    with open(options.args, "w") as stream:
        for chain in chains:
            label = "cfg" if chain.start == "scan_cfg_in" else chain.start[len("scan_in["):-1]
            stream.write(f"+scan_length_{label}={chain.flops}\n")
            stream.write(f"+scan_invert_{label}={chain.parity}\n")

    # Report, with the flops of the level itself and those of each macro
    lines = [f"{'chain':<14}{'output':<15}{'flops':>7}{'inverted':>10}  own and in macros"]
    for chain in chains:
        inner = sorted({macro.flops for name, macro in chain.macros})
        parts = f"{len(chain.own)}"
        if len(inner) == 1:
            parts += f" + {len(chain.macros)} x {inner[0]}"
        elif inner:
            parts += "".join(f" + {macro.flops}" for name, macro in chain.macros)
        lines.append(f"{chain.start:<14}{chain.end:<15}{chain.flops:>7}{chain.parity:>10}  {parts}")
    lines.append(f"{'total':<29}{total:>7}")
    spares = sum(name.startswith(SPARE_PREFIX) for name in top.cells) + sum(
        count * sum(name.startswith(SPARE_PREFIX) for name in modules[master].cells)
        for master, count in instances.items())
    lines.append(f"{'spare cells, on no chain':<29}{spares:>7}")
    with open(options.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
