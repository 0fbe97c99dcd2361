#!/usr/bin/env python3
import argparse
import os
import sys
import time
from collections import Counter

import klayout.db as kdb


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def differences(first, second):
    """Layers and instances on which two cells of the same name differ."""
    first_layers, second_layers = layer_keys(first.layout()), layer_keys(second.layout())
    found = []
    for key in sorted(set(first_layers) | set(second_layers)):
        shapes = [cell.shapes(layers[key]) if key in layers else None
                  for cell, layers in ((first, first_layers), (second, second_layers))]
        counts = [0 if shape is None else shape.size() for shape in shapes]
        regions = [kdb.Region() if shape is None else kdb.Region(shape) for shape in shapes]
        texts = [[] if shape is None else sorted(str(text.text) for text in shape.each(kdb.Shapes.STexts))
                 for shape in shapes]
        if counts[0] != counts[1] or texts[0] != texts[1] or not (regions[0] ^ regions[1]).is_empty():
            found.append(f"{key[0]}/{key[1]}")

    def instances(cell):
        return sorted((cell.layout().cell(child.cell_index).name, str(child.trans), child.size())
                      for child in cell.each_inst())

    if instances(first) != instances(second):
        found.append("instances")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="ORFS merge of the top without the tile")
    parser.add_argument("--tile", required=True, help="the routed tile's GDS")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    start = time.time()

    # INPUTS
    top = kdb.Layout()
    top.read(options.top)
    tile = kdb.Layout()
    tile.read(options.tile)
    top_cells, tile_cells = top.top_cells(), tile.top_cells()
    if len(top_cells) != 1 or len(tile_cells) != 1:
        print(f"[ERROR] expected one top cell in each file, found {[cell.name for cell in top_cells]} "
              f"and {[cell.name for cell in tile_cells]}")
        return 1
    design, block = top_cells[0].name, tile_cells[0].name
    if top.dbu != tile.dbu:
        print(f"[ERROR] database units differ: {top.dbu} in {options.top}, {tile.dbu} in {options.tile}")
        return 1
    holder = top.cell(block)
    if holder is None or not holder.is_empty() or holder.child_instances():
        print(f"[ERROR] {options.top} has no empty placeholder for {block}")
        return 1
    empty_before = {cell.name for cell in top.each_cell() if cell.is_empty()} - {block}

    # SHARED CELLS
    # The cells below the tile that the top already holds (the kit's standard
    # cells and LEF vias) keep the top's definition. Each must equal the
    # tile's copy, which the checks below confirm.
    below = {tile.cell(index).name for index in tile_cells[0].called_cells()}
    shared = sorted(name for name in below if top.cell(name) is not None)

    # MERGE
    # SkipNewCell keeps the top's definition of every shared cell. The
    # placeholder that the DEF read leaves for the tile is flagged as a ghost,
    # since the reader always fills a ghost cell with the new cell's content.
    holder.ghost_cell = True
    load = kdb.LoadLayoutOptions()
    load.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    top.read(options.tile, load)

    # CHECKS
    merged = top.cell(block)
    errors = []
    if [cell.name for cell in top.top_cells()] != [design]:
        errors.append(f"the top cells are {[cell.name for cell in top.top_cells()]}, not {design}")
    changed = differences(merged, tile_cells[0])
    if changed:
        errors.append(f"{block} differs from {options.tile} on {' '.join(changed)}")
    names = Counter(cell.name for cell in top.each_cell())
    repeated = sorted(name for name, count in names.items() if count > 1)
    if repeated:
        errors.append(f"cells defined more than once: {' '.join(repeated[:10])}")
    unlike = [name for name in sorted(below) if top.cell(name) is None
              or differences(top.cell(name), tile.cell(name))]
    if unlike:
        errors.append(f"{len(unlike)} cells below {block} differ from {options.tile}: {' '.join(unlike[:10])}")
    empty_after = {cell.name for cell in top.each_cell() if cell.is_empty()}
    if empty_after != empty_before:
        errors.append(f"empty cells changed: {' '.join(sorted(empty_after ^ empty_before))}")
    for error in errors:
        print(f"[ERROR] {error}")
    if errors:
        return 1

    # OUTPUT
    # Written beside the target and moved over it, so that a failed run never
    # leaves a half-written GDS with a new date.
    partial = f"{options.out}.partial"
    save = kdb.SaveLayoutOptions()
    save.format = "GDS2"
    top.write(partial, save)
    os.replace(partial, options.out)
    print(f"[INFO] {block} from {options.tile} merged into {design}: {len(shared)} of "
          f"{len(below)} cells below {block} shared with the top and kept once, "
          f"{sum(1 for cell in top.each_cell())} cells in all")
    print(f"[INFO] left empty (GDS_ALLOW_EMPTY): {' '.join(sorted(empty_after)) or 'none'}")
    print(f"[INFO] wrote {options.out} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
