#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from layout_files import read_config, read_lef, statements

# TARGETS
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOP_LAYER = "M5"
ORIENTATIONS = {"N", "FN", "S", "FS"}
SIDES = {
    "E": ("clk", "resv_", "head_", "job_", "rd_req_", "rd_", "link_", "retire"),
    "W": ("pdu_",),
    "S": ("ring_", "scan_", "rst_n", "test_mode"),
}
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDFL)")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = []
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        components.append({
            "name": words[1],
            "master": words[2],
            "placed": bool(place),
            "x": int(place.group(2)) / units if place else 0.0,
            "y": int(place.group(3)) / units if place else 0.0,
            "orient": place.group(4) if place else "",
        })
    pins = []
    for item in statements(text, "PINS"):
        words = item.split()
        layer = re.search(r"\+\s*LAYER\s+(\w+)", item)
        place = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        special = "+ SPECIAL" in item or re.search(r"\+\s*USE\s+(POWER|GROUND)", item)
        pins.append({
            "name": words[1],
            "layer": layer.group(1) if layer else "",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "supply": bool(special),
        })
    nets = {}
    for item in statements(text, "NETS"):
        words = item.split()
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+", 1)[0])
    special_layers = set(re.findall(r"(?:NEW|ROUTED|FIXED|SHIELD)\s+(M\d+)", "\n".join(statements(text, "SPECIALNETS"))))
    return die, components, pins, nets, special_layers


def side_of(name):
    base = name.split("[")[0].replace("\\", "")
    found = [side for side, prefixes in SIDES.items()
             if any(base == prefix or (prefix.endswith("_") and base.startswith(prefix)) for prefix in prefixes)]
    return found[0] if len(found) == 1 else None


