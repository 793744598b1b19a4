#!/usr/bin/env python3
import argparse
import math
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

# SETTINGS
UTILIZATION = 0.54       # routed spine cells over the spine's free area
# Routed spine cells over the scan netlist's cells at RTL freeze (10,498 over 8,770 um2): buffers,
# clock trees, hold buffers and sizing that the layout adds to the synthesized netlist.
LAYOUT_GROWTH = 1.197
CORE_MARGIN = 1.08       # die edge to core, room for the pins
CHANNEL = 12.0           # widest gap between stacked lanes
HALO = 1.08              # rows kept clear around every macro, as MACRO_HALO in the flow settings
BANK_CHANNEL = 11.0      # between the two bank columns of a group
STRIP_GAP = 3.0          # between the descriptor strip and each bank group
EDGE_STRIP = 4.0         # at least this much beside each lane for the second crossbar stage
# Rows between the core's side and each lane, for the port and hold buffers of the lane's outputs. Without
# them those buffers crowded under the south lanes and their wires into the die margin.
OUTER_STRIP = 2.16
NORTH_BAND = 75.0
SEGMENTER_SIDE = "west"  # the descriptor's pins face this side, and the context table stands at this end
# M4 tracks kept below a lane for each pin on its south edge. With two, the wires to the east lanes' pins
# overflowed the room at the lane's spine-side corner by a track.
PIN_TRACKS = 3
M4_PITCH = 0.048
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
PLAIN_FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|SL)$")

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


def read_goal(limits, figure):
    with open(limits, "rb") as file:
        goals = tomllib.load(file).get("goal", [])
    for goal in goals:
        if goal.get("figure") == figure and "max" in goal:
            return float(goal["max"])
    sys.exit(f"floorplan: {limits} sets no maximum for {figure}")


