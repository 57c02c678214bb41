# Tributary partition flow

TRIBUTARY := build/tributary
TRIBUTARY_LOGS := $(TRIBUTARY)/logs
TRIBUTARY_REPORTS := $(TRIBUTARY)/reports

TRIBUTARY_RTL ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/cpr_tributary.json'))['files']))")
TRIBUTARY_SDC := constraints/cpr_tributary_func.sdc
TRIBUTARY_BUDGETS := constraints/cpr_tributary_budgets.tcl
TRIBUTARY_PINS := constraints/cpr_tributary.pins
TRIBUTARY_SRAM := fakeram7_256x32

TRIBUTARY_COMMON := \
  DESIGN=cpr_tributary \
  STAGE_DIR=$(TRIBUTARY) \
  REPORT_DIR=$(TRIBUTARY_REPORTS) \
  FLOW_HOME=$(FLOW_HOME) \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  THREADS=$(THREADS) \
  FLOW_VT='LVT RVT SLVT' \
  MACRO_LIBS=$(PLATFORM_DIR)/lib/NLDM/$(TRIBUTARY_SRAM).lib \
  SRAM_MASTER=$(TRIBUTARY_SRAM) \
  SDC_FILE=$(TRIBUTARY_SDC) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
  MIN_ROUTING_LAYER=M2 \
  MAX_ROUTING_LAYER=M6 \
  MIN_CLOCK_LAYER=M4

# synthesis
TRIBUTARY_SYNTH := \
  RTL_FILES='$(TRIBUTARY_RTL)' \
  SYNTH_VT='LVT RVT SLVT' \
  SYNTH_ARGS=-booth \
  KEEP_REGISTERS='u_input_turn.g_bank*.address' \
  SYNTH_EXTRA_MAPS=$(FLOW_HOME)/platforms/common/lcu_kogge_stone.v \
  ABC_SCRIPT=$(FLOW_HOME)/scripts/abc_speed.script \
  CLOCK_PERIOD_PS=888 \
  ABC_DRIVER_CELL=BUFx2_ASAP7_75t_L \
  ABC_LOAD_FF=3.898 \
  TIEHI_CELL='TIEHIx1_ASAP7_75t_L H' \
  TIELO_CELL='TIELOx1_ASAP7_75t_L L' \
  BUFFER_CELL='BUFx2_ASAP7_75t_L A Y'

# floorplan
TRIBUTARY_WIDTH := 201.258
TRIBUTARY_FLOORPLAN := \
  CORE_WIDTH=$(TRIBUTARY_WIDTH) \
  CORE_HEIGHT=125.28 \
  CORE_MARGIN=1.08 \
  UTILIZATION=0.53 \
  MACRO_LEFS=$(PLATFORM_DIR)/lef/$(TRIBUTARY_SRAM).lef \
  MACRO_CHANNEL=6.48 \
  MACRO_HALO=1.08 \
  TAP_DISTANCE=25 \
  PIN_FILE=$(TRIBUTARY_PINS) \
  SCAN_ENABLE=scan_en

# power grid; the M5 straps also set where the spine edge pins may sit
TRIBUTARY_M5_OFFSET := 1.08
TRIBUTARY_M5_PITCH := 2.16
TRIBUTARY_M5_WIDTH := 0.12
TRIBUTARY_M5_SPACING := 0.072
TRIBUTARY_PDN := \
  M5_OFFSET=$(TRIBUTARY_M5_OFFSET) \
  M5_PITCH=$(TRIBUTARY_M5_PITCH) \
  M5_WIDTH=$(TRIBUTARY_M5_WIDTH) \
  M5_SPACING=$(TRIBUTARY_M5_SPACING) \
  M6_OFFSET=2.16 \
  M6_PITCH=4.32 \
  M6_WIDTH=0.288 \
  M6_SPACING=0.096

# placement
TRIBUTARY_PLACE := \
  PLACE_DENSITY=0.62 \
  SCAN_CHAINS=8 \
  SCAN_IN=scan_in \
  SCAN_OUT=scan_out

# floorplan and scan targets for the check
TRIBUTARY_CHECK := \
  --utilization 0.53 --utilization-tolerance 0.02 --placed-utilization-max 0.70 \
  --spine-keepout 20 --macro-halo 1.08 --sram $(TRIBUTARY_SRAM) \
  --pins $(TRIBUTARY_PINS) --chains 8 --scan-in scan_in --scan-out scan_out --scan-enable scan_en \
  --max-layer M6 --supply-pin-layer M6 --slvt-max 0.35 --pending signoff/pending

