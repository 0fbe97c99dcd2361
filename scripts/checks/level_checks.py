import argparse
import json
import re
import sys
from pathlib import Path

from kit import (BUILD, CORNERS, FAILED, HERE, MODES, NOT_RUN, PASSED, REPO, ROLES, CannotRun, corner_libraries,
                 number, read_facts, run_tool, say, tcl_list)

TILE_RESULTS = REPO / "build" / "pcn_tile" / "results" / "asap7" / "pcn_tile" / "eco"
TOP_RESULTS = REPO / "build" / "pcn_top" / "results" / "asap7" / "pcn_top" / "base"
RUNS = {"tile": REPO / "build" / "signoff" / "pcn_tile", "top": REPO / "build" / "signoff" / "pcn_top"}
RESULTS = {"tile": TILE_RESULTS, "top": TOP_RESULTS}
TILE_VIEWS = REPO / "build" / "pcn_top" / "tile_views"
PLAN = REPO / "doc" / "plan.rst"

# LIMITS
# The SLVT share and the channel width are the specification's. The outlines are
# taken from the plan's table of estimates and measured figures.
SLVT_SHARE_MAX = 25.0
CHANNEL_MAX_UM = 12.0
OUTLINE_TOLERANCE_UM = 0.05
PLAN_OUTLINE_ROWS = {"tile": "Tile size at 52%", "top": "Die size"}
TILE_START_UTILIZATION = 52.0
TILES = 8


# INPUTS
def default_database(level):
    final = RUNS[level] / "layout" / "final.odb"
    if final.is_file():
        return final
    return RESULTS[level] / "6_final.odb"


def parasitics(database, corner):
    """The SPEF that belongs to a final database, or None for any other stage."""
    database = Path(database)
    if database.name == "final.odb" and database.parent.name == "layout":
        return database.parent.parent / "parasitics" / f"{corner}.spef"
    if database.name == "6_final.odb":
        return database.with_suffix(".spef")
    return None


