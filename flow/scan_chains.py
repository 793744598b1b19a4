#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")

# CELL CLASSES
# Each class names the pin that a scan or clock path follows back from the output.
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DLL|DHL)")
FLOP = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")


class Fault(Exception):
    pass


class Level:
    """One module of a netlist: its ports, instances and nets."""

    def __init__(self, name):
        self.name = name
        self.ports = {}        # bit name -> input or output
        self.insts = {}        # instance -> (master, {pin: net})
        self.loads = {}        # net -> [(instance, pin)]
        self.drivers = {}      # net -> [(instance, pin)], an input port as (None, port)
        self.port_nets = {}    # port bit -> net
        self.outputs = {}      # instance -> output pins
        self.widths = {}       # bus -> (msb, lsb)
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                directions.setdefault(master, {})
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = unescape(words[1])
            elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[master][pin] = words[1].lower()
            elif master and len(words) == 2 and words[0] == "END" and words[1] == master:
                master = pin = None
    return directions


# VERILOG
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=]")


def read_verilog(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    levels = {}
    position = 0

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    def reference(words, index):
        name = unescape(words[index])
        if index + 3 < len(words) and words[index + 1] == "[" and words[index + 3] == "]":
            return f"{name}[{words[index + 2]}]", index + 4
        return name, index + 1

    def value(words):
        """The bits of a connection, most significant first."""
        if words[0] == "{":
            words = words[1:-1]
        bits = []
        index = 0
        while index < len(words):
            if words[index] in (",", ")"):
                index += 1
                continue
            name = unescape(words[index])
            if index + 5 < len(words) and words[index + 1] == "[" and words[index + 3] == ":":
                high, low = int(words[index + 2]), int(words[index + 4])
                step = -1 if high >= low else 1
                bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                index += 6
            elif index + 3 < len(words) and words[index + 1] == "[":
                bits.append(f"{name}[{words[index + 2]}]")
                index += 4
            elif name in level.widths and not words[index].startswith("\\"):
                high, low = level.widths[name]
                step = -1 if high >= low else 1
                bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                index += 1
            else:
                bits.append(name)
                index += 1
        return bits

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        header = statement()
        level = Level(unescape(header[1]))
        levels[level.name] = level
        while tokens[position] != "endmodule":
            words = statement()
            kind = words[0]
            if kind in ("input", "output", "inout", "wire"):
                width = None
                names = words[1:]
                if names and names[0] == "[":
                    width = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in (unescape(word) for word in names if word != ","):
                    if width is not None:
                        level.widths[name] = width
                    if kind == "wire":
                        continue
                    bits = [name] if width is None else [
                        f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                    for bit in bits:
                        level.ports[bit] = kind
            elif kind == "assign":
                target, index = reference(words, 1)
                source, _ = reference(words, index + 1)
                level.alias[target] = source
            else:
                master, name = words[0], unescape(words[1])
                pins = {}
                index = 3
                while index < len(words):
                    if words[index] == ".":
                        pin = unescape(words[index + 1])
                        if words[index + 3] == ")":
                            index += 4
                            continue
                        end = words.index(")", index + 3) if words[index + 3] != "{" else words.index("}", index + 3)
                        pins[pin] = value(words[index + 3:end + 1])
                        index = end
                    index += 1
                level.insts[name] = (master, pins)
        position += 1
    for level in levels.values():
        for port in level.ports:
            level.port_nets[port] = level.net(port)
    return levels


# DEF
def read_def(path):
    text = Path(path).read_text()
    level = Level(re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1))

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            raise Fault(f"{path}: no {name} section")
        return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]

    for item in section("COMPONENTS"):
        words = item.split()
        level.insts[unescape(words[1])] = (words[2], {})
    for item in section("PINS"):
        words = item.split()
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", item)
        level.ports[unescape(words[1])] = direction.group(1).lower() if direction else "input"
    for item in section("NETS"):
        connections = re.split(r"\s\+\s", item, 1)[0]
        name = unescape(connections.split()[1])
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            if inst == "PIN":
                level.port_nets[unescape(pin)] = name
            elif inst != "*":
                level.insts[unescape(inst)][1][unescape(pin)] = [name]
    return level


