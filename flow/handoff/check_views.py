import argparse
import csv
import fnmatch
import hashlib
import os
import re
import sys

LEVELS = ["rlc_lane", "rlc_array"]
CORNERS = ["SS", "TT", "FF"]
# Clock periods in ps by mode: core 1.0 GHz and ring 200 MHz in function,
# both clocks at 100 MHz while the chains shift.
CLOCKS = {
    "func": {"clk": 1000.0, "ring_clk": 5000.0},
    "shift": {"clk": 10000.0, "ring_clk": 10000.0},
}
GDS_DIEAREA = (235, 0)
EMPTY_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP"}
# The SRAMs are stubs in the kit's GDS.
EMPTY_GDS_CELLS = re.compile(r"fakeram")


class Faults:
    def __init__(self):
        self.items = []

    def add(self, view, text):
        self.items.append(f"{view}: {text}")
        print(f"FAIL {view}: {text}")


def unescape(name):
    name = name[1:] if name.startswith("\\") else name
    return name.replace("\\", "")


def sample(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


# LEF
def read_lef(path):
    macros = {}
    macro = pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "class": "",
                         "pins": {}, "use": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INOUT"
                macro["use"][pin] = "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                macro["pins"][pin] = words[1]
            elif pin and words[0] == "USE":
                macro["use"][pin] = words[1]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                macro = None
    return macros


# VERILOG
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def read_verilog(path, top):
    with open(path) as stream:
        tokens = [token for token in TOKEN.findall(stream.read()) if not token.startswith(("//", "/*"))]
    module = None
    ports, vectors, terminals = {}, {}, {}
    instances = {}
    aliases = []

    def bits(name, start, end):
        if start is None:
            return [name]
        step = 1 if end >= start else -1
        return [f"{name}[{index}]" for index in range(start, end + step, step)]

    def expression(position, found):
        token = tokens[position]
        if token == "{":
            position += 1
            while tokens[position] != "}":
                position = expression(position, found)
                if tokens[position] == ",":
                    position += 1
            return position + 1
        if token[0].isdigit():
            return position + 1
        name = unescape(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            index = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                found.extend(bits(name, index, int(tokens[position + 3])))
                return position + 5
            found.append(f"{name}[{index}]")
            return position + 3
        found.extend(vectors.get(name, [name]))
        return position

    def touch(found):
        for bit in found:
            terminals[bit] = terminals.get(bit, 0) + 1

    position = 0
    while position < len(tokens):
        token = tokens[position]
        end = tokens.index(";", position) if token != "endmodule" else position
        if token == "module":
            module = tokens[position + 1]
        elif module != top:
            pass
        elif token in ("input", "output", "inout", "wire"):
            cursor = position + 1
            start = stop = None
            if tokens[cursor] == "[":
                start, stop = int(tokens[cursor + 1]), int(tokens[cursor + 3])
                cursor += 5
            for word in tokens[cursor:end]:
                if word == ",":
                    continue
                name = unescape(word)
                vectors[name] = bits(name, start, stop)
                if token != "wire":
                    for bit in vectors[name]:
                        ports[bit] = token
        elif token == "assign":
            left, right = [], []
            cursor = expression(position + 1, left)
            expression(cursor + 1, right)
            touch(left)
            touch(right)
            if len(left) == len(right):
                aliases.extend(zip(left, right))
        elif token not in ("endmodule",) and position + 2 < end and tokens[position + 2] == "(":
            cell, name = token, unescape(tokens[position + 1])
            instances[name] = cell
            cursor = position + 3
            while cursor < end:
                if tokens[cursor] == "." and tokens[cursor + 2] == "(":
                    found = []
                    if tokens[cursor + 3] != ")":
                        cursor = expression(cursor + 3, found)
                    else:
                        cursor += 3
                    touch(found)
                cursor += 1
        position = end + 1
    if module is None:
        raise ValueError("no module")
    for bit in ports:
        terminals[bit] = terminals.get(bit, 0) + 1
    return {"ports": ports, "terminals": terminals, "instances": instances, "aliases": aliases}


def connected_nets(netlist):
    """Nets with two terminals or more, each as the set of names that an assign joins."""
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for left, right in netlist["aliases"]:
        parent[root(left)] = root(right)
    groups = {}
    for name, count in netlist["terminals"].items():
        names, total = groups.get(root(name), (set(), 0))
        groups[root(name)] = (names | {name}, total + count)
    return [names for names, total in groups.values() if total >= 2]


# LIBERTY
LIB_TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def read_liberty(path):
    with open(path) as stream:
        tokens = [token for token in LIB_TOKEN.findall(stream.read()) if not token.startswith("/*") and token != "\\\n"]
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1]["attrs"][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            args = [word.strip('"') for word in tokens[position + 2:close] if word != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = {"type": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1]["attrs"].setdefault(token, []).append(args)
                position = close + 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            position += 1
    return root["groups"][0]


def liberty_pins(library, cell_name):
    cells = [group for group in library["groups"] if group["type"] == "cell" and group["args"][0] == cell_name]
    if not cells:
        return None
    types = {group["args"][0]: group["attrs"] for group in library["groups"] if group["type"] == "type"}
    pins = {}
    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            pins[group["args"][0]] = group
        elif group["type"] == "bus":
            inner = [member for member in group["groups"] if member["type"] == "pin"]
            for member in inner:
                member.setdefault("inherited", group["attrs"])
                pins[member["args"][0]] = member
            if not inner:
                kind = types.get(group["attrs"].get("bus_type"), {})
                start, stop = int(kind.get("bit_from", 0)), int(kind.get("bit_to", 0))
                step = 1 if stop >= start else -1
                for index in range(start, stop + step, step):
                    pins[f"{group['args'][0]}[{index}]"] = group
    return pins


def pin_direction(pin):
    return pin["attrs"].get("direction") or pin.get("inherited", {}).get("direction", "")


def clock_to_output(pins, clock):
    delays = {}
    for name, pin in pins.items():
        for timing in pin["groups"]:
            if timing["type"] != "timing" or timing["attrs"].get("timing_type") != "rising_edge":
                continue
            if timing["attrs"].get("related_pin") != clock:
                continue
            for table in timing["groups"]:
                if table["type"] not in ("cell_rise", "cell_fall"):
                    continue
                for row in table["attrs"].get("values", []):
                    for text in row:
                        for value in text.replace("\\", "").split(","):
                            if value.strip():
                                delays[name] = max(delays.get(name, float("-inf")), float(value))
    return delays


# SPEF
def spef_nets(path):
    names, nets, design = {}, [], None
    section = None
    with open(path, "rb") as stream:
        for line in stream:
            if not line.startswith(b"*"):
                continue
            words = line.split()
            key = words[0]
            if key in (b"*NAME_MAP", b"*PORTS", b"*POWER_NETS", b"*GROUND_NETS"):
                section = key
            elif key == b"*DESIGN":
                design = words[1].decode().strip('"')
            elif key == b"*D_NET" or key == b"*R_NET":
                section = key
                nets.append(words[1].decode())
            elif section == b"*NAME_MAP" and len(words) == 2 and key[1:].isdigit():
                names[key.decode()] = words[1].decode()
    return design, {unescape(names.get(net, net)) for net in nets}


# SDC
def sdc_statements(path):
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]


def check_sdc(faults, view, path, mode, ports):
    statements = sdc_statements(path)
    clocks = {}
    for statement in statements:
        if not statement.startswith("create_clock"):
            continue
        name = re.search(r"-name\s+(\S+)", statement)
        period = re.search(r"-period\s+(\S+)", statement)
        source = re.search(r"get_ports\s+\{?([^\]\}]+)", statement)
        if name and period:
            clocks[name.group(1)] = (float(period.group(1)), source.group(1).strip() if source else "")
    for clock, period in CLOCKS[mode].items():
        if clock not in clocks:
            faults.add(view, f"clock {clock} is not created")
            continue
        if abs(clocks[clock][0] - period) > 1e-6:
            faults.add(view, f"clock {clock} has period {clocks[clock][0]:g}, expected {period:g}")
        if clocks[clock][1] not in ports:
            faults.add(view, f"clock {clock} is not on a port of the netlist ({clocks[clock][1] or 'none'})")
    names = set(ports) | {re.sub(r"\[\d+\]$", "", bit) for bit in ports}
    unmatched = set()
    for statement in statements:
        for found in re.finditer(r"get_ports\s+(\{[^}]*\}|\[[^\]]*\]?|[^\]\s]+)", statement):
            # Within a command such as concat, only the braced lists are names.
            lists = re.findall(r"\{([^}]*)\}", found.group(1)) if found.group(1).startswith("[") \
                else [found.group(1).strip("{}")]
            for pattern in " ".join(lists).split():
                if "$" in pattern or pattern.startswith("["):
                    continue
                literal = pattern.replace("[", "[[]").replace("]", "[]]").replace("[[]]", "[[]")
                if pattern not in names and not fnmatch.filter(names, literal):
                    unmatched.add(pattern)
    if unmatched:
        faults.add(view, f"get_ports matches no port: {sample(unmatched)}")
    return len(clocks)


# GDS
def gds_summary(path, top_name):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    summary = {"tops": tops, "cells": set(), "empty": set(), "outline": None, "texts": set(),
               "children": {}, "fingerprint": {}}
    for cell in layout.each_cell():
        summary["cells"].add(cell.name)
        if cell.is_empty():
            summary["empty"].add(cell.name)
    top = layout.cell(top_name)
    if top is None:
        return summary, layout
    boundary = layout.find_layer(*GDS_DIEAREA)
    if boundary is not None:
        box = top.bbox_per_layer(boundary)
        if not box.empty():
            summary["outline"] = tuple(value * layout.dbu for value in (box.left, box.bottom, box.right, box.top))
    for index in layout.layer_indexes():
        shapes = top.shapes(index)
        for shape in shapes.each(db.Shapes.STexts):
            summary["texts"].add(shape.text.string)
    for instance in top.each_inst():
        name = instance.cell.name
        summary["children"][name] = summary["children"].get(name, 0) + instance.size()
    return summary, layout


def cell_fingerprint(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return None
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            counts[str(layout.get_info(index))] = size
    return (str(cell.bbox()), cell.child_instances(), tuple(sorted(counts.items())))


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


# LEVEL
def check_level(faults, folder, level, cell_classes, manifest, layouts):
    def path(suffix):
        return os.path.join(folder, level, level + suffix)

    expected = [".gds", ".lef", ".v", ".pg.v", ".func.sdc", ".shift.sdc"]
    expected += [f"_{corner}{kind}" for corner in CORNERS for kind in (".lib", ".spef")]
    missing = [level + suffix for suffix in expected if not os.path.isfile(path(suffix))]
    if missing:
        faults.add(level, f"views missing: {sample(missing, 20)}")
        return

    # ABSTRACT
    lef = read_lef(path(".lef")).get(level)
    if lef is None or lef["size"] is None:
        faults.add(f"{level}.lef", f"no MACRO {level} with a SIZE")
        return
    signal_pins = {name: lef["pins"][name] for name in lef["pins"] if lef["use"][name] not in ("POWER", "GROUND")}
    supply_pins = set(lef["pins"]) - set(signal_pins)
    print(f"{level}.lef: {lef['size'][0]:g} x {lef['size'][1]:g} um, {len(signal_pins)} signal pins, "
          f"supplies {' '.join(sorted(supply_pins)) or 'none'}")

    # GDS
    summary, layout = gds_summary(path(".gds"), level)
    layouts[level] = layout
    if summary["tops"] != [level]:
        faults.add(f"{level}.gds", f"top cells {summary['tops']}, expected {level}")
    if summary["outline"] is None:
        faults.add(f"{level}.gds", f"no die area on layer {GDS_DIEAREA[0]}/{GDS_DIEAREA[1]}")
    else:
        left, bottom, right, top = summary["outline"]
        width, height = right - left, top - bottom
        origin = (-lef["origin"][0], -lef["origin"][1])
        if abs(width - lef["size"][0]) > 1e-3 or abs(height - lef["size"][1]) > 1e-3 \
                or abs(left - origin[0]) > 1e-3 or abs(bottom - origin[1]) > 1e-3:
            faults.add(f"{level}.gds", f"outline ({left:g} {bottom:g}) {width:g} x {height:g} um differs from "
                       f"the LEF's SIZE {lef['size'][0]:g} BY {lef['size'][1]:g}")
        else:
            print(f"{level}.gds: outline {width:g} x {height:g} um matches the LEF")
    unlabelled = set(lef["pins"]) - summary["texts"]
    if unlabelled:
        faults.add(f"{level}.gds", f"LEF pins without a label: {sample(unlabelled)}")
    bare = {name for name in summary["empty"] if not EMPTY_GDS_CELLS.search(name)}
    if bare:
        faults.add(f"{level}.gds", f"empty cells: {sample(bare)}")

    # NETLISTS
    try:
        netlist = read_verilog(path(".v"), level)
        powered = read_verilog(path(".pg.v"), level)
    except (ValueError, IndexError) as error:
        faults.add(f"{level}.v", f"unreadable netlist ({error})")
        return
    ports = netlist["ports"]
    direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    absent = set(signal_pins) - set(ports)
    if absent:
        faults.add(f"{level}.v", f"LEF pins missing from the netlist: {sample(absent)}")
    extra = set(ports) - set(signal_pins)
    if extra:
        faults.add(f"{level}.v", f"ports missing from the LEF: {sample(extra)}")
    turned = {name for name in set(signal_pins) & set(ports) if direction[signal_pins[name]] != ports[name]}
    if turned:
        faults.add(f"{level}.v", f"ports whose direction differs from the LEF: {sample(turned)}")
    empty_cells = {name for name, macro in cell_classes.items() if macro["class"] in EMPTY_CLASSES}
    filled = {name for name, cell in netlist["instances"].items() if cell in empty_cells}
    if filled:
        faults.add(f"{level}.v", f"{len(filled)} fill or tap instances in the netlist without them")
    taps = {name for name, cell in powered["instances"].items() if cell in empty_cells}
    if not taps:
        faults.add(f"{level}.pg.v", "no fill or tap instance in the netlist with them")
    logic = {name: cell for name, cell in powered["instances"].items() if name not in taps}
    if logic != netlist["instances"]:
        differ = set(logic.items()) ^ set(netlist["instances"].items())
        faults.add(f"{level}.pg.v", f"logic differs from {level}.v: {sample(name for name, _ in differ)}")
    unpowered = supply_pins - set(powered["ports"])
    if unpowered:
        faults.add(f"{level}.pg.v", f"supply pins of the LEF missing: {sample(unpowered)}")
    masters = set(powered["instances"].values())
    undrawn = masters - summary["cells"]
    if undrawn:
        faults.add(f"{level}.gds", f"netlist cells without a layout: {sample(undrawn)}")
    print(f"{level}.v: {len(netlist['instances'])} instances, {len(taps)} fill and tap instances in {level}.pg.v")

    # PARASITICS
    nets = connected_nets(netlist)
    for corner in CORNERS:
        design, names = spef_nets(path(f"_{corner}.spef"))
        view = f"{level}_{corner}.spef"
        if design != level:
            faults.add(view, f"design {design}, expected {level}")
        lost = {min(group) for group in nets if not group & names}
        if lost:
            faults.add(view, f"{len(lost)} nets of the netlist missing: {sample(lost)}")
        else:
            print(f"{view}: every one of {len(nets)} connected nets present")

    # TIMING VIEWS
    delays = {}
    for corner in CORNERS:
        view = f"{level}_{corner}.lib"
        library = read_liberty(path(f"_{corner}.lib"))
        pins = liberty_pins(library, level)
        if pins is None:
            faults.add(view, f"no cell {level}")
            continue
        absent = set(signal_pins) - set(pins)
        if absent:
            faults.add(view, f"LEF pins missing: {sample(absent)}")
        turned = {name for name in set(signal_pins) & set(pins)
                  if pin_direction(pins[name]) != direction[signal_pins[name]]}
        if turned:
            faults.add(view, f"pins whose direction differs from the LEF: {sample(turned)}")
        delays[corner] = clock_to_output(pins, "clk")
    if len(delays) == len(CORNERS):
        common = set.intersection(*(set(found) for found in delays.values()))
        if not common:
            faults.add(f"{level}_*.lib", "no clock-to-output arc from clk in every corner")
        disordered = {name for name in common if not delays["SS"][name] > delays["TT"][name] > delays["FF"][name]}
        if disordered:
            name = sorted(disordered)[0]
            faults.add(f"{level}_*.lib", f"clk to output delays not ordered SS > TT > FF on {len(disordered)} "
                       f"of {len(common)} outputs, such as {name} "
                       f"({delays['SS'][name]:g}, {delays['TT'][name]:g}, {delays['FF'][name]:g} ps)")
        elif common:
            name = sorted(common)[0]
            print(f"{level}_*.lib: {len(common)} clk to output arcs ordered SS > TT > FF, such as {name} "
                  f"({delays['SS'][name]:g}, {delays['TT'][name]:g}, {delays['FF'][name]:g} ps)")

    # CONSTRAINTS
    for mode in CLOCKS:
        view = f"{level}.{mode}.sdc"
        count = check_sdc(faults, view, path(f".{mode}.sdc"), mode, ports)
        print(f"{view}: {count} clocks read")

    # MANIFEST
    for suffix in expected:
        name = level + suffix
        row = manifest.get(f"{level}/{name}")
        if row is None:
            faults.add("manifest.csv", f"{name} not listed")
            continue
        if not all(row.get(key) for key in ("level", "corner", "database", "commit")):
            faults.add("manifest.csv", f"{name} lacks its level, corner, database or commit")
        if row.get("level") != level:
            faults.add("manifest.csv", f"{name} listed under level {row.get('level')}")
        if row.get("sha256") != digest(path(suffix)):
            faults.add("manifest.csv", f"{name} has changed since the manifest was written")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--level", action="append", choices=LEVELS)
    parser.add_argument("--cell-lef", action="append", default=[])
    options = parser.parse_args()

    cell_classes = {}
    for path in options.cell_lef:
        cell_classes.update(read_lef(path))
    if not cell_classes:
        sys.exit("views: no cell LEF read, so fill and tap cells can't be told apart")

    manifest = {}
    manifest_path = os.path.join(options.handoff, "manifest.csv")
    faults = Faults()
    if os.path.isfile(manifest_path):
        with open(manifest_path) as stream:
            manifest = {row["file"]: row for row in csv.DictReader(stream)}
    else:
        faults.add("manifest.csv", "missing")

    levels = options.level or LEVELS
    layouts = {}
    for level in levels:
        check_level(faults, options.handoff, level, cell_classes, manifest, layouts)

    # The lane drawn inside the top must be the lane handed off.
    if set(LEVELS) <= set(layouts):
        inside = cell_fingerprint(layouts["rlc_array"], "rlc_lane")
        alone = cell_fingerprint(layouts["rlc_lane"], "rlc_lane")
        if inside != alone:
            faults.add("rlc_array.gds", "its rlc_lane cell differs from rlc_lane.gds")
        else:
            print("rlc_array.gds: its rlc_lane cell matches rlc_lane.gds")

    if faults.items:
        print(f"views: {len(faults.items)} faults")
        sys.exit(1)
    print(f"views: {', '.join(levels)} pass")


if __name__ == "__main__":
    main()
