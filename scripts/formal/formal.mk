# SETTINGS
FORMAL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_ROOT := $(abspath $(FORMAL_DIR)/../..)
PYTHON ?= python3
SBY ?= sby

# The sby files name their sources from the repository root, so every run starts there.
# The two targets keep separate work folders, since sby keeps a status database in each.
FORMAL_SBY = cd $(FORMAL_ROOT) && $(SBY) -f

.PHONY: mutant-proofs mutant-proofs-bad formal-variants pwr-proofs pwr-proofs-bad pwr-variants

# VARIANTS OF PCN_REGS
formal-variants:
	$(PYTHON) $(FORMAL_DIR)/make_regs_variants.py --rtl $(FORMAL_ROOT)/rtl --out $(FORMAL_ROOT)/build/formal/gen

# PROOFS
# The cover task shows that the arm window is reached with a non-zero delay and that the
# variant does differ in delay_hold_q, so the proof is not vacuous.
mutant-proofs: formal-variants
	$(FORMAL_SBY) -j 2 --prefix build/formal/proofs/m91 scripts/formal/m91.sby prove_m91 cover_m91

# SEEN TO FAIL
# With delay_hold_q never loaded, the same miter must end in a failed proof (exit 2).
# A pass, an error or a timeout fails this target.
mutant-proofs-bad: formal-variants
	@$(FORMAL_SBY) -j 1 --prefix build/formal/bad/m91 scripts/formal/m91.sby prove_stuck; status=$$?; \
	    if [ $$status -ne 2 ] || ! grep -q '^FAIL' $(FORMAL_ROOT)/build/formal/bad/m91_prove_stuck/status; then \
	        echo "FAIL stuck variant gave exit $$status, expected a failed proof (exit 2)"; exit 1; \
	    fi
	@echo "PASS mutant proofs: the stuck variant was caught"

# POWER-STATE MACHINE
# Outputs of each state, the legal transitions and the early exits on PWR.on = 0, proved on
# pcn_pwr_ctrl alone. The bench sees isolation only through the clamps, and its supply never
# falls, so mutant 106, which drops isolation outside ON with the tiles held in reset,
# survives the bench and must fail this proof.
pwr-variants:
	$(PYTHON) $(FORMAL_DIR)/make_pwr_variants.py --rtl $(FORMAL_ROOT)/rtl --out $(FORMAL_ROOT)/build/formal/gen

pwr-proofs:
	$(FORMAL_SBY) -j 2 --prefix build/formal/proofs/pwr scripts/formal/pwr_table.sby prove_table cover_table

# Mutant 106 and the machine before SETTLE had its exit must each end in a failed proof.
pwr-proofs-bad: pwr-variants
	@for task in prove_m106 prove_hang; do \
	    $(FORMAL_SBY) -j 1 --prefix build/formal/bad/pwr scripts/formal/pwr_table.sby $$task; status=$$?; \
	    if [ $$status -ne 2 ] || ! grep -q '^FAIL' $(FORMAL_ROOT)/build/formal/bad/pwr_$$task/status; then \
	        echo "FAIL $$task gave exit $$status, expected a failed proof (exit 2)"; exit 1; \
	    fi; \
	done
	@echo "PASS power-state proofs: mutant 106 and the machine without the SETTLE exit were caught"
