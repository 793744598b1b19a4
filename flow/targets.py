#!/usr/bin/env python3
import argparse
import csv
import gzip
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import read_config, read_lef, statements  # noqa: E402

# TARGETS
UTILIZATION_PCT = 54.0
UTILIZATION_BAND = 5.0
CHANNEL_UM = 12.0
SLVT_PCT = 25.0
HOLD_PCT = {"lane": 8.0, "top": 10.0}
IR_PCT = {"lane": 0.5, "top": 2.5}
IR_TOTAL_PCT = 3.0

LANE = "rlc_lane"
NOT_USED = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")
HOLD = re.compile(r"^hold")
TOLERANCE = 0.005

failed = False


class InputError(Exception):
    pass


def report(level, figure, value, target, passed):
    global failed
    failed = failed or not passed
    print(f"{level} {figure}: {value}, target {target}: {'PASS' if passed else 'FAIL'}")


def not_measured(level, figure, reason):
    global failed
    failed = True
    print(f"{level} {figure}: not measured, {reason}: FAIL")


# LAYOUT FILES
def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} is missing")
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


def read_sites(paths):
    sites = {}
    for path in paths:
        for name, width, height in re.findall(r"^SITE\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              read_text(path), re.M | re.S):
            sites[name] = (float(width), float(height))
    return sites


def read_masters(paths):
    for path in paths:
        read_text(path)
    masters = read_lef(paths)
    if not masters:
        raise InputError("the LEFs hold no macro")
    return masters


def read_def(path, masters, sites):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    declared = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    if not (units and die and declared):
        raise InputError(f"{path} has no units, die area or components")
    units = int(units.group(1))
    die = tuple(int(value) / units for value in die.groups())

    components = []
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        if len(words) < 3:
            raise InputError(f"{path}: cannot read the component '{item[:60]}'")
        master = words[2]
        if master not in masters:
            raise InputError(f"{path}: no LEF gives {master}")
        component = {"name": words[1].replace("\\", ""), "master": master, "placed": bool(place),
                     "block": masters[master]["block"]}
        if place:
            width, height = masters[master]["size"]
            if place.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(place.group(2)) / units, int(place.group(3)) / units
            component["box"] = (x, y, x + width, y + height)
            component["orient"] = place.group(4)
        components.append(component)
    if len(components) != int(declared.group(1)):
        raise InputError(f"{path}: {len(components)} components read of {declared.group(1)} declared")

    rows = []
    for site, x, y, count, across, step_x in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+\d+",
            text, re.M):
        if site not in sites:
            raise InputError(f"{path}: no LEF gives the site {site}")
        x, y = int(x) / units, int(y) / units
        width = int(count) * int(step_x) / units if int(count) > 1 else sites[site][0]
        rows.append((x, y, x + width, y + int(across) * sites[site][1]))
    if not rows:
        raise InputError(f"{path} has no rows")
    return die, components, rows


def load(args):
    masters = read_masters(args.lef)
    sites = read_sites(args.lef)
    return read_def(args.def_file, masters, sites) + (masters,)


# GEOMETRY
def area(box):
    return max(box[2] - box[0], 0.0) * max(box[3] - box[1], 0.0)


def clip(box, bound):
    return (max(box[0], bound[0]), max(box[1], bound[1]), min(box[2], bound[2]), min(box[3], bound[3]))


def union_area(boxes):
    xs = sorted({edge for box in boxes for edge in (box[0], box[2])})
    ys = sorted({edge for box in boxes for edge in (box[1], box[3])})
    total = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                total += (x1 - x0) * (y1 - y0)
    return total


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def cell_area(component, masters):
    width, height = masters[component["master"]]["size"]
    return width * height


def standard_cells(components):
    return [c for c in components if not c["block"] and not NOT_USED.match(c["master"])]