def plan_outlines(path):
    """Outlines from the plan's list tables, by the first cell of the row: {row: (width, height)}."""
    rows = []
    for line in Path(path).read_text().splitlines():
        started = re.match(r"^\s*\* - (.*)$", line)
        cell = re.match(r"^\s+- (.*)$", line)
        if started:
            rows.append([started.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
        elif rows and re.match(r"^\s{6,}\S", line):
            rows[-1][-1] += " " + line.strip()
    found = {}
    for row in rows:
        if len(row) < 3:
            continue
        sizes = re.findall(r"([\d.]+) x ([\d.]+) um", row[2])
        if sizes:
            found[row[0]] = tuple(float(value) for value in sizes[0])
    return found


# SESSIONS
def session(level, part, database, args, corner=None, mode=None):
    name = f"{args.name}_{level}_{part}" + (f"_{mode}_{corner}" if corner else "")
    facts_path = args.work / f"{name}.facts"
    log = args.work / f"{name}.log"
    facts_path.unlink(missing_ok=True)
    environment = {"LEVEL_DB": str(database), "LEVEL_PART": part, "LEVEL_FACTS": str(facts_path),
                   "LEVEL_LIBS": "", "LEVEL_SPEF": "", "LEVEL_SDC": "", "LEVEL_ROOT": str(REPO)}
    if part == "clocks":
        extra = []
        if level == "top":
            extra.append(Path(args.tile_views) / f"pcn_tile_{ROLES[corner]}.lib")
        environment["LEVEL_LIBS"] = tcl_list(corner_libraries(corner, BUILD, extra))
        spef = parasitics(database, corner)
        if spef is not None:
            if not spef.is_file():
                raise CannotRun(f"{spef} not found")
            environment["LEVEL_SPEF"] = str(spef)
        sdc = Path(args.sdc) if args.sdc else REPO / "constraints" / f"pcn_{level}_{mode}.sdc"
        if not sdc.is_file():
            raise CannotRun(f"{sdc} not found")
        environment["LEVEL_SDC"] = str(sdc.resolve())
    run_tool("openroad", HERE / "level_checks.tcl", environment, log, args.timeout)
    return read_facts(facts_path, log), environment["LEVEL_SPEF"]


# FIGURES
class Level:
    def __init__(self, name, database):
        self.name = name
        self.database = str(database)
        self.checks = []
        self.clocks = []
        self.notes = []

    def check(self, what, value, limit, result, note=""):
        self.checks.append({"check": what, "value": value, "limit": limit, "result": result, "note": note})

    def json(self):
        return {"database": self.database, "checks": self.checks, "clocks": self.clocks, "notes": self.notes}


def geometry(level, facts, outlines):
    found = {fact[0]: fact[1:] for fact in facts if fact[0] in ("die", "core", "counts", "cell_area")}
    if set(found) != {"die", "core", "counts", "cell_area"}:
        raise CannotRun("the geometry session left figures out")
    die = [number(value, "die") for value in found["die"]]
    core = [number(value, "core") for value in found["core"]]
    counts = dict(zip(found["counts"][0::2], (int(value) for value in found["counts"][1::2])))
    cell_area = number(found["cell_area"][0], "cell area")
    blocks = [fact[1:] for fact in facts if fact[0] == "block"]

    # SLVT SHARE
    if not counts["cells"]:
        raise CannotRun("the database holds no standard cells")
    share = 100.0 * counts["SL"] / counts["cells"]
    level.check("SLVT share (%)", round(share, 2), SLVT_SHARE_MAX, "pass" if share <= SLVT_SHARE_MAX else "FAIL",
                f"{counts['SL']} SLVT, {counts['L']} LVT, {counts['R']} RVT, {counts['other']} other of "
                f"{counts['cells']} cells; {counts['taps']} taps, {counts['fill']} fill and {counts['decap']} decap "
                "cells are not counted")

    # OUTLINE
    width = die[2] - die[0]
    height = die[3] - die[1]
    row = PLAN_OUTLINE_ROWS[level.name]
    if row in outlines:
        planned_width, planned_height = outlines[row]
        matches = (abs(width - planned_width) <= OUTLINE_TOLERANCE_UM
                   and abs(height - planned_height) <= OUTLINE_TOLERANCE_UM)
        level.check("die outline (um)", f"{width:.3f} x {height:.3f}", f"{planned_width} x {planned_height}",
                    "pass" if matches else "FAIL", f"the plan's row '{row}', within {OUTLINE_TOLERANCE_UM} um")
    else:
        level.check("die outline (um)", f"{width:.3f} x {height:.3f}", "none", "report",
                    f"the plan states no outline in a row '{row}'")

    # UTILIZATION
    if level.name == "tile":
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = 100.0 * cell_area / core_area
        level.check("utilization (%)", round(utilization, 2), "none", "report",
                    f"{cell_area:.1f} um2 of standard cells (no taps, fill or decap) in {core_area:.1f} um2 of "
                    f"core; the specification's {TILE_START_UTILIZATION:.0f}% holds at the first floorplan only")

    # CHANNELS
    if level.name == "top":
        tiles = [(name, *[float(value) for value in box[:4]]) for name, master, *box in blocks if master == "pcn_tile"]
        if len(tiles) != TILES:
            level.check("tiles placed", len(tiles), TILES, "FAIL", "the channel widths need every tile")
        rows = {}
        for tile in tiles:
            rows.setdefault(round(tile[2], 1), []).append(tile)
        widest = None
        for bottom in sorted(rows, reverse=True):
            placed = sorted(rows[bottom], key=lambda tile: tile[1])
            for left, right in zip(placed, placed[1:]):
                gap = right[1] - left[3]
                widest = gap if widest is None else max(widest, gap)
                fits = 0 <= gap <= CHANNEL_MAX_UM
                level.check(f"channel {left[0]} to {right[0]} (um)", round(gap, 3), CHANNEL_MAX_UM,
                            "pass" if fits else "FAIL", "the tiles overlap" if gap < 0 else "")
        if widest is None:
            level.check("channels (um)", "none", CHANNEL_MAX_UM, "FAIL", "no two tiles share a row")
    return width, height


def clocks(level, corner, mode, facts, spef):
    limits = {fact[1]: number(fact[2], "slew limit") for fact in facts if fact[0] == "limit"}
    design_limit = [number(fact[1], "slew limit") for fact in facts if fact[0] == "design_limit"]
    latencies = [fact[1:] for fact in facts if fact[0] == "latency"]
    slews = {fact[1]: fact[2:] for fact in facts if fact[0] == "slew"}
    over = {fact[1]: fact[2:] for fact in facts if fact[0] == "over"}
    if not latencies or not slews:
        raise CannotRun(f"the {mode} {corner} session gave no clock latency or slew")
    estimate = "" if spef else "; no parasitics were read, so wire delays are left out"

    for name, count, *rest in latencies:
        row = {"mode": mode, "corner": corner, "clock": name, "registers": int(count)}
        if int(count):
            low, low_pin, high, high_pin, mean = rest
            row.update({"min_ps": round(number(low, "latency"), 1), "max_ps": round(number(high, "latency"), 1),
                        "mean_ps": round(number(mean, "latency"), 1),
                        "skew_ps": round(number(high, "latency") - number(low, "latency"), 1),
                        "earliest": low_pin, "latest": high_pin})
        if name in slews:
            pins, worst, where = slews[name]
            row.update({"clock_pins": int(pins), "worst_slew_ps": round(number(worst, "slew"), 1),
                        "worst_slew_pin": where})
        level.clocks.append(row)
        if name not in slews:
            raise CannotRun(f"no clock-network slew was read for {name} ({mode} {corner})")

        if name in limits:
            if not spef:
                level.check(f"clock slew {name} {mode} {corner} (ps)", row["worst_slew_ps"], limits[name], "not run",
                            "a clock-path limit is set, and it can't be judged without parasitics")
                continue
            count = int(over[name][0]) if name in over else 0
            note = f"{count} clock pins over the SDC's limit, worst at {row['worst_slew_pin']}" if count else ""
            level.check(f"clock slew {name} {mode} {corner} (ps)", row["worst_slew_ps"], limits[name],
                        "FAIL" if count else "pass", note)
        elif design_limit:
            # No clock-path limit: the design-wide set_max_transition binds the
            # clock pins, and the worst clock pin within it means all are.
            if not spef:
                level.check(f"clock slew {name} {mode} {corner} (ps)", row["worst_slew_ps"], design_limit[0],
                            "not run", "the design-wide slew limit can't be judged without parasitics")
                continue
            within = row["worst_slew_ps"] <= design_limit[0]
            level.check(f"clock slew {name} {mode} {corner} (ps)", row["worst_slew_ps"], design_limit[0],
                        "pass" if within else "FAIL",
                        f"no clock-path limit in the SDC; judged against its design-wide set_max_transition; "
                        f"worst at {row['worst_slew_pin']}")
        else:
            level.check(f"clock slew {name} {mode} {corner} (ps)", row["worst_slew_ps"], "none", "report",
                        f"the SDC sets neither a clock-path nor a design-wide slew limit; "
                        f"worst at {row['worst_slew_pin']}{estimate}")

    for fact in facts:
        if fact[0] == "macro_clock":
            level.notes.append(f"{mode} {corner}: macro clock pin {fact[1]} ({fact[2]}) latency {fact[3]} ps")


# REPORT
def table(levels, status):
    lines = [f"{'Level':<6} {'Check':<40} {'Value':>22} {'Limit':>14}  Result  Note"]
    for level in levels.values():
        for item in level.checks:
            lines.append(f"{level.name:<6} {item['check']:<40} {str(item['value']):>22} {str(item['limit']):>14}  "
                         f"{item['result']:<7} {item['note']}".rstrip())
    lines += ["", "Clock latency (mean of early and late arrival at each register clock pin) and clock-network slew, ps",
              f"{'Level':<6} {'Mode':<6} {'Corner':<6} {'Clock':<11} {'Registers':>9} {'Min':>7} {'Max':>7} "
              f"{'Mean':>7} {'Skew':>6} {'Worst slew':>10}"]
    for level in levels.values():
        for row in level.clocks:
            values = [f"{row.get(key, '-'):>7}" for key in ("min_ps", "max_ps", "mean_ps")]
            lines.append(f"{level.name:<6} {row['mode']:<6} {row['corner']:<6} {row['clock']:<11} "
                         f"{row['registers']:>9} {' '.join(values)} {row.get('skew_ps', '-'):>6} "
                         f"{row.get('worst_slew_ps', '-'):>10}")
    lines.append("Skew is reported only, because the plan sets no skew limit.")
    for level in levels.values():
        lines += [f"{level.name}: {note}" for note in level.notes]
    lines += ["", f"Result: {status}"]
    return lines


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Figures of each level's final database against their limits.")
    parser.add_argument("--level", nargs="+", choices=("tile", "top"), default=["tile", "top"])
    parser.add_argument("--tile-db", help="tile database (default: the tile's sign-off run, else 6_final.odb)")
    parser.add_argument("--top-db", help="top database (default: the top's sign-off run, else 6_final.odb)")
    parser.add_argument("--tile-views", default=str(TILE_VIEWS), help="folder of the tile's Liberty views")
    parser.add_argument("--corner", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--mode", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--sdc", help="read this SDC in place of the mode's own (one level and mode only)")
    parser.add_argument("--skip-clocks", action="store_true", help="geometry and cell figures only")
    parser.add_argument("--plan", default=str(PLAN))
    parser.add_argument("--name", default="level_checks", help="name of the JSON and text results")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    args = parser.parse_args()
    if args.sdc and (len(args.mode) != 1 or len(args.level) != 1):
        raise CannotRun("--sdc stands for one level and mode, so name exactly one of each")
    args.work = BUILD / "level_checks"
    args.work.mkdir(parents=True, exist_ok=True)

    if not Path(args.plan).is_file():
        raise CannotRun(f"{args.plan} not found")
    outlines = plan_outlines(args.plan)

    levels = {}
    not_run = []
    for name in args.level:
        chosen = getattr(args, f"{name}_db")
        database = Path(chosen) if chosen else default_database(name)
        level = levels[name] = Level(name, database)
        try:
            if not database.is_file():
                raise CannotRun(f"{database} not found")
            facts, _ = session(name, "geometry", database, args)
            geometry(level, facts, outlines)
            if args.skip_clocks:
                level.notes.append("clock latency and slew were not measured in this run")
                continue
            for mode in args.mode:
                for corner in args.corner:
                    facts, spef = session(name, "clocks", database, args, corner, mode)
                    clocks(level, corner, mode, facts, spef)
        except CannotRun as problem:
            level.check("run", "", "", "not run", str(problem))
            not_run.append(f"{name}: {problem}")

    results = [item["result"] for level in levels.values() for item in level.checks]
    if "FAIL" in results:
        status, code = "FAIL", FAILED
    elif "not run" in results:
        status, code = "FAIL (could not run)", NOT_RUN
    else:
        status, code = "PASS", PASSED

    summary = {"result": status, "skew": "reported only, because the plan sets no skew limit",
               "levels": {name: level.json() for name, level in levels.items()}}
    (BUILD / f"{args.name}.json").write_text(json.dumps(summary, indent=2) + "\n")
    lines = table(levels, status)
    (BUILD / f"{args.name}.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    for problem in not_run:
        say(f"FAIL could not run {problem}")
    return code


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
