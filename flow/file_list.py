#!/usr/bin/env python3
import argparse
import glob
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--section", default="", help="a key of the design file that holds its own file list, such as bench")
parser.add_argument("--drop", action="append", default=[], help="a file pattern to leave out")
parser.add_argument("--root", default=".", help="the folder that the design's paths count from")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)
patterns = design[args.section]["files"] if args.section else design["files"]

files = []
for pattern in patterns:
    found = sorted(glob.glob(os.path.join(args.root, pattern)))
    found = [os.path.normpath(path) for path in found]
    if not found and not glob.has_magic(pattern):
        sys.exit(f"file_list: {pattern} does not exist")
    for path in found:
        relative = os.path.relpath(path, args.root)
        if path not in files and not any(glob.fnmatch.fnmatch(relative, drop) for drop in args.drop):
            files.append(path)
print("\n".join(files))
