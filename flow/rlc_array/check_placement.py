#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from layout_files import read_config, read_lef, statements  # noqa: E402

# TARGETS
ORIENTATIONS = {"N", "FN", "S", "FS"}
CHANNEL = 12.0
UTILIZATION = 0.54
SLVT_SHARE = 0.25
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CLOCK_CENTRE = 1.0       # clk may lie this far from the die's centre line
SIDES = {
    "top": ("grant", "sdu_"),
    "bottom": ("clk", "rst_n", "ring", "scan", "test_mode"),
}
CORE_CHAINS = (12, 13, 14)
RING_CHAIN = 15
LANE = "rlc_lane"
TOLERANCE = 0.005


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        status, x, y, orient = (place.group(1), int(place.group(2)) / units, int(place.group(3)) / units,
                                place.group(4)) if place else ("UNPLACED", 0.0, 0.0, "N")
        components[unescape(words[1])] = {"master": words[2], "status": status, "at": (x, y), "orient": orient}
    pins = {}
    for item in statements(text, "PINS"):
        name = unescape(item.split()[1])
        layer = re.search(r"\+\s*LAYER\s+(\S+)", item)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if "+ SPECIAL" in item or not place:
            continue
        pins[name] = {"layer": layer.group(1) if layer else "", "at": (int(place.group(2)) / units,
                                                                        int(place.group(3)) / units)}
    nets = {}
    for item in statements(text, "NETS"):
        name = unescape(item.split()[1])
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)]
    return die, components, pins, nets


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    x, y = component["at"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b, margin=0.0):
    return (a[0] < b[2] + margin - TOLERANCE and b[0] - margin + TOLERANCE < a[2]
            and a[1] < b[3] + margin - TOLERANCE and b[1] - margin + TOLERANCE < a[3])


