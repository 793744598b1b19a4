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


def main():
    parser = argparse.ArgumentParser(description="Copy a block's abstract LEF with its obstructions cut back to its outline.")
    parser.add_argument("lef")
    parser.add_argument("out")
    args = parser.parse_args()
    text, trimmed = trim(Path(args.lef).read_text())
    Path(args.out).write_text(text)
    print(f"trim_lane_obs: {trimmed} obstruction rectangles cut back to the outline")


if __name__ == "__main__":
    main()
