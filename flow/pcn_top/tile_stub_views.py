#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

# SIZES
# The tile is about 85 x 100 um at 52% utilization. Its flow writes DIE_AREA
# once synthesis has run, and that number wins over the estimate.
DEFAULT_WIDTH = 85.0
DEFAULT_HEIGHT = 100.0
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
MARGIN = 1.08  # die to core in the tile

# PIN GEOMETRY
PIN_LAYER = "M5"
TRACK_PITCH = 0.048
TRACK_OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_DEPTH = 0.240
LANE_SPAN = 0.6  # share of the core width taken by the lane pins

# M6 POWER AND OPEN BANDS
# As in the tile's own grid: a VDD and VSS strap pair every 5.76 um, and a
# 1.92 um band midway between pairs that the tile leaves to the top, which is
# a third of its M6 tracks.
BAND_PERIOD = 5.76
BAND_OPEN = 1.92
STRAP_WIDTH = 0.288
STRAP_SPACING = 0.096
STRAP_OFFSET = 0.3  # first strap above the core's lower edge

# BUDGETS (ps)
# The stub's arcs are the tile's port budgets turned inside out, so that the
# top is timed against what the tile was promised. The tile was closed against
# these input and output delays, with 30 ps of setup uncertainty of its own.
# What is left of the 1000 ps cycle is what the tile may take inside, so setup
# and clock-to-output are the period less the budget less 30.
PERIOD = 1000.0
SETUP_UNCERTAINTY = 30.0
PROBE_INPUT = 550.0
CONTROL_INPUT = 500.0
LANE_OUTPUT = 450.0
SCAN_BUDGET = PERIOD / 2

