#!/usr/bin/env python3
"""Class table of a tile's hold delay cells, from the tables of hold_cells.tcl.

    hold_cells.py ROUTED.tsv [ESTIMATE.tsv]

ROUTED is the table of the final database on its extraction, ESTIMATE that of
the clock-tree database on the placement estimate. Each delay cell counts once,
in the class of the input it serves with the least slack before repair. Prints
an reStructuredText list table. Exits 2 on a missing file or a line that does
not parse: a table that cannot be read gives no figures.
"""
import statistics
import sys

COLUMNS = ["class", "pin", "cells", "launch", "capture", "slack", "cell_delay",
           "slack_before", "skew"]


def number(text):
    return None if text in ("-", "unconstrained") else float(text)


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"hold_cells.py: {error}", file=sys.stderr)
        sys.exit(2)
    rows = []
    header = None
    for number_, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != COLUMNS:
                print(f"hold_cells.py: {path}:{number_}: unexpected header", file=sys.stderr)
                sys.exit(2)
            header = fields
            continue
        if len(fields) != len(COLUMNS):
            print(f"hold_cells.py: {path}:{number_}: {len(fields)} fields", file=sys.stderr)
            sys.exit(2)
        row = dict(zip(COLUMNS, fields))
        try:
            for key in ("slack", "cell_delay", "slack_before", "skew"):
                row[key] = number(row[key])
        except ValueError:
            print(f"hold_cells.py: {path}:{number_}: not a number", file=sys.stderr)
            sys.exit(2)
        row["cells"] = row["cells"].split(",")
        rows.append(row)
    if header is None:
        print(f"hold_cells.py: {path}: no table", file=sys.stderr)
        sys.exit(2)
    return rows


def by_class(rows):
    """Each delay cell in the class of its worst input; inputs by class."""
    worst = {}
    pins = {}
    for row in rows:
        pins.setdefault(row["class"], []).append(row)
        before = row["slack_before"] if row["slack_before"] is not None else float("inf")
        for cell in row["cells"]:
            if cell not in worst or before < worst[cell][0]:
                worst[cell] = (before, row["class"])
    cells = {}
    for cell, (_, name) in worst.items():
        cells.setdefault(name, set()).add(cell)
    return cells, pins


def spread(values, digits=1):
    values = [v for v in values if v is not None]
    if not values:
        return "-"
    return f"{min(values):.{digits}f} / {statistics.median(values):.{digits}f}"


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    routed = read(sys.argv[1])
    estimate = read(sys.argv[2]) if len(sys.argv) == 3 else []
    routed_cells, routed_pins = by_class(routed)
    estimate_cells, estimate_pins = by_class(estimate)
    names = sorted(set(routed_pins) | set(estimate_pins),
                   key=lambda n: -len(routed_cells.get(n, ())))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    heads = ["Class", "Delay cells, final", "Delay cells after the tree",
             "Slack before repair, estimate (worst / median)",
             "Slack before repair, routed (worst / median)",
             "Skew, routed (min / median)"]
    print("   * - " + heads[0])
    for head in heads[1:]:
        print("     - " + head)
    total = [0, 0]
    for name in names:
        final = len(routed_cells.get(name, ()))
        early = len(estimate_cells.get(name, ()))
        if not final and not early:
            continue
        total[0] += final
        total[1] += early
        print(f"   * - {name}")
        print(f"     - {final:,}")
        print(f"     - {early:,}")
        print(f"     - {spread([r['slack_before'] for r in estimate_pins.get(name, [])])}")
        print(f"     - {spread([r['slack_before'] for r in routed_pins.get(name, [])])}")
        print(f"     - {spread([r['skew'] for r in routed_pins.get(name, [])])}")
    print("   * - All")
    print(f"     - {total[0]:,}")
    print(f"     - {total[1]:,}")
    print("     - ")
    print("     - ")
    print("     - ")


if __name__ == "__main__":
    main()
