import argparse
import csv
import sys
from pathlib import Path

from currents import Unreadable, read_boxes, source_currents

RAILS = ("VDD", "VDD_PRB", "VSS")
TILE_RAILS = {"VDD_PRB": "VDD", "VSS": "VSS"}
SUPPLY_VOLTS = 0.7

# Solver current and load may differ by rounding only.
CURRENT_TOLERANCE = 0.01


class Run:
    """Figures of one level, and every reason for which they fail."""

    def __init__(self):
        self.faults = []

    def number(self, text, what):
        try:
            return float(text)
        except (TypeError, ValueError):
            self.faults.append(f"{what}: '{text}' is not a number")
            return None

    def table(self, path):
        try:
            with open(path) as stream:
                return list(csv.DictReader(stream, delimiter="\t"))
        except OSError as error:
            self.faults.append(f"no result: {error}")
            return None

    def items(self, path):
        rows = self.table(path)
        return {row["item"]: row["value"] for row in rows} if rows is not None else None

    def csv_present(self, path):
        try:
            with open(path) as stream:
                if sum(1 for _ in zip(range(2), stream)) < 2:
                    self.faults.append(f"{path.name} is empty")
                    return False
        except OSError:
            self.faults.append(f"{path.name} is missing")
            return False
        return True


def worst_pin(path, nominal, run):
    """Worst drop in V at an instance pin: drop, instance, x, y."""
    worst = None
    with open(path) as stream:
        reader = csv.DictReader(stream)
        for row in reader:
            try:
                drop = abs(float(row["Voltage"]) - nominal)
                x, y = float(row["X location"]), float(row["Y location"])
            except (KeyError, TypeError, ValueError):
                run.faults.append(f"{path.name} line {reader.line_num} cannot be read")
                return None
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"].replace("\\", ""), x, y)
    return worst


def check_current(run, what, solved, load_mw):
    expected = load_mw / SUPPLY_VOLTS
    if expected <= 0 or abs(solved - expected) > CURRENT_TOLERANCE * expected:
        run.faults.append(f"{what}: the solver's sources give {solved:.2f} mA against {expected:.2f} mA of load")


# TOP
def read_top(folder, status):
    run = Run()
    run.folder = folder
    if status != 0:
        run.faults.append(f"the solver run ended with exit {status}")
    run.islands = run.table(folder / "summary.tsv") or []
    run.loads = run.items(folder / "loads.tsv") or {}
    run.worst, run.load, run.bumps = {}, {}, {}
    for rail in RAILS:
        rows = [row for row in run.islands if row["net"] == rail]
        if not rows:
            run.faults.append(f"{rail} was not analysed")
            continue
        figures, load = [], 0.0
        for row in rows:
            island = row["island"]
            if row["verdict"] != "PASS":
                run.faults.append(f"{island} is {row['verdict']} against the top's share of {row['limit_pct']}%")
            load += run.number(row["load_mw"], f"{island} load") or 0.0
            drop = run.number(row["worst_mv"], f"{island} worst drop")
            for kind in ("voltage", "em"):
                run.csv_present(folder / f"{island}.{kind}.csv")
            figures.append((drop, island, row["instance"], row["x_um"], row["y_um"]))
        if all(figure[0] is not None for figure in figures):
            run.worst[rail] = max(figures)
            run.load[rail] = load
    read_bump_currents(run)
    return run


