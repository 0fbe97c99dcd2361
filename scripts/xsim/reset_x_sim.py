#!/usr/bin/env python3
import argparse
from pathlib import Path

import xsim_build as xb

ORDERS = ("fabric_first", "trace_first")


def parse_args():
    parser = argparse.ArgumentParser(description="Reset check of pcn_top from an all-unknown start.")
    parser.add_argument("--design", default="rtl",
                        help="'rtl' (default), or a netlist or database of pcn_top")
    parser.add_argument("--tile", default="rtl",
                        help="tiles of a top netlist: 'rtl' (default), or a netlist or database of pcn_tile")
    parser.add_argument("--mutant", choices=["reset"],
                        help="run on an RTL copy in which the reset of BIST done is removed")
    return parser.parse_args()


# MUTANT
# bist_done_q holds its value until a BIST run ends, so without its reset it stays unknown.
def mutate_rtl(work):
    regs = (xb.REPO / "rtl" / "pcn_regs.sv").read_text()
    regs = xb.replace_once(regs,
                           "      bist_running_q <= 1'b0;\n      bist_done_q <= 1'b0;\n      bist_fail_q <= 1'b0;\n      bist_mask_q <= '0;\n    end else if (bist_accept)",
                           "      bist_running_q <= 1'b0;\n      bist_fail_q <= 1'b0;\n      bist_mask_q <= '0;\n    end else if (bist_accept)",
                           "rtl/pcn_regs.sv")
    (work / "pcn_regs.sv").write_text(regs)
    return work / "pcn_regs.sv"


# RUN
def main():
    args = parse_args()
    on_rtl = args.design == "rtl"
    tile_rtl = args.tile == "rtl"
    if on_rtl and not tile_rtl:
        raise xb.CannotRun("a tile netlist goes only with a top netlist")
    name = "reset_x" + ("" if on_rtl else "_netlist") + ("" if tile_rtl else "_tiles") \
        + (f"_{args.mutant}" if args.mutant else "")
    work = xb.BUILD / name
    work.mkdir(parents=True, exist_ok=True)

    if on_rtl:
        sources = xb.design_files("pcn_top")
        if args.mutant:
            copy = mutate_rtl(work)
            sources = [copy if path.name == copy.name else path for path in sources]
            print(f"mutant: {copy} without the reset of bist_done_q")
        print("design: RTL, tiles as RTL")
    else:
        if args.mutant:
            raise xb.CannotRun("the reset mutant is made on the RTL only")
        netlist = xb.local_netlist(args.design, "top")
        xb.check_ports(netlist.read_text())
        top = xb.simulation_copy(netlist, work / "sim" / "pcn_top.v")
        if tile_rtl:
            sources = xb.design_files("pcn_tile") + [top]
            print(f"design: netlist {netlist}, tiles as RTL")
        else:
            tile = xb.local_netlist(args.tile, "tile")
            sources = [xb.simulation_copy(tile, work / "sim" / "pcn_tile.v"), top]
            print(f"design: netlist {netlist}, tiles as netlist {tile}")

    texts = [path.read_text() for path in sources]
    sources = [xb.HERE / "pcn_reset_x_tb.sv"] + sources + [xb.MACRO_MODEL]
    image = xb.compile_bench("pcn_reset_x_tb", sources, xb.cell_libraries(texts, work), work)
    return max(xb.run_bench(image, work, f"reset_x_{order}", [f"+order={order}"]) for order in ORDERS)


if __name__ == "__main__":
    xb.main_guard(main)