# clock tree
TRIBUTARY_CTS := \
  CTS_BUFFERS='BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL' \
  CTS_ROOT_BUFFER=BUFx24_ASAP7_75t_SL \
  CTS_CLUSTER_SIZE=24 \
  CTS_CLUSTER_DIAMETER=30 \
  SRAM_CLOCK_BUFFER=BUFx12f_ASAP7_75t_SL \
  HOLD_MARGIN=10

# routing
TRIBUTARY_ROUTE := \
  HOLD_MARGIN=10 \
  SETUP_MARGIN=10 \
  ROUTE_ADJUSTMENT=0.25 \
  ROUTE_ADJUSTMENT_M2=0.4 \
  ROUTE_SEED=42 \
  ROUTE_END_ITERATION=64

# fill and stream out
TRIBUTARY_FILL_CELLS := $(foreach vt,L R SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
TRIBUTARY_GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TRIBUTARY_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/$(TRIBUTARY_SRAM).lef
KLAYOUT ?= klayout

TRIBUTARY_OPENROAD = env $(TRIBUTARY_COMMON) $(1) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: tributary tributary-synth tributary-floorplan tributary-pdn tributary-global-place tributary-place
.PHONY: tributary-cts tributary-grt tributary-route tributary-eco tributary-final tributary-gds
.PHONY: tributary-check tributary-session ci-flow budgets pins
tributary: tributary-gds tributary-check
tributary-synth: $(TRIBUTARY)/1_synth.v
tributary-floorplan: $(TRIBUTARY)/2_floorplan.odb
tributary-pdn: $(TRIBUTARY)/3_pdn.odb
tributary-global-place: $(TRIBUTARY)/4_1_global_place.odb
tributary-place: $(TRIBUTARY)/4_place.odb
tributary-cts: $(TRIBUTARY)/5_cts.odb
tributary-grt: $(TRIBUTARY)/6_grt.odb
tributary-route: $(TRIBUTARY)/7_route.odb
tributary-eco: $(TRIBUTARY)/8_eco.odb
tributary-final: $(TRIBUTARY)/final.odb
tributary-gds: $(TRIBUTARY)/final.gds

# Port budgets and pin order, committed with their generators. The budget
# file in force comes from flat timing (make flat-budgets), so the starting
# budgets are written again only on request.
pins: $(TRIBUTARY_PINS)

budgets:
	$(PYTHON) scripts/budget.py --tcl $(TRIBUTARY_BUDGETS) --record constraints/budgets_start.json

$(TRIBUTARY)/pins.hash: FORCE
	$(call content_stamp,scripts/pin_order.py rtl/cpr_tributary.sv,$(TRIBUTARY_WIDTH) $(TRIBUTARY_M5_OFFSET) $(TRIBUTARY_M5_PITCH) $(TRIBUTARY_M5_WIDTH) $(TRIBUTARY_M5_SPACING))

$(TRIBUTARY_PINS): $(TRIBUTARY)/pins.hash
	$(PYTHON) scripts/pin_order.py --rtl rtl/cpr_tributary.sv --out $@ --width $(TRIBUTARY_WIDTH) --layer M5 \
	  --strap-offset $(TRIBUTARY_M5_OFFSET) --strap-pitch $(TRIBUTARY_M5_PITCH) \
	  --strap-span $$(echo "2 * $(TRIBUTARY_M5_WIDTH) + $(TRIBUTARY_M5_SPACING)" | bc)

# synthesis
$(TRIBUTARY)/1_synth.hash: FORCE
	$(call content_stamp,flow/common/synth.tcl $(TRIBUTARY_RTL),$(TRIBUTARY_COMMON) $(TRIBUTARY_SYNTH))

$(TRIBUTARY)/1_synth.v: $(TRIBUTARY)/1_synth.hash
	@mkdir -p $(TRIBUTARY_LOGS) $(TRIBUTARY_REPORTS)
	env $(TRIBUTARY_COMMON) $(TRIBUTARY_SYNTH) $(YOSYS) -q -l $(TRIBUTARY_LOGS)/1_synth.log -c flow/common/synth.tcl
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(TRIBUTARY_REPORTS)/1_synth_stat.txt

# floorplan, macros, pins, taps and scan flops
TRIBUTARY_OPENROAD_INPUTS := flow/common/libraries.tcl flow/common/constraints.tcl $(TRIBUTARY_SDC) $(TRIBUTARY_BUDGETS)

$(TRIBUTARY)/2_floorplan.hash: $(TRIBUTARY)/1_synth.v $(TRIBUTARY_PINS) FORCE
	$(call content_stamp,$< $(TRIBUTARY_PINS) flow/tributary/floorplan.tcl flow/common/scan.tcl $(TRIBUTARY_OPENROAD_INPUTS),$(TRIBUTARY_COMMON) $(TRIBUTARY_FLOORPLAN))

$(TRIBUTARY)/2_floorplan.odb: $(TRIBUTARY)/2_floorplan.hash
	$(call TRIBUTARY_OPENROAD,$(TRIBUTARY_FLOORPLAN)) flow/tributary/floorplan.tcl 2>&1 | tee $(TRIBUTARY_LOGS)/2_floorplan.log

# power grid
$(TRIBUTARY)/3_pdn.hash: $(TRIBUTARY)/2_floorplan.odb FORCE
	$(call content_stamp,$< flow/tributary/pdn.tcl $(TRIBUTARY_OPENROAD_INPUTS),$(TRIBUTARY_COMMON) $(TRIBUTARY_PDN))

$(TRIBUTARY)/3_pdn.odb: $(TRIBUTARY)/3_pdn.hash
	$(call TRIBUTARY_OPENROAD,$(TRIBUTARY_PDN)) flow/tributary/pdn.tcl 2>&1 | tee $(TRIBUTARY_LOGS)/3_pdn.log

# global placement and scan chains
$(TRIBUTARY)/4_1_global_place.hash: $(TRIBUTARY)/3_pdn.odb FORCE
	$(call content_stamp,$< flow/tributary/global_place.tcl flow/common/scan.tcl $(TRIBUTARY_OPENROAD_INPUTS),$(TRIBUTARY_COMMON) $(TRIBUTARY_PLACE))

$(TRIBUTARY)/4_1_global_place.odb: $(TRIBUTARY)/4_1_global_place.hash
	$(call TRIBUTARY_OPENROAD,$(TRIBUTARY_PLACE)) flow/tributary/global_place.tcl 2>&1 | tee $(TRIBUTARY_LOGS)/4_1_global_place.log

# repair, detailed placement and placed timing
$(TRIBUTARY)/4_place.hash: $(TRIBUTARY)/4_1_global_place.odb FORCE
	$(call content_stamp,$< flow/tributary/place.tcl $(TRIBUTARY_OPENROAD_INPUTS),$(TRIBUTARY_COMMON) $(TRIBUTARY_PLACE))

$(TRIBUTARY)/4_place.odb: $(TRIBUTARY)/4_place.hash
	$(call TRIBUTARY_OPENROAD,$(TRIBUTARY_PLACE)) flow/tributary/place.tcl 2>&1 | tee $(TRIBUTARY_LOGS)/4_place.log

# clock tree, hold repair and port budgets from the built tree
$(TRIBUTARY)/5_cts.hash: $(TRIBUTARY)/4_place.odb FORCE
	$(call content_stamp,$< flow/tributary/cts.tcl flow/common/clock_tree.tcl $(TRIBUTARY_OPENROAD_INPUTS),$(TRIBUTARY_COMMON) $(TRIBUTARY_CTS))

$(TRIBUTARY)/5_cts.odb: $(TRIBUTARY)/5_cts.hash
	$(call TRIBUTARY_OPENROAD,$(TRIBUTARY_CTS)) flow/tributary/cts.tcl 2>&1 | tee $(TRIBUTARY_LOGS)/5_cts.log

# global route and repair with its parasitics
$(TRIBUTARY)/6_grt.hash: $(TRIBUTARY)/5_cts.odb FORCE
	$(call content_stamp,$< flow/common/global_route.tcl flow/common/partition_views.tcl $(TRIBUTARY_OPENROAD_INPUTS),$(TRIBUTARY_COMMON) $(TRIBUTARY_ROUTE))

$(TRIBUTARY)/6_grt.odb: $(TRIBUTARY)/6_grt.hash
	$(call TRIBUTARY_OPENROAD,$(TRIBUTARY_ROUTE)) flow/common/global_route.tcl 2>&1 | tee $(TRIBUTARY_LOGS)/6_grt.log

# detailed route
$(TRIBUTARY)/7_route.hash: $(TRIBUTARY)/6_grt.odb FORCE
	$(call content_stamp,$< flow/common/detail_route.tcl,$(TRIBUTARY_COMMON) $(TRIBUTARY_ROUTE))

$(TRIBUTARY)/7_route.odb: $(TRIBUTARY)/7_route.hash
	$(call TRIBUTARY_OPENROAD,$(TRIBUTARY_ROUTE)) flow/common/detail_route.tcl 2>&1 | tee $(TRIBUTARY_LOGS)/7_route.log

# ECO on the routed database: sizing and hold repair on extracted timing
TRIBUTARY_ECO := \
  ECO_SETUP_MARGIN=15 \
  ECO_KEEP_MARGIN=5

$(TRIBUTARY)/8_eco.hash: $(TRIBUTARY)/7_route.odb FORCE
	$(call content_stamp,$< flow/tributary/eco.tcl $(TRIBUTARY_OPENROAD_INPUTS),$(TRIBUTARY_COMMON) $(TRIBUTARY_ROUTE) $(TRIBUTARY_ECO))

$(TRIBUTARY)/8_eco.odb: $(TRIBUTARY)/8_eco.hash
	$(call TRIBUTARY_OPENROAD,$(TRIBUTARY_ROUTE) $(TRIBUTARY_ECO)) flow/tributary/eco.tcl 2>&1 | tee $(TRIBUTARY_LOGS)/8_eco.log

# threshold-voltage swap of the paths still short, on the routed wires
TRIBUTARY_VT := \
  VT_MARGIN=5 \
  VT_ROUNDS=12 \
  VT_HOLD_FLOOR=3

$(TRIBUTARY)/8_1_vt.hash: $(TRIBUTARY)/8_eco.odb FORCE
	$(call content_stamp,$< flow/tributary/vt_swap.tcl flow/tributary/vt_apply.tcl $(TRIBUTARY_OPENROAD_INPUTS),$(TRIBUTARY_COMMON) $(TRIBUTARY_VT))

$(TRIBUTARY)/8_1_vt.odb: $(TRIBUTARY)/8_1_vt.hash
	$(call TRIBUTARY_OPENROAD,$(TRIBUTARY_VT)) flow/tributary/vt_swap.tcl 2>&1 | tee $(TRIBUTARY_LOGS)/8_1_vt.log
	$(call TRIBUTARY_OPENROAD,$(TRIBUTARY_VT)) flow/tributary/vt_apply.tcl 2>&1 | tee -a $(TRIBUTARY_LOGS)/8_1_vt.log

# fill, final database, netlist and extracted timing
$(TRIBUTARY)/final.hash: $(TRIBUTARY)/8_1_vt.odb FORCE
	$(call content_stamp,$< flow/common/finish.tcl flow/common/partition_views.tcl $(TRIBUTARY_OPENROAD_INPUTS),$(TRIBUTARY_COMMON) $(TRIBUTARY_FILL_CELLS))

$(TRIBUTARY)/final.odb: $(TRIBUTARY)/final.hash
	$(call TRIBUTARY_OPENROAD,ROUTED_STAGE=8_1_vt FILL_CELLS='$(TRIBUTARY_FILL_CELLS)') flow/common/finish.tcl 2>&1 | tee $(TRIBUTARY_LOGS)/final.log

# Stream out with KLayout. The SRAM's abstract has no layout, so its cells stay empty.
$(TRIBUTARY)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TRIBUTARY_LEFS) --reference-dir $(abspath $(TRIBUTARY))

