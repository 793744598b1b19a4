#!/usr/bin/env python3
import sys

header = None
totals = None
runs = 0
for path in sys.argv[1:]:
    table = None
    checked = False
    with open(path) as log:
        for line in log:
            words = line.split()
            if words[:2] == ["LOSS", "lane"]:
                header = words[2:]
            elif words[:2] == ["LOSS", "all"]:
                table = [int(word) for word in words[2:]]
            elif words[:3] == ["LOSS", "CHECK", "PASS:"]:
                checked = True
    if table is None or not checked:
        sys.exit(f"{path}: no loss table or its check failed")
    totals = table if totals is None else [a + b for a, b in zip(totals, table)]
    runs += 1

if totals is None:
    sys.exit("no logs given")

print(f"{runs} runs, lanes summed")
print(" ".join(f"{name:>8}" for name in header))
print(" ".join(f"{value:>8}" for value in totals))
print(" ".join(f"{100.0 * value / totals[0]:>7.2f}%" for value in totals))
