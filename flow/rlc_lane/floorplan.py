#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MACRO_Y_GRID = 2.16
OUTLINE_X_GRID = 0.432   # sites and the M3 and M5 tracks

# PIN SIDES
# In the lane's own R0 frame the spine lies to the east. Every port must
# match exactly one of these prefixes, so a new port stops the flow here.
SIDES = {
    "right": ["clk", "resv_", "head_", "job_", "rd_req_", "rd_", "link_", "retire"],
    "left": ["pdu_"],
    "bottom": ["ring_", "scan_", "rst_n", "test_mode"],
}


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    # A value given to make on its command line wins, as make exports it.
    return {key: os.environ.get(key, value) for key, value in settings.items()}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_netlist(path, top):
    text = Path(path).read_text()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"floorplan: module {top} not found in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if not width:
                ports.append(name)
                continue
            high, low = (int(value) for value in width.strip("[]").split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.append(f"{name}[{bit}]")
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M)
    return ports, [(master, name.lstrip("\\")) for master, name in instances]


def side_of(port):
    base = port.split("[")[0]
    found = [side for side, prefixes in SIDES.items()
             if any(base == prefix or (prefix.endswith("_") and base.startswith(prefix)) for prefix in prefixes)]
    if len(found) != 1:
        sys.exit(f"floorplan: port {port} matches {len(found)} pin sides")
    return found[0]


def union_area(boxes):
    xs = sorted({edge for box in boxes for edge in (box[0], box[2])})
    ys = sorted({edge for box in boxes for edge in (box[1], box[3])})
    total = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                total += (x1 - x0) * (y1 - y0)
    return total


