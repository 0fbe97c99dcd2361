import argparse
import json
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import kit
from kit import (BUILD, CORNERS, HERE, MODES, NOT_RUN, PASSED, REPO, ROLES, CannotRun, block_instances,
                 corner_libraries, number, read_facts, run_tool, say, signoff_run, tcl_list)

OUT = BUILD / "level_gap"
TILE_RUN = REPO / "build" / "signoff" / "pcn_tile"
TOP_RUN = REPO / "build" / "signoff" / "pcn_top"
VIEWS = REPO / "build" / "pcn_top" / "tile_views"
CONSTRAINTS = REPO / "constraints"

# Mean clock arrivals further than this from the level's sign-off figure are flagged.
AGREEMENT_PS = 5.0


# SESSIONS
def session(level, args, name, queries=None):
    corner = args.corner
    top = signoff_run(args.top_run)
    tile = signoff_run(args.tile_run)
    view = Path(args.views) / f"pcn_tile_{ROLES[corner]}.lib"
    design = "tile" if level == "tile" else "top"
    sdc = Path(args.constraints).resolve() / f"pcn_{design}_{args.mode}.sdc"

    extra = []
    blocks = []
    if level == "flat":
        inputs = [top["netlist"], top["spef"][corner], tile["netlist"], tile["spef"][corner]]
        netlists = [top["netlist"], tile["netlist"]]
        spef = [".", top["spef"][corner]]
    elif level == "top":
        inputs = [top["netlist"], top["spef"][corner], view]
        netlists = [top["netlist"]]
        spef = [".", top["spef"][corner]]
        extra = [view]
    else:
        inputs = [tile["netlist"], tile["spef"][corner]]
        netlists = [tile["netlist"]]
        spef = [".", tile["spef"][corner]]
    for path in inputs + [sdc]:
        if not Path(path).is_file():
            raise CannotRun(f"{path} not found")
    if level != "tile":
        blocks = block_instances(top["netlist"], "pcn_tile")
        if not blocks:
            raise CannotRun(f"{top['netlist']} has no pcn_tile instance")
    if level == "flat":
        for block in blocks:
            spef += [block, tile["spef"][corner]]

    stem = OUT / f"{name}_{args.mode}_{corner}_{level}"
    facts_path = stem.with_suffix(".facts")
    log = stem.with_suffix(".log")
    facts_path.unlink(missing_ok=True)
    environment = {
        "GAP_LEVEL": level,
        "FLAT_LIBS": tcl_list(corner_libraries(corner, OUT, extra=extra)),
        "FLAT_NETLISTS": tcl_list(netlists),
        "FLAT_TOP": f"pcn_{design}",
        "FLAT_SPEF": tcl_list(spef),
        "FLAT_BLOCKS": tcl_list(blocks),
        "FLAT_SDC": str(sdc),
        "FLAT_ROOT": str(Path(args.constraints).resolve().parent),
        "GAP_PATHS": str(args.paths),
        "FLAT_FACTS": str(facts_path),
        "GAP_REPORT": str(stem.with_suffix(".rpt")),
        "GAP_QUERIES": "",
        "GAP_FROM": tcl_list(args.start) if level == "flat" else "",
        "GAP_TO": tcl_list(args.end) if level == "flat" else "",
    }
    if queries is not None:
        query_path = stem.with_suffix(".queries")
        query_path.write_text("".join("\t".join(query) + "\n" for query in queries))
        environment["GAP_QUERIES"] = str(query_path)
    run_tool("sta", HERE / "level_gap.tcl", environment, log, args.timeout)
    return parse(read_facts(facts_path, log), log), sdc