# UTILIZATION
def utilization(args):
    settings = read_config(args.config)
    if "MACRO_HALO" not in settings:
        raise InputError(f"{args.config} sets no MACRO_HALO")
    halo = float(settings["MACRO_HALO"])
    die, components, rows, masters = load(args)
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    blocks = [c for c in components if c["block"]]
    unplaced = [c["name"] for c in blocks if not c["placed"]]
    if unplaced:
        raise InputError(f"{len(unplaced)} macros are not placed, such as {unplaced[0]}")

    kept_out = union_area([clip(grow(c["box"], halo), core) for c in blocks]) if blocks else 0.0
    free = area(core) - kept_out
    used = sum(cell_area(c, masters) for c in standard_cells(components))
    if free <= 0:
        raise InputError("the macros and keep-outs cover the whole core")
    share = 100 * used / free
    low, high = UTILIZATION_PCT - UTILIZATION_BAND, UTILIZATION_PCT + UTILIZATION_BAND
    lanes = sum(1 for c in blocks if c["master"] == LANE)
    srams = len(blocks) - lanes
    what = f"{srams} SRAM{'s' * (srams != 1)}" + (f" and {lanes} lanes" if lanes else "")
    report(args.level, "utilization", f"{share:.1f}% ({used:.1f} um2 of cells over {free:.1f} um2, the core "
           f"{area(core):.1f} um2 less {what} with {halo:g} um keep-outs; tap, fill, filler and decap cells "
           f"not counted)", f"{UTILIZATION_PCT:g}% +/- {UTILIZATION_BAND:g} points, a band of our own because "
           f"the plan gives the target without a tolerance", low <= share <= high)


# CHANNELS
def channels(args):
    die, components, rows, masters = load(args)
    lanes = {c["name"]: c for c in components if c["master"] == LANE}
    if not lanes:
        raise InputError(f"no {LANE} instance in {args.def_file}")
    unplaced = [name for name, c in lanes.items() if not c["placed"]]
    if unplaced:
        raise InputError(f"{', '.join(unplaced)} not placed")
    spine = [c["box"] for c in components if c["placed"] and c["master"] != LANE] + rows
    centre = (die[0] + die[2]) / 2

    for name in sorted(lanes):
        x0, y0, x1, y1 = lanes[name]["box"]
        west = (x0 + x1) / 2 < centre
        beside = [b for b in spine if b[1] < y1 - TOLERANCE and y0 + TOLERANCE < b[3]]
        if west:
            gaps = [b[0] - x1 for b in beside if b[2] > x1 + TOLERANCE]
        else:
            gaps = [x0 - b[2] for b in beside if b[0] < x0 - TOLERANCE]
        figure = f"channel {name} to spine"
        if not gaps:
            not_measured(args.level, figure, f"no spine row or cell lies beside {name}")
            continue
        gap = max(min(gaps), 0.0)
        report(args.level, figure, f"{gap:.2f} um ({'east' if west else 'west'} edge of the lane to the "
               f"nearest row or placed object)", f"<= {CHANNEL_UM:g} um", gap <= CHANNEL_UM + TOLERANCE)

    for west in (True, False):
        stack = sorted((c["box"][1], name) for name, c in lanes.items()
                       if ((c["box"][0] + c["box"][2]) / 2 < centre) == west)
        for (_, lower), (_, upper) in zip(stack, stack[1:]):
            gap = lanes[upper]["box"][1] - lanes[lower]["box"][3]
            report(args.level, f"channel {lower} to {upper}", f"{gap:.2f} um (stacked lanes, abstract edges)",
                   f"<= {CHANNEL_UM:g} um", gap <= CHANNEL_UM + TOLERANCE)


# SLVT SHARE
def slvt(args):
    die, components, rows, masters = load(args)
    cells = standard_cells(components)
    if not cells:
        raise InputError(f"no standard cells in {args.def_file}")
    count = sum(1 for c in cells if SLVT.search(c["master"]))
    share = 100 * count / len(cells)
    report(args.level, "SLVT share", f"{share:.2f}% ({count} of {len(cells)} cells; tap, fill, filler and decap "
           f"cells not counted)", f"<= {SLVT_PCT:g}%", share <= SLVT_PCT)


# HOLD BUFFERS
def hold(args):
    die, components, rows, masters = load(args)
    cells = standard_cells(components)
    if not cells:
        raise InputError(f"no standard cells in {args.def_file}")
    total = sum(cell_area(c, masters) for c in cells)
    buffers = [c for c in cells if HOLD.match(c["name"])]
    share = 100 * sum(cell_area(c, masters) for c in buffers) / total
    limit = HOLD_PCT[args.level.split()[0]]
    report(args.level, "hold buffers", f"{share:.2f}% ({len(buffers)} cells named hold*, "
           f"{sum(cell_area(c, masters) for c in buffers):.1f} of {total:.1f} um2)", f"< {limit:g}% of cell area",
           share < limit)