def edge_of(pin, die):
    x1, y1, x2, y2 = die
    gaps = {"W": abs(pin["x"] - x1), "E": abs(x2 - pin["x"]), "S": abs(pin["y"] - y1), "N": abs(y2 - pin["y"])}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    settings = read_config(args.config)
    masters = read_lef(args.lef)
    die, components, pins, nets, special_layers = read_def(args.def_file)
    faults = []
    figures = {}

    unknown = sorted({c["master"] for c in components if c["master"] not in masters})
    if unknown:
        faults.append(f"no LEF for {', '.join(unknown[:5])}")
    components = [c for c in components if c["master"] in masters]
    unplaced = [c["name"] for c in components if not c["placed"]]
    if unplaced:
        faults.append(f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")

    # UTILIZATION
    low, high = (float(value) for value in settings["PLACED_UTILIZATION"].split())
    core = (die[2] - die[0]) * (die[3] - die[1])
    used = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
               for c in components if not NOT_LOGIC.match(c["master"]))
    utilization = 100 * used / core
    figures["utilization_pct"] = round(utilization, 1)
    if not low <= utilization <= high:
        faults.append(f"utilization {utilization:.1f}% lies outside {low:g} to {high:g}%")

    # MACROS
    halo = float(settings["MACRO_HALO"])
    macros = [c for c in components if masters[c["master"]]["block"]]
    figures["macros"] = len(macros)
    boxes = []
    for macro in macros:
        width, height = masters[macro["master"]]["size"]
        if macro["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
        boxes.append((macro["name"], box))
        if macro["orient"] not in ORIENTATIONS:
            faults.append(f"macro {macro['name']} is turned to {macro['orient']}")
        if box[0] < die[0] - 1e-6 or box[1] < die[1] - 1e-6 or box[2] > die[2] + 1e-6 or box[3] > die[3] + 1e-6:
            faults.append(f"macro {macro['name']} lies outside the core")
    for index, (name, box) in enumerate(boxes):
        for other, them in boxes[index + 1:]:
            if box[0] < them[2] and them[0] < box[2] and box[1] < them[3] and them[1] < box[3]:
                faults.append(f"macros {name} and {other} overlap")
    intruders = 0
    first = None
    for cell in components:
        if masters[cell["master"]]["block"]:
            continue
        width, height = masters[cell["master"]]["size"]
        for name, box in boxes:
            if (cell["x"] < box[2] + halo - 1e-6 and box[0] - halo < cell["x"] + width - 1e-6 and
                    cell["y"] < box[3] + halo - 1e-6 and box[1] - halo < cell["y"] + height - 1e-6):
                intruders += 1
                first = first or f"{cell['name']} at {name}"
    if intruders:
        faults.append(f"{intruders} cells lie within the {halo:g} um keep-out of a macro, such as {first}")

    # PINS
    signal_pins = [pin for pin in pins if not pin["supply"]]
    figures["pins"] = len(signal_pins)
    wrong = []
    for pin in signal_pins:
        side = side_of(pin["name"])
        if side is None:
            faults.append(f"pin {pin['name']} has no side")
        elif pin["x"] is None:
            faults.append(f"pin {pin['name']} is not placed")
        elif edge_of(pin, die) != side:
            wrong.append(f"{pin['name']} on {edge_of(pin, die)}, not {side}")
    if wrong:
        faults.append(f"{len(wrong)} pins on the wrong edge, such as {wrong[0]}")

    # SCAN
    flops = {c["name"]: c for c in components if SCAN_FLOP.match(c["master"])}
    plain = [c["name"] for c in components if PLAIN_SEQUENTIAL.match(c["master"])]
    figures["scan_flops"] = len(flops)
    if not flops:
        faults.append("no scan flops")
    # Synchronizer stages stay plain flops, out of every chain.
    synchronizer = re.compile(r"sync_\w*\.stage\d")
    plain = [name for name in plain if not synchronizer.search(name)]
    scanned_stages = [name for name in flops if synchronizer.search(name)]
    figures["synchronizer_stages_in_chains"] = len(scanned_stages)
    if plain:
        faults.append(f"{len(plain)} flops or latches are not scan flops, such as {plain[0]}")
    if scanned_stages:
        faults.append(f"{len(scanned_stages)} synchronizer stages are scan flops, such as {scanned_stages[0]}")
    scan_input_of = {}
    output_of = {}
    buffer_input = {}
    buffer_output = {}
    masters_of = {c["name"]: c["master"] for c in components}
    for net, members in nets.items():
        for inst, pin in members:
            if inst in flops and pin == "SI":
                scan_input_of.setdefault(net, []).append(inst)
            if inst in flops and pin == "QN":
                output_of[inst] = net
            if masters_of.get(inst, "").startswith(("BUF", "HB", "INV")):
                if pin == "A":
                    buffer_input.setdefault(net, []).append(inst)
                else:
                    buffer_output[inst] = net

    # Repair may put buffers or inverters along a chain, so a chain net counts
    # together with the nets up to four such cells behind it.
    def reach(net):
        found = [net]
        level = {net: 0}
        for found_net in found:
            if level[found_net] == 4:
                continue
            for inst in buffer_input.get(found_net, []):
                if buffer_output.get(inst) and buffer_output[inst] not in found:
                    found.append(buffer_output[inst])
                    level[buffer_output[inst]] = level[found_net] + 1
        return found
    chained = set()
    for net, members in nets.items():
        for inst, pin in members:
            if inst != "PIN" or not re.match(r"scan_in\\?\[(\d+)\\?\]$", pin):
                continue
            index = re.search(r"(\d+)", pin).group(1)
            length = 0
            current = net
            while True:
                reached = reach(current)
                loads = [flop for each in reached for flop in scan_input_of.get(each, [])]
                if len(loads) != 1:
                    break
                flop = loads[0]
                if flop in chained:
                    faults.append(f"chain {index} loops at {flop}")
                    break
                chained.add(flop)
                length += 1
                current = output_of.get(flop)
            ends = [p for each in reach(current) for i, p in nets.get(each, []) if i == "PIN"]
            if length and re.search(r"sync.*\.stage1", flop):
                faults.append(f"chain {index} ends on the synchronizer stage {flop}")
            if not any(re.match(r"scan_out\\?\[%s\\?\]$" % index, p) for p in ends):
                faults.append(f"chain {index} stops after {length} flops short of scan_out[{index}]")
            figures[f"chain_{index}"] = length
    if flops and len(chained) != len(flops):
        faults.append(f"{len(flops) - len(chained)} scan flops are on no chain")

    # ROUTING LAYERS
    top = settings["MAX_ROUTING_LAYER"]
    if LAYERS.index(top) > LAYERS.index(TOP_LAYER):
        faults.append(f"signal routing reaches {top}, above {TOP_LAYER}")
    for layer in sorted({pin["layer"] for pin in pins if pin["layer"]} | special_layers):
        if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(TOP_LAYER):
            faults.append(f"layer {layer} is used above {TOP_LAYER}")

    print("check_floorplan: " + ", ".join(f"{key} {value}" for key, value in figures.items()))
    for fault in faults:
        print(f"check_floorplan: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