def plan(instances, sizes, lane_south_pins, die_goal):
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

    cells = [master for master, _ in instances if master not in (BANK, CONTEXT, DESCRIPTOR, LANE)]
    unknown = Counter(m for m in cells + [BANK, CONTEXT, DESCRIPTOR, LANE] if m not in sizes)
    if unknown:
        sys.exit(f"floorplan: no LEF gives the size of {dict(unknown)}")
    cell_area = sum(sizes[master][0] * sizes[master][1] for master in cells)

    # SPINE CELLS AFTER LAYOUT
    # Every plain flop becomes the scan flop of its drive before placement.
    scan_area = cell_area
    for master in cells:
        found = PLAIN_FLOP.match(master)
        if found:
            scan = f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}"
            if scan not in sizes:
                sys.exit(f"floorplan: no LEF gives the size of {scan}")
            scan_area += (sizes[scan][0] - sizes[master][0]) * sizes[master][1]
    routed_area = scan_area * LAYOUT_GROWTH

    bank_w, bank_h = sizes[BANK]
    context_w, context_h = sizes[CONTEXT]
    strip_w, strip_h = sizes[DESCRIPTOR]
    lane_w, lane_h = sizes[LANE]

    # CORE SIZE
    # The spine is the core less the lanes, channels included. Its free area, the spine less the SRAMs
    # and every keep-out, holds the routed cells at the target utilization.
    free_area = routed_area / UTILIZATION
    macro_area = sum((w + 2 * HALO) * (h + 2 * HALO) for w, h in
                     [sizes[BANK]] * 8 + [sizes[CONTEXT], sizes[DESCRIPTOR]])
    lane_area = 4 * (lane_w + 2 * HALO) * (lane_h + 2 * HALO)
    by_area = math.sqrt(free_area + macro_area + lane_area)
    # A lane's south-edge pins are reached below it, so room for them is kept under each lane.
    south_room = math.ceil(lane_south_pins * PIN_TRACKS * M4_PITCH / ROW_HEIGHT) * ROW_HEIGHT
    by_height = 2 * (lane_h + south_room)
    group_w = 2 * bank_w + BANK_CHANNEL
    macro_span = 2 * group_w + 2 * STRIP_GAP + strip_w
    by_width = 2 * (OUTER_STRIP + lane_w + HALO + EDGE_STRIP + HALO) + macro_span
    # A square die: the largest need sets both sides, rounded up to a row
    side = math.ceil((max(by_area, by_height, by_width) + 2 * CORE_MARGIN) / ROW_HEIGHT) * ROW_HEIGHT
    # The die may not pass the specification's area goal. Where the cells alone would take it past, the
    # side stops at the goal and the spine runs a little above the target utilization.
    largest = math.floor(math.sqrt(die_goal) / ROW_HEIGHT) * ROW_HEIGHT
    if max(by_height, by_width) + 2 * CORE_MARGIN > largest:
        sys.exit(f"floorplan: the lanes and SRAMs need a die side of more than {largest:.2f} um, "
                 f"the most that the goal of {die_goal:.0f} um2 allows")
    side = min(side, largest)
    core_x0 = core_y0 = CORE_MARGIN
    core_x1 = core_y1 = side - CORE_MARGIN
    core_h = core_y1 - core_y0
    spine_x0 = core_x0 + OUTER_STRIP + lane_w
    spine_x1 = core_x1 - OUTER_STRIP - lane_w
    spine_w = spine_x1 - spine_x0
    centre = (spine_x0 + spine_x1) / 2
    need = {"area": by_area, "height": by_height, "width": by_width}

    placed = []

    # LANES
    lane_gap = min(CHANNEL, core_h - 2 * lane_h - south_room)
    lane_south = snap(core_y0 + south_room + (core_h - 2 * lane_h - lane_gap - south_room) / 2, ROW_HEIGHT)
    # Rounded down to a row, so the gap between stacked lanes never grows past the channel
    lane_north = math.floor((lane_south + lane_h + lane_gap) / ROW_HEIGHT + 1e-9) * ROW_HEIGHT
    west_x = core_x0 + OUTER_STRIP
    east_x = core_x1 - OUTER_STRIP - lane_w
    corners = [(west_x, lane_north, "R0"), (west_x, lane_south, "R0"),
               (east_x, lane_north, "MY"), (east_x, lane_south, "MY")]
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
    # The context table stands at the segmenter's end of the north band, over the outer bank column, with
    # its pins toward the band. On the centre line it split the band under the ingress pins, and the
    # band's east-west traffic crossed over it. It is centred in the band's height, so that the lane's
    # wires pass below and above it rather than through a slot on the bank column.
    if SEGMENTER_SIDE == "west":
        context_x, outward = west_group, "MY"
    else:
        context_x, outward = east_group + group_w - context_w, "R0"
    lowest = bank_top + 2 * HALO
    highest = core_y1 - HALO - context_h
    context_y = snap((lowest + highest) / 2, ROW_HEIGHT)
    placed.append((contexts[0], context_x, context_y, outward))

    lane_boxes = {name: (x, y, x + lane_w, y + lane_h) for name, x, y, _ in placed if name in lanes}
    core_area = (core_x1 - core_x0) * core_h
    return {
        "side": side, "core": (core_x0, core_y0, core_x1, core_y1),
        "spine": (spine_x0, spine_x1), "centre": centre, "placed": placed,
        "lanes": lanes, "lane_boxes": lane_boxes, "cell_area": cell_area, "scan_area": scan_area,
        "routed_area": routed_area, "macro_area": macro_area, "lane_area": lane_area, "need": need,
        "bank_top": bank_top, "die_goal": die_goal, "capped": by_area + 2 * CORE_MARGIN > largest,
        "lane_gap": lane_north - lane_south - lane_h, "south_room": south_room,
        "lane_edge": edge, "spine_utilization": routed_area / (core_area - macro_area - lane_area),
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
    lines += ["", "# ROOM UNDER THE SOUTH LANES",
              "# The rows under a south lane are kept free for the wires to its south-edge pins, which overflowed",
              "# at the lane's spine-side corner while the placer filled those rows. The blockage is soft because",
              "# the rows' taps lie under it."]
    core_y0 = design["core"][1]
    for name in design["lanes"]:
        x0, y0, x1, y1 = design["lane_boxes"][name]
        if y0 - core_y0 > design["south_room"] + 1e-6:
            continue
        x0, x1, y0 = snap(x0, SITE_WIDTH), snap(x1, SITE_WIDTH), snap(y0, ROW_HEIGHT)
        lines.append(f"create_blockage -region {{{x0:.3f} {core_y0:.3f} {x1:.3f} {y0:.3f}}} -soft")
    lines.append("")
    lines += [f"# spine cells {design['cell_area']:.0f} um2 synthesized, {design['routed_area']:.0f} um2 expected "
              f"routed, spine utilization {100 * design['spine_utilization']:.1f}%", ""]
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
    parser.add_argument("--limits", required=True, help="the specification's limits, with the die area goal")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--pins", required=True)
    args = parser.parse_args()
    design = plan(read_instances(args.netlist), read_sizes(args.lef + [args.lane_lef]),
                  south_pins(args.lane_lef, LANE), read_goal(args.limits, "die_area_um2"))
    write_floorplan(design, args.floorplan)
    write_pins(design, args.rtl, args.pins)
    need = design["need"]
    print(f"floorplan: spine cells {design['cell_area']:.0f} um2 synthesized, {design['scan_area']:.0f} um2 with scan "
          f"flops, {design['routed_area']:.0f} um2 expected routed")
    print(f"floorplan: core side needed {need['area']:.2f} um by area, {need['height']:.2f} um by the lanes' height, "
          f"{need['width']:.2f} um by the lanes and SRAMs across")
    print(f"floorplan: keep-outs {design['macro_area']:.0f} um2 of SRAMs and {design['lane_area']:.0f} um2 of lanes")
    if design["capped"]:
        print(f"floorplan: die side held to the goal of {design['die_goal']:.0f} um2")
    print(f"floorplan: die {design['side']:.2f} um square ({design['side'] ** 2:.0f} um2), spine "
          f"{design['spine'][1] - design['spine'][0]:.2f} um wide, stacked lanes {design['lane_gap']:.2f} um apart, "
          f"{design['lane_edge']:.2f} um from a lane to its bank group, spine utilization "
          f"{100 * design['spine_utilization']:.1f}%")


if __name__ == "__main__":
    main()
