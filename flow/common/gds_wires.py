#!/usr/bin/env python3
"""Puts back into a streamed GDS the wires that KLayout's DEF reader joined.

KLayout warns 'Joining path (or parts of it) because of short-edged begin or end
segments' where a routed wire starts or ends with a segment shorter than its
width, and the GDS then lacks part of that wire, which sign-off's check of the
GDS against the database finds.

    gds_wires.py nets --log MERGE_LOG --def DEF_FILE --out NETS
        names the net of every such warning, one a line (none: an empty file);
    gds_wires.py patch --gds GDS --boxes BOXES --top CELL
        adds the boxes that wire_boxes.py wrote for those nets to the top cell,
        on the layer of each, and writes the GDS in place.

Exits 2 on a warning whose DEF line it cannot tie to a net, or a box on a layer
that the map below does not hold.
"""
import argparse
import re
import sys

# Routing layers of the platform's KLayout layer map, datatype 0.
LAYERS = {"M1": (19, 0), **{f"M{n}": (10 * n, 0) for n in range(2, 10)}}
WARNING = re.compile(r"Joining path .*\(line=(\d+), cell=[^,]*, file=([^)]+)\)")


def nets(args):
    wanted = sorted({int(match.group(1)) for match in map(WARNING.search, open(args.log)) if match})
    found = []
    if wanted:
        lines = open(args.def_file).read().splitlines()
        for number in wanted:
            name = None
            for index in range(number - 1, -1, -1):
                text = lines[index].lstrip()
                if text.startswith("- "):
                    name = text.split()[1]
                    break
                if text.startswith("NETS") or text.startswith("SPECIALNETS"):
                    break
            if name is None:
                print(f"gds_wires: no net above line {number} of {args.def_file}", file=sys.stderr)
                sys.exit(2)
            # DEF escapes brackets and slashes in names; the database does not.
            found.append(name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/"))
    with open(args.out, "w") as out:
        for name in sorted(set(found)):
            out.write(name + "\n")
    print(f"gds_wires: {len(wanted)} joined paths on {len(set(found))} nets")


def patch(args):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"gds_wires: no cell {args.top} in {args.gds}", file=sys.stderr)
        sys.exit(2)
    count = 0
    for line in open(args.boxes):
        layer, *box, _ = line.rstrip("\n").split("\t")
        if layer not in LAYERS:
            print(f"gds_wires: no GDS layer for {layer}", file=sys.stderr)
            sys.exit(2)
        index = layout.layer(*LAYERS[layer])
        top.shapes(index).insert(kdb.DBox(*map(float, box)))
        count += 1
    if count:
        layout.write(args.gds)
    print(f"gds_wires: {count} wire boxes added to {args.gds}")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    first = sub.add_parser("nets")
    first.add_argument("--log", required=True)
    first.add_argument("--def", dest="def_file", required=True)
    first.add_argument("--out", required=True)
    second = sub.add_parser("patch")
    second.add_argument("--gds", required=True)
    second.add_argument("--boxes", required=True)
    second.add_argument("--top", required=True)
    args = parser.parse_args()
    nets(args) if args.command == "nets" else patch(args)


if __name__ == "__main__":
    main()
