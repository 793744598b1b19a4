#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

text = Path(args.netlist).read_text()
start = re.search(r"^module\s+%s\s*\(" % re.escape(args.top), text, re.M)
header_end = text.index(");", start.end())
header = text[start.end():header_end]
for port in args.port:
    header, count = re.subn(r"\s*\b%s\b\s*,?" % re.escape(port), " ", header)
    if not count:
        raise SystemExit(f"drop_ports: {port} is no port of {args.top}")
header = re.sub(r",\s*$", "", header.rstrip())
body = text[header_end:]
for port in args.port:
    # The port stays as a wire so that the assignments to it still read.
    body = re.sub(r"^(\s*)output(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"\1wire\2 %s;" % port, body, count=1, flags=re.M)
Path(args.out).write_text(text[:start.end()] + header + body)
