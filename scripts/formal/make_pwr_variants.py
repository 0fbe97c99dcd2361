#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

SETTLE_EXIT = """        if (!ack_sync && !pwr_on) begin
          state_next = WAIT_ACK_LOW;
          req_next = 1'b0;
        end else if (!ack_sync) begin"""

SETTLE_RELEASE = """          state_next = RELEASE;
          iso_next = 1'b0;"""

FAULT = "\n    if (fault) begin"

# Mutant 106 inverts the SETTLE select of the isolation mux. SETTLE then keeps isolation,
# and every state but SETTLE and POWER_DOWN, whose own select ORs in its set, takes the
# SETTLE release: isolation falls in RELEASE, and whenever the ack is high with the settle
# count at its end.
MUTANT_ISOLATION = """
    if (state_q != SETTLE && state_q != POWER_DOWN && !(!ack_sync && !pwr_on) && ack_sync &&
        settle_q == SETTLE_LAST) begin
      iso_next = 1'b0;
    end
"""

# The SETTLE branch as it was before PWR.on = 0 could end it
HANG = """        if (!ack_sync) begin"""


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        sys.exit(f"pcn_pwr_ctrl.sv no longer contains {what} exactly once, so the variants cannot be made")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description="Copies of pcn_pwr_ctrl that the state-table proof must fail.")
    parser.add_argument("--rtl", type=Path, required=True, help="folder holding pcn_pwr_ctrl.sv")
    parser.add_argument("--out", type=Path, required=True, help="folder for the copies")
    args = parser.parse_args()

    source = (args.rtl / "pcn_pwr_ctrl.sv").read_text()
    mutant = replace_once(source, SETTLE_RELEASE, "          state_next = RELEASE;", "the release of isolation")
    mutant = replace_once(mutant, FAULT, MUTANT_ISOLATION + FAULT, "the fault override")
    texts = {
        "pwr_ctrl_m106.sv": mutant,
        "pwr_ctrl_hang.sv": replace_once(source, SETTLE_EXIT, HANG, "the SETTLE exit on PWR.on = 0"),
    }

    args.out.mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        (args.out / name).write_text(text)
        print(f"wrote {args.out / name}")


if __name__ == "__main__":
    main()
