#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)", re.M)

# PORT BUDGETS (ps)
CORE_PERIOD = 1000
RING_PERIOD = 5000
UNCERTAINTY = 30
CORE_INPUTS = [("rd_req_ready", 700), ("link_req_ready", 700), ("rd_data", 450),
               ("pdu_ready", 500), ("rst_n", 500), ("scan_in", 0),
               ("resv_", 550), ("head_pop", 550), ("job_", 550), ("rd_valid", 550), ("link_rsp_", 550)]
CORE_OUTPUTS = [("rd_req_", 750), ("link_req_", 750), ("head_", 550), ("retire", 550),
                ("pdu_", 450), ("scan_out", 0)]
RING_INPUTS = [("ring_in", 2000), ("ring_rst_n", 2000)]
# The ring passes straight from one lane to the next, where both 2.0 ns budgets together leave less than
# the period. ring_out leaves the lane from a flop, so the stand-in gives it a flop's delay instead.
RING_OUT_DELAY = 150
RING_SCAN_BIT = 2
UNTIMED = {"scan_en", "test_mode"}

# PIN SIDES, as the lane places them in its own R0 frame
SOUTH = ("ring_", "scan_", "rst_n", "test_mode")
WEST = ("pdu_",)
PIN_PITCH = 0.288
STRAP_PITCH = 5.4


def read_ports(path):
    ports = []
    for direction, _, msb, lsb, name in PORT.findall(Path(path).read_text()):
        bits = [None] if msb == "" else list(range(int(lsb), int(msb) + 1))
        ports.append((direction, name, bits))
    return ports


def budget(name, table):
    for prefix, delay in table:
        if name.startswith(prefix):
            return delay
    return None


def bit_name(name, bit):
    return name if bit is None else f"{name}[{bit}]"


def write_lef(ports, width, height, path):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO rlc_lane",
             "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN rlc_lane 0 0 ;",
             f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]
    sides = {"east": [], "west": [], "south": []}
    for direction, name, bits in ports:
        side = "south" if name.startswith(SOUTH) else "west" if name.startswith(WEST) else "east"
        sides[side] += [(direction, name, bit) for bit in bits]
    for side, pins in sides.items():
        length = width if side == "south" else height
        start = (length - len(pins) * PIN_PITCH) / 2
        for index, (direction, name, bit) in enumerate(pins):
            at = round((start + index * PIN_PITCH) / 0.048) * 0.048
            if side == "south":
                layer, rect = "M5", (at, 0.0, at + 0.024, 0.24)
            elif side == "east":
                layer, rect = "M4", (width - 0.24, at, width, at + 0.024)
            else:
                layer, rect = "M4", (0.0, at, 0.24, at + 0.024)
            lines += [f"  PIN {bit_name(name, bit)}", f"    DIRECTION {direction.upper()} ;",
                      "    USE SIGNAL ;", "    PORT", f"      LAYER {layer} ;",
                      "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect), "    END",
                      f"  END {bit_name(name, bit)}"]
    for index, net in enumerate(("VDD", "VSS")):
        use = "POWER" if net == "VDD" else "GROUND"
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M5 ;"]
        x = 2.0 + index * STRAP_PITCH / 2
        while x + 0.12 < width - 2.0:
            lines.append(f"        RECT {x:.3f} 1.000 {x + 0.12:.3f} {height - 1.0:.3f} ;")
            x += STRAP_PITCH
        lines += ["    END", f"  END {net}"]
    lines += ["  OBS"] + [f"    LAYER M{layer} ;\n      RECT 0 0 {width:.3f} {height:.3f} ;"
                          for layer in range(1, 6)]
    lines += ["  END", "END rlc_lane", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


def write_lib(ports, width, height, path):
    out = ["library (rlc_lane) {", "  delay_model : table_lookup ;", '  time_unit : "1ps" ;',
           '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;', '  pulling_resistance_unit : "1kohm" ;',
           "  capacitive_load_unit (1, ff) ;", '  leakage_power_unit : "1nW" ;',
           "  nom_process : 1.0 ;", "  nom_voltage : 0.63 ;", "  nom_temperature : 100 ;",
           "  default_max_transition : 320 ;", "  input_threshold_pct_rise : 50 ;",
           "  input_threshold_pct_fall : 50 ;", "  output_threshold_pct_rise : 50 ;",
           "  output_threshold_pct_fall : 50 ;", "  slew_lower_threshold_pct_rise : 10 ;",
           "  slew_lower_threshold_pct_fall : 10 ;", "  slew_upper_threshold_pct_rise : 90 ;",
           "  slew_upper_threshold_pct_fall : 90 ;", "  slew_derate_from_library : 1.0 ;",
           *[f"  type (bus{width}) {{ base_type : array ; data_type : bit ; bit_width : {width} ; "
             f"bit_from : {width - 1} ; bit_to : 0 ; downto : true ; }}"
             for width in sorted({len(bits) for _, _, bits in ports if bits != [None]})],
           "  cell (rlc_lane) {", f"    area : {width * height:.1f} ;", "    is_macro_cell : true ;",
           "    dont_touch : true ;", "    dont_use : true ;"]

    def arc(related, kind, value):
        if kind == "rising_edge":
            body = [f"        cell_rise (scalar) {{ values (\"{value}\") ; }}",
                    f"        cell_fall (scalar) {{ values (\"{value}\") ; }}",
                    '        rise_transition (scalar) { values ("20") ; }',
                    '        fall_transition (scalar) { values ("20") ; }']
        else:
            body = [f"        rise_constraint (scalar) {{ values (\"{value}\") ; }}",
                    f"        fall_constraint (scalar) {{ values (\"{value}\") ; }}"]
        return (["      timing () {", f'        related_pin : "{related}" ;', f"        timing_type : {kind} ;"]
                + body + ["      }"])

    for direction, name, bits in ports:
        bus = bits != [None]
        if bus:
            out.append(f"    bus ({name}) {{")
            out.append(f"      bus_type : bus{len(bits)} ;")
        else:
            out.append(f"    pin ({name}) {{")
        out.append(f"      direction : {direction} ;")
        if name in ("clk", "ring_clk"):
            out += ["      clock : true ;", "      capacitance : 2.0 ;", "    }"]
            continue
        for bit in bits:
            ring = name.startswith("ring") or (name.startswith("scan_") and bit == RING_SCAN_BIT)
            clock, period = ("ring_clk", RING_PERIOD) if ring else ("clk", CORE_PERIOD)
            if bus:
                out.append(f"      pin ({name}[{bit}]) {{")
            if direction == "input":
                out.append("      capacitance : 1.0 ;")
                delay = budget(name, RING_INPUTS if ring else CORE_INPUTS)
                if name not in UNTIMED and delay is not None:
                    out += arc(clock, "setup_rising", period - delay - UNCERTAINTY)
                    out += arc(clock, "hold_rising", 0)
            else:
                out.append("      max_capacitance : 40 ;")
                if name == "ring_out":
                    out += arc(clock, "rising_edge", RING_OUT_DELAY)
                elif budget(name, CORE_OUTPUTS) is not None and not ring:
                    out += arc(clock, "rising_edge", period - budget(name, CORE_OUTPUTS) - UNCERTAINTY)
            if bus:
                out.append("      }")
        out.append("    }")
    out += ["  }", "}", ""]
    Path(path).write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--width", type=float, default=63.0)
    parser.add_argument("--height", type=float, default=130.0)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    args = parser.parse_args()
    ports = read_ports(args.rtl)
    write_lef(ports, args.width, args.height, args.lef)
    write_lib(ports, args.width, args.height, args.lib)


if __name__ == "__main__":
    main()
