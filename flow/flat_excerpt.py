#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import subprocess
import sys

TIMING_RUNS = ["func_SS", "func_FF", "shift_SS", "shift_FF"]
CLOCK_RUNS = ["func_SS", "func_FF"]
LIMIT = 70
SCRIPTS = ["flow/flat_load.tcl", "flow/flat_timing.tcl", "flow/clock_measure.tcl", "flow/flat_extract.tcl",
           "tools/flat.mk"]
CLASSES = [
    (re.compile(r"^spine>u_lane\d+$"), "spine into a lane"),
    (re.compile(r"^u_lane\d+>spine$"), "lane into the spine"),
    (re.compile(r"^u_lane\d+>lanes$"), "lane to another lane"),
    (re.compile(r"^u_lane(\d+)>spine>u_lane\1$"), "lane round trip"),
    (re.compile(r"^u_lane\d+$"), "within a lane"),
]


def digest(path):
    # A SPEF carries the date it was written, so that line is left out and a rebuild can be matched.
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        if str(path).endswith(".spef"):
            for line in stream:
                if not line.startswith(b"*DATE"):
                    hasher.update(line)
        else:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()[:16]


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def timing_lines(run, path):
    lines = path.read_text().splitlines()
    title = [line for line in lines if line.startswith("# ") and line != "# end" and "paths:" not in line]
    worst = {}
    for line in lines:
        found = re.match(r"^worst_(setup|hold) (-?[\d.]+) ps, (\d+) failing", line)
        if found:
            worst[found.group(1)] = f"{found.group(2)} ps ({found.group(3)} failing)"
    if set(worst) != {"setup", "hold"}:
        sys.exit(f"{path}: no worst setup and hold lines")
    best = {}
    for line in lines:
        fields = line.split()
        if len(fields) < 2 or line.startswith(("#", "level", "worst", " ")) or fields[0] in (
                "top_netlist", "top_spef", "lane_netlist", "lane_spef", "sdc"):
            continue
        for pattern, name in CLASSES:
            if pattern.match(fields[0]):
                if fields[1] == "none":
                    break
                slack = float(fields[1])
                if name not in best or slack < best[name][0]:
                    best[name] = (slack, line)
                break
        else:
            sys.exit(f"{path}: unparsed line: {line}")
    paths = [line.strip() for line in lines if re.match(r"^  worst_(setup|hold) ", line)]
    if len(paths) != 2:
        sys.exit(f"{path}: no worst setup and hold paths")
    check = "hold" if run.endswith("_FF") else "setup"
    out = [f"timing {run}: worst setup {worst['setup']}, worst hold {worst['hold']}; worst {check} by class"]
    out += paths
    out += [line for line in title[1:]]
    for _, name in CLASSES:
        out.append(best[name][1] if name in best else f"{name}: no path")
    return out


def clock_lines(run, path, full):
    lines = path.read_text().splitlines()
    verdicts = [line for line in lines if re.match(r"^(tap_spread|insertion_max|skew|insertion_min) ", line)]
    if len(verdicts) != 4:
        sys.exit(f"{path}: the clock figures are incomplete")
    out = [f"clocks {run}: " + lines[0].lstrip("# ")]
    if full:
        start = next(index for index, line in enumerate(lines) if line.startswith("tap "))
        out += [line for line in lines[start:] if not line.startswith("#") and line not in verdicts
                and not line.startswith(("insertion", "tap_spread", "skew"))][:13]
    return out + verdicts


def main():
    parser = argparse.ArgumentParser(description="Write the committed excerpt of the flat timing runs.")
    parser.add_argument("--reports", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    args = parser.parse_args()
    reports = pathlib.Path(args.reports)

    commit = git("rev-parse", "--short", "HEAD")
    tracked = SCRIPTS + [name for name in args.inputs if name.startswith("constraints/")]
    changed = git("status", "--porcelain", "--", *tracked)
    out = [f"Flat timing excerpt, written by flow/flat_excerpt.py from the reports in {reports}/.",
           f"Commit {commit}, " + ("with local changes to " + ", ".join(line[3:] for line in changed.splitlines())
                                   if changed else "scripts and constraints as committed") + "."]
    out.append("Inputs (sha256, first 16 digits; SPEF without its *DATE line):")
    for name in dict.fromkeys(args.inputs):
        if name == "none":
            out.append("  none              top parasitics: development run, top wires unloaded, clocks ideal")
        elif pathlib.Path(name).is_file():
            out.append(f"  {digest(name)}  {name}")
        else:
            out.append(f"  missing           {name}")

    out.append("Columns: class, slack, launch and capture clock arrival (ps), start -> end.")
    for run in TIMING_RUNS:
        path = reports / f"timing_{run}.rpt"
        out += timing_lines(run, path) if path.is_file() else [f"timing {run}: not run"]
    for run in CLOCK_RUNS:
        path = reports / f"clocks_{run}.rpt"
        out += clock_lines(run, path, run == CLOCK_RUNS[0]) if path.is_file() else [f"clocks {run}: not run"]

    if len(out) >= LIMIT:
        sys.exit(f"the excerpt has {len(out)} lines, the limit is {LIMIT - 1}")
    pathlib.Path(args.output).write_text("\n".join(out) + "\n")
    print(f"wrote {args.output}, {len(out)} lines")


if __name__ == "__main__":
    main()
