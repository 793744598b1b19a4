#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a top netlist with one lane's clock tap buffer taken out.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lane", default="u_lane2")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    statements = text.split(";")

    # LANE INSTANCE
    lane_index = None
    for index, statement in enumerate(statements):
        if re.search(r"\brlc_lane\s+" + re.escape(args.lane) + r"\s*\(", statement):
            lane_index = index
            break
    if lane_index is None:
        sys.exit(f"no instance {args.lane} of rlc_lane in {args.netlist}")
    clock = re.search(r"\.clk\(\s*(\S+?)\s*\)", statements[lane_index])
    if not clock:
        sys.exit(f"{args.lane} has no clk connection")
    tap_net = clock.group(1)

    # TAP BUFFER
    output_pin = re.compile(r"\.Y\(\s*" + re.escape(tap_net) + r"\s*\)")
    buffers = [index for index, statement in enumerate(statements) if output_pin.search(statement)]
    if len(buffers) != 1:
        sys.exit(f"{len(buffers)} cells drive {tap_net}, expected one buffer")
    buffer = statements[buffers[0]]
    source = re.search(r"\.A\(\s*(\S+?)\s*\)", buffer)
    if not source:
        sys.exit(f"the driver of {tap_net} has no A input")

    # The lane's clock pin moves up to the buffer's input net, and the buffer goes.
    statements[lane_index] = statements[lane_index].replace(clock.group(0), f".clk({source.group(1)})")
    name = buffer.split()[1]
    del statements[buffers[0]]
    with open(args.output, "w") as stream:
        stream.write(";".join(statements))
    print(f"removed {name}, which drove {args.lane}/clk from {source.group(1)}")


if __name__ == "__main__":
    main()
