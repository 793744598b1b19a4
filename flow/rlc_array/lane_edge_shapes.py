import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# Routing layers of the lane and their GDS numbers in the platform's layer map
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50}

SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)
PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)
PORT_LAYER = re.compile(r"LAYER\s+(\S+)\s*;((?:\s*RECT\s+[-\d.\s]+;)+)")
RECT = re.compile(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def abstract(lef_text, dbu):
    size = SIZE.search(lef_text)
    if not size:
        sys.exit("lane_edge_shapes: no SIZE in the abstract")
    pins = {layer: db.Region() for layer in LAYERS}
    for _, body in PIN.findall(lef_text):
        for layer, rects in PORT_LAYER.findall(body):
            if layer in pins:
                for x0, y0, x1, y1 in RECT.findall(rects):
                    pins[layer].insert(db.Box(*(int(round(float(value) / dbu)) for value in (x0, y0, x1, y1))))
    return float(size.group(1)), float(size.group(2)), pins


def edge_shapes(layout, outline, pins):
    top = layout.top_cell()
    found = {}
    for name, number in LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        metal = db.Region(top.begin_shapes_rec(index)).merged()
        shapes = db.Region()

        # Each piece past the outline belongs to a shape that straddles the edge (a rail or a via pad
        # centred on it), so the shape is taken over as far again inside the edge.
        for piece in (metal - db.Region(outline)).each():
            box = piece.bbox()
            if box.top <= outline.bottom:
                band = db.Box(box.left, box.bottom, box.right, 2 * outline.bottom - box.bottom)
            elif box.bottom >= outline.top:
                band = db.Box(box.left, 2 * outline.top - box.top, box.right, box.top)
            elif box.right <= outline.left:
                band = db.Box(box.left, box.bottom, 2 * outline.left - box.left, box.top)
            else:
                band = db.Box(2 * outline.right - box.right, box.bottom, box.right, box.top)
            shapes += metal & db.Region(band)

        # Shapes that the abstract already gives as pins are known to the router.
        shapes = (shapes.merged() - pins[name]).merged()
        if not shapes.is_empty():
            found[name] = shapes
    return found


def main():
    parser = argparse.ArgumentParser(description="List a hardened block's shapes that reach past its outline.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    width, height, pins = abstract(Path(args.lef).read_text(), dbu)
    outline = db.Box(0, 0, int(round(width / dbu)), int(round(height / dbu)))

    found = edge_shapes(layout, outline, pins)
    lines = []
    for name, shapes in found.items():
        for polygon in shapes.each():
            if not polygon.is_box():
                sys.exit(f"lane_edge_shapes: a {name} shape at the edge is not a rectangle: {polygon}")
            box = polygon.bbox()
            lines.append(f"{name} {box.left * dbu:.4f} {box.bottom * dbu:.4f} {box.right * dbu:.4f} {box.top * dbu:.4f}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    counts = ", ".join(f"{shapes.count()} on {name}" for name, shapes in found.items())
    print(f"lane_edge_shapes: {len(lines)} shapes past the outline of {width:g} x {height:g} um ({counts or 'none'})")


if __name__ == "__main__":
    main()
