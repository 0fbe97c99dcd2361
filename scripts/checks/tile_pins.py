#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

from kit import (BUILD, FAILED, HERE, NOT_RUN, PASSED, REPO, ROLES, CannotRun, corner_libraries, number,
                 run_tool, say, signoff_run, tcl_list)

OUT = BUILD / "tile_pins"
TOP_RUN = REPO / "build" / "signoff" / "pcn_top"
VIEWS = REPO / "build" / "pcn_top" / "tile_views"
SDC = REPO / "constraints" / "pcn_top_flow.sdc"

# The limits of the top's SDC, which the tile views state on every pin.
SLEW_LIMIT_PS = 320.0
LOAD_LIMIT_FF = 92.16


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-run", default=TOP_RUN)
    parser.add_argument("--views", default=VIEWS)
    parser.add_argument("--corner", default="SS", choices=sorted(ROLES))
    parser.add_argument("--name", default="final")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    top = signoff_run(args.top_run)
    view = Path(args.views) / f"pcn_tile_{ROLES[args.corner]}.lib"
    for path in (top["netlist"], top["spef"][args.corner], view, SDC):
        if not Path(path).is_file():
            raise CannotRun(f"{path} not found")

    table = OUT / f"{args.name}_{args.corner}.tsv"
    table.unlink(missing_ok=True)
    environment = {
        "PINS_LIBS": tcl_list(corner_libraries(args.corner, BUILD, extra=[view])),
        "PINS_NETLIST": str(top["netlist"]),
        "PINS_SPEF": str(top["spef"][args.corner]),
        "PINS_SDC": str(SDC),
        "PINS_ROOT": str(REPO),
        "PINS_OUT": str(table),
    }
    run_tool("sta", HERE / "tile_pins.tcl", environment, OUT / f"{args.name}_{args.corner}.log", args.timeout)
    if not table.is_file():
        raise CannotRun(f"{table} was not written")

    # WORST PIN OF EACH KIND
    worst = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            raise CannotRun(f"unparsed line in {table}: {line}")
        direction, kind, pin, value = fields
        if kind in ("VDD", "VSS"):
            continue
        value = number(value.split("-")[-1], f"{pin} figure")
        if (direction, kind) not in worst or value > worst[(direction, kind)][0]:
            worst[(direction, kind)] = (value, pin)
    if not worst:
        raise CannotRun(f"{table} lists no tile pins")

    lines = [f"Tile pins of {top['netlist']} at {args.corner}", "",
             f"{'Pin':<12} {'Figure':<10} {'Worst':>8} {'Limit':>8}  Result  Worst pin"]
    misses = 0
    for (direction, kind), (value, pin) in sorted(worst.items()):
        figure, limit = ("slew ps", SLEW_LIMIT_PS) if direction == "input" else ("load fF", LOAD_LIMIT_FF)
        result = "pass" if value <= limit else "FAIL"
        misses += value > limit
        lines.append(f"{kind:<12} {figure:<10} {value:8.1f} {limit:8.2f}  {result:<6}  {pin}")
    report = OUT / f"{args.name}_{args.corner}.txt"
    report.write_text("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    say(f"tile pins: {misses} over their limit" if misses else "tile pins: every pin within its limit")
    return FAILED if misses else PASSED


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        say(f"tile pins: could not run, {error}")
        sys.exit(NOT_RUN)
