# Release run

# make signoff builds both levels from the sources to GDS, makes ECO 1 on
# the released top, and runs the sign-off command on the partition and the
# ECO top, then the project's own checks. Steps that do not depend on each
# other run side by side. Every flow stage keeps its own thread count, so
# the layouts do not change with the schedule; the sign-off runs and the
# scripts get fixed core counts so that no more than 15 cores are busy at
# once:
#
#   partition flow (8)
#   top flow (8), partition sign-off (4), partition scan flush (3)
#   ECO 1 flow (8)
#   hand-off views (2), then ECO top sign-off (12) and top scan flush (3)
#   flat timing (two sessions of 3, side by side), then targets (3)
#
# The released top's own sign-off (make signoff-top) is left out: release
# 1.1's top is the ECO top, and the released top was signed off in release
# 1.0. A step that fails is recorded and the others go on; a step whose
# inputs could not be built does not run. The target fails if any step
# failed or did not run.
STEPS := build/steps
SIGNOFF_JOBS := 6
SIGNOFF_TRIBUTARY_CORES := 4
SIGNOFF_TOP_CORES := 5
SIGNOFF_ECO1_CORES := 12
SIGNOFF_STEPS := signoff-tributary scan-partition bumps signoff-eco1 handoff scan-top flat-timing targets

# ECO inputs of the project's own checks
ECO1_PATCHED_RTL := rtl/cpr_ahb_regs.sv rtl/cpr_config_cdc.sv rtl/cpr_station_out.sv rtl/cpr_top.sv
ECO1_TARGETS := \
  TARGETS_TOP_FINAL=build/eco1/final.odb \
  TARGETS_TOP_REPORT=build/signoff/cpr_top_eco1/report.json \
  TARGETS_TOP_NAME=cpr_top_eco1 \
  TARGETS_LATENCY_SWAPS='$(foreach file,$(ECO1_PATCHED_RTL),$(file)=build/eco1/src/$(file))'

# Run a step's command $(1), and write PASS or FAIL into the step's file.
define run_step
	@mkdir -p $(STEPS)/logs
	@echo "make signoff: $(@F) started at $$(date -u +%H:%M:%S)"
	@if ( $(1) ) > $(STEPS)/logs/$(@F).log 2>&1; then echo PASS > $@; else echo FAIL > $@; fi
	@echo "make signoff: $(@F) $$(cat $@) at $$(date -u +%H:%M:%S), log $(STEPS)/logs/$(@F).log"
endef

.PHONY: signoff signoff-tributary signoff-top signoff-eco1 $(addprefix $(STEPS)/,$(SIGNOFF_STEPS))

signoff:
	rm -rf $(STEPS)
	-$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(addprefix $(STEPS)/,$(SIGNOFF_STEPS))
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ ! -f $(STEPS)/$$step ]; then failed="$$failed $$step(not run)"; \
	  elif [ "$$(cat $(STEPS)/$$step)" != PASS ]; then failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# sign-off of each level, each on its own
signoff-tributary: build/tributary/final.gds
	signoff run signoff/cpr_tributary.toml -j $(SIGNOFF_TRIBUTARY_CORES)

# The bumps are placed on the final straps first, so that they follow the die.
signoff-top: build/top/final.gds bumps
	signoff run signoff/cpr_top.toml -j $(SIGNOFF_TOP_CORES)

signoff-eco1: build/eco1/final.gds bumps
	signoff run signoff/cpr_top_eco1.toml -j $(SIGNOFF_ECO1_CORES)

# steps of the release run
$(STEPS)/signoff-tributary: build/tributary/final.gds
	$(call run_step,signoff run signoff/cpr_tributary.toml -j $(SIGNOFF_TRIBUTARY_CORES))

$(STEPS)/scan-partition: build/tributary/final.v
	$(call run_step,$(SCAN_FLUSH) build/tributary/final.v --out $(SCAN_FLUSH_DIR)/tributary)

# The bumps are placed on the released top's final straps, which the ECO
# does not touch, once release 1.0's top is streamed out. The ECO top's
# levels check reads the partition's run, so it follows it.
$(STEPS)/bumps: build/top/final.def build/top/final.gds
	$(call run_step,$(MAKE) --no-print-directory bumps)

$(STEPS)/signoff-eco1: build/eco1/final.gds $(STEPS)/bumps $(STEPS)/signoff-tributary | $(STEPS)/handoff
	$(call run_step,signoff run signoff/cpr_top_eco1.toml -j $(SIGNOFF_ECO1_CORES))

# The steps that call make again (bumps, handoff, flat-timing, targets) run
# one after another: two makes that check the same stages' content stamps at
# once race on the stamps' temporary files (two makes started side by side
# on one build folder failed so in this release's ECO runs).
$(STEPS)/handoff: build/tributary/final.gds build/eco1/final.gds | $(STEPS)/bumps
	$(call run_step,$(MAKE) --no-print-directory handoff-views HANDOFF_TOP=build/eco1 && $(PYTHON) scripts/check_handoff.py $(HANDOFF))

$(STEPS)/scan-top: build/eco1/final.v build/tributary/final.v
	$(call run_step,$(SCAN_FLUSH) build/eco1/final.v build/tributary/final.v --top cpr_top --chain-clock 8=fab_clk --out $(SCAN_FLUSH_DIR)/top)

$(STEPS)/flat-timing: $(STEPS)/signoff-tributary $(STEPS)/signoff-eco1 | $(STEPS)/handoff
	$(call run_step,$(MAKE) --no-print-directory flat-timing FLAT_TOP_RUN=build/signoff/cpr_top_eco1)

# port_registers reads the flat timing record, so targets follow it
$(STEPS)/targets: $(STEPS)/flat-timing
	$(call run_step,$(MAKE) --no-print-directory targets $(ECO1_TARGETS))