def parse(facts, log):
    found = {"paths": {}, "crossings": {}, "arrival": {}, "none": set()}
    for fact in facts:
        kind = fact[0]
        if kind == "path":
            found["paths"][fact[1]] = {"slack": number(fact[2], f"slack of path {fact[1]}"),
                                       "start": fact[3], "end": fact[4], "points": []}
        elif kind == "point":
            found["paths"][fact[1]]["points"].append((fact[2], number(fact[3], f"arrival at {fact[2]}")))
            found.setdefault("slews", {}).setdefault(fact[1], {})[fact[2]] = number(fact[4], f"slew at {fact[2]}")
        elif kind == "crossing":
            found["crossings"].setdefault(fact[1], []).append(
                {"way": fact[2], "pins": [pin for pin in fact[3].split(",") if pin], "driver": fact[4], "load": fact[5]})
        elif kind == "arrival":
            found["arrival"][fact[1]] = number(fact[2], f"{fact[1]} mean arrival")
        elif kind == "none":
            found["none"].add(fact[1])
        elif kind == "unannotated" and fact[1] != "0":
            raise CannotRun(f"{fact[1]} loaded nets have no parasitics, for example {' '.join(fact[2:])}, see {log}")
        elif kind == "slack":
            found["worst"] = number(fact[2], "worst setup slack")
    found.setdefault("slews", {})
    return found


# SEGMENTS
def block_of(name, blocks):
    head = name.split("/", 1)[0]
    return head if "/" in name and head in blocks else "top"


def local(name, block):
    return name[len(block) + 1:] if block != "top" else name


def segments(path, crossings, blocks):
    """The flat path cut at every tile pin it crosses, each part with its level's query."""
    parts = []
    level = block_of(path["start"], blocks)
    begin = ("start", path["start"])
    for crossing in crossings:
        if not crossing["pins"]:
            raise CannotRun(f"no tile pin on the net from {crossing['driver']} to {crossing['load']}")
        pin = crossing["pins"][0]
        parts.append({"level": level, "begin": begin, "finish": ("pin", pin)})
        level = block_of(crossing["load"], blocks)
        begin = ("pin", pin)
    parts.append({"level": level, "begin": begin, "finish": ("end", path["end"])})

    for part in parts:
        kind, name = part["begin"]
        if part["level"] == "top":
            through = name if kind == "pin" else ""
            start = name if kind == "start" else ""
            part["query"] = (start, through, part["finish"][1])
        else:
            block = part["level"]
            start = name.split("/", 1)[1] if kind == "pin" else local(name, block)
            finish = part["finish"][1].split("/", 1)[1] if part["finish"][0] == "pin" else local(part["finish"][1], block)
            part["query"] = (start, "", finish)
    return parts


def delay_change(flat_points, alone_points, block, blocks):
    """Flat minus level-alone delay between the first and last pin the two paths share."""
    alone = dict(alone_points)
    shared = [(local(pin, block), arrival) for pin, arrival in flat_points if block_of(pin, blocks) == block]
    shared = [(pin, arrival) for pin, arrival in shared if pin in alone]
    if len(shared) < 2:
        return None
    (first, flat_first), (last, flat_last) = shared[0], shared[-1]
    return (flat_last - flat_first) - (alone[last] - alone[first]), first, last


# REPORT
def signoff_arrival(run, clock, mode, corner):
    report = signoff_run(run)["report"]
    if not report.is_file():
        return None
    value = json.loads(report.read_text()).get("figures", {}).get(f"clock_arrival_{clock}_{mode}_{corner}_ns")
    return None if value is None else value * 1000


def arrival_notes(label, found, run, args):
    notes = []
    for clock, here in sorted(found["arrival"].items()):
        note = f"{label}: {clock} mean arrival {here:.1f} ps"
        theirs = signoff_arrival(run, clock, args.mode, args.corner)
        if theirs is not None:
            note += f", {theirs:.1f} ps in sign-off"
            if abs(here - theirs) > AGREEMENT_PS:
                note += f" (WARNING: {here - theirs:+.1f} ps apart, port delays differ from sign-off)"
        notes.append(note)
    return notes


def figure(value):
    return "no path" if value is None else f"{value:.1f}"


