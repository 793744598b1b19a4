import argparse
import csv
import hashlib
import os
import re


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()[:12]


def wider_abstract(text):
    def widen(match):
        return f"SIZE {float(match.group(1)) + 1.08:g} BY {match.group(2)} ;"
    return re.sub(r"SIZE (\S+) BY (\S+) ;", widen, text, count=1)


def drop_port(text, port):
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    return re.sub(rf"^\s*(input|output)\s+{re.escape(port)};\n", "", text, count=1, flags=re.M)


def drop_net(text, net):
    number = re.search(rf"^(\*\d+) {re.escape(net)}$", text, re.M)
    key = number.group(1) if number else net
    start = re.search(rf"^\*D_NET {re.escape(key)} ", text, re.M).start()
    end = text.index("*END", start) + len("*END\n")
    return text[:start] + text[end:]


def slow_clock(text):
    return re.sub(r"(create_clock -name clk -period )\S+", r"\g<1>2000", text, count=1)


def lane_edit(source, target):
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell("rlc_lane")
    layer = layout.find_layer(40, 0)
    shapes = cell.shapes(layer)
    shapes.erase(next(iter(shapes.each())))
    layout.write(target)


def no_clocks(text):
    return "".join(line for line in text.splitlines(keepends=True) if not line.startswith("create_clock"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    level = options.level
    source = os.path.join(options.handoff, level)

    def read(name):
        with open(os.path.join(source, name)) as stream:
            return stream.read()

    # A port that every lane has, and a net that reaches a port.
    port = "retire"
    cases = {
        "abstract_size": (f"{level}.lef", lambda: wider_abstract(read(f"{level}.lef")),
                          "differs from the LEF's SIZE"),
        "fast_view_slow": (f"{level}_FF.lib", lambda: read(f"{level}_SS.lib"),
                           "not ordered SS > TT > FF"),
        "netlist_port": (f"{level}.v", lambda: drop_port(read(f"{level}.v"), port),
                         f"LEF pins missing from the netlist: {port}"),
        "netlist_fill": (f"{level}.v", lambda: read(f"{level}.pg.v"),
                         "fill or tap instances in the netlist without them"),
        "spef_net": (f"{level}_SS.spef", lambda: drop_net(read(f"{level}_SS.spef"), port),
                     f"nets of the netlist missing: {port}"),
        "sdc_clocks": (f"{level}.func.sdc", lambda: no_clocks(read(f"{level}.func.sdc")),
                       "clock clk is not created"),
        "sdc_period": (f"{level}.func.sdc", lambda: slow_clock(read(f"{level}.func.sdc")),
                       "clock clk has period 2000, expected 1000"),
        "manifest_stale": (f"{level}_TT.spef", lambda: read(f"{level}_TT.spef") + "// written again\n",
                           "has changed since the manifest was written"),
    }

    with open(os.path.join(options.handoff, "manifest.csv")) as stream:
        rows = list(csv.DictReader(stream))

    # A top merged with another lane than the one handed off: one M4 shape
    # of the lane's own routing is taken out of the lane's GDS.
    case = os.path.join(options.out, "lane_in_top")
    for other in os.listdir(options.handoff):
        if other != "rlc_lane" and other != "manifest.csv":
            os.makedirs(case, exist_ok=True)
            os.symlink(os.path.abspath(os.path.join(options.handoff, other)), os.path.join(case, other))
    os.makedirs(os.path.join(case, "rlc_lane"))
    for other in os.listdir(source):
        if other != "rlc_lane.gds":
            os.symlink(os.path.abspath(os.path.join(source, other)), os.path.join(case, "rlc_lane", other))
    lane_edit(os.path.join(source, "rlc_lane.gds"), os.path.join(case, "rlc_lane", "rlc_lane.gds"))
    listed = [dict(row) for row in rows]
    for row in listed:
        if row["file"] == "rlc_lane/rlc_lane.gds":
            row["sha256"] = digest(os.path.join(case, "rlc_lane", "rlc_lane.gds"))
    with open(os.path.join(case, "manifest.csv"), "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(listed)
    with open(os.path.join(case, "expected"), "w") as stream:
        stream.write("its rlc_lane cell differs from rlc_lane.gds\n")
    with open(os.path.join(case, "levels"), "w") as stream:
        stream.write("rlc_lane rlc_array\n")
    print("lane_in_top: rlc_lane.gds")

    for case, (name, make, expected) in cases.items():
        folder = os.path.join(options.out, case, level)
        os.makedirs(folder)
        for other in os.listdir(source):
            if other != name:
                os.symlink(os.path.abspath(os.path.join(source, other)), os.path.join(folder, other))
        with open(os.path.join(folder, name), "w") as stream:
            stream.write(make())

        # Only the stale case leaves the manifest behind its file.
        listed = [dict(row) for row in rows]
        if case != "manifest_stale":
            for row in listed:
                if row["file"] == f"{level}/{name}":
                    row["sha256"] = digest(os.path.join(folder, name))
        with open(os.path.join(options.out, case, "manifest.csv"), "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(listed)
        with open(os.path.join(options.out, case, "expected"), "w") as stream:
            stream.write(expected + "\n")
        print(f"{case}: {name}")


if __name__ == "__main__":
    main()
