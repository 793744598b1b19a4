#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Fail where a scan chain holds a synchronizer stage.")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="module to trace, by default the last one in the file")
    parser.add_argument("--synchronizers", type=int, required=True, help="first stages that the netlist must have")
    args = parser.parse_args()

    lefs = sorted(scan_chains.KIT_LEF.glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted(scan_chains.KIT_LEF.glob("fakeram*.lef"))
    try:
        design = scan_chains.load(args.netlist, args.top, scan_chains.read_directions(lefs), {})
    except (scan_chains.Fault, KeyError, IndexError, ValueError, OSError) as error:
        print(f"scan synchronizers: FAIL cannot read {args.netlist}: {error}")
        return 1

    # STAGES
    level = design.level
    stages = {inst: "first" for inst in design.stages}
    for inst, (master, pins) in level.insts.items():
        if not (scan_chains.FLOP.match(master) and "D" in pins):
            continue
        sources = scan_chains.sequential_sources(level, pins["D"], 2, {})
        source = next(iter(sources)) if len(sources) == 1 else None
        if source in design.stages and design.domain.get(inst) == design.domain.get(source):
            stages[inst] = "second"

    # CHAINS
    faults = []
    firsts = sum(1 for stage in stages.values() if stage == "first")
    if firsts != args.synchronizers:
        faults.append(f"{firsts} synchronizer first stages found, {args.synchronizers} expected")
    for index in sorted(design.chains):
        cells = design.chains[index]["cells"]
        for position, (path, kind, _, _) in enumerate(cells):
            if path in stages:
                where = "ends on" if position == len(cells) - 1 else "runs through"
                faults.append(f"chain {index} {where} the synchronizer {stages[path]} stage {path}")
    if not design.chains:
        faults.append("no scan chain traced")

    for inst in sorted(stages):
        print(f"scan synchronizers: {stages[inst]} stage {inst} ({level.insts[inst][0]})")
    for fault in faults:
        print(f"scan synchronizers: FAIL {fault}")
    if faults:
        return 1
    print(f"scan synchronizers: PASS {len(stages)} stages, none in the {len(design.chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