def read_bump_currents(run):
    folder = run.folder
    points = run.table(folder / "points.tsv") or []
    feeds = run.table(folder / "feeds.tsv") or []
    where = {(row["net"], row["layer"], row["x_um"], row["y_um"]): (row["column"], row["row"]) for row in points}
    nets = {row["island"]: row["net"] for row in run.islands}
    boxes, seen = {}, set()
    for row in feeds:
        key = (row["island"], row["layer"], row["x_um"], row["y_um"])
        if key in seen:
            continue
        seen.add(key)
        net = nets.get(row["island"])
        bump = where.get((net, row["layer"], row["x_um"], row["y_um"]))
        if bump is None:
            run.faults.append(f"feed point {row['layer']} ({row['x_um']}, {row['y_um']}) of {row['island']} is on no bump")
            continue
        boxes.setdefault(row["island"], []).append((bump, row["layer"], row["x0_um"], row["y0_um"], row["x1_um"], row["y1_um"]))
    currents = {}
    for row in run.islands:
        island = row["island"]
        if island not in boxes or row["worst_mv"] == "-":
            continue
        try:
            found = source_currents(folder / f"{island}.em.csv", read_boxes(boxes[island]))
        except (OSError, Unreadable) as error:
            run.faults.append(f"no bump currents for {island}: {error}")
            continue
        load = run.number(row["load_mw"], f"{island} load")
        if load is not None:
            check_current(run, island, 1e3 * sum(found.values()), load)
        for bump, amps in found.items():
            currents[bump] = currents.get(bump, 0.0) + 1e3 * amps
    # The bumps are those with feed points, so a spoiled run lists only the bumps it kept.
    for row in points:
        bump = (row["column"], row["row"])
        if bump in run.bumps:
            continue
        run.bumps[bump] = (row["net"], currents.get(bump))
        if bump not in currents and row["net"] in run.worst:
            run.faults.append(f"bump {bump[0]},{bump[1]} on {row['net']} gives no current")


# TILE
def read_tile(folder, status):
    run = Run()
    run.folder = folder
    if status != 0:
        run.faults.append(f"the solver run ended with exit {status}")
    run.loads = run.items(folder / "loads.tsv") or {}
    sources = run.table(folder / "sources.tsv") or []
    run.load_mw = run.number(run.loads.get("load_mw"), "tile load")
    run.worst, run.pins = {}, {}
    for net in TILE_RAILS.values():
        nominal = SUPPLY_VOLTS if net == "VDD" else 0.0
        voltage = folder / f"{net}.voltage.csv"
        em = folder / f"{net}.em.csv"
        if not (run.csv_present(voltage) & run.csv_present(em)):
            continue
        worst = worst_pin(voltage, nominal, run)
        if worst is None:
            continue
        run.worst[net] = (1e3 * worst[0], net, worst[1], f"{worst[2]:.3f}", f"{worst[3]:.3f}")
        pins = [(f"{row['y0_um']}", row["layer"], row["x0_um"], row["y0_um"], row["x1_um"], row["y1_um"])
                for row in sources if row["net"] == net]
        run.pins[net] = (len(pins), pins[0][1] if pins else "-")
        try:
            found = source_currents(em, read_boxes(pins))
        except Unreadable as error:
            run.faults.append(f"no pin currents for {net}: {error}")
            continue
        if run.load_mw is not None:
            check_current(run, f"tile {net}", 1e3 * sum(found.values()), run.load_mw)
    return run


