# Targets that the sign-off command does not measure

TARGETS_DIR := build/targets
TARGETS_THREADS ?= 3
TARGETS_KEYS := tributary_utilization tributary_aspect top_channels slvt_share_tributary slvt_share_top combined_drop port_registers equal_latency
TARGETS_ODB = env FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -no_splash -python -exit scripts/check_targets.py

# inputs
# The channels come from the final top once it exists, and from its floorplan until then.
TARGETS_TRIBUTARY_FLOORPLAN ?= build/tributary/2_floorplan.odb
TARGETS_TRIBUTARY_FINAL ?= build/tributary/final.odb
TARGETS_TOP_FINAL ?= build/top/final.odb
TARGETS_TOP_CHANNELS ?= $(firstword $(wildcard $(TARGETS_TOP_FINAL)) build/top/2_floorplan.odb)
TARGETS_TRIBUTARY_REPORT ?= build/signoff/cpr_tributary/report.json
TARGETS_TOP_REPORT ?= build/signoff/cpr_top/report.json
# the configuration name that the top's report must carry
TARGETS_TOP_NAME ?= cpr_top
TARGETS_FLAT ?= build/flat/flat_timing.json

# Give gate netlists here to run the latency bench on them, e.g. build/top/final.v build/tributary/final.v.
TARGETS_LATENCY_NETLISTS ?=

# Give ORIGINAL=COPY pairs here to run the latency bench with patched sources.
TARGETS_LATENCY_SWAPS ?=

# Every check runs even when one before it fails; the report then fails on any line that is not PASS.
.PHONY: targets
targets:
	@mkdir -p $(TARGETS_DIR) && rm -f $(TARGETS_DIR)/*.txt $(TARGETS_DIR)/*.log
	-$(TARGETS_ODB) utilization --key tributary_utilization --odb $(TARGETS_TRIBUTARY_FLOORPLAN) \
	  --target 0.53 --tolerance 0.02 --record $(TARGETS_DIR)/tributary_utilization.txt 2>&1 | tee $(TARGETS_DIR)/tributary_utilization.log
	-$(TARGETS_ODB) aspect --key tributary_aspect --odb $(TARGETS_TRIBUTARY_FLOORPLAN) \
	  --target 1.6 --tolerance 0.1 --record $(TARGETS_DIR)/tributary_aspect.txt 2>&1 | tee $(TARGETS_DIR)/tributary_aspect.log
	-$(TARGETS_ODB) channels --key top_channels --odb $(TARGETS_TOP_CHANNELS) \
	  --master cpr_tributary --instances 8 --max 10 --record $(TARGETS_DIR)/top_channels.txt 2>&1 | tee $(TARGETS_DIR)/top_channels.log
	-$(TARGETS_ODB) slvt --key slvt_share_tributary --odb $(TARGETS_TRIBUTARY_FINAL) \
	  --max 0.35 --record $(TARGETS_DIR)/slvt_share_tributary.txt 2>&1 | tee $(TARGETS_DIR)/slvt_share_tributary.log
	-$(TARGETS_ODB) slvt --key slvt_share_top --odb $(TARGETS_TOP_FINAL) \
	  --max 0.35 --record $(TARGETS_DIR)/slvt_share_top.txt 2>&1 | tee $(TARGETS_DIR)/slvt_share_top.log
	-$(PYTHON) scripts/check_targets.py drop --key combined_drop \
	  --partition $(TARGETS_TRIBUTARY_REPORT) --top $(TARGETS_TOP_REPORT) --top-name $(TARGETS_TOP_NAME) \
	  --max 3 --record $(TARGETS_DIR)/combined_drop.txt 2>&1 | tee $(TARGETS_DIR)/combined_drop.log
	-$(PYTHON) scripts/check_targets.py ports --key port_registers --flat $(TARGETS_FLAT) \
	  --max-skew 44.4 --max-spread 44.4 --record $(TARGETS_DIR)/port_registers.txt 2>&1 | tee $(TARGETS_DIR)/port_registers.log
	-$(PYTHON) scripts/check_latency.py --key equal_latency --threads $(TARGETS_THREADS) --out $(TARGETS_DIR)/latency \
	  $(if $(TARGETS_LATENCY_NETLISTS),--netlist $(TARGETS_LATENCY_NETLISTS)) $(addprefix --swap ,$(TARGETS_LATENCY_SWAPS)) \
	  --record $(TARGETS_DIR)/equal_latency.txt 2>&1 | tee $(TARGETS_DIR)/equal_latency.log
	$(PYTHON) scripts/check_targets.py report --dir $(TARGETS_DIR) --output $(TARGETS_DIR)/report.txt $(TARGETS_KEYS)
