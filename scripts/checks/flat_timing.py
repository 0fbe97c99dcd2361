import argparse
import json
import re
import sys
import time
from pathlib import Path

import kit
from kit import (BUILD, CORNERS, FAILED, HERE, MODES, NOT_RUN, PASSED, REPO, CannotRun, block_instances,
                 corner_libraries, number, read_facts, run_tool, say, signoff_run, tcl_list)

OUT = BUILD / "flat_timing"
TILE_RUN = REPO / "build" / "signoff" / "pcn_tile"
TOP_RUN = REPO / "build" / "signoff" / "pcn_top"
SDC = {("top", mode): REPO / "constraints" / f"pcn_top_{mode}.sdc" for mode in MODES}
SDC.update({("tile", mode): REPO / "constraints" / f"pcn_tile_{mode}.sdc" for mode in MODES})

# Tile alone, this script must give the tile's own sign-off figures.
AGREEMENT_PS = 5.0

# Margins kept at every endpoint: setup at the slow corner, hold at the fast one.
SETUP_MARGIN_PS = {"SS": 10.0}
HOLD_MARGIN_PS = {"FF": 10.0}


# SESSION
def session(level, mode, corner, args):
    name = f"{level}_{mode}_{corner}"
    if args.sdc:
        name += f"_{Path(args.sdc).stem}"
    tile = signoff_run(args.tile_run)
    inputs = [tile["netlist"], tile["spef"][corner]]
    if level == "top":
        top = signoff_run(args.top_run)
        inputs += [top["netlist"], top["spef"][corner]]
    sdc = Path(args.sdc).resolve() if args.sdc else SDC[(level, mode)]
    for path in inputs + [sdc]:
        if not path.is_file():
            raise CannotRun(f"{path} not found")

    if level == "top":
        blocks = block_instances(top["netlist"], "pcn_tile")
        if not blocks:
            raise CannotRun(f"{top['netlist']} has no pcn_tile instance")
        netlists = [top["netlist"], tile["netlist"]]
        spef = [".", top["spef"][corner]]
        for block in blocks:
            spef += [block, tile["spef"][corner]]
    else:
        blocks = []
        netlists = [tile["netlist"]]
        spef = [".", tile["spef"][corner]]

    facts_path = OUT / f"{name}.facts"
    log = OUT / f"{name}.log"
    facts_path.unlink(missing_ok=True)
    environment = {
        "FLAT_LIBS": tcl_list(corner_libraries(corner, BUILD)),
        "FLAT_NETLISTS": tcl_list(netlists),
        "FLAT_TOP": f"pcn_{level}",
        "FLAT_SPEF": tcl_list(spef),
        "FLAT_BLOCKS": tcl_list(blocks),
        "FLAT_SDC": str(sdc),
        "FLAT_ROOT": str(REPO),
        "FLAT_PATHS": str(args.paths),
        "FLAT_FACTS": str(facts_path),
        "FLAT_REPORT": str(OUT / f"{name}.paths.rpt"),
    }
    started = time.monotonic()
    run_tool("sta", HERE / "flat_timing.tcl", environment, log, args.timeout)
    facts = read_facts(facts_path, log)
    return name, sdc, blocks, facts, time.monotonic() - started


def summarise(name, level, mode, corner, sdc, blocks, facts, seconds, args):
    slack = {}
    boundary = []
    notes = []
    misses = []
    for fact in facts:
        if fact[0] == "slack":
            slack[fact[1]] = (number(fact[2], f"{fact[1]} slack"), number(fact[3], f"{fact[1]} TNS"))
        elif fact[0] == "boundary":
            boundary.append(fact[1:])
        elif fact[0] == "unannotated" and fact[1] != "0":
            raise CannotRun(f"{fact[1]} loaded nets have no parasitics, for example {' '.join(fact[2:])}")
        elif fact[0] == "reference":
            if fact[3] != "0":
                raise CannotRun(f"{fact[1]} port delays count from {fact[2]}, inside a block copy")
            note = f"{fact[1]} port delays count from {fact[2]}"
            theirs = signoff_reference(args, mode, corner, fact[1])
            if theirs:
                note += ", as in sign-off" if theirs == fact[2] else f", in sign-off from {theirs}"
            notes.append(note)
        elif fact[0] == "arrival":
            here = number(fact[2], f"{fact[1]} mean arrival")
            note = f"{fact[1]} mean arrival {here:.1f} ps"
            theirs = signoff_figure(args, f"clock_arrival_{fact[1]}_{mode}_{corner}_ns")
            if theirs is not None:
                note += f", {theirs * 1000:.1f} ps in sign-off"
                if abs(here - theirs * 1000) > AGREEMENT_PS:
                    misses.append(f"{fact[1]} mean arrival differs from sign-off by {here - theirs * 1000:.1f} ps")
            notes.append(note)
        elif fact[0] == "cells":
            notes.append(f"{fact[1]} cells linked")
    if set(slack) != {"setup", "hold"}:
        raise CannotRun("the session gave no worst setup or hold slack")

    lines = [f"Flat timing of pcn_{level}, mode {mode}, corner {corner} ({seconds:.0f} s)",
             f"SDC {sdc}", ""]
    lines.append(f"{'Check':<8} {'Worst slack (ps)':>17} {'TNS (ps)':>10}  Result")
    margin = {"setup": SETUP_MARGIN_PS.get(corner, 0.0), "hold": HOLD_MARGIN_PS.get(corner, 0.0)}
    for check in ("setup", "hold"):
        worst, total = slack[check]
        result = "pass" if worst >= margin[check] else f"FAIL, under {margin[check]:.0f} ps"
        if worst < margin[check]:
            misses.append(f"{check} {worst:.1f} ps, under the margin of {margin[check]:.0f} ps")
        lines.append(f"{check:<8} {worst:17.1f} {total:10.1f}  {result}")

    lines += ["", f"{'Boundary':<10} {'Way':<6} {'Check':<6} {'Slack (ps)':>11} {'Loads':>6}  Worst load pin"]
    # into, out and inside for each block copy, into and out for the ports
    expected = len(blocks) * 6 + 4
    if len(boundary) != expected:
        raise CannotRun(f"the session gave {len(boundary)} boundary figures, {expected} were expected")
    for group, direction, check, *rest in boundary:
        if rest[0] == "none":
            lines.append(f"{group:<10} {direction:<6} {check:<6} {'no path':>11} {rest[1]:>6}")
            continue
        value = number(rest[0], f"{group} {direction} {check} slack")
        if value < margin[check]:
            misses.append(f"{check} {direction} {group} {value:.1f} ps, under {margin[check]:.0f} ps")
        lines.append(f"{group:<10} {direction:<6} {check:<6} {value:11.1f} {rest[2]:>6}  {rest[1]}")

    if level == "tile" and not args.sdc:
        figures = json.loads(signoff_run(args.tile_run)["report"].read_text()).get("figures", {})
        lines += ["", f"{'Check':<8} {'Here (ps)':>10} {'Sign-off (ps)':>14} {'Apart':>6}"]
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in figures:
                raise CannotRun(f"the tile's sign-off report has no {key}")
            theirs = figures[key] * 1000
            apart = slack[check][0] - theirs
            lines.append(f"{check:<8} {slack[check][0]:10.1f} {theirs:14.1f} {apart:6.1f}")
            if abs(apart) > AGREEMENT_PS:
                misses.append(f"{check} differs from sign-off by {apart:.1f} ps")

    lines += [""] + notes + [f"Worst paths: {OUT / f'{name}.paths.rpt'}"]
    return lines, misses