# The slow and typical views carry the budgets. The fast view carries the
# least the tile can take: a flop clock-to-output at FF with no tree inside,
# and no hold margin asked of the top.
FAST_CLOCK_TO_OUTPUT = 40.0
OUTPUT_TRANSITION = 20.0
VOLTAGES = {"slow": 0.63, "typical": 0.70, "fast": 0.77}
TEMPERATURES = {"slow": 100, "typical": 0, "fast": 25}
INPUT_CAPACITANCE = 0.6
CLOCK_CAPACITANCE = 2.0


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def read_die_area(path):
    text = Path(path).read_text()
    match = re.search(r"DIE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text)
    if not match:
        raise SystemExit(f"{path}: no DIE_AREA")
    x0, y0, x1, y1 = (float(v) for v in match.groups())
    return x1 - x0, y1 - y0


def ports():
    inputs = ["trace_rst_n", "cfg_shift", "cfg_in", "cfg_update", "scan_mode", "scan_en"]
    inputs += [f"scan_in[{c}]" for c in range(4)]
    outputs = ["cfg_out"] + [f"scan_out[{c}]" for c in range(4)]
    return inputs, outputs


def track_x(x):
    return round(TRACK_OFFSET + round((x - TRACK_OFFSET) / TRACK_PITCH) * TRACK_PITCH, 3)


def pin_positions(width):
    core = width - 2 * MARGIN
    places = {}

    # north edge, probes in index order
    for index in range(1024):
        places[f"probe[{index}]"] = ("north", track_x(MARGIN + (index + 0.5) * core / 1024))

    # south edge, lanes around the middle with the clock between the halves
    middle = width / 2
    lane_pitch = snap(core * LANE_SPAN / 64, TRACK_PITCH)
    lane_start = middle - 32 * lane_pitch
    for lane in range(64):
        shift = 1 if lane >= 32 else 0
        places[f"lane[{lane}]"] = ("south", track_x(lane_start + (lane + shift) * lane_pitch))
    places["trace_clk"] = ("south", track_x(middle))

    inputs, outputs = ports()
    control_start = lane_start - (len(inputs) + len(outputs) + 2) * lane_pitch
    for index, name in enumerate(inputs + outputs):
        places[name] = ("south", track_x(control_start + index * lane_pitch))
    return places


def write_lef(path, width, height):
    places = pin_positions(width)
    inputs, outputs = ports()
    directions = {name: "INPUT" for name in inputs + ["trace_clk"]}
    directions.update({name: "INPUT" for name in places if name.startswith("probe")})
    directions.update({name: "OUTPUT" for name in outputs})
    directions.update({name: "OUTPUT" for name in places if name.startswith("lane")})

    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO pcn_tile",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN pcn_tile 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    for name, (side, x) in places.items():
        y0, y1 = (height - PIN_DEPTH, height) if side == "north" else (0.0, PIN_DEPTH)
        use = "CLOCK" if name == "trace_clk" else "SIGNAL"
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {directions[name]} ;",
            f"    USE {use} ;",
            "    PORT",
            f"      LAYER {PIN_LAYER} ;",
            f"        RECT {x - PIN_WIDTH / 2:.3f} {y0:.3f} {x + PIN_WIDTH / 2:.3f} {y1:.3f} ;",
            "    END",
            f"  END {name}",
        ]

    # straps and bands
    straps = {"VDD": [], "VSS": []}
    bands = []
    low = MARGIN + STRAP_OFFSET
    while low + 2 * STRAP_WIDTH + STRAP_SPACING <= height - MARGIN:
        straps["VDD"].append((low, low + STRAP_WIDTH))
        straps["VSS"].append((low + STRAP_WIDTH + STRAP_SPACING, low + 2 * STRAP_WIDTH + STRAP_SPACING))
        middle = low + STRAP_WIDTH + STRAP_SPACING / 2 + BAND_PERIOD / 2
        if middle + BAND_OPEN / 2 <= height:
            bands.append((middle - BAND_OPEN / 2, middle + BAND_OPEN / 2))
        low += BAND_PERIOD
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        lines += [f"        RECT {MARGIN:.3f} {low:.3f} {width - MARGIN:.3f} {high:.3f} ;" for low, high in straps[net]]
        lines += ["    END", f"  END {net}"]

    # M6 is obstructed outside the bands, straps aside
    pieces = sorted(straps["VDD"] + straps["VSS"] + bands)
    blocked = []
    edge = 0.0
    for low, high in pieces:
        if low - edge > 0.1:
            blocked.append((edge, low - 0.05))
        edge = high + 0.05
    if height - edge > 0.1:
        blocked.append((edge, height))

    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M5"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["    LAYER M6 ;"]
    lines += [f"      RECT 0.000 {low:.3f} {width:.3f} {high:.3f} ;" for low, high in blocked]
    lines += ["  END", "END pcn_tile", "", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


def scalar(kind, value):
    return [f"        {kind} (scalar) {{", f'          values ("{value:.1f}");', "        }"]


def constraint_arcs(setup, hold):
    lines = ["      timing () {", '        related_pin : "trace_clk";', "        timing_type : setup_rising;"]
    lines += scalar("rise_constraint", setup) + scalar("fall_constraint", setup) + ["      }"]
    lines += ["      timing () {", '        related_pin : "trace_clk";', "        timing_type : hold_rising;"]
    lines += scalar("rise_constraint", hold) + scalar("fall_constraint", hold) + ["      }"]
    return lines


def output_arc(delay):
    lines = ["      timing () {", '        related_pin : "trace_clk";', "        timing_type : rising_edge;",
             "        timing_sense : non_unate;"]
    lines += scalar("cell_rise", delay) + scalar("cell_fall", delay)
    lines += scalar("rise_transition", OUTPUT_TRANSITION) + scalar("fall_transition", OUTPUT_TRANSITION)
    return lines + ["      }"]


def write_liberty(path, corner):
    inputs, outputs = ports()
    slow = corner != "fast"
    probe_setup = PERIOD - PROBE_INPUT - SETUP_UNCERTAINTY
    control_setup = PERIOD - CONTROL_INPUT - SETUP_UNCERTAINTY
    scan_setup = PERIOD - SCAN_BUDGET - SETUP_UNCERTAINTY
    lane_delay = PERIOD - LANE_OUTPUT - SETUP_UNCERTAINTY if slow else FAST_CLOCK_TO_OUTPUT
    scan_delay = PERIOD - SCAN_BUDGET - SETUP_UNCERTAINTY if slow else FAST_CLOCK_TO_OUTPUT

    lines = [
        f"library (pcn_tile_{corner}) {{",
        "  delay_model : table_lookup;",
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  pulling_resistance_unit : "1kohm";',
        '  leakage_power_unit : "1nW";',
        "  capacitive_load_unit (1, ff);",
        f"  nom_voltage : {VOLTAGES[corner]};",
        f"  nom_temperature : {TEMPERATURES[corner]};",
        "  nom_process : 1;",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  default_max_transition : 320;",
        "  cell (pcn_tile) {",
        "    area : 8500;",
        "    interface_timing : true;",
        "    dont_use : true;",
        "    dont_touch : true;",
        "    pin (trace_clk) {",
        "      direction : input;",
        "      clock : true;",
        f"      capacitance : {CLOCK_CAPACITANCE};",
        "    }",
    ]

    def bus(name, width, direction, body):
        out = [f"    bus ({name}) {{", f"      bus_type : {name}_bus;", f"      direction : {direction};"]
        return out + body + ["    }"]

    lines[1:1] = [
        "  type (probe_bus) { base_type : array; data_type : bit; bit_width : 1024; bit_from : 1023; bit_to : 0; }",
        "  type (lane_bus) { base_type : array; data_type : bit; bit_width : 64; bit_from : 63; bit_to : 0; }",
        "  type (scan_in_bus) { base_type : array; data_type : bit; bit_width : 4; bit_from : 3; bit_to : 0; }",
        "  type (scan_out_bus) { base_type : array; data_type : bit; bit_width : 4; bit_from : 3; bit_to : 0; }",
    ]

    lines += bus("probe", 1024, "input", [f"      capacitance : {INPUT_CAPACITANCE};"] + constraint_arcs(probe_setup, 0.0))
    for name in inputs:
        if name.startswith("scan_in"):
            continue
        lines += [f"    pin ({name}) {{", "      direction : input;", f"      capacitance : {INPUT_CAPACITANCE};"]
        lines += constraint_arcs(control_setup, 0.0) + ["    }"]
    lines += bus("scan_in", 4, "input", [f"      capacitance : {INPUT_CAPACITANCE};"] + constraint_arcs(scan_setup, 0.0))
    lines += bus("lane", 64, "output", output_arc(lane_delay))
    lines += ["    pin (cfg_out) {", "      direction : output;"] + output_arc(lane_delay) + ["    }"]
    lines += bus("scan_out", 4, "output", output_arc(scan_delay))
    lines += ["  }", "}", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die-area", help="the tile's core_area.mk, for its size")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height = DEFAULT_WIDTH, DEFAULT_HEIGHT
    if args.die_area and Path(args.die_area).exists():
        width, height = read_die_area(args.die_area)
    width, height = snap(width, SITE_WIDTH), snap(height, ROW_HEIGHT)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_lef(out / "pcn_tile.lef", width, height)
    for corner in ("slow", "typical", "fast"):
        write_liberty(out / f"pcn_tile_{corner}.lib", corner)
    print(f"pcn_tile stub views {width:.3f} x {height:.3f} um in {out}")


if __name__ == "__main__":
    main()
