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
    rows = int(height_goal / ROW_HEIGHT)
    height = round(rows * ROW_HEIGHT, 4)
    width = snap((cell_area + macro_area) / utilization / height + SITE_WIDTH, SITE_WIDTH)

    # MACROS
    staging = sorted(name for master, name in instances if master == staging_master)
    queues = sorted(name for master, name in instances if master == queue_master)
    if len(staging) != 2 or len(queues) != 1:
        sys.exit(f"floorplan: expected 2 {staging_master} and 1 {queue_master}, found {len(staging)} and {len(queues)}")

    # Both staging buffers sit in the south-east corner and the grant queue in
    # the north-east one, flush with the east edge so that no thin rows are
    # left beside them. Their pins face west, toward the lane's logic.
    # The SRAM pins lie on every M4 track, so each macro's y must be a
    # multiple of both the row height and the M4 pitch (2.16 um). The grant
    # queue, flush with the north edge off that grid, left over 4,000 router
    # violations at its pins. The lowest pin of an SRAM lies 48 nm above its
    # edge, and its wire broke M4 spacing to a buffer stacked right below, so
    # one grid step is left between the staging buffers.
    placements = []
    stage_width, stage_height = sizes[staging_master]
    x = snap(width - stage_width, SITE_WIDTH)
    for index, name in enumerate(staging):
        placements.append((name, staging_master, x, round(index * (stage_height + MACRO_Y_GRID), 4)))
    queue_width, queue_height = sizes[queue_master]
    queue_y = snap(height - queue_height, MACRO_Y_GRID)
    placements.append((queues[0], queue_master, snap(width - queue_width, SITE_WIDTH), queue_y))

    # PIN REGIONS
    macro_top = 2 * stage_height + MACRO_Y_GRID + halo + 1.0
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
        f"# core {width:.3f} x {height:.3f} um at {100 * (cell_area + macro_area) / (width * height):.1f}%",
        f"initialize_floorplan -die_area {{0 0 {width} {height}}} -core_area {{0 0 {width} {height}}} -site asap7sc7p5t",
        "",
    ]
    for name, master, px, py in placements:
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{px} {py}}} -orientation R0 -exact")
    lines.append("")
    lines.append("set block [ord::get_db_block]")
    lines.append("set dbu [[ord::get_db_tech] getDbUnitsPerMicron]")
    for name, master, px, py in placements:
        mw, mh = sizes[master]
        x1 = max(0.0, px - halo - channel)
        lines.append(
            f"set blockage [odb::dbBlockage_create $block [expr {{round({x1} * $dbu)}}] "
            f"[expr {{round({py} * $dbu)}}] [expr {{round({px - halo} * $dbu)}}] [expr {{round({py + mh} * $dbu)}}]]")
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
    print(f"floorplan: {width:.3f} x {height:.3f} um, cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
          f"{len(ports)} pins")


if __name__ == "__main__":
    main()
