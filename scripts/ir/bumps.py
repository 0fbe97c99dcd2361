import argparse
import sys
from pathlib import Path

import odb

# BUMP MAP
# Rows from south to north. Supply sits where column plus row is odd.
BANDS = [
    ("south tiles", "VDD_PRB"),
    ("south tiles", "VDD_PRB"),
    ("spine", "VDD"),
    ("spine", "VDD"),
    ("north tiles", "VDD_PRB"),
    ("north tiles", "VDD_PRB"),
]
GROUND = "VSS"


def arguments():
    parser = argparse.ArgumentParser(description="Bumps of pcn_top and their feed points on the supply straps.")
    parser.add_argument("--db", required=True)
    parser.add_argument("--pad", type=float, default=24.0, help="pad side in um")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--columns", type=int, default=8)
    parser.add_argument("--layers", default="M9,M8", help="layers a bump may land on, highest first")
    parser.add_argument("--table", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--toml")
    parser.add_argument("--origin", help="name of the database in the generated file, if not that of --db")
    return parser.parse_args()


def supply_shapes(block, names, layers):
    """Straps {(net, layer): [box]} and via sites {net: [(x, y, bottom, top)]} of the special wires, in um."""
    units = block.getDbUnitsPerMicron()
    straps, vias = {}, {}
    for name in names:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"ERROR: the database has no net {name}")
        for wire in net.getSWires():
            for box in wire.getWires():
                shape = tuple(value / units for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    centre = ((shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2)
                    vias.setdefault(name, set()).add((*centre, via.getBottomLayer().getName(), via.getTopLayer().getName()))
                elif box.getTechLayer().getName() in layers:
                    straps.setdefault((name, box.getTechLayer().getName()), set()).add(shape)
    return {key: sorted(boxes) for key, boxes in straps.items()}, {key: sorted(sites) for key, sites in vias.items()}


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def feed_points(strap, layer, pad, sites):
    """The vias that join a strap to the rest of its net under the pad. The solver has nodes only there."""
    left, low = max(strap[0], pad[0]), max(strap[1], pad[1])
    right, high = min(strap[2], pad[2]), min(strap[3], pad[3])
    if right <= left or high <= low:
        return []
    return [(x, y) for x, y, bottom, top in sites if layer in (bottom, top) and inside(x, y, (left, low, right, high))]


def main():
    options = arguments()
    layers = options.layers.split(",")
    database = odb.dbDatabase.create()
    odb.read_db(database, options.db)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die = (die.xMin() / units, die.yMin() / units, die.xMax() / units, die.yMax() / units)
    rows = len(BANDS)
    all_straps, sites = supply_shapes(block, {net for _, net in BANDS} | {GROUND}, layers)

    # BUMP GRID
    # The grid keeps its pattern and is centred on the die.
    first_x = (die[0] + die[2]) / 2 - (options.columns - 1) * options.pitch / 2
    first_y = (die[1] + die[3]) / 2 - (rows - 1) * options.pitch / 2
    half = options.pad / 2
    bumps, faults = [], []
    for row in range(rows):
        band, supply = BANDS[row]
        for column in range(options.columns):
            x, y = first_x + column * options.pitch, first_y + row * options.pitch
            net = supply if (column + row) % 2 else GROUND
            pad = (x - half, y - half, x + half, y + half)
            if pad[0] < die[0] or pad[1] < die[1] or pad[2] > die[2] or pad[3] > die[3]:
                faults.append(f"bump {column},{row} at ({x:.3f}, {y:.3f}) has a pad outside the die")
            # A bump with no strap of its net on the first layer lands on the
            # next, as if its pad had a landing of its own there. The warning
            # below counts these, since the grid has no such landing.
            layer, points, count = None, [], 0
            for candidate in layers:
                found = {strap: feed_points(strap, candidate, pad, sites.get(net, [])) for strap in all_straps.get((net, candidate), [])}
                found = {strap: points for strap, points in found.items() if points}
                if found:
                    layer, count = candidate, len(found)
                    points = sorted({point for group in found.values() for point in group})
                    break
            if layer is None:
                faults.append(f"bump {column},{row} at ({x:.3f}, {y:.3f}) on {net} has no strap of its net "
                              f"on {' or '.join(layers)} with a via under its {options.pad:g} um pad")
            bumps.append({"column": column, "row": row, "x": x, "y": y, "band": band, "net": net,
                          "layer": layer or "-", "straps": count, "points": points})

    # TABLES
    Path(options.table).parent.mkdir(parents=True, exist_ok=True)
    with open(options.table, "w") as table:
        table.write("column\trow\tx_um\ty_um\tband\tnet\tlayer\tstraps\tpoints\n")
        for bump in bumps:
            table.write(f"{bump['column']}\t{bump['row']}\t{bump['x']:.3f}\t{bump['y']:.3f}\t{bump['band']}\t"
                        f"{bump['net']}\t{bump['layer']}\t{bump['straps']}\t{len(bump['points'])}\n")
    with open(options.points, "w") as table:
        table.write("net\tlayer\tx_um\ty_um\tcolumn\trow\n")
        for bump in bumps:
            for x, y in bump["points"]:
                table.write(f"{bump['net']}\t{bump['layer']}\t{x:.3f}\t{y:.3f}\t{bump['column']}\t{bump['row']}\n")

    landed = {}
    for bump in bumps:
        landed.setdefault((bump["net"], bump["layer"]), []).append(bump)
    for (net, layer), group in sorted(landed.items()):
        print(f"{net:8s} {len(group):3d} bumps on {layer}, {sum(len(bump['points']) for bump in group)} feed points")
    lower = [bump for bump in bumps if bump["layer"] not in ("-", layers[0])]
    if lower:
        print(f"WARNING: {len(lower)} bumps have no {layers[0]} strap of their net under the pad and are fed on "
              f"{', '.join(sorted({bump['layer'] for bump in lower}))}")
    if faults:
        for fault in faults:
            print(f"ERROR: {fault}")
        sys.exit(1)

    # SIGN-OFF SOURCES
    if options.toml:
        nets = sorted({bump["net"] for bump in bumps})
        with open(options.toml, "w") as toml:
            toml.write(f"# Generated by scripts/ir/bumps.py from {options.origin or Path(options.db).name}; do not edit. "
                       f"{len(bumps)} bumps, {options.pad:g} um pads.\n")
            toml.write("[power]\n")
            for net in nets:
                toml.write(f"sources.{net} = [\n")
                for bump in bumps:
                    if bump["net"] == net:
                        toml.write("    " + ", ".join(f'["{bump["layer"]}", {x:.3f}, {y:.3f}]' for x, y in bump["points"]) + ",\n")
                toml.write("]\n")
        print(f"sources written to {options.toml}")


main()
