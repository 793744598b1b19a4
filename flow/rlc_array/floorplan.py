#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

# SETTINGS
UTILIZATION = 0.54       # spine cells over the spine's free area
CORE_MARGIN = 1.08       # die edge to core, room for the pins
CHANNEL = 12.0           # lane to spine, and lane to lane
HALO = 1.08              # rows kept clear around every macro, as MACRO_HALO in the flow settings
BANK_CHANNEL = 11.0      # between the two bank columns of a group
STRIP_GAP = 3.0          # between the descriptor strip and each bank group
EDGE_STRIP = 4.0         # at least this much at the spine's edges for the second crossbar stage
NORTH_BAND = 75.0
SEGMENTER_SIDE = "west"  # the descriptor's and the context table's pins face this side
PIN_TRACKS = 2           # M4 tracks kept below a south lane for each pin on its south edge
M4_PITCH = 0.048
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

BANK = "fakeram_256x128"
CONTEXT = "fakeram_256x64"
DESCRIPTOR = "fakeram7_2048x39"
LANE = "rlc_lane"

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
SIZE = re.compile(r"^MACRO\s+(\S+)(.*?)^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.M | re.S)
PIN_RECT = re.compile(r"^\s*PIN\s+(\S+)(?:(?!^\s*END).)*?RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", re.M | re.S)
PORT = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[\d+:\d+\])?\s*(\w+)", re.M)


def snap(value, step):
    return round(value / step) * step


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        for name, _, width, height in SIZE.findall(Path(lef).read_text()):
            sizes[name] = (float(width), float(height))
    return sizes


def south_pins(lef, master):
    text = Path(lef).read_text()
    body = text[text.index(f"MACRO {master}"):]
    return sum(1 for name, x0, y0, x1, y1 in PIN_RECT.findall(body)
               if name not in ("VDD", "VSS") and float(y0) <= 0.0)


def read_instances(netlist):
    found = []
    for master, name in INSTANCE.findall(Path(netlist).read_text()):
        if master in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        found.append((master, name.lstrip("\\")))
    return found


def index_of(name):
    numbers = re.findall(r"\d+", name)
    return int(numbers[-1]) if numbers else 0


