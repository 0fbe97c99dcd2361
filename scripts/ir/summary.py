import argparse
import csv
import sys
from pathlib import Path

NETS = ("VDD", "VDD_PRB", "VSS")


def main():
    parser = argparse.ArgumentParser(description="Text summary and verdict of a top IR run.")
    parser.add_argument("folder")
    parser.add_argument("--title", required=True)
    options = parser.parse_args()
    folder = Path(options.folder)

    try:
        with open(folder / "summary.tsv") as stream:
            islands = list(csv.DictReader(stream, delimiter="\t"))
        with open(folder / "loads.tsv") as stream:
            loads = {row["item"]: row["value"] for row in csv.DictReader(stream, delimiter="\t")}
    except OSError as error:
        sys.exit(f"FAIL: the analysis left no result ({error})")

    # WORST ISLAND OF EACH NET
    lines = [options.title, ""]
    origin = folder / "source.txt"
    database = origin.read_text().strip() if origin.exists() else loads["database"]
    lines.append(f"Database {database}, loads at {loads['load_scale']} times peak: each tile "
                 f"{float(loads['tile_mw']):.2f} mW, each SRAM macro {float(loads['ram_mw']):.2f} mW, "
                 f"{float(loads['placed_mw']):.1f} mW in all. Wires: {loads['wires']}.")
    if int(loads["unplaced_instances"]):
        lines.append(f"{loads['unplaced_instances']} unplaced instances ({float(loads['unplaced_mw']):.1f} mW) "
                     "carry no current here.")
    lines.append("")
    lines.append(f"{'net':8s} {'island':14s} {'points':>6s} {'load mW':>8s} {'drop mV':>8s} {'drop %':>7s} "
                 f"{'limit %':>7s}  verdict  worst at")
    failed, notes = [], []
    for row in islands:
        where = f"{row['instance']} ({row['x_um']}, {row['y_um']})" if row["x_um"] != "-" else row["instance"]
        lines.append(f"{row['net']:8s} {row['island']:14s} {row['feed_points']:>6s} {row['load_mw']:>8s} "
                     f"{row['worst_mv']:>8s} {row['worst_pct']:>7s} {row['limit_pct']:>7s}  {row['verdict']:7s}  {where}")
        if row["verdict"] != "PASS":
            failed.append(row["island"])
        if row["cut_shapes"] not in ("0", "-") or row["cut_instances"] not in ("0", "-"):
            notes.append(f"{row['island']} is open: {row['cut_shapes']} shapes and {row['cut_instances']} instances are cut off "
                         "from its bumps and were left out of its figure.")
    lines += [""] + notes if notes else []
    missing = [net for net in NETS if net not in {row["net"] for row in islands}]
    lines.append("")
    for net in NETS:
        rows = [row for row in islands if row["net"] == net and row["worst_pct"] != "-"]
        if rows:
            worst = max(rows, key=lambda row: float(row["worst_pct"]))
            lines.append(f"{net}: worst {worst['worst_mv']} mV, {worst['worst_pct']}% of 0.7 V, in {worst['island']}.")
    if missing:
        lines.append(f"Not analysed: {', '.join(missing)}.")
    verdict = "FAIL" if failed or missing else "PASS"
    lines.append(f"IR {verdict}" + (f": {', '.join(failed + missing)}" if failed or missing else ""))

    text = "\n".join(lines) + "\n"
    (folder / "summary.txt").write_text(text)
    print(text, end="")
    sys.exit(verdict != "PASS")


main()