# IR DROP
def read_supply(path):
    text = read_text(path)
    found = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([\d.]+)\s*\)", text) or \
        re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    if not found:
        raise InputError(f"{path} gives no supply voltage")
    return float(found.group(1))


def read_voltages(folder, net):
    path = Path(folder) / f"{net}.voltage.csv"
    nodes = []
    rows = csv.reader(read_text(path).splitlines())
    header = next(rows, [])
    if "Voltage" not in header or "Instance" not in header:
        raise InputError(f"{path} has no Instance and Voltage columns")
    column, instance = header.index("Voltage"), header.index("Instance")
    for number, row in enumerate(rows, 2):
        try:
            nodes.append((float(row[column]), row[instance]))
        except (IndexError, ValueError):
            raise InputError(f"{path} line {number} cannot be read")
    if not nodes:
        raise InputError(f"{path} holds no node")
    return nodes


def level_drop(folder, supply):
    power, power_at = min(read_voltages(folder, "VDD"))
    ground, ground_at = max(read_voltages(folder, "VSS"))
    return supply - power, power_at, ground, ground_at


def ir(args):
    # The limit holds for each supply net, so the VDD drop and the VSS rise
    # are judged one by one; their sum is printed but is no target.
    supply = read_supply(args.lib)
    drops = {}
    for level, folder in (("lane", args.lane), ("top", args.top)):
        if folder is None:
            print(f"{level} IR drop: not run, no sign-off folder of the {level} given")
            continue
        try:
            power, power_at, ground, ground_at = level_drop(folder, supply)
        except InputError as error:
            not_measured(level, "IR drop", error)
            continue
        drops[level] = {"VDD": power, "VSS": ground}
        for net, drop, where in (("VDD", power, power_at), ("VSS", ground, ground_at)):
            share = 100 * drop / supply
            report(level, f"IR drop on {net}", f"{share:.3f}% ({1000 * drop:.2f} mV at {where}, from "
                   f"{folder}/{net}.voltage.csv, supply {supply:g} V from {Path(args.lib).name})",
                   f"<= {IR_PCT[level]:g}%", share <= IR_PCT[level] + 1e-9)
        print(f"{level} IR drop, both rails added: {100 * (power + ground) / supply:.3f}% "
              f"({1000 * (power + ground):.2f} mV), reported only")
    if args.lane is None or args.top is None:
        print("levels IR drop: not run, it needs both levels' sign-off folders")
    elif len(drops) == 2:
        for net in ("VDD", "VSS"):
            total = drops["lane"][net] + drops["top"][net]
            share = 100 * total / supply
            report("levels", f"IR drop on {net}", f"{share:.3f}% (lane plus top, {1000 * total:.2f} mV)",
                   f"<= {IR_TOTAL_PCT:g}%", share <= IR_TOTAL_PCT + 1e-9)
    else:
        not_measured("levels", "IR drop", "a level's figure is missing")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name, function in (("utilization", utilization), ("channels", channels), ("slvt", slvt), ("hold", hold)):
        command = commands.add_parser(name)
        command.add_argument("--level", required=True, help="lane or top, then an optional stage word")
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("--lef", action="append", required=True)
        if name == "utilization":
            command.add_argument("--config", required=True)
        command.set_defaults(function=function)
    command = commands.add_parser("ir")
    command.add_argument("--lane", help="the lane's sign-off ir folder")
    command.add_argument("--top", help="the top's sign-off ir folder")
    command.add_argument("--lib", required=True, help="a Liberty file of the kit at the nominal corner")
    command.set_defaults(function=ir)
    args = parser.parse_args()

    if getattr(args, "level", "lane").split()[0] not in HOLD_PCT:
        parser.error("--level must start with lane or top")
    try:
        args.function(args)
    except (InputError, OSError, UnicodeDecodeError, ValueError) as error:
        not_measured(getattr(args, "level", "levels"), args.command, error)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