def main():
    global OUT
    parser = argparse.ArgumentParser(description="Flat setup slack against each level's own view, path by path.")
    parser.add_argument("--mode", choices=MODES, default="func")
    parser.add_argument("--corner", choices=CORNERS, default="SS")
    parser.add_argument("--paths", type=int, default=5, help="worst flat setup paths, one for each endpoint")
    parser.add_argument("--top-run", default=str(TOP_RUN), help="the top's sign-off run folder")
    parser.add_argument("--tile-run", default=str(TILE_RUN), help="the tile's sign-off run folder")
    parser.add_argument("--views", default=str(VIEWS), help="folder of the tile's Liberty views")
    parser.add_argument("--constraints", default=str(CONSTRAINTS), help="folder of the mode SDCs")
    parser.add_argument("--name", default="final", help="first word of the report names")
    parser.add_argument("--from", dest="start", nargs="+", default=[],
                        help="flat paths from these pins only (full flat names)")
    parser.add_argument("--to", dest="end", nargs="+", default=[],
                        help="flat paths to these pins only (full flat names)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--threads", type=int, default=kit.THREADS, help="threads of each session")
    parser.add_argument("--out", default=str(OUT), help="folder for the reports")
    args = parser.parse_args()
    OUT = Path(args.out).resolve()
    OUT.mkdir(parents=True, exist_ok=True)
    kit.THREADS = args.threads
    started = time.monotonic()
    report = OUT / f"{args.name}_{args.mode}_{args.corner}.txt"
    report.unlink(missing_ok=True)
    report.with_suffix(".tsv").unlink(missing_ok=True)

    # INPUTS
    top = signoff_run(args.top_run)
    tile = signoff_run(args.tile_run)
    constraints = Path(args.constraints)
    for path in (top["netlist"], top["spef"][args.corner], tile["netlist"], tile["spef"][args.corner],
                 Path(args.views) / f"pcn_tile_{ROLES[args.corner]}.lib",
                 constraints / f"pcn_top_{args.mode}.sdc", constraints / f"pcn_tile_{args.mode}.sdc"):
        if not path.is_file():
            raise CannotRun(f"{path} not found")

    # FLAT SESSION
    flat, flat_sdc = session("flat", args, args.name)
    if "worst" not in flat:
        raise CannotRun("the flat session gave no worst setup slack")
    ranks = sorted(flat["paths"], key=int)
    if not ranks:
        raise CannotRun("the flat session found no setup path")
    blocks = block_instances(signoff_run(args.top_run)["netlist"], "pcn_tile")

    # LEVEL QUERIES
    rows = []
    queries = {"top": {}, "tile": {}}
    for rank in ranks:
        path = flat["paths"][rank]
        parts = segments(path, flat["crossings"].get(rank, []), blocks)
        for part in parts:
            side = "top" if part["level"] == "top" else "tile"
            table = queries[side]
            part["key"] = table.setdefault(part["query"], f"q{len(table) + 1}")
        rows.append((rank, path, parts))

    # LEVEL SESSIONS
    jobs = {}
    with ThreadPoolExecutor(max_workers=2) as pool:
        for side in ("top", "tile"):
            if queries[side]:
                listed = [(key, *query) for query, key in queries[side].items()]
                jobs[side] = pool.submit(session, side, args, args.name, listed)
        alone = {side: job.result()[0] for side, job in jobs.items()}

    # TABLE
    lines = [f"Flat setup against the levels' own views, mode {args.mode}, corner {args.corner} "
             f"({time.monotonic() - started:.0f} s)",
             f"Top run {Path(args.top_run).resolve()}", f"Tile run {Path(args.tile_run).resolve()}",
             f"Tile view {Path(args.views).resolve() / f'pcn_tile_{ROLES[args.corner]}.lib'}",
             f"SDC {flat_sdc}", f"Worst flat setup slack {flat['worst']:.1f} ps", ""]
    header = f"{'Path':>4} {'Flat (ps)':>9} {'Top (ps)':>9} {'Tile (ps)':>9} {'Binds':<5} {'Gap (ps)':>9}  Tile pins"
    lines.append(header)
    tsv = ["\t".join(["path", "flat_ps", "top_alone_ps", "tile_alone_ps", "binds", "gap_ps", "tile_pins",
                      "startpoint", "endpoint", "top_query", "tile_query"])]
    details = []
    for rank, path, parts in rows:
        figures = {"top": [], "tile": []}
        for part in parts:
            side = "top" if part["level"] == "top" else "tile"
            found = alone[side]
            part["alone"] = found["paths"].get(part["key"])
            if part["alone"] is None and part["key"] not in found["none"]:
                raise CannotRun(f"the {side} session gave nothing for query {part['key']}")
            figures[side].append(None if part["alone"] is None else part["alone"]["slack"])
        level_slack = {side: (min(v for v in values if v is not None) if any(v is not None for v in values) else None)
                       for side, values in figures.items()}
        bound = [(value, side) for side, value in level_slack.items() if value is not None]
        binds, gap = ("none", None)
        if bound:
            value, binds = min(bound)
            gap = path["slack"] - value
        pins = ", ".join(part["begin"][1] for part in parts if part["begin"][0] == "pin") or "none"
        top_text = figure(level_slack["top"]) if figures["top"] else "-"
        tile_text = figure(level_slack["tile"]) if figures["tile"] else "-"
        lines.append(f"{rank:>4} {path['slack']:9.1f} {top_text:>9} {tile_text:>9} {binds:<5} {figure(gap):>9}  {pins}")
        describe = lambda side: "; ".join(" ".join(word for word in part["query"] if word) for part in parts
                                          if ("top" if part["level"] == "top" else "tile") == side)
        tsv.append("\t".join([rank, f"{path['slack']:.2f}", top_text, tile_text, binds, figure(gap), pins,
                              path["start"], path["end"], describe("top"), describe("tile")]))

        details.append(f"Path {rank}: {path['start']} -> {path['end']}")
        for part in parts:
            side = "top" if part["level"] == "top" else "tile"
            start, through, finish = part["query"]
            words = " ".join(f"{option} {name}" for option, name in (("-from", start), ("-through", through),
                                                                      ("-to", finish)) if name)
            if part["alone"] is None:
                details.append(f"  {side} alone {words}: no path")
                continue
            text = f"  {side} alone {words}: slack {part['alone']['slack']:.1f} ps"
            change = delay_change(path["points"], part["alone"]["points"], part["level"], blocks)
            if change:
                text += f", flat delay {round(change[0], 1) + 0.0:+.1f} ps from {change[1]} to {change[2]}"
            details.append(text)

        # Slew at each crossing
        flat_slews = flat["slews"].get(rank, {})
        for crossing in flat["crossings"].get(rank, []):
            inside = crossing["load"] if crossing["way"] == "into" else crossing["driver"]
            text = f"  {crossing['way']} {crossing['pins'][0]}: slew {flat_slews.get(inside, float('nan')):.1f} ps flat at {inside}"
            view_slew = None
            for part in parts:
                if part["level"] == "top":
                    view_slew = alone["top"]["slews"].get(part["key"], {}).get(crossing["pins"][0], view_slew)
            if view_slew is not None:
                text += f", {view_slew:.1f} ps at the view pin top alone"
            details.append(text)

    lines += [""] + details + [""]
    lines += arrival_notes("flat", flat, args.top_run, args)
    if "top" in alone:
        lines += arrival_notes("top alone", alone["top"], args.top_run, args)
    if "tile" in alone:
        lines += arrival_notes("tile alone", alone["tile"], args.tile_run, args)
    lines += ["Gap is flat slack minus the lower level-alone slack. A negative gap means flat timing",
              "reads the path slower than the levels' own views do.",
              f"Paths: {OUT / f'{args.name}_{args.mode}_{args.corner}_flat.rpt'} and the _top and _tile reports"]

    report.write_text("\n".join(lines) + "\n")
    report.with_suffix(".tsv").write_text("\n".join(tsv) + "\n")
    for line in lines:
        say(line)
    say(f"level gap: {len(rows)} paths measured, see {report}")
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