# CONNECTIVITY
def connect(level, directions, blocks):
    for port, direction in level.ports.items():
        net = level.port_nets.get(port)
        if net is not None and direction == "input":
            level.drivers.setdefault(net, []).append((None, port))
    for name, (master, pins) in level.insts.items():
        if master in blocks:
            table = blocks[master].level.ports
        else:
            table = directions.get(master)
            if table is None:
                raise Fault(f"{level.name}: no pin directions for {master} ({name})")
        bits = {}
        for pin, nets in pins.items():
            if len(nets) == 1 and pin in table:
                bits[pin] = nets[0]
                continue
            members = sorted((int(re.match(r".*\[(\d+)\]$", port).group(1)) for port in table
                              if port.startswith(pin + "[")), reverse=True)
            if len(members) != len(nets):
                raise Fault(f"{level.name}: {len(nets)} nets on {name}/{pin} of {master}")
            bits.update({f"{pin}[{bit}]": net for bit, net in zip(members, nets)})
        pins.clear()
        for pin, net in bits.items():
            net = level.net(net)
            pins[pin] = net
            direction = table.get(pin)
            if direction is None:
                raise Fault(f"{level.name}: {master} has no pin {pin} ({name})")
            if direction == "output":
                level.drivers.setdefault(net, []).append((name, pin))
                level.outputs.setdefault(name, set()).add(pin)
            else:
                level.loads.setdefault(net, []).append((name, pin))


def driver(level, net):
    found = level.drivers.get(net, [])
    if len(found) != 1:
        return None
    return found[0]


# CLOCKS
def clock_root(level, net):
    """The port or block pin that a clock net comes from, through buffers, inverters and gates."""
    for _ in range(64):
        source = driver(level, net)
        if source is None:
            return None
        inst, pin = source
        if inst is None:
            return pin
        master, pins = level.insts[inst]
        if BUFFER.match(master) or INVERTER.match(master):
            net = pins.get("A")
        elif CLOCK_GATE.match(master):
            net = pins.get("CLK")
        else:
            return f"{inst}/{pin}"
        if net is None:
            return None
    return None


# SYNCHRONIZERS
def sequential_sources(level, net, depth, blocks):
    """The flops and latches that reach a net through at most depth gates."""
    source = driver(level, net)
    if source is None or source[0] is None:
        return set()
    inst = source[0]
    master, pins = level.insts[inst]
    if FLOP.match(master) or LATCH.match(master):
        return {inst}
    found = set()
    if depth > 0 and master not in blocks:
        for pin, input_net in pins.items():
            if pin not in level.outputs.get(inst, ()):
                found |= sequential_sources(level, input_net, depth - 1, blocks)
    return found


def first_stages(level, domain_of, blocks):
    """Flops that sample one flop of another clock and are sampled alone by a flop of their own clock.

    A register of held crossing data also samples a single flop of the other clock, but its output
    goes on into logic, so the second condition keeps it out.
    """
    single = {}
    for inst, (master, pins) in level.insts.items():
        if FLOP.match(master) and "D" in pins:
            sources = [source for source in sequential_sources(level, pins["D"], 2, blocks) if source in domain_of]
            if len(sources) == 1:
                single[inst] = sources[0]
    receivers = {inst for inst, source in single.items()
                 if domain_of.get(inst) and domain_of[source] not in (None, domain_of[inst])}
    return {source for inst, source in single.items()
            if source in receivers and domain_of.get(inst) == domain_of[source]}


