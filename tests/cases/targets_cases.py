#!/usr/bin/env python3
# Writes the small bad layouts and IR results on which flow/targets.py must fail.
import sys
from pathlib import Path

OUT = Path(sys.argv[1])
HEADER = "# Written by tests/cases/targets_cases.py, do not edit.\n"
UNITS = 1000

LEF = HEADER + """VERSION 5.8 ;
SITE asap7sc7p5t
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END asap7sc7p5t
MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.324 BY 0.270 ;
END BUFx2_ASAP7_75t_L
MACRO BUFx2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.324 BY 0.270 ;
END BUFx2_ASAP7_75t_SL
MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.108 BY 0.270 ;
END TAPCELL_ASAP7_75t_L
MACRO FILLER_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END FILLER_ASAP7_75t_SL
MACRO fakeram_case
  CLASS BLOCK ;
  SIZE 4.000 BY 4.000 ;
END fakeram_case
MACRO rlc_lane
  CLASS BLOCK ;
  SIZE 20.000 BY 40.000 ;
END rlc_lane
END LIBRARY
"""


def um(value):
    return round(value * UNITS)


def write_def(name, design, size, rows, components):
    lines = [HEADER.rstrip(), "VERSION 5.8 ;", f"DESIGN {design} ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {um(size)} {um(size)} ) ;"]
    for index, (x, y, sites) in enumerate(rows):
        lines.append(f"ROW ROW_{index} asap7sc7p5t {um(x)} {um(y)} {'N' if index % 2 == 0 else 'FS'} "
                     f"DO {sites} BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for instance, master, x, y, orient in components:
        lines.append(f"    - {instance} {master} + PLACED ( {um(x)} {um(y)} ) {orient} ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    (OUT / name).write_text("\n".join(lines))


def fill_rows(count, master, prefix, x0, y0, sites_per_row, width):
    cells = []
    per_row = int(sites_per_row * 0.054 / width)
    for index in range(count):
        row, column = divmod(index, per_row)
        cells.append((f"{prefix}{index}", master, x0 + column * width, y0 + row * 0.27, "N"))
    return cells


def write_voltages(folder, net, voltages):
    path = OUT / folder
    path.mkdir(parents=True, exist_ok=True)
    lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
    lines += [f"cell_{index},{net},M1,{index * 0.054:.4f},0.2700,{voltage}" for index, voltage in enumerate(voltages)]
    (path / f"{net}.voltage.csv").write_text("\n".join(lines) + "\n")


OUT.mkdir(parents=True, exist_ok=True)
(OUT / "cells.lef").write_text(LEF)
(OUT / "supply.lib").write_text("/* Written by tests/cases/targets_cases.py, do not edit. */\n"
                                "library (case) {\n  nom_voltage : 0.7;\n  voltage_map (VDD, 0.7);\n}\n")

# UTILIZATION
# A 10.8 um core with one 4 um SRAM: 80.6 um2 stay free, and 700 buffers fill 76% of them.
core_rows = [(0.0, 0.27 * index, 200) for index in range(40)]
sram = [("u_ram", "fakeram_case", 3.0, 3.0, "N")]
buffers = fill_rows(700, "BUFx2_ASAP7_75t_L", "cell", 0.0, 0.0, 200, 0.324)
write_def("utilization_bad.def", "rlc_lane", 10.8, core_rows, sram + buffers)

# SLVT SHARE
# 4 of 10 cells are SLVT; the SLVT filler and the tap do not count.
cells = [(f"cell{index}", "BUFx2_ASAP7_75t_SL" if index < 4 else "BUFx2_ASAP7_75t_L", 0.324 * index, 0.0, "N")
         for index in range(10)]
cells += [("tap0", "TAPCELL_ASAP7_75t_L", 4.0, 0.27, "FS"), ("fill0", "FILLER_ASAP7_75t_SL", 4.2, 0.27, "FS")]
write_def("slvt_bad.def", "rlc_lane", 10.8, core_rows, cells)

# HOLD BUFFERS
# Hold repair names its buffers hold*: 2 of 10 equal cells are 20% of the area.
cells = [(f"hold{index}" if index < 2 else f"cell{index}", "BUFx2_ASAP7_75t_L", 0.324 * index, 0.0, "N")
         for index in range(10)]
write_def("hold_bad.def", "rlc_lane", 10.8, core_rows, cells)

# CHANNELS
# West lanes 14 um apart, with the spine's rows starting 15 um east of them. The east side is within the target.
rows = [(1.0, 0.27 * index, 1796) for index in range(4)]
rows += [(36.0, 1.08 + 0.27 * index, 780) for index in range(360)]
lanes = [("u_lane0", "rlc_lane", 1.0, 55.08, "N"), ("u_lane1", "rlc_lane", 1.0, 1.08, "N"),
         ("u_lane2", "rlc_lane", 79.0, 53.08, "FN"), ("u_lane3", "rlc_lane", 79.0, 1.08, "FN")]
write_def("channels_bad.def", "rlc_array", 100.0, rows, lanes + [("u_cell", "BUFx2_ASAP7_75t_L", 40.0, 2.0, "N")])

# IR DROP
# Lane 4.1 mV (0.59%), top 22.9 mV (3.3%), against a good lane of 1 mV.
write_voltages("ir_lane_bad", "VDD", [0.7, 0.6985, 0.6960])
write_voltages("ir_lane_bad", "VSS", [0.0, 0.0001])
write_voltages("ir_lane_good", "VDD", [0.7, 0.6995])
write_voltages("ir_lane_good", "VSS", [0.0, 0.0005])
write_voltages("ir_top_bad", "VDD", [0.7, 0.6785])
write_voltages("ir_top_bad", "VSS", [0.0, 0.0069])
write_voltages("ir_broken", "VDD", [0.7, "0.69x"])
write_voltages("ir_broken", "VSS", [0.0])
