#!/usr/bin/env python3
"""Writes a copy of a netlist with one scan link broken, for the scan checks' bad-input runs.

--cut ties the scan input of one flop low. --swap exchanges the scan inputs of a flop and of the
next flop in its chain, which drops the first one from the chain and leaves it shifting into itself.
The flops are picked by chain and position from the chain extractor's JSON table.
"""
import argparse
import json
import re
import sys
from pathlib import Path


def escaped(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


def scan_input(text, name):
    start = re.search(r"\s" + re.escape(escaped(name)) + r"\s*\(", text)
    if not start:
        sys.exit(f"no instance {name}")
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start.end())
    return pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", help="JSON table of the good netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, help="flop from the scan input, by default the middle one")
    parser.add_argument("--mode", choices=["cut", "swap"], default="cut")
    args = parser.parse_args()

    chain = next(item for item in json.loads(Path(args.chains).read_text()) if item["chain"] == args.chain)
    flops = [cell[0] for cell in chain["cells"] if cell[1] == "flop"]
    position = len(flops) // 2 if args.position is None else args.position
    first = flops[position]
    if "/" in first:
        sys.exit(f"{first} lies inside a block; cut a link of the block's own netlist")
    text = Path(args.netlist).read_text()

    if args.mode == "cut":
        pin = scan_input(text, first)
        text = text[:pin.start()] + ".SI(1'b0)" + text[pin.end():]
        print(f"chain {args.chain}: scan input of {first} (flop {position + 1} of {len(flops)}) tied low")
    else:
        second = flops[position + 1]
        one, two = scan_input(text, first), scan_input(text, second)
        edits = sorted([(one, two.group(0)), (two, one.group(0))], key=lambda item: item[0].start(), reverse=True)
        for pin, value in edits:
            text = text[:pin.start()] + value + text[pin.end():]
        print(f"chain {args.chain}: scan inputs of {first} and {second} (flops {position + 1} and {position + 2}) swapped")
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
