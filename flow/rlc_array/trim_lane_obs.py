import argparse
import re
from pathlib import Path

RECT = re.compile(r"^(\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)(\s*;.*)$")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")


def trim(text):
    width = height = None
    inside = False
    trimmed = 0
    lines = []
    for line in text.splitlines():
        size = SIZE.match(line)
        if size:
            width, height = float(size.group(1)), float(size.group(2))
        if line.strip() == "OBS":
            inside = True
        elif inside and line.strip() == "END":
            inside = False
        rect = RECT.match(line) if inside else None
        if rect:
            x0, y0, x1, y1 = (float(value) for value in rect.group(2, 3, 4, 5))
            box = (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))
            if box != (x0, y0, x1, y1):
                trimmed += 1
                line = f"{rect.group(1)}{box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g}{rect.group(6)}"
        lines.append(line)
    if width is None:
        raise SystemExit("trim_lane_obs: no SIZE in the LEF")
    return "\n".join(lines) + "\n", trimmed


def add_edges(text, edges):
    lines = text.splitlines()
    start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        raise SystemExit("trim_lane_obs: no OBS in the LEF")
    added = []
    for entry in edges.split("\n"):
        if not entry.strip():
            continue
        fields = entry.split()
        if len(fields) != 5:
            raise SystemExit(f"trim_lane_obs: unreadable edge shape: {entry}")
        layer, x0, y0, x1, y1 = fields[0], *(float(value) for value in fields[1:])
        added += [f"    LAYER {layer} ;", f"     RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;"]
    lines[start + 1:start + 1] = added
    return "\n".join(lines) + "\n", len(added) // 2


def main():
    parser = argparse.ArgumentParser(description="Copy a block's abstract LEF with its obstructions cut back to its outline.")
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--edges", help="shapes past the outline (layer and box in um a line), kept as obstructions")
    args = parser.parse_args()
    text, trimmed = trim(Path(args.lef).read_text())
    print(f"trim_lane_obs: {trimmed} obstruction rectangles cut back to the outline")
    if args.edges:
        text, added = add_edges(text, Path(args.edges).read_text())
        print(f"trim_lane_obs: {added} shapes past the outline added as obstructions")
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