# REPORT
def cell_power_text(loads, cells):
    source = loads.get("cell_power", "-")
    if source.startswith("workload "):
        return f"Power of {cells}: under the workload, from {source.split(' ', 1)[1]}."
    if source == "timer":
        return f"Power of {cells}: the timer's at the assumed activity (IR_POWER=timer), for comparison only."
    return f"Power of {cells}: not recorded."


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of both levels against the rail limit.")
    parser.add_argument("--out", required=True, help="folder of summary.txt")
    parser.add_argument("--title", required=True)
    parser.add_argument("--top", help="folder of the top's run")
    parser.add_argument("--top-status", type=int, default=0)
    parser.add_argument("--tile", help="folder of the tile's run")
    parser.add_argument("--tile-status", type=int, default=0)
    parser.add_argument("--rail-limit", type=float, default=3.0, help="% of 0.7 V, both levels together")
    parser.add_argument("--tile-limit", type=float, default=0.5, help="the tile's share, % of 0.7 V")
    parser.add_argument("--maps", nargs="*", default=[])
    options = parser.parse_args()
    if not options.top and not options.tile:
        sys.exit("FAIL: neither level given")
    top = read_top(Path(options.top), options.top_status) if options.top else None
    tile = read_tile(Path(options.tile), options.tile_status) if options.tile else None
    lines = [options.title, ""]
    failed = []

    if top:
        loads = top.loads
        lines.append("TOP")
        if loads:
            origin = top.folder / "source.txt"
            database = origin.read_text().strip() if origin.exists() else loads.get("database", "-")
            lines.append(f"Database {database}, loads at {loads.get('load_scale')} times peak: each tile "
                         f"{loads.get('tile_mw')} mW, each SRAM macro {loads.get('ram_mw')} mW, "
                         f"{loads.get('placed_mw')} mW in all. Wires: {loads.get('wires')}.")
            lines.append(cell_power_text(loads, "the standard cells"))
            if loads.get("unplaced_instances", "0") != "0":
                lines.append(f"{loads['unplaced_instances']} unplaced instances ({loads.get('unplaced_mw')} mW) "
                             "carry no current here.")
        lines.append("")
        lines.append(f"{'net':8s} {'island':14s} {'points':>6s} {'load mW':>8s} {'drop mV':>8s} {'drop %':>7s} "
                     f"{'limit %':>7s}  verdict  worst at")
        for row in top.islands:
            place = f"{row['instance']} ({row['x_um']}, {row['y_um']})" if row["x_um"] != "-" else row["instance"]
            lines.append(f"{row['net']:8s} {row['island']:14s} {row['feed_points']:>6s} {row['load_mw']:>8s} "
                         f"{row['worst_mv']:>8s} {row['worst_pct']:>7s} {row['limit_pct']:>7s}  {row['verdict']:7s}  {place}")
            if row.get("cut_shapes") not in ("0", "-", None) or row.get("cut_instances") not in ("0", "-", None):
                lines.append(f"  {row['island']} is open: {row['cut_shapes']} shapes and {row['cut_instances']} "
                             "instances are cut off from its bumps and were left out of its figure.")
        lines.append("")
        failed += [f"top: {fault}" for fault in top.faults]

    if tile:
        loads = tile.loads
        lines.append("TILE")
        if loads:
            origin = tile.folder / "source.txt"
            database = origin.read_text().strip() if origin.exists() else loads.get("database", "-")
            spread = ""
            if loads.get("cell_power", "timer") == "timer":
                spread = f", spread by the timer's power at the assumed activity ({loads.get('timer_mw')} mW)"
            lines.append(f"Database {database}, load {loads.get('load_mw')} mW ({loads.get('load_scale')} "
                         f"times the sign-off peak of {loads.get('peak_mw')} mW) over {loads.get('instances')} "
                         f"instances{spread}. "
                         f"Wires: {loads.get('wires')}. Sources: " +
                         ("the supply pins." if loads.get("feed") == "pins" else f"{loads.get('feed')} (spoiled run)."))
            lines.append(cell_power_text(loads, "the cells"))
        lines.append("")
        lines.append(f"{'rail':8s} {'tile net':8s} {'pins':>4s} {'load mW':>8s} {'drop mV':>8s} {'drop %':>7s} "
                     f"{'limit %':>7s}  verdict  worst at")
        for rail, net in TILE_RAILS.items():
            if net not in tile.worst:
                lines.append(f"{rail:8s} {net:8s} {'-':>4s} {'-':>8s} {'-':>8s} {'-':>7s} {options.tile_limit:>7.1f}  FAIL     not analysed")
                continue
            drop, _, inst, x, y = tile.worst[net]
            share = 100 * drop / 1e3 / SUPPLY_VOLTS
            verdict = "PASS" if share <= options.tile_limit else "FAIL"
            if verdict != "PASS":
                tile.faults.append(f"{net} drop {share:.3f}% over the tile's share of {options.tile_limit:g}%")
            pins, layer = tile.pins[net]
            load = f"{tile.load_mw:.2f}" if tile.load_mw is not None else "-"
            lines.append(f"{rail:8s} {net:8s} {pins:>4d} {load:>8s} {drop:>8.2f} {share:>7.3f} {options.tile_limit:>7.1f}  "
                         f"{verdict:7s}  {inst} ({x}, {y})")
        lines.append("The tile's VDD pins join the top's VDD_PRB. The tile has no cell on the top's VDD.")
        lines.append("")
        failed += [f"tile: {fault}" for fault in tile.faults]

    # RAILS
    # A run of one level alone is judged on that level's share only, and says so.
    both = bool(top and tile)
    lines.append("RAILS")
    lines.append(f"{'rail':8s} {'top mV':>8s} {'tile mV':>8s} {'sum mV':>8s} {'sum %':>7s} {'limit %':>7s}  verdict")
    for rail in RAILS:
        top_drop = top.worst[rail][0] if top and rail in top.worst else None
        if rail in TILE_RAILS:
            tile_drop = tile.worst[TILE_RAILS[rail]][0] if tile and TILE_RAILS[rail] in tile.worst else None
            tile_text = f"{tile_drop:.2f}" if tile_drop is not None else "not run" if not tile else "-"
        else:
            tile_drop, tile_text = 0.0, "no load"
        top_text = f"{top_drop:.2f}" if top_drop is not None else "not run" if not top else "-"
        if top_drop is None or tile_drop is None:
            lines.append(f"{rail:8s} {top_text:>8s} {tile_text:>8s} {'-':>8s} {'-':>7s} {options.rail_limit:>7.1f}  not computed")
            if both:
                failed.append(f"{rail}: sum not computed")
            continue
        total = top_drop + tile_drop
        share = 100 * total / 1e3 / SUPPLY_VOLTS
        verdict = "PASS" if share <= options.rail_limit else "FAIL"
        if verdict != "PASS":
            failed.append(f"{rail}: {share:.3f}% over {options.rail_limit:g}%")
        lines.append(f"{rail:8s} {top_text:>8s} {tile_text:>8s} {total:>8.2f} {share:>7.3f} {options.rail_limit:>7.1f}  {verdict}")
    lines.append("")

    # LOADS AND BUMPS
    if top:
        lines.append("LOADS AND BUMPS")
        lines.append(f"{'rail':8s} {'load mW':>8s} {'load mA':>8s} {'bumps':>5s} {'min mA':>7s} {'mean mA':>7s} "
                     f"{'max mA':>7s} {'sum mA':>7s}")
        for rail in RAILS:
            amps = [current for net, current in top.bumps.values() if net == rail]
            load = top.load.get(rail)
            if load is None or not amps or None in amps:
                lines.append(f"{rail:8s} {'-':>8s} {'-':>8s} {len(amps):>5d}  not computed")
                continue
            lines.append(f"{rail:8s} {load:>8.2f} {load / SUPPLY_VOLTS:>8.2f} {len(amps):>5d} {min(amps):>7.2f} "
                         f"{sum(amps) / len(amps):>7.2f} {max(amps):>7.2f} {sum(amps):>7.2f}")
        lines.append("")
        lines.append("Current of each bump in mA, summed over the solver's resistors at its feed points. Rows north to south.")
        columns = sorted({int(column) for column, _ in top.bumps})
        lines.append(f"{'row':>3s}  " + " ".join(f"{'column ' + str(column):>13s}" for column in columns))
        for row in sorted({int(row) for _, row in top.bumps}, reverse=True):
            cells = []
            for column in columns:
                net, current = top.bumps.get((str(column), str(row)), ("-", None))
                cells.append(f"{net + ' ' + (f'{current:.2f}' if current is not None else '-'):>13s}")
            lines.append(f"{row:>3d}  " + " ".join(cells))
        lines.append("")

    if options.maps:
        lines.append("Drop maps: " + ", ".join(Path(name).name for name in options.maps) + ".")
        missing = [name for name in options.maps if not Path(name).is_file()]
        failed += [f"no drop map {Path(name).name}" for name in missing]
        lines.append("")

    verdict = "FAIL" if failed else "PASS"
    lines += [f"  {fault}" for fault in failed]
    scope = "" if both else f", {'top' if top else 'tile'}'s share only: the rail sums need both levels"
    lines.append(f"IR {verdict}{scope}")
    text = "\n".join(lines) + "\n"
    Path(options.out).mkdir(parents=True, exist_ok=True)
    (Path(options.out) / "summary.txt").write_text(text)
    print(text, end="")
    sys.exit(verdict != "PASS")


main()