$(TRIBUTARY)/final.gds: $(TRIBUTARY)/final.odb $(TRIBUTARY)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=cpr_tributary -rd in_def=$(TRIBUTARY)/final.def \
	  -rd in_files='$(TRIBUTARY_GDS_CELLS)' -rd seal_file= -rd out_file=$@.tmp.gds -rd tech_file=$(TRIBUTARY)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TRIBUTARY_LOGS)/gds.log
	mv $@.tmp.gds $@

# floorplan and scan targets, on the latest placed database
tributary-check: $(TRIBUTARY)/4_place.odb
	env $(TRIBUTARY_COMMON) $(OPENROAD) -no_init -no_splash -python -exit scripts/check_floorplan.py \
	  --odb $< --floorplan $(TRIBUTARY)/2_floorplan.odb --legal $(TRIBUTARY_CHECK)

# CI: the partition through global placement, then the floorplan check
ci-flow: $(TRIBUTARY)/4_1_global_place.odb
	env $(TRIBUTARY_COMMON) $(OPENROAD) -no_init -no_splash -python -exit scripts/check_floorplan.py \
	  --odb $< --floorplan $(TRIBUTARY)/2_floorplan.odb $(TRIBUTARY_CHECK)

# run a script of your own in the flow's settings, e.g. make tributary-session SCRIPT=build/tributary/look.tcl
tributary-session:
	$(call TRIBUTARY_OPENROAD,$(TRIBUTARY_FLOORPLAN) $(TRIBUTARY_PDN) $(TRIBUTARY_PLACE) $(TRIBUTARY_CTS) $(TRIBUTARY_ROUTE)) $(SCRIPT)