def snap(value, step):
    return round(math.floor(value / step + 1e-9) * step, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_config(args.config)
    top = settings["DESIGN_NAME"]
    utilization = float(settings["CORE_UTILIZATION"]) / 100
    height_goal = float(settings["LANE_HEIGHT"])
    halo = float(settings["MACRO_HALO"])
    growth = float(settings["ROUTED_GROWTH"])
    margin_x = float(settings["CORE_MARGIN_X"])
    margin_y = float(settings["CORE_MARGIN_Y"])
    for name, value, step in (("CORE_MARGIN_X", margin_x, SITE_WIDTH), ("CORE_MARGIN_Y", margin_y, ROW_HEIGHT),
                              ("MACRO_HALO", halo, ROW_HEIGHT)):
        if abs(value / step - round(value / step)) > 1e-6:
            sys.exit(f"floorplan: {name} = {value} is off the {step} um grid")
    channel = float(settings["SRAM_PIN_CHANNEL"])
    staging_master = settings["STAGING_MACRO"]
    queue_master = settings["QUEUE_MACRO"]

    sizes = read_lef_sizes(args.lef)
    ports, instances = read_netlist(args.netlist, top)

    # AREA
    macro_masters = {staging_master, queue_master}
    unknown = sorted({master for master, _ in instances if master not in sizes})
    if unknown:
        sys.exit(f"floorplan: no LEF size for {', '.join(unknown[:5])}")
    # Every flop becomes its scan twin after the floorplan, so the core is
    # sized for the scan flops.
    def placed_size(master):
        twin = re.sub(r"^DFFHQN(x\d+)_", r"SDFH\1_", master)
        return sizes.get(twin, sizes[master])

    cell_area = sum(placed_size(m)[0] * placed_size(m)[1] for m, _ in instances if m not in macro_masters)
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, _ in instances if m in macro_masters)
    routed_area = cell_area * growth
    height = round(round(height_goal / MACRO_Y_GRID) * MACRO_Y_GRID, 4)
    core_bottom, core_top = margin_y, round(height - margin_y, 4)

    # MACROS
    staging = sorted(name for master, name in instances if master == staging_master)
    queues = sorted(name for master, name in instances if master == queue_master)
    if len(staging) != 2 or len(queues) != 1:
        sys.exit(f"floorplan: expected 2 {staging_master} and 1 {queue_master}, found {len(staging)} and {len(queues)}")

    # Both staging buffers sit in the south-east corner and the grant queue in
    # the north-east one, flush with the core's east edge so that no thin rows
    # are left beside them. Their pins face west, toward the lane's logic.
    # The SRAM pins lie on every M4 track, so each macro's y must be a
    # multiple of both the row height and the M4 pitch (2.16 um). The grant
    # queue, flush with the north edge off that grid, left over 4,000 router
    # violations at its pins. The lowest pin of an SRAM lies 48 nm above its
    # edge, and its wire broke M4 spacing to a buffer stacked right below, so
    # one grid step is left between the staging buffers.
    stage_width, stage_height = sizes[staging_master]
    queue_width, queue_height = sizes[queue_master]
    stage_y = round(math.ceil(core_bottom / MACRO_Y_GRID - 1e-9) * MACRO_Y_GRID, 4)
    queue_y = snap(core_top - queue_height, MACRO_Y_GRID)

    def place(width):
        core_right = width - margin_x
        placements = [(name, staging_master, snap(core_right - stage_width, SITE_WIDTH),
                       round(stage_y + index * (stage_height + MACRO_Y_GRID), 4))
                      for index, name in enumerate(staging)]
        placements.append((queues[0], queue_master, snap(core_right - queue_width, SITE_WIDTH), queue_y))
        return placements

    # OUTLINE
    # The core is sized so that the routed cells take the target share of it
    # less the macros and their halos. The halos are clipped to the core, and
    # with the macros flush east their area does not depend on the width.
    def kept_out(width):
        core = (margin_x, core_bottom, width - margin_x, core_top)
        boxes = []
        for _, master, px, py in place(width):
            mw, mh = sizes[master]
            boxes.append((max(px - halo, core[0]), max(py - halo, core[1]),
                          min(px + mw + halo, core[2]), min(py + mh + halo, core[3])))
        return union_area(boxes)

    core_height = core_top - core_bottom
    trial = 2 * margin_x + (routed_area / utilization) / core_height + max(stage_width, queue_width)
    core_width = (routed_area / utilization + kept_out(trial)) / core_height
    width = round(round((core_width + 2 * margin_x) / OUTLINE_X_GRID) * OUTLINE_X_GRID, 4)
    placements = place(width)
    free = (width - 2 * margin_x) * core_height - kept_out(width)
    x = placements[0][2]

    # PIN REGIONS
    macro_top = stage_y + 2 * stage_height + MACRO_Y_GRID + halo + 1.0
    macro_bottom = queue_y - halo - 1.0
    south_end = x - halo - channel
    regions = {
        "right": f"right:{macro_top:.3f}-{macro_bottom:.3f}",
        "left": f"left:5.000-{height - 5:.3f}",
        "bottom": f"bottom:2.000-{south_end:.3f}",
    }
    by_side = {side: [] for side in SIDES}
    for port in ports:
        by_side[side_of(port)].append(port)

    lines = [
        f"# {top}: {len(instances)} instances, cells {cell_area:.1f} um2, macros {macro_area:.1f} um2",
        f"# outline {width:.3f} x {height:.3f} um, routed cells {routed_area:.1f} um2 over {free:.1f} um2 "
        f"free of macros and halos, {100 * routed_area / free:.1f}%",
        f"initialize_floorplan -die_area {{0 0 {width} {height}}} "
        f"-core_area {{{margin_x} {core_bottom} {round(width - margin_x, 4)} {core_top}}} -site asap7sc7p5t",
        "",
    ]
    for name, master, px, py in placements:
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{px} {py}}} -orientation R0 -exact")
    lines.append("")
    lines.append("set block [ord::get_db_block]")
    lines.append("set dbu [[ord::get_db_tech] getDbUnitsPerMicron]")
    for name, master, px, py in placements:
        mw, mh = sizes[master]
        x1 = round(max(margin_x, px - halo - channel), 4)
        lines.append(
            f"set blockage [odb::dbBlockage_create $block [expr {{round({x1} * $dbu)}}] "
            f"[expr {{round({py} * $dbu)}}] [expr {{round({round(px - halo, 4)} * $dbu)}}] [expr {{round({py + mh} * $dbu)}}]]")
        lines.append("$blockage setSoft")
    lines.append("")
    # The clock pin sits mid-way along the spine side, where the top's H-tree
    # tap lands.
    by_side["right"].remove("clk")
    middle = (macro_top + macro_bottom) / 2
    lines.append(f"set_io_pin_constraint -region right:{middle - 0.5:.3f}-{middle + 0.5:.3f} -pin_names clk")
    for side, names in by_side.items():
        if names:
            lines.append(f"set_io_pin_constraint -region {regions[side]} -pin_names {{{' '.join(names)}}}")
    lines.append("")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"floorplan: {width:.3f} x {height:.3f} um, cells {cell_area:.1f} um2 ({routed_area:.1f} um2 routed), "
          f"{100 * routed_area / free:.1f}% of {free:.1f} um2, macros {macro_area:.1f} um2, {len(ports)} pins")


if __name__ == "__main__":
    main()