# SIGN-OFF FIGURES
def signoff_reference(args, mode, corner, clock):
    """The register pin that sign-off's own session took for the clock's port delays."""
    if args.sdc:
        return None
    run = Path(args.top_run if args.level == "top" else args.tile_run)
    path = run / "timing" / mode / corner / "effective.sdc"
    if not path.is_file():
        return None
    pattern = re.compile(r"-clock \[get_clocks \{" + re.escape(clock) + r"\}\].*-reference_pin \[get_pins \{([^}]+)\}\]")
    with open(path) as text:
        for line in text:
            found = pattern.search(line)
            if found:
                return found.group(1)
    return None


def signoff_figure(args, key):
    """A figure of the level's sign-off run, or None when the run has none or another SDC is read."""
    if args.sdc:
        return None
    report = signoff_run(args.top_run if args.level == "top" else args.tile_run)["report"]
    if not report.is_file():
        return None
    return json.loads(report.read_text()).get("figures", {}).get(key)


# MAIN
def main():
    global OUT
    parser = argparse.ArgumentParser(description="Flat timing across the tile copies and the top.")
    parser.add_argument("--level", choices=("top", "tile"), default="top",
                        help="top: both netlists with every tile copy; tile: the tile alone")
    parser.add_argument("--corner", nargs="+", choices=CORNERS, default=["SS", "FF", "TT"])
    parser.add_argument("--mode", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--tile-run", default=str(TILE_RUN), help="the tile's sign-off run folder")
    parser.add_argument("--top-run", default=str(TOP_RUN), help="the top's sign-off run folder")
    parser.add_argument("--sdc", help="read this SDC in place of the mode's own (one mode only)")
    parser.add_argument("--paths", type=int, default=10, help="worst paths written for each check")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--threads", type=int, default=kit.THREADS, help="threads of each session")
    parser.add_argument("--out", default=str(OUT), help="folder for the reports")
    args = parser.parse_args()
    OUT = Path(args.out).resolve()
    kit.THREADS = args.threads
    if args.sdc and len(args.mode) != 1:
        raise CannotRun("--sdc stands for one mode, so name exactly one with --mode")

    OUT.mkdir(parents=True, exist_ok=True)
    results = []
    for mode in args.mode:
        for corner in args.corner:
            label = f"{args.level} {mode} {corner}"
            try:
                name, sdc, blocks, facts, seconds = session(args.level, mode, corner, args)
                lines, misses = summarise(name, args.level, mode, corner, sdc, blocks, facts, seconds, args)
            except CannotRun as problem:
                say(f"FAIL could not run {label}: {problem}")
                results.append((label, NOT_RUN, str(problem)))
                continue
            (OUT / f"{name}.txt").write_text("\n".join(lines) + "\n")
            for line in lines:
                say(line)
            say("")
            status = FAILED if misses else PASSED
            shown = "; ".join(misses[:3]) + (f"; {len(misses) - 3} more" if len(misses) > 3 else "")
            results.append((label, status, shown))

    say(f"{'Session':<18} Result")
    for label, status, detail in results:
        word = {PASSED: "pass", FAILED: "FAIL", NOT_RUN: "FAIL (could not run)"}[status]
        say(f"{label:<18} {word}  {detail}".rstrip())
    codes = [status for _, status, _ in results]
    if FAILED in codes:
        return FAILED
    if NOT_RUN in codes:
        return NOT_RUN
    say(f"PASS flat timing of pcn_{args.level}: every slack meets its margin")
    return PASSED


if __name__ == "__main__":
    try:
        status = main()
    except CannotRun as problem:
        say(f"FAIL could not run: {problem}")
        status = NOT_RUN
    except Exception as problem:
        say(f"FAIL could not run: {type(problem).__name__}: {problem}")
        status = NOT_RUN
    sys.exit(status)
