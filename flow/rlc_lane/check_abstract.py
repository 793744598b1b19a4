#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# GDS layers of the kit's map
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50}
CUTS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45}
OUTLINE_LAYER = (235, 0)

MACRO = re.compile(r"^\s*MACRO\s+(\S+)", re.M)
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)
ORIGIN = re.compile(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", re.M)
PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)
OBS = re.compile(r"^\s*OBS\s*$(.*?)^\s*END\s*$", re.M | re.S)
LAYER = re.compile(r"LAYER\s+(\S+)\s*;((?:\s*RECT\s+(?:MASK\s+\d+\s+)?[-\d.\s]+;)*)")
RECT = re.compile(r"RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")

failures = []


def fail(message):
    failures.append(message)
    print(f"abstract: FAIL {message}")


def to_dbu(value, dbu):
    return int(round(float(value) / dbu))


def read_lef(path, dbu):
    text = Path(path).read_text()
    macro = MACRO.search(text)
    size = SIZE.search(text)
    if not (macro and size):
        raise SystemExit(f"abstract: FAIL {path} has no MACRO or SIZE")
    origin = ORIGIN.search(text)
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        fail(f"{path} has its origin at {origin.group(1)} {origin.group(2)}, not at 0 0")

    def shapes(body):
        found = {}
        for layer, rects in LAYER.findall(body):
            region = found.setdefault(layer, db.Region())
            for x0, y0, x1, y1 in RECT.findall(rects):
                region.insert(db.Box(*(to_dbu(value, dbu) for value in (x0, y0, x1, y1))))
        return found

    pins = {}
    for name, body in PIN.findall(text):
        layers = shapes(body)
        if re.search(r"USE\s+(POWER|GROUND)\s*;", body) and set(layers) != {"M5"}:
            fail(f"supply pin {name} is on {', '.join(sorted(layers)) or 'no layer'}, not on M5 alone")
        for layer, region in layers.items():
            pins.setdefault(layer, db.Region()).insert(region)
    obs_bodies = OBS.findall(text)
    obstructions = shapes(obs_bodies[0]) if obs_bodies else {}
    width, height = (to_dbu(value, dbu) for value in size.groups())
    return macro.group(1), db.Box(0, 0, width, height), pins, obstructions


def main():
    parser = argparse.ArgumentParser(description="Compare a block's abstract with its GDS at the outline.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    for path in (args.gds, args.lef):
        if not Path(path).is_file():
            print(f"abstract: FAIL {path} is missing")
            return 1

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"abstract: FAIL {args.gds} has {len(tops)} top cells")
        return 1
    top = tops[0]
    dbu = layout.dbu
    name, size, pins, obstructions = read_lef(args.lef, dbu)
    if name != top.name:
        fail(f"the LEF's macro {name} is not the GDS's top cell {top.name}")

    # OUTLINE
    outline_index = layout.find_layer(*OUTLINE_LAYER)
    outline = db.Region(top.begin_shapes_rec(outline_index)).bbox() if outline_index is not None else db.Box()
    if outline.empty():
        print(f"abstract: FAIL {args.gds} has no outline on {OUTLINE_LAYER[0]}/{OUTLINE_LAYER[1]}")
        return 1
    if outline != size:
        fail(f"the LEF's SIZE {size.to_dtype(dbu)} is not the GDS's outline {outline.to_dtype(dbu)}")
    boundary = db.Region(outline)

    # SHAPES PAST THE OUTLINE
    # Every layer is read, the routing layers and their cuts first among them.
    drawn = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        layer = next((metal for metal, number in {**METALS, **CUTS}.items() if number == info.layer), None)
        if layer in METALS:
            drawn.setdefault(layer, db.Region()).insert(region)
        if region.bbox().empty() or region.bbox().inside(outline):
            continue
        past = region.outside(boundary) + (region.overlapping(boundary) - boundary)
        label = f"{layer} ({info})" if layer else str(info)
        fail(f"{label} has {past.count()} shapes past the outline, within {past.bbox().to_dtype(dbu)}")

    # OBSTRUCTIONS
    for layer, region in obstructions.items():
        if not (region - boundary).is_empty():
            fail(f"obstruction on {layer} reaches past the outline, to {region.bbox().to_dtype(dbu)}")
    for layer in METALS:
        if layer not in drawn:
            continue
        cover = obstructions.get(layer, db.Region()) + pins.get(layer, db.Region())
        bare = (drawn[layer].merged() & boundary) - cover.merged()
        if not bare.is_empty():
            fail(f"{bare.count()} pieces of drawn {layer} lie under no obstruction or pin, within {bare.bbox().to_dtype(dbu)}")

    pin_layers = [layer for layer, region in pins.items() if not region.is_empty()]
    print(f"abstract: {top.name} {outline.width() * dbu:g} x {outline.height() * dbu:g} um, "
          f"{sum(region.count() for region in drawn.values())} shapes on M1 to M5, pins on {', '.join(sorted(pin_layers))}")
    if failures:
        print(f"abstract: FAIL {len(failures)} faults")
        return 1
    print("abstract: PASS every shape lies inside the outline, and the obstructions cover M1 to M5")
    return 0


if __name__ == "__main__":
    sys.exit(main())