def edge_of(at, die):
    x, y = at
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    settings = read_config(args.config)
    masters = read_lef(args.lef)
    die, components, pins, nets = read_def(args.def_file)
    halo = float(settings["MACRO_HALO"])
    top_layer = settings["MAX_ROUTING_LAYER"]
    faults = []

    missing = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if missing:
        sys.exit(f"placement check: no LEF gives {', '.join(missing)}")

    # MACROS AND LANES
    blocks = {name: c for name, c in components.items() if masters[c["master"]]["block"]}
    for name, component in blocks.items():
        if component["status"] not in ("FIXED", "FIRM", "PLACED"):
            faults.append(f"macros: {name} is {component['status']}")
        if component["orient"] not in ORIENTATIONS:
            faults.append(f"macros: {name} is turned {component['orient']}")
        x0, y0, x1, y1 = box(component, masters)
        if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
            faults.append(f"macros: {name} leaves the die")
    names = sorted(blocks)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(box(blocks[first], masters), box(blocks[second], masters)):
                faults.append(f"macros: {first} overlaps {second}")

    centre = (die[0] + die[2]) / 2
    lanes = {name: box(c, masters) for name, c in blocks.items() if c["master"] == LANE}
    for name, (x0, y0, x1, y1) in lanes.items():
        west = (x0 + x1) / 2 < centre
        want = "N" if west else "FN"
        if blocks[name]["orient"] != want:
            faults.append(f"lanes: {name} is {blocks[name]['orient']}, its side wants {want}")
    for west in (True, False):
        stack = sorted((b for b in lanes.values() if ((b[0] + b[2]) / 2 < centre) == west), key=lambda b: b[1])
        for lower, upper in zip(stack, stack[1:]):
            if upper[1] - lower[3] > CHANNEL + TOLERANCE:
                faults.append(f"lanes: {upper[1] - lower[3]:.2f} um between stacked lanes")
    west_edge = max((b[2] for b in lanes.values() if (b[0] + b[2]) / 2 < centre), default=die[0])
    east_edge = min((b[0] for b in lanes.values() if (b[0] + b[2]) / 2 >= centre), default=die[2])

    # KEEP-OUTS
    keepouts = [box(c, masters) for c in blocks.values()]
    cells = {name: c for name, c in components.items() if not masters[c["master"]]["block"]}
    for name, component in cells.items():
        cell = box(component, masters)
        if any(overlaps(cell, keepout, halo) for keepout in keepouts):
            faults.append(f"keep-outs: {name} lies within {halo} um of a macro")
            break

    # UTILIZATION AND THRESHOLD VOLTAGE
    logic = [c for c in cells.values() if not c["master"].startswith("TAPCELL")]
    area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in logic)
    spine = (east_edge - west_edge) * (die[3] - die[1])
    spine -= sum((b[2] - b[0] + 2 * halo) * (b[3] - b[1] + 2 * halo) for name, b in
                 ((n, box(c, masters)) for n, c in blocks.items()) if name not in lanes)
    if area / spine > UTILIZATION:
        faults.append(f"utilization: the spine is {100 * area / spine:.1f}% full")
    slvt = sum(1 for c in logic if c["master"].endswith("_SL")) / max(len(logic), 1)
    if slvt > SLVT_SHARE:
        faults.append(f"threshold voltage: {100 * slvt:.1f}% of cells are SLVT")

    # PINS
    for name, pin in pins.items():
        edge = edge_of(pin["at"], die)
        if pin["layer"] not in LAYERS or LAYERS.index(pin["layer"]) > LAYERS.index(top_layer):
            faults.append(f"pins: {name} is on {pin['layer']}")
        for side, prefixes in SIDES.items():
            if name.startswith(prefixes):
                if edge != side:
                    faults.append(f"pins: {name} is on the {edge} edge, not the {side}")
                elif not west_edge - TOLERANCE <= pin["at"][0] <= east_edge + TOLERANCE:
                    faults.append(f"pins: {name} is not over the spine")
        match = re.match(r"pdu(\d)_", name)
        if match:
            lane = next((n for n in lanes if n.endswith(f"lane{match.group(1)}")), None)
            want = "left" if lane and (lanes[lane][0] + lanes[lane][2]) / 2 < centre else "right"
            if edge != want or not lane or not lanes[lane][1] <= pin["at"][1] <= lanes[lane][3]:
                faults.append(f"pins: {name} is not on the {want} edge beside its lane")
    if "clk" in pins and abs(pins["clk"]["at"][0] - centre) > CLOCK_CENTRE:
        faults.append(f"pins: clk lies {pins['clk']['at'][0] - centre:+.2f} um off the die's centre")

    # SCAN CHAINS
    net_of = {}
    for net, terms in nets.items():
        for term in terms:
            net_of[term] = net
    port_net = {inst_pin[1]: net for net, terms in nets.items() for inst_pin in terms if inst_pin[0] == "PIN"}

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(32):
            if net is None:
                return ""
            ports = [pin for owner, pin in nets[net] if owner == "PIN"]
            if ports:
                return ports[0]
            driver = next(((owner, pin) for owner, pin in nets[net] if pin in ("GCLK", "Y")), None)
            if driver is None:
                return ""
            net = net_of.get((driver[0], "CLK" if driver[1] == "GCLK" else "A"))
        return ""

    # Repair puts buffers and inverters into the links, so a link is followed through them.
    def reached(net):
        flops, ports, todo, done = set(), set(), [net], set()
        while todo:
            net = todo.pop()
            if net in done or net is None:
                continue
            done.add(net)
            for owner, pin in nets[net]:
                if owner == "PIN":
                    ports.add(pin)
                elif pin == "SI" and owner in scan:
                    flops.add(owner)
                elif pin == "A" and re.match(r"^(BUF|INV|HB)", components[owner]["master"]):
                    todo.append(net_of.get((owner, "Y")))
        return flops, ports

    scan = {name for name, c in cells.items() if c["master"].startswith("SDFH")}
    seen = set()
    for chain in CORE_CHAINS + (RING_CHAIN,):
        net = port_net.get(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        want = "ring_clk" if chain == RING_CHAIN else "clk"
        length = 0
        while net is not None:
            followers, ports = reached(net)
            if end in ports and not followers:
                break
            if len(followers) != 1:
                faults.append(f"chains: chain {chain} forks or stops after {length} flops")
                break
            flop = next(iter(followers))
            if flop in seen:
                faults.append(f"chains: {flop} is in two chains")
                break
            if clock_of(flop) != want:
                faults.append(f"chains: {flop} in chain {chain} is not clocked by {want}")
            seen.add(flop)
            length += 1
            net = net_of.get((flop, "QN"))
        if net is None or end not in reached(net)[1]:
            faults.append(f"chains: chain {chain} does not reach {end}")
        print(f"placement check: chain {chain} holds {length} flops")
    if scan - seen:
        faults.append(f"chains: {len(scan - seen)} scan flops are in no chain, such as {sorted(scan - seen)[0]}")

    print(f"placement check: {len(blocks)} macros and lanes, spine {100 * area / spine:.1f}% full, "
          f"{100 * slvt:.1f}% SLVT, {len(pins)} pins")
    for fault in faults:
        print(f"placement check: {fault}")
    if faults:
        sys.exit(1)
    print("placement check: passed")


if __name__ == "__main__":
    main()
