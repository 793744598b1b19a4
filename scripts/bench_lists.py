#!/usr/bin/env python3
"""Fails unless the lane's sign-off runs the same bench entries as the top's."""
import json
import sys


def entries(path):
    try:
        return json.load(open(path))['bench']['plusargs']
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f'bench lists: cannot read the entries of {path}: {error}')


if len(sys.argv) != 3:
    sys.exit('usage: bench_lists.py TOP_JSON LANE_JSON')
top_path, lane_path = sys.argv[1:]
top, lane = entries(top_path), entries(lane_path)
if not top:
    sys.exit(f'bench lists: {top_path} has no entries')
if top != lane:
    for entry in top:
        if entry not in lane:
            print(f'bench lists: only in {top_path}: {entry}')
    for entry in lane:
        if entry not in top:
            print(f'bench lists: only in {lane_path}: {entry}')
    if sorted(top) == sorted(lane):
        print('bench lists: same entries in another order')
    sys.exit(1)
print(f'bench lists: {len(top)} entries, the same in {top_path} and {lane_path}')
