#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

import xsim_build as xb

TILES = 8
CLAMP_BITS = 69  # lane[63:0], cfg_out, scan_out[3:0], from the top of the clamp word down

# Bit 0 of a clamp is the tile's scan_out[0] and bit 68 its lane[63].
MUTANTS = {
    "scan": (3, 0),
    "lane": (3, 68),
}


def parse_args():
    parser = argparse.ArgumentParser(description="Clamp simulation of pcn_top with unknown tile outputs.")
    parser.add_argument("--design", default=str(xb.flow_design()),
                        help="netlist or database of pcn_top, or 'rtl' for the RTL "
                             "(default: the top flow's newest, 6_final.v, then 5_route, 4_cts and 3_place)")
    parser.add_argument("--mutant", choices=sorted(MUTANTS),
                        help="run on a copy with the clamp of one tile bit wired straight through")
    return parser.parse_args()


# CLAMP CELL REFERENCES
def rtl_clamp_cells():
    return [(tile, bit, f"u_dut.u_clamp_{tile}.g_bit[{bit}].u_and.Y")
            for tile in range(TILES) for bit in range(CLAMP_BITS)]


# A placed netlist may write the brackets of an instance name escaped, so the name is
# taken exactly as the netlist spells it.
CLAMP_NAME = re.compile(r"u_clamp_(\d+)\.g_bit\\?\[(\d+)\\?\]\.u_and")


def netlist_clamp_cells(text):
    cells = []
    for match in re.finditer(r"^\s*\w+\s+(\\\S+)\s*\(", text, re.M):
        name = CLAMP_NAME.fullmatch(match.group(1)[1:])
        if name:
            cells.append((int(name.group(1)), int(name.group(2)), f"u_dut.{match.group(1)} .Y"))
    found = sorted((tile, bit) for tile, bit, _ in cells)
    expected = [(tile, bit) for tile in range(TILES) for bit in range(CLAMP_BITS)]
    if found != expected:
        raise xb.CannotRun(f"found {len(found)} clamp cells u_clamp_<t>.g_bit[<b>].u_and in the netlist, "
                           f"expected {len(expected)}")
    return cells


def write_clamp_nets(cells, work):
    lines = []
    for tile, bit, reference in sorted(cells):
        lines.append(f"assign clamp_out[{CLAMP_BITS * tile + bit}] = {reference};\n")
    (work / "clamp_nets.svh").write_text("".join(lines))


# MUTANTS
# The clamp keeps its cell, with its pass pin tied high. Placement may swap the two inputs of
# an AND cell, so the pass pin is the one whose net also reaches other clamp cells.
CLAMP_CELL = re.compile(r"\\u_clamp_(\d+)\.g_bit\\?\[(\d+)\\?\]\.u_and\s+\(((?:(?!\);).)*)\);", re.S)
CLAMP_INPUT = re.compile(r"\.([AB])\s*\(([^()]*)\)")


def mutate_netlist(text, tile, bit):
    inputs = {}
    for cell in CLAMP_CELL.finditer(text):
        inputs[(int(cell.group(1)), int(cell.group(2)))] = (cell, {
            pin.group(1): (pin.group(2).strip(), cell.start(3) + pin.start(2), cell.start(3) + pin.end(2))
            for pin in CLAMP_INPUT.finditer(cell.group(3))})
    if (tile, bit) not in inputs:
        raise xb.CannotRun(f"clamp cell u_clamp_{tile}.g_bit[{bit}].u_and not found in the netlist")
    users = {}
    for cell, pins in inputs.values():
        for net, start, end in pins.values():
            users[net] = users.get(net, 0) + 1
    cell, pins = inputs[(tile, bit)]
    shared = [pin for pin, (net, start, end) in pins.items() if users[net] > 1]
    if len(pins) != 2 or len(shared) != 1:
        raise xb.CannotRun(f"the pass pin of u_clamp_{tile}.g_bit[{bit}].u_and cannot be told from its data pin")
    net, start, end = pins[shared[0]]
    print(f"mutant: pin {shared[0]} of u_clamp_{tile}.g_bit[{bit}].u_and ({net}) tied high")
    return text[:start] + "1'b1" + text[end:]


def mutate_rtl(work, tile, bit):
    top = (xb.REPO / "rtl" / "pcn_top.sv").read_text()
    top = xb.replace_once(top, f"    .WIDTH (CLAMP_WIDTH)\n  ) u_clamp_{tile} (",
                          f"    .WIDTH    (CLAMP_WIDTH),\n    .OPEN_BIT ({bit})\n  ) u_clamp_{tile} (", "rtl/pcn_top.sv")
    clamp = (xb.REPO / "rtl" / "pcn_iso_clamp.sv").read_text()
    clamp = xb.replace_once(clamp, "  parameter int WIDTH = 1\n",
                            "  parameter int WIDTH = 1,\n  parameter int OPEN_BIT = -1\n", "rtl/pcn_iso_clamp.sv")
    clamp = xb.replace_once(clamp, "begin : g_bit\n", "begin : g_bit\n    localparam bit OPEN = (i == OPEN_BIT);\n\n",
                            "rtl/pcn_iso_clamp.sv")
    clamp = xb.replace_once(clamp, "      .B (pass),\n", "      .B (OPEN ? 1'b1 : pass),\n", "rtl/pcn_iso_clamp.sv")
    (work / "pcn_top.sv").write_text(top)
    (work / "pcn_iso_clamp.sv").write_text(clamp)
    return {"pcn_top.sv": work / "pcn_top.sv", "pcn_iso_clamp.sv": work / "pcn_iso_clamp.sv"}


# RUN
def main():
    args = parse_args()
    on_rtl = args.design == "rtl"
    name = "clamp" + ("_rtl" if on_rtl else "") + (f"_{args.mutant}" if args.mutant else "")
    work = xb.BUILD / name
    work.mkdir(parents=True, exist_ok=True)
    stub = xb.HERE / "pcn_tile_xstub.sv"
    bench = xb.HERE / "pcn_clamp_tb.sv"

    if on_rtl:
        sources = [path for path in xb.design_files("pcn_top") if path.name != "pcn_tile.sv"]
        if args.mutant:
            copies = mutate_rtl(work, *MUTANTS[args.mutant])
            sources = [copies.get(path.name, path) for path in sources]
        write_clamp_nets(rtl_clamp_cells(), work)
        texts = [path.read_text() for path in sources]
        print("design: RTL, tiles as the all-X stub")
    else:
        netlist = xb.local_netlist(args.design, "top")
        print(f"design: netlist {netlist}, tiles as the all-X stub")
        text = netlist.read_text()
        xb.check_ports(text)
        write_clamp_nets(netlist_clamp_cells(text), work)
        if args.mutant:
            text = mutate_netlist(text, *MUTANTS[args.mutant])
            netlist = work / "pcn_top_mutant.v"
            netlist.write_text(text)
        sources = [xb.REPO / "rtl" / "pcn_pkg.sv", xb.simulation_copy(netlist, work / "sim" / "pcn_top.v")]
        texts = [text]

    if args.mutant:
        tile, bit = MUTANTS[args.mutant]
        print(f"mutant: clamp bit {bit} of tile {tile} wired straight through, in a copy under {work}")
    sources = [bench] + sources + [stub, xb.MACRO_MODEL]
    image = xb.compile_bench("pcn_clamp_tb", sources, xb.cell_libraries(texts, work), work, includes=[work])
    return xb.run_bench(image, work, "clamp")


if __name__ == "__main__":
    xb.main_guard(main)
