#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Spoil a good lane GDS and abstract, one fault a case.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lef = Path(args.lef).read_text()
    width, height = (float(value) for value in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef).groups())

    # GDS WITH AN M3 WIRE PAST THE EAST EDGE
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    top.shapes(layout.layer(30, 0)).insert(db.DBox(width - 0.5, height / 2, width + 0.1, height / 2 + 0.018))
    layout.write(str(out / "edge_wire.gds"))

    # ABSTRACTS
    obstruction = re.compile(r"(LAYER M2 ;\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)")
    past = obstruction.sub(lambda m: f"{m.group(1)}{m.group(2)} {m.group(3)} {m.group(4)} {float(m.group(5)) + 0.05:g}",
                           lef, count=1)
    bare = re.sub(r"(\n\s*OBS\s*\n(?:.*\n)*?)\s*LAYER M1 ;\s*RECT[^;]*;", r"\1", lef, count=1)
    size = lef.replace(f"SIZE {width:g} BY {height:g}", f"SIZE {width:g} BY {height + 0.27:g}", 1)
    supply = re.sub(r"(PIN VDD.*?LAYER )M5", r"\1M4", lef, count=1, flags=re.S)
    for name, text in (("obstruction_past", past), ("obstruction_missing", bare), ("size", size),
                       ("supply_layer", supply)):
        if text == lef:
            raise SystemExit(f"abstract_bad: the {name} case left the abstract unchanged")
        (out / f"{name}.lef").write_text(text)


if __name__ == "__main__":
    main()