def plan(instances, sizes, lane_south_pins):
    by_master = {}
    for master, name in instances:
        by_master.setdefault(master, []).append(name)
    banks = sorted(by_master.get(BANK, []), key=index_of)
    lanes = sorted(by_master.get(LANE, []), key=index_of)
    contexts = by_master.get(CONTEXT, [])
    descriptors = by_master.get(DESCRIPTOR, [])
    if (len(banks), len(lanes), len(contexts), len(descriptors)) != (8, 4, 1, 1):
        sys.exit(f"floorplan: the netlist has {len(banks)} banks, {len(lanes)} lanes, {len(contexts)} context "
                 f"tables and {len(descriptors)} descriptor lists, not 8, 4, 1 and 1")

    cell_area = sum(sizes[master][0] * sizes[master][1] for master, _ in instances
                    if master not in (BANK, CONTEXT, DESCRIPTOR, LANE) and master in sizes)
    unknown = Counter(m for m, _ in instances if m not in sizes)
    if unknown:
        sys.exit(f"floorplan: no LEF gives the size of {dict(unknown)}")

    bank_w, bank_h = sizes[BANK]
    context_w, context_h = sizes[CONTEXT]
    strip_w, strip_h = sizes[DESCRIPTOR]
    lane_w, lane_h = sizes[LANE]

    # SPINE WIDTH
    group_w = 2 * bank_w + BANK_CHANNEL
    macro_span = 2 * group_w + 2 * STRIP_GAP + strip_w
    macro_area = sum((w + 2 * HALO) * (h + 2 * HALO) for w, h in
                     [sizes[BANK]] * 8 + [sizes[CONTEXT], sizes[DESCRIPTOR]])
    # A south lane's own south-edge pins are reached below it, between the lane and the die edge
    south_room = math.ceil(lane_south_pins * PIN_TRACKS * M4_PITCH / ROW_HEIGHT) * ROW_HEIGHT
    core_h = 2 * lane_h + CHANNEL + south_room
    spine_area = macro_area + cell_area / UTILIZATION
    spine_w = max(spine_area / core_h, macro_span + 2 * EDGE_STRIP)
    core_w = 2 * (lane_w + CHANNEL) + spine_w
    # A square die: the longer side sets both, and the spine takes any width left over
    side = math.ceil((max(core_w, core_h) + 2 * CORE_MARGIN) / ROW_HEIGHT) * ROW_HEIGHT
    core_x0 = core_y0 = CORE_MARGIN
    core_x1 = core_y1 = side - CORE_MARGIN
    core_h = core_y1 - core_y0
    spine_x0 = core_x0 + lane_w + CHANNEL
    spine_x1 = core_x1 - lane_w - CHANNEL
    spine_w = spine_x1 - spine_x0
    centre = (spine_x0 + spine_x1) / 2

    placed = []

    # LANES
    lane_gap = min(CHANNEL, core_h - 2 * lane_h - south_room)
    lane_south = snap(core_y0 + south_room + (core_h - 2 * lane_h - lane_gap - south_room) / 2, ROW_HEIGHT)
    # Rounded down to a row, so the gap between stacked lanes never grows past the channel
    lane_north = math.floor((lane_south + lane_h + lane_gap) / ROW_HEIGHT + 1e-9) * ROW_HEIGHT
    corners = [(core_x0, lane_north, "R0"), (core_x0, lane_south, "R0"),
               (core_x1 - lane_w, lane_north, "MY"), (core_x1 - lane_w, lane_south, "MY")]
    for name, (x, y, orient) in zip(lanes, corners):
        placed.append((name, x, y, orient))

    # BANK GROUPS
    bank_top = core_y1 - NORTH_BAND
    column_y = [bank_top - bank_h, bank_top - 2 * bank_h - 2 * HALO]
    edge = (spine_w - macro_span) / 2
    west_group = spine_x0 + edge
    east_group = spine_x1 - edge - group_w
    for group, x0 in enumerate((west_group, east_group)):
        # the left column is mirrored so both columns' pins face the channel between them
        columns = [(x0, "MY"), (x0 + bank_w + BANK_CHANNEL, "R0")]
        members = banks[4 * group:4 * group + 4]
        for slot, name in enumerate(members):
            x, orient = columns[slot // 2]
            placed.append((name, x, column_y[slot % 2], orient))

    # DESCRIPTOR AND CONTEXT
    inward = "R0" if SEGMENTER_SIDE == "west" else "MY"
    strip_x = centre - strip_w / 2
    placed.append((descriptors[0], strip_x, bank_top - strip_h, inward))
    placed.append((contexts[0], centre - context_w / 2, bank_top + 2 * HALO, inward))

    lane_boxes = {name: (x, y, x + lane_w, y + lane_h) for name, x, y, _ in placed if name in lanes}
    return {
        "side": side, "core": (core_x0, core_y0, core_x1, core_y1),
        "spine": (spine_x0, spine_x1), "centre": centre, "placed": placed,
        "lanes": lanes, "lane_boxes": lane_boxes, "cell_area": cell_area,
        "macro_area": macro_area, "bank_top": bank_top,
        "spine_utilization": cell_area / (spine_w * core_h - macro_area),
    }


def write_floorplan(design, path):
    core = design["core"]
    lines = ["# DIE",
             f"initialize_floorplan -die_area {{0 0 {design['side']:.3f} {design['side']:.3f}}} "
             f"-core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}} -site asap7sc7p5t",
             "", "# TRACKS", "source $platform/openRoad/make_tracks.tcl",
             "", "# LANES AND MACROS"]
    for name, x, y, orient in design["placed"]:
        x = snap(x, SITE_WIDTH)
        y = snap(y, ROW_HEIGHT)
        # Without -exact the macro moves onto the routing tracks, where the router finds its pins.
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} "
                     f"-orientation {orient}")
    lines.append("")
    lines += [f"# spine cell area {design['cell_area']:.0f} um2, "
              f"spine utilization {100 * design['spine_utilization']:.1f}%", ""]
    Path(path).write_text("\n".join(lines))


def write_pins(design, rtl, path):
    ports = [name for _, name in PORT.findall(Path(rtl).read_text())]
    spine_x0, spine_x1 = design["spine"]
    side = design["side"]

    def group(prefix):
        return " ".join(p for p in ports if p.startswith(prefix))

    lines = ["# NORTH EDGE, OVER THE SPINE"]
    north = " ".join(p for p in ports if p.startswith(("grant", "sdu_")))
    lines.append(f"set_io_pin_constraint -region top:{spine_x0:.2f}-{spine_x1:.2f} -pin_names {{{north}}}")
    lines += ["", "# LANE OUTPUTS, BESIDE THEIR LANES"]
    for lane, name in enumerate(design["lanes"]):
        x0, y0, x1, y1 = design["lane_boxes"][name]
        edge = "left" if x0 < side / 2 else "right"
        lines.append(f"set_io_pin_constraint -region {edge}:{y0:.2f}-{y1:.2f} -pin_names {{{group(f'pdu{lane}_')}}}")
    lines += ["", "# SOUTH EDGE"]
    south = " ".join(p for p in ports if p.startswith(("rst_n", "ring", "scan", "test_mode")))
    lines.append(f"set_io_pin_constraint -region bottom:{spine_x0:.2f}-{spine_x1:.2f} -pin_names {{{south}}}")
    lines.append(f"place_pin -pin_name clk -layer M5 -location {{{snap(design['centre'], 0.048):.3f} 0}} "
                 "-force_to_die_boundary")
    lines.append("")
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--pins", required=True)
    args = parser.parse_args()
    design = plan(read_instances(args.netlist), read_sizes(args.lef + [args.lane_lef]),
                  south_pins(args.lane_lef, LANE))
    write_floorplan(design, args.floorplan)
    write_pins(design, args.rtl, args.pins)
    print(f"die {design['side']:.2f} um, spine {design['spine'][1] - design['spine'][0]:.2f} um wide, "
          f"spine cells {design['cell_area']:.0f} um2, spine utilization {100 * design['spine_utilization']:.1f}%")


if __name__ == "__main__":
    main()