# CHAINS
class Block:
    def __init__(self, level, directions, blocks):
        self.level = level
        self.blocks = blocks
        connect(level, directions, blocks)
        self.domain = {}
        for inst, (master, pins) in level.insts.items():
            if (FLOP.match(master) or LATCH.match(master)) and "CLK" in pins:
                self.domain[inst] = clock_root(level, pins["CLK"])
        self.stages = first_stages(level, self.domain, blocks)
        self.faults = []
        self.chains = {}
        self.trace_all()

    def trace_all(self):
        outputs = sorted((int(SCAN_OUT.match(port).group(1)), port)
                         for port in self.level.ports if SCAN_OUT.match(port))
        inputs = sorted(int(SCAN_IN.match(port).group(1)) for port in self.level.ports if SCAN_IN.match(port))
        for index, port in outputs:
            try:
                self.chains[index] = self.trace(index, port)
            except Fault as fault:
                self.faults.append(f"chain {index}: {fault}")
        for index in sorted(set(inputs) - {chain for chain, _ in outputs}):
            self.faults.append(f"scan_in[{index}] has no scan_out[{index}]")

    def trace(self, index, port):
        """Walks back from a scan output to its scan input; returns the cells from input to output."""
        level = self.level
        cells = []         # (path, kind, domain, master)
        inverters = 0
        net = level.port_nets.get(port)
        seen = set()
        while True:
            if net is None:
                raise Fault(f"{port} is not connected")
            source = driver(level, net)
            if source is None:
                where = cells[-1][0] if cells else port
                if re.match(r"^\d*'[bBhH]", net):
                    raise Fault(f"broken before {where}: tied to {net}")
                raise Fault(f"broken before {where}: net {net} has {len(level.drivers.get(net, []))} drivers")
            inst, pin = source
            if inst is None:
                match = SCAN_IN.match(pin)
                if not match:
                    raise Fault(f"reaches input {pin}, not a scan input")
                if int(match.group(1)) != index:
                    raise Fault(f"starts at {pin}, not at scan_in[{index}]")
                break
            if source in seen:
                raise Fault(f"loops through {inst}")
            seen.add(source)
            master, pins = level.insts[inst]
            if master in self.blocks:
                inner = SCAN_OUT.match(pin)
                if not inner:
                    raise Fault(f"reaches {inst}/{pin} of block {master}")
                block = self.blocks[master]
                chain = block.chains.get(int(inner.group(1)))
                if chain is None:
                    raise Fault(f"reaches {inst}/{pin}, whose own chain is broken")
                for path, kind, domain, cell in reversed(chain["cells"]):
                    cells.append((f"{inst}/{path}", kind, self.parent_domain(inst, domain), cell))
                inverters += chain["inverters"]
                net = pins.get(f"scan_in[{inner.group(1)}]")
            elif SCAN_FLOP.match(master) and pin == "QN":
                cells.append((inst, "flop", self.domain.get(inst), master))
                net = pins.get("SI")
            elif LATCH.match(master) and pin == "Q":
                cells.append((inst, "lockup", self.domain.get(inst), master))
                net = pins.get("D")
            elif BUFFER.match(master) and pin == "Y":
                net = pins.get("A")
            elif INVERTER.match(master) and pin == "Y":
                inverters += 1
                net = pins.get("A")
            else:
                where = cells[-1][0] if cells else port
                raise Fault(f"broken before {where}: driven by {inst}/{pin} ({master})")
        cells.reverse()
        return self.check(index, cells, inverters)

    def parent_domain(self, inst, domain):
        """Maps a block's clock port to the root of the net on that pin in this level."""
        if domain is None:
            return None
        net = self.level.insts[inst][1].get(domain)
        root = clock_root(self.level, net) if net else None
        return root or f"{inst}/{domain}"

    def check(self, index, cells, inverters):
        flops = [cell for cell in cells if cell[1] == "flop"]
        if not flops:
            raise Fault("holds no scan flop")
        unclocked = [cell[0] for cell in cells if cell[2] is None or "/" in cell[2]]
        if unclocked:
            raise Fault(f"the clock of {unclocked[0]} does not come from a port")
        for before, after in zip(cells, cells[1:]):
            if before[1] == "flop" and after[1] == "flop" and before[2] != after[2]:
                raise Fault(f"goes from {before[2]} to {after[2]} without a lockup, {before[0]} to {after[0]}")
        last = flops[-1][0]
        if self.is_first_stage(last):
            raise Fault(f"ends on the synchronizer first stage {last}")
        domains = sorted({str(cell[2]) for cell in flops})
        return {
            "chain": index,
            "domain": "+".join(domains),
            "length": len(flops),
            "lockups": sum(1 for cell in cells if cell[1] == "lockup"),
            "inverters": inverters,
            "invert": (len(flops) + inverters) % 2 == 1,
            "first": flops[0][0],
            "last": last,
            "cells": cells,
        }

    def is_first_stage(self, path):
        if "/" not in path:
            return path in self.stages
        inst, rest = path.split("/", 1)
        return self.blocks[self.level.insts[inst][0]].is_first_stage(rest)

    def scan_flops(self):
        names = set()
        for inst, (master, _) in self.level.insts.items():
            if master in self.blocks:
                names |= {f"{inst}/{name}" for name in self.blocks[master].scan_flops()}
            elif SCAN_FLOP.match(master):
                names.add(inst)
        return names

    def audit(self):
        faults = list(self.faults)
        owner = {}
        for index, chain in self.chains.items():
            for path, kind, _, _ in chain["cells"]:
                if path in owner:
                    faults.append(f"{path} is in chains {owner[path]} and {index}")
                owner[path] = index
        loose = sorted(self.scan_flops() - set(owner))
        if loose:
            faults.append(f"{len(loose)} scan flops are in no chain, such as {', '.join(loose[:3])}")
        return faults


