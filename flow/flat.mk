# Flat timing across both levels

FLAT_DIR := build/flat
FLAT_SIGNOFF ?= build/signoff
FLAT_TOP_RUN ?= $(FLAT_SIGNOFF)/cpr_top
FLAT_SLOW ?= SS
FLAT_FAST ?= FF
FLAT_THREADS ?= 3

.PHONY: flat-timing flat-budgets

# time the signed-off layouts of both levels flat, one corner per session,
# the two sessions side by side (FLAT_THREADS each)
flat-timing:
	$(PYTHON) scripts/flat_timing.py \
	  --partition-netlist $(FLAT_SIGNOFF)/cpr_tributary/layout/final.v \
	  --top-netlist $(FLAT_TOP_RUN)/layout/final.v \
	  --partition-parasitics $(FLAT_SIGNOFF)/cpr_tributary/parasitics \
	  --top-parasitics $(FLAT_TOP_RUN)/parasitics \
	  --slow $(FLAT_SLOW) --fast $(FLAT_FAST) --platform $(PLATFORM_DIR) \
	  --threads $(FLAT_THREADS) --out $(FLAT_DIR)

# Rebudget the partition's ports once from the flat figures, counted from the
# starting budgets as the one rebudget on record was (flat-before:
# make flat-budgets FLAT_DIR=build/flat_before). The budget file that the
# SDCs source is left as it is: apply the result with --tcl.
flat-budgets:
	@mkdir -p build/budgets
	$(PYTHON) scripts/budget.py --tcl build/budgets/start.tcl --record build/budgets/start.json
	$(PYTHON) scripts/budget.py --flat $(FLAT_DIR)/flat_timing.json --current build/budgets/start.tcl \
	  --record constraints/budgets_flat.json
