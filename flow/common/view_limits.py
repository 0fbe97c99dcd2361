#!/usr/bin/env python3

# write_timing_model gives each input check as one value, taken at the input
# slew of its session, so the models of a slew sweep may differ in those values
# and in the delays of arcs from a data input. Checks become tables on the
# constrained pin's slew, such delays tables on input slew and load.

import argparse
import re
import sys

TEMPLATE = "pcn_input_slew"
DELAY_TEMPLATE = "pcn_input_slew_load"
DELAY_START = re.compile(r'^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\) \{$')
CHECK_START = re.compile(r'^(\s*)(rise|fall)_constraint\(scalar\) \{$')
VALUE = re.compile(r'^\s*values\("([-\d.eE+]+)"\);$')
PIN = re.compile(r'^    pin\("([^"]+)"\) \{$')
INDEX = re.compile(r'index_1\("([^"]*)"\)')


def fail(message):
    print(f"view_limits: {message}", file=sys.stderr)
    sys.exit(2)


def pin_limits(lines, slew_limit):
    """Limit line for each pin, found from the first model."""
    limits = {}
    pin = None
    direction = None
    loads = []
    for line in lines:
        match = PIN.match(line)
        if match:
            pin, direction, loads = match.group(1), None, []
            continue
        if pin is None:
            continue
        stripped = line.strip()
        if stripped.startswith("direction :"):
            direction = stripped.split(":")[1].strip(" ;")
        elif stripped.startswith("index_1("):
            loads += [float(value) for value in INDEX.search(stripped).group(1).split(",")]
        elif line == "    }":
            if direction == "input":
                limits[pin] = f"max_transition : {slew_limit:.5f};"
            elif direction == "output":
                if not loads:
                    fail(f"output pin {pin} has no load table")
                limits[pin] = f"max_capacitance : {max(loads):.5f};"
            else:
                fail(f"pin {pin} has direction {direction}")
            pin = None
    return limits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slews", type=float, nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()
    if len(args.models) != len(args.slews):
        fail(f"{len(args.models)} models for {len(args.slews)} slews")

    models = []
    for path in args.models:
        with open(path) as file:
            models.append(file.read().split("\n"))
    first = models[0]
    if any(len(model) != len(first) for model in models):
        fail("the models differ in length, so a slew changed more than the input checks")

    limits = pin_limits(first, max(args.slews))
    axis = ", ".join(f"{slew:.5f}" for slew in args.slews)
    out = []
    checks = 0
    delays = 0
    delay_loads = None
    index = 0
    while index < len(first):
        line = first[index]
        check = CHECK_START.match(line)
        if check:
            values = []
            for model in models:
                match = VALUE.match(model[index + 1])
                if model[index] != line or not match or model[index + 2].strip() != "}":
                    fail(f"line {index + 1}: a check that is not a single value")
                values.append(match.group(1))
            indent = check.group(1)
            out.append(f"{indent}{check.group(2)}_constraint({TEMPLATE}) {{")
            out.append(f'{indent}  values("{", ".join(values)}");')
            out.append(f"{indent}}}")
            checks += 1
            index += 3
            continue
        delay = DELAY_START.match(line)
        if delay and any(model[index + 2] != first[index + 2] for model in models[1:]):
            rows = []
            for model in models:
                match = re.match(r'^\s*values\("([^"]*)"\);$', model[index + 2])
                if model[index] != line or model[index + 1] != first[index + 1] or not match \
                        or model[index + 3].strip() != "}":
                    fail(f"line {index + 1}: a delay table that is not one row on load")
                rows.append(match.group(1))
            loads = INDEX.search(first[index + 1]).group(1)
            if delay_loads is None:
                delay_loads = loads
            indent = delay.group(1)
            out.append(f"{indent}{delay.group(2)}({DELAY_TEMPLATE}) {{")
            out.append(f'{indent}  index_1("{axis}");')
            out.append(f'{indent}  index_2("{loads}");')
            joined = '", "'.join(rows)
            out.append(f'{indent}  values("{joined}");')
            out.append(f"{indent}}}")
            delays += 1
            index += 4
            continue
        if any(model[index] != line for model in models[1:]):
            fail(f"line {index + 1} differs between slews: {line.strip()}")
        if line.strip() == 'comment                        : "";':
            line = line.replace('""', f'"Input checks on a sweep of input slews, merged with the pin limits by view_limits.py"')
        out.append(line)
        pin = PIN.match(line)
        if pin:
            out.append(f"      {limits[pin.group(1)]}")
        if line.strip() == "library_features(report_delay_calculation);":
            out += ["", f"  lu_table_template({TEMPLATE}) {{",
                    "    variable_1 : constrained_pin_transition;",
                    f'    index_1("{axis}");', "  }"]
        index += 1

    if not checks:
        fail("no input checks in the models")
    if delays:
        header = out.index(f"  lu_table_template({TEMPLATE}) {{")
        out[header:header] = [f"  lu_table_template({DELAY_TEMPLATE}) {{",
                              "    variable_1 : input_net_transition;",
                              "    variable_2 : total_output_net_capacitance;",
                              f'    index_1("{axis}");', f'    index_2("{delay_loads}");', "  }"]
    if not limits:
        fail("no pins in the models")
    with open(args.out, "w") as file:
        file.write("\n".join(out))
    print(f"view_limits: {checks} checks and {delays} delay tables on {len(args.slews)} slews, "
          f"{len(limits)} pin limits, {args.out}")


if __name__ == "__main__":
    main()