# OUTPUT
def print_table(name, chains):
    columns = ("chain", "domain", "length", "lockups", "inverts", "first cell", "last cell")
    rows = [(str(chain["chain"]), chain["domain"], str(chain["length"]), str(chain["lockups"]),
             "yes" if chain["invert"] else "no", chain["first"], chain["last"])
            for chain in (chains[index] for index in sorted(chains))]
    widths = [max(len(column), *(len(row[position]) for row in rows)) if rows else len(column)
              for position, column in enumerate(columns)]
    print(f"{name}: {len(rows)} chains, {sum(chain['length'] for chain in chains.values())} scan flops")
    for row in (columns, *rows):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


def write_include(path, chains):
    indices = sorted(chains)
    if indices != list(range(len(indices))):
        raise Fault(f"chains {indices} are not numbered from 0")
    lengths = ", ".join(str(chains[index]["length"]) for index in indices)

    def mask(test):
        return "".join("1" if test(chains[index]) else "0" for index in reversed(indices))

    Path(path).write_text(
        f"localparam int CHAINS = {len(indices)};\n"
        f"localparam int LONGEST = {max(chains[index]['length'] for index in indices)};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam logic [CHAINS-1:0] INVERT = {len(indices)}'b{mask(lambda chain: chain['invert'])};\n"
        f"localparam logic [CHAINS-1:0] RING = {len(indices)}'b{mask(lambda chain: chain['domain'] == 'ring_clk')};\n")


def load(path, top, directions, blocks):
    if str(path).endswith(".def"):
        level = read_def(path)
    else:
        levels = read_verilog(path)
        level = levels[top] if top else list(levels.values())[-1]
    return Block(level, directions, blocks)


def main():
    parser = argparse.ArgumentParser(description="Trace and check the scan chains of a netlist or DEF.")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="module to trace, by default the last one in the file")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=NETLIST",
                        help="netlist of a hardened block, whose chains are traced through its scan ports")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF for pin directions")
    parser.add_argument("--json", help="write the chains, cell by cell")
    parser.add_argument("--include", help="write the chain lengths and inversions as SystemVerilog")
    args = parser.parse_args()

    lefs = sorted(KIT_LEF.glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted(KIT_LEF.glob("fakeram*.lef")) + args.lef
    directions = read_directions(lefs)
    try:
        blocks = {}
        for item in args.block:
            master, _, path = item.partition("=")
            blocks[master] = load(path, master, directions, {})
            block_faults = blocks[master].audit()
            if block_faults:
                raise Fault(f"block {master}: " + "; ".join(block_faults))
            print_table(master, blocks[master].chains)
        design = load(args.netlist, args.top, directions, blocks)
    except (Fault, KeyError, IndexError, ValueError) as error:
        print(f"scan chains: cannot read {args.netlist}: {error}")
        return 1

    print_table(design.level.name, design.chains)
    if args.json:
        Path(args.json).write_text(json.dumps([design.chains[index] for index in sorted(design.chains)], indent=1))
    faults = design.audit()
    if not any(SCAN_OUT.match(port) for port in design.level.ports):
        faults.append("no scan_out port")
    for fault in faults:
        print(f"scan chains: FAIL {fault}")
    if faults:
        return 1
    if args.include:
        write_include(args.include, design.chains)
    print(f"scan chains: PASS {len(design.chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
