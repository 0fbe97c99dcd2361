#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

HOLD_BLOCK = """  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_hold_q <= '0;
      delay_hold_q <= '0;
    end else if (arm_set) begin
      capture_hold_q <= capture_en_q;
      delay_hold_q <= delay_q;
    end
  end
"""

# The mutant changes only the load of delay_hold_q, so that register gets its own block.
SPLIT_BLOCK = """  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_hold_q <= '0;
    end else if (arm_set) begin
      capture_hold_q <= capture_en_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_hold_q <= '0;
    end else if (LOAD) begin
      delay_hold_q <= delay_q;
    end
  end
"""

LAST_PORT = "  output logic            stat_bist_fail\n);"

PROBE_PORT = "  output logic            stat_bist_fail,\n  output logic [223:0]    state_probe\n);"

# Every register of pcn_regs except delay_hold_q
PROBE_ASSIGN = """
  assign state_probe = {pwr_on_q, capture_en_q, delay_q, irq_enable_q, cfg_target_q, cfg_tile_q, held_state,
                        held_target_q, held_data_q, held_mask_q, cmd_req_q, cmd_update_q, cmd_bist_q, cmd_word_q,
                        cmd_mask_q, cmd_tile_q, arm_q, bist_running_q, ack_seen_q, capture_hold_q, readback_q,
                        done_seen_q, bist_done_q, bist_fail_q, bist_mask_q, irq_status_q, stat_irq_q};

endmodule
"""

# Module name and load condition of delay_hold_q, None for the design as written
VARIANTS = {
    "regs_original.sv": ("pcn_regs_original", None),
    "regs_m91.sv": ("pcn_regs_variant", "!arm_set"),
    "regs_stuck.sv": ("pcn_regs_variant", "1'b0"),
}


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        sys.exit(f"pcn_regs.sv no longer contains {what} exactly once, so the variants cannot be made")
    return text.replace(old, new)


def make_variant(source, module, load):
    text = replace_once(source, "module pcn_regs (", f"module {module} (", "the module line")
    text = replace_once(text, LAST_PORT, PROBE_PORT, "stat_bist_fail as the last port")
    text = replace_once(text, "\nendmodule\n", PROBE_ASSIGN, "endmodule")
    if load is not None:
        text = replace_once(text, HOLD_BLOCK, SPLIT_BLOCK.replace("LOAD", load), "the holding-register block")
    return text


def main():
    parser = argparse.ArgumentParser(description="Copies of pcn_regs for the proof of mutant 91.")
    parser.add_argument("--rtl", type=Path, required=True, help="folder holding pcn_regs.sv")
    parser.add_argument("--out", type=Path, required=True, help="folder for the copies")
    args = parser.parse_args()

    source = (args.rtl / "pcn_regs.sv").read_text()
    texts = {name: make_variant(source, module, load) for name, (module, load) in VARIANTS.items()}

    args.out.mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        (args.out / name).write_text(text)
        print(f"wrote {args.out / name}")


if __name__ == "__main__":
    main()
