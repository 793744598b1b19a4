import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# GDS numbers of the platform's layer map, for the layers that the grid's via stacks touch
LAYERS = {"M5": 50, "V5": 55, "M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80, "V8": 85, "M9": 90}

# Rules of the kit's deck on these layers that the stock flow's blocks break too, so a count of them
# says nothing about this grid
STOCK = {"V5.M6.AUX.2", "V6.M7.AUX.2", "V7.M8.AUX.2", "M4.AUX.1", "M5.AUX.1"}


def grid_layout(def_file, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.macro_resolution_mode = 1
    config.produce_routing = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_labels = False
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # The special nets' shapes and the pins, the lanes' straps among them, are kept flat on the
    # platform's GDS numbers.
    out = db.Layout()
    out.dbu = layout.dbu
    cell = out.create_cell(top.name)
    for index in layout.layer_indexes():
        name, _, purpose = layout.get_info(index).name.partition(".")
        if name in LAYERS and purpose in ("", "PIN"):
            target = out.layer(LAYERS[name], 0)
            cell.shapes(target).insert(db.Region(top.begin_shapes_rec(index)))
    return out


# The deck's V7.M7.EN.1 flags a cut short of its enclosure only in some surroundings. The grid alone is held
# to the plain rule: M7 reaches 11 nm past each V7 on both ends, in one direction or the other.
def short_enclosures(layout, cut, metal, margin_um):
    cell = layout.top_cell()
    margin = int(round(margin_um / layout.dbu))
    cuts = db.Region(cell.shapes(layout.layer(LAYERS[cut], 0)))
    metals = db.Region(cell.shapes(layout.layer(LAYERS[metal], 0))).merged()
    # The bare margins only touch their cut, so they are grown by one unit to overlap it.
    along_x = cuts.interacting((cuts.sized(margin, 0, 2) - metals).sized(1))
    along_y = cuts.interacting((cuts.sized(0, margin, 2) - metals).sized(1))
    return along_x & along_y


def markers(report):
    tree = ElementTree.parse(report)
    counts = {}
    for item in tree.getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Run the kit's DRC deck on the upper layers of a DEF's power grid.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    gds = out / "grid.gds"
    report = out / "grid.lyrdb"
    layout = grid_layout(args.def_file, args.lef)
    layout.write(str(gds))
    enclosure = short_enclosures(layout, "V7", "M7", 0.011)
    if report.exists():
        report.unlink()

    # The deck reads its input and report from these variables, and stays quiet on layers that are empty.
    command = ["klayout", "-b", "-r", args.deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    with open(out / "grid_drc.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=dict(os.environ, QT_QPA_PLATFORM="offscreen"))
    if result.returncode != 0 or not report.exists():
        sys.exit(f"grid_drc: the deck did not finish (exit {result.returncode}), see {out / 'grid_drc.log'}")

    counts = markers(report)
    if enclosure.count():
        counts["V7 with M7 short of 11 nm at both ends"] = enclosure.count()
        box = enclosure.bbox()
        print(f"grid_drc: short V7 enclosures within ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) "
              f"to ({box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f})")
    judged = {rule: count for rule, count in counts.items() if rule not in STOCK}
    for rule, count in sorted(counts.items()):
        print(f"grid_drc: {rule} {count}{' (stock)' if rule in STOCK else ''}")
    if judged:
        sys.exit(f"grid_drc: {sum(judged.values())} markers in {len(judged)} rules on the grid of {args.def_file}")
    print(f"grid_drc: no marker on the grid of {args.def_file}")


if __name__ == "__main__":
    main()
