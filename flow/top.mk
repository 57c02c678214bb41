# Top level flow through placement

TOP_DIR := build/top
TOP_LOGS := $(TOP_DIR)/logs
TOP_REPORTS := $(TOP_DIR)/reports
TOP_THREADS := 8

TOP_RTL ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TOP_PARTITION_RTL ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/cpr_tributary.json'))['files']))")
TOP_SDC := flow/top/flow.sdc
TOP_SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

TOP_COMMON := \
  DESIGN=cpr_top \
  STAGE_DIR=$(TOP_DIR) \
  REPORT_DIR=$(TOP_REPORTS) \
  FLOW_HOME=$(FLOW_HOME) \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  THREADS=$(TOP_THREADS) \
  FLOW_VT='LVT RVT SLVT' \
  MACRO_LIBS=$(TOP_SRAM_LIB) \
  SDC_FILE=$(TOP_SDC) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
  MIN_ROUTING_LAYER=M2 \
  MAX_ROUTING_LAYER=M7 \
  MIN_CLOCK_LAYER=M4

# synthesis, with the partition as a black box
TOP_SYNTH := \
  RTL_FILES='$(TOP_RTL)' \
  SYNTH_VT='LVT RVT SLVT' \
  CLOCK_PERIOD_PS=888 \
  ABC_DRIVER_CELL=BUFx2_ASAP7_75t_L \
  ABC_LOAD_FF=3.898 \
  TIEHI_CELL='TIEHIx1_ASAP7_75t_L H' \
  TIELO_CELL='TIELOx1_ASAP7_75t_L L' \
  BUFFER_CELL='BUFx2_ASAP7_75t_L A Y'

# The partition's abstract and timing views come from its final database, a
# real prerequisite, so that a clean checkout builds the partition first and
# no top stage reads views from an earlier partition stage.
TOP_VIEWS := build/tributary/views
TOP_PARTITION_DB := build/tributary/final.odb
TOP_PARTITION_SPEF := build/tributary/final.spef
TOP_PROVISIONAL := $(TOP_DIR)/provisional
TOP_PARTITION_LEF := $(TOP_VIEWS)/cpr_tributary.lef
TOP_PARTITION_VIEWS := $(TOP_VIEWS)/cpr_tributary_slow.lib $(TOP_VIEWS)/cpr_tributary_fast.lib $(TOP_VIEWS)/cpr_tributary_typical.lib
TOP_PARTITION_LIBS := slow $(TOP_VIEWS)/cpr_tributary_slow.lib fast $(TOP_VIEWS)/cpr_tributary_fast.lib

# The provisional outline is the planned height and the width of the partition's pin file.
TOP_PROVISIONAL_SETTINGS = \
  PARTITION_WIDTH=$(or $(TRIBUTARY_WIDTH),174.096) \
  PARTITION_HEIGHT=110.16 \
  PIN_FILE=constraints/cpr_tributary.pins \
  M6_OFFSET=2.16 \
  M6_PITCH=4.32 \
  M6_WIDTH=0.288 \
  M6_SPACING=0.096

# floorplan
TOP_FLOORPLAN := \
  PARTITION_LEF=$(TOP_PARTITION_LEF) \
  SPINE_FILE=$(TOP_DIR)/spine.tcl \
  END_UTILIZATION=0.5 \
  END_BUFFER=BUFx2_ASAP7_75t_R \
  END_HOLD_BUFFERS=5 \
  PIN_SPREAD_WEST=0 \
  PIN_SPREAD_EAST=20 \
  CHANNEL_MAX=10 \
  MACRO_HALO=1.08 \
  TAP_DISTANCE=25

# Power grid: M7 straps every 10.8 um per rail over the spine and at most
# 5.4 um apart over the partitions, and M8 and M9 straps in VDD and VSS pairs
# at most 35 um apart per rail. The script fits each set of straps to the die,
# the rows and the partitions.
TOP_PDN := \
  M7_WIDTH=0.544 \
  M7_SPACING=0.544 \
  M7_PITCH=10.8 \
  M7_OFFSET=2.7 \
  M7_PARTITION_PITCH=5.4 \
  MESH_WIDTH=1.6 \
  MESH_SPACING=7.15 \
  MESH_PITCH=35

# Bump sources of the drop analysis, committed with their generator. They are
# taken from the straps of a top DEF, the final one unless TOP_BUMPS_DEF names
# another, and are written again before every sign-off of the top.
TOP_BUMPS_DEF ?= $(TOP_DIR)/final.def
.PHONY: bumps
bumps: $(TOP_BUMPS_DEF)
	$(PYTHON) scripts/bumps.py --def $(TOP_BUMPS_DEF) --out signoff/cpr_top.bumps.toml

# placement
TOP_PLACE := \
  PARTITION_LIBS='$(TOP_PARTITION_LIBS)' \
  HOP_PITCH=100 \
  HOP_BUFFER=BUFx8_ASAP7_75t_SL \
  PLACE_DENSITY=0.6

# clock tree. The port registers lead the stations by WEST_EARLY,
# EDGE_EARLY and PORT_EARLY ps at FF on the calibrated clock wires
# (flow/top/clock_rc.tcl), which puts each group within about 36 ps of the
# mean arrival of all registers at SS, as the plan's Clocking section derives.
TOP_CTS := \
  PARTITION_LIBS='$(TOP_PARTITION_LIBS)' \
  PARTITION_LATENCY=$(TOP_VIEWS)/cpr_tributary_slow.latency \
  TRUNK_BUFFER=BUFx12f_ASAP7_75t_SL \
  TRUNK_PITCH=70 \
  PARTITION_TAP_BUFFER=BUFx24_ASAP7_75t_SL \
  DELAY_BUFFER=BUFx4_ASAP7_75t_SL \
  DELAY_STEP=18 \
  HUB_FRACTION=0.32 \
  WEST_EARLY=26 \
  EDGE_EARLY=22 \
  PORT_EARLY=20 \
  PORT_GROUP_CLOCKS=dsp_clk \
  HOLD_CELLS='HB*xp67_ASAP7_75t_*' \
  EARLY_SINKS='' \
  CTS_BUFFERS='BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL' \
  CTS_ROOT_BUFFER=BUFx24_ASAP7_75t_SL \
  CTS_CLUSTER_SIZE=16 \
  CTS_CLUSTER_DIAMETER=25 \
  HOLD_MARGIN=10

# routing
TOP_ROUTE := \
  PARTITION_LIBS='$(TOP_PARTITION_LIBS)' \
  REPAIR_HOOK=flow/top/repair_fences.tcl \
  HOLD_MARGIN=10 \
  ROUTE_ADJUSTMENT=0.25 \
  ROUTE_ADJUSTMENT_M2=0.4 \
  ROUTE_SEED=42 \
  ROUTE_END_ITERATION=64 \
  SLEW_MARGIN=20

# fill and stream out, with the partition's own layout
TOP_GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) build/tributary/final.gds
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_PARTITION_LEF)

# stream a DEF with the cells' and the partition's layouts merged in
TOP_STREAM = GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=cpr_top -rd in_def=$(1) \
  -rd in_files='$(TOP_GDS_CELLS)' -rd seal_file= -rd out_file=$(2).tmp.gds -rd tech_file=$(TOP_DIR)/klayout.lyt \
  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py

TOP_OPENROAD = env $(TOP_COMMON) $(1) $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit
TOP_OPENROAD_INPUTS := flow/common/libraries.tcl flow/common/partition_views.tcl

.PHONY: top top-spine top-synth top-abstract top-views top-floorplan top-pdn top-pdn-drc top-place top-picture
.PHONY: top-cts top-grt top-route top-final top-gds
top: top-gds top-picture runs/top_final.png
top-spine: $(TOP_DIR)/spine.tcl
top-synth: $(TOP_DIR)/1_synth.v
top-abstract: $(TOP_PARTITION_LEF)
top-views: $(TOP_PARTITION_VIEWS)
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-place: $(TOP_DIR)/4_place.odb
top-cts: $(TOP_DIR)/5_cts.odb
top-grt: $(TOP_DIR)/6_grt.odb
top-route: $(TOP_DIR)/7_route.odb
top-final: $(TOP_DIR)/final.odb
top-gds: $(TOP_DIR)/final.gds
top-picture: runs/top_place.png

# spine height from its track count
$(TOP_DIR)/spine.hash: FORCE
	$(call content_stamp,scripts/spine_tracks.py rtl/cpr_tributary.sv $(PLATFORM_DIR)/openRoad/make_tracks.tcl,)

$(TOP_DIR)/spine.tcl: $(TOP_DIR)/spine.hash
	$(PYTHON) scripts/spine_tracks.py --partition rtl/cpr_tributary.sv --output $@

# synthesis
$(TOP_DIR)/1_synth.hash: FORCE
	$(call content_stamp,flow/top/synth.tcl $(TOP_RTL),$(TOP_COMMON) $(TOP_SYNTH))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.hash
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	env $(TOP_COMMON) $(TOP_SYNTH) $(YOSYS) -q -l $(TOP_LOGS)/1_synth.log -c flow/top/synth.tcl

# provisional abstract from the partition's ports and pin file
$(TOP_PROVISIONAL)/ports.hash: FORCE
	$(call content_stamp,flow/top/ports.tcl $(TOP_PARTITION_RTL),$(TOP_PARTITION_RTL))

$(TOP_PROVISIONAL)/cpr_tributary_ports.v: $(TOP_PROVISIONAL)/ports.hash
	env $(TOP_COMMON) RTL_FILES='$(TOP_PARTITION_RTL)' PORTS_FILE=$@ $(YOSYS) -q -c flow/top/ports.tcl

$(TOP_PROVISIONAL)/abstract.hash: $(TOP_PROVISIONAL)/cpr_tributary_ports.v FORCE
	$(call content_stamp,$< constraints/cpr_tributary.pins flow/top/abstract.tcl,$(TOP_PROVISIONAL_SETTINGS))

$(TOP_PROVISIONAL)/cpr_tributary.lef: $(TOP_PROVISIONAL)/abstract.hash
	@mkdir -p $(TOP_LOGS)
	env $(TOP_COMMON) $(TOP_PROVISIONAL_SETTINGS) ABSTRACT_SOURCE= PORTS_FILE=$(TOP_PROVISIONAL)/cpr_tributary_ports.v ABSTRACT_LEF=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/top/abstract.tcl 2>&1 | tee $(TOP_LOGS)/abstract.log

# Abstract and timing views of the partition's final database, each corner in
# a session of its own
$(TOP_VIEWS)/abstract.hash: $(TOP_PARTITION_DB) FORCE
	$(call content_stamp,$(TOP_PARTITION_DB) flow/top/abstract.tcl,)

$(TOP_VIEWS)/cpr_tributary.lef: $(TOP_VIEWS)/abstract.hash
	@mkdir -p $(TOP_LOGS)
	env $(TOP_COMMON) ABSTRACT_SOURCE=$(TOP_PARTITION_DB) ABSTRACT_LEF=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/top/abstract.tcl 2>&1 | tee $(TOP_LOGS)/abstract.log

$(TOP_VIEWS)/timing.hash: $(TOP_PARTITION_DB) FORCE
	$(call content_stamp,$(TOP_PARTITION_DB) $(TOP_PARTITION_SPEF) flow/top/timing_model.tcl constraints/cpr_tributary_func.sdc constraints/cpr_tributary_budgets.tcl,)

$(TOP_VIEWS)/cpr_tributary_%.latency: $(TOP_VIEWS)/cpr_tributary_%.lib
	@test -s $@

$(TOP_VIEWS)/cpr_tributary_%.lib: $(TOP_VIEWS)/timing.hash
	@mkdir -p $(TOP_LOGS)
	env $(TOP_COMMON) SDC_FILE=constraints/cpr_tributary_func.sdc MACRO_LIBS=$(TOP_SRAM_LIB) \
	  PARTITION_DB=$(TOP_PARTITION_DB) PARTITION_SPEF=$(TOP_PARTITION_SPEF) PARTITION_TREE=1 PORT_INPUTS='in_* cfg_*' \
	  CORNER=$* TIMING_MODEL=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/top/timing_model.tcl 2>&1 | tee $(TOP_LOGS)/timing_model_$*.log

# floorplan, partitions, pins and taps
$(TOP_DIR)/2_floorplan.hash: $(TOP_DIR)/1_synth.v $(TOP_PARTITION_LEF) $(TOP_DIR)/spine.tcl FORCE
	$(call content_stamp,$(TOP_DIR)/1_synth.v $(TOP_PARTITION_LEF) $(TOP_DIR)/spine.tcl flow/top/floorplan.tcl flow/common/scan.tcl $(TOP_OPENROAD_INPUTS),$(TOP_COMMON) $(TOP_FLOORPLAN))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.hash
	@mkdir -p $(TOP_LOGS)
	$(call TOP_OPENROAD,$(TOP_FLOORPLAN)) flow/top/floorplan.tcl 2>&1 | tee $(TOP_LOGS)/2_floorplan.log

# power grid
$(TOP_DIR)/3_pdn.hash: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$< flow/top/pdn.tcl $(TOP_OPENROAD_INPUTS),$(TOP_COMMON) $(TOP_PDN))

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.hash
	$(call TOP_OPENROAD,$(TOP_PDN)) flow/top/pdn.tcl 2>&1 | tee $(TOP_LOGS)/3_pdn.log

$(TOP_DIR)/3_pdn.def: $(TOP_DIR)/3_pdn.odb ;

# the grid alone through the deck, before anything is placed or routed over it
$(TOP_DIR)/3_pdn_grid.odb: $(TOP_DIR)/3_pdn.odb flow/top/grid_only.tcl
	$(call TOP_OPENROAD,) flow/top/grid_only.tcl 2>&1 | tee $(TOP_LOGS)/3_pdn_grid.log

$(TOP_DIR)/3_pdn_grid.def: $(TOP_DIR)/3_pdn_grid.odb ;

$(TOP_DIR)/3_pdn_grid.gds: $(TOP_DIR)/3_pdn_grid.def $(TOP_DIR)/klayout.lyt build/tributary/final.gds
	$(call TOP_STREAM,$<,$@) 2>&1 | tee $(TOP_LOGS)/3_pdn_gds.log
	mv $@.tmp.gds $@

top-pdn-drc: $(TOP_DIR)/3_pdn_grid.gds
	signoff run signoff/cpr_top.toml -D stage=3_pdn_grid --only drc -j $(TOP_THREADS) --out build/sig_pdn_drc

# placement, repair and placed timing
$(TOP_DIR)/4_place.hash: $(TOP_DIR)/3_pdn.odb $(TOP_PARTITION_VIEWS) FORCE
	$(call content_stamp,$< $(TOP_PARTITION_VIEWS) flow/top/place.tcl flow/top/hops.tcl flow/top/fences.tcl flow/common/scan.tcl flow/common/constraints.tcl $(TOP_SDC) constraints/cpr_top_func.sdc $(TOP_OPENROAD_INPUTS),$(TOP_COMMON) $(TOP_PLACE))

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_place.hash
	$(call TOP_OPENROAD,$(TOP_PLACE)) flow/top/place.tcl 2>&1 | tee $(TOP_LOGS)/4_place.log

# clock trunk and trees, hold repair and port budgets from the built tree
TOP_TIMED_INPUTS := $(TOP_PARTITION_VIEWS) flow/common/constraints.tcl $(TOP_SDC) constraints/cpr_top_func.sdc $(TOP_OPENROAD_INPUTS)

$(TOP_DIR)/5_cts.hash: $(TOP_DIR)/4_place.odb $(TOP_VIEWS)/cpr_tributary_slow.latency FORCE
	$(call content_stamp,$< flow/top/cts.tcl flow/top/cts_repair.tcl flow/top/clock_trunk.tcl flow/top/clock_rc.tcl flow/top/fences.tcl $(TOP_VIEWS)/cpr_tributary_slow.latency $(TOP_TIMED_INPUTS),$(TOP_COMMON) $(TOP_CTS))

$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/5_cts.hash
	$(call TOP_OPENROAD,$(TOP_CTS)) flow/top/cts.tcl 2>&1 | tee $(TOP_LOGS)/5_cts.log
	$(call TOP_OPENROAD,$(TOP_CTS)) flow/top/cts_repair.tcl 2>&1 | tee $(TOP_LOGS)/5_cts_repair.log

# global route and repair with its parasitics
$(TOP_DIR)/6_grt.hash: $(TOP_DIR)/5_cts.odb FORCE
	$(call content_stamp,$< flow/top/global_route.tcl flow/top/repair_fences.tcl flow/top/fences.tcl flow/top/clock_trunk.tcl $(TOP_TIMED_INPUTS),$(TOP_COMMON) $(TOP_ROUTE))

$(TOP_DIR)/6_grt.odb: $(TOP_DIR)/6_grt.hash
	$(call TOP_OPENROAD,$(TOP_ROUTE)) flow/top/global_route.tcl 2>&1 | tee $(TOP_LOGS)/6_grt.log

# detailed route
$(TOP_DIR)/7_route.hash: $(TOP_DIR)/6_grt.odb FORCE
	$(call content_stamp,$< flow/common/detail_route.tcl,$(TOP_COMMON) $(TOP_ROUTE))

$(TOP_DIR)/7_route.odb: $(TOP_DIR)/7_route.hash
	$(call TOP_OPENROAD,$(TOP_ROUTE)) flow/common/detail_route.tcl 2>&1 | tee $(TOP_LOGS)/7_route.log

# threshold-voltage swap of the paths still short, on the routed wires
TOP_VT := \
  PARTITION_LIBS='$(TOP_PARTITION_LIBS)' \
  VT_MARGIN=5 \
  VT_ROUNDS=12 \
  VT_HOLD_FLOOR=3 \
  VT_HOLD_TARGET=3 \
  VT_SETUP_ROOM=30

$(TOP_DIR)/7_1_vt.hash: $(TOP_DIR)/7_route.odb FORCE
	$(call content_stamp,$< flow/top/vt_swap.tcl flow/top/vt_apply.tcl $(TOP_TIMED_INPUTS),$(TOP_COMMON) $(TOP_VT))

$(TOP_DIR)/7_1_vt.odb: $(TOP_DIR)/7_1_vt.hash
	$(call TOP_OPENROAD,$(TOP_VT) VT_EXTRACT_ONLY=1) flow/top/vt_swap.tcl 2>&1 | tee $(TOP_LOGS)/7_1_vt.log
	$(call TOP_OPENROAD,$(TOP_VT)) flow/top/vt_swap.tcl 2>&1 | tee -a $(TOP_LOGS)/7_1_vt.log
	$(call TOP_OPENROAD,$(TOP_VT)) flow/top/vt_apply.tcl 2>&1 | tee -a $(TOP_LOGS)/7_1_vt.log

# ECO on the routed wires: slew drivers resized and hold buffers, with only
# the touched nets routed again
TOP_ECO := \
  PARTITION_LIBS='$(TOP_PARTITION_LIBS)' \
  ECO_HOLD_CELLS='HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*' \
  ECO_HOLD_BARRED='HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*' \
  ECO_HOLD_SETUP_MARGIN=30 \
  ECO_DISPLACEMENT='40 20' \
  ECO_HOLD_MARGIN=5 \
  ECO_HOLD_BUFFERS=3 \
  ECO_SETUP_MARGIN=20 \
  ECO_PORT_WINDOW=41 \
  ECO_TRIM_ROUNDS=4 \
  DELAY_BUFFER=BUFx4_ASAP7_75t_SL \
  ECO_SLEW_LIMIT=320 \
  SLEW_MARGIN=3 \
  ROUTE_SEED=42 \
  ROUTE_END_ITERATION=64

$(TOP_DIR)/7_2_eco.hash: $(TOP_DIR)/7_1_vt.odb FORCE
	$(call content_stamp,$< flow/top/eco.tcl flow/top/eco_route.tcl flow/top/fences.tcl flow/top/clock_trunk.tcl flow/top/reference.tcl $(ECO_KNOWN_PINS) $(TOP_TIMED_INPUTS),$(TOP_COMMON) $(TOP_ECO) $(ECO_ROUTE_ATTEMPTS))

# The ECO's detailed route runs in a session of its own. When the router
# stops with DRT-1231 on a pin of a net that the ECO left as routed, the
# session starts again with that pin's net routed afresh, at most
# ECO_ROUTE_ATTEMPTS times in all (flow/top/eco_route.tcl says why). Any
# other failure, or one more DRT-1231 after the last attempt, fails the stage.
ECO_ROUTE_ATTEMPTS := 4
ECO_FRESH_PINS := $(TOP_DIR)/7_2_eco_fresh_pins.txt

# Pins known to stop the first attempt. Every build of release 1.0 (release-2,
# release-3, base-1) stopped its first attempt with DRT-1231 on the pin listed
# in this file and routed in the second. The attempt reads only the stage's
# database and the fresh-pin file, so starting with the file already holding
# that pin gives the second attempt's route at once and saves one session
# (22 minutes in base-1); a pin not in the file still restarts as above.
ECO_KNOWN_PINS := flow/top/eco_route_known_pins.txt

$(TOP_DIR)/7_2_eco.odb: $(TOP_DIR)/7_2_eco.hash
	rm -f $(TOP_DIR)/7_2_eco.odb $(TOP_DIR)/7_2_eco_grt.odb $(ECO_FRESH_PINS)
	$(call TOP_OPENROAD,$(TOP_ECO)) flow/top/eco.tcl 2>&1 | tee $(TOP_LOGS)/7_2_eco.log
	cp $(ECO_KNOWN_PINS) $(ECO_FRESH_PINS)
	for attempt in $$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
	  log=$(TOP_LOGS)/7_2_eco_route_$$attempt.log; \
	  if $(call TOP_OPENROAD,$(TOP_ECO) ECO_FRESH_PINS=$(ECO_FRESH_PINS)) flow/top/eco_route.tcl > $$log 2>&1; then \
	    echo "eco route: attempt $$attempt routed, $$(grep -c . $(ECO_FRESH_PINS)) nets afresh"; exit 0; \
	  fi; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | head -n 1); \
	  if [ -z "$$pin" ]; then tail -n 20 $$log; echo "eco route: attempt $$attempt failed"; exit 1; fi; \
	  if grep -qxF "$$pin" $(ECO_FRESH_PINS); then echo "eco route: DRT-1231 again on $$pin"; exit 1; fi; \
	  echo "eco route: attempt $$attempt stopped with DRT-1231 on $$pin; its net is routed afresh next"; \
	  echo "$$pin" >> $(ECO_FRESH_PINS); \
	done; \
	echo "eco route: no route after $(ECO_ROUTE_ATTEMPTS) attempts"; exit 1

# fill, final database, netlist and extracted timing
$(TOP_DIR)/final.hash: $(TOP_DIR)/7_2_eco.odb FORCE
	$(call content_stamp,$< flow/common/finish.tcl $(TOP_TIMED_INPUTS),$(TOP_COMMON) $(TRIBUTARY_FILL_CELLS))

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.hash
	$(call TOP_OPENROAD,ROUTED_STAGE=7_2_eco PARTITION_LIBS='$(TOP_PARTITION_LIBS)' FILL_CELLS='$(TRIBUTARY_FILL_CELLS)') flow/common/finish.tcl 2>&1 | tee $(TOP_LOGS)/final.log

# stream out with the partition's layout merged in
$(TOP_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_PARTITION_LEF)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_LEFS) --reference-dir $(abspath $(TOP_DIR))

$(TOP_DIR)/final.def: $(TOP_DIR)/final.odb ;

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TOP_DIR)/klayout.lyt build/tributary/final.gds
	$(call TOP_STREAM,$<,$@) 2>&1 | tee $(TOP_LOGS)/gds.log
	mv $@.tmp.gds $@

# layout picture for the README and the run records
runs/top_place.png: $(TOP_DIR)/4_place.odb flow/top/picture.tcl
	$(call TOP_OPENROAD,PICTURE=$@ PICTURE_DB=$<) flow/top/picture.tcl 2>&1 | tee $(TOP_LOGS)/picture.log

# routed pictures of both levels
.PHONY: pictures
pictures: runs/top_final.png runs/tributary_final.png

# the routed top's clock tree, each connection as a line from driver to load
.PHONY: top-clock-picture
top-clock-picture: runs/top_clock.png
pictures: runs/top_clock.png
runs/top_clock.png: $(TOP_DIR)/final.odb flow/top/clock_picture.tcl scripts/clock_picture.py
	env PICTURE_DB=$< CLOCK_DUMP=$(TOP_DIR)/clock_tree.tsv $(OPENROAD) -no_init -no_splash -threads 2 -exit flow/top/clock_picture.tcl
	$(PYTHON) scripts/clock_picture.py --dump $(TOP_DIR)/clock_tree.tsv --out $@

# the routed top with the partitions' own layout merged in, from the GDS
pictures: runs/top_merged.png
runs/top_merged.png: $(TOP_DIR)/final.gds scripts/gds_picture.py
	$(PYTHON_EXE) scripts/gds_picture.py --gds $< --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --out $@

runs/top_final.png: $(TOP_DIR)/final.odb flow/top/picture.tcl
	$(call TOP_OPENROAD,PICTURE=$@ PICTURE_DB=$<) flow/top/picture.tcl 2>&1 | tee $(TOP_LOGS)/picture_final.log

runs/tributary_final.png: build/tributary/final.odb flow/top/picture.tcl
	$(call TOP_OPENROAD,PICTURE=$@ PICTURE_DB=$<) flow/top/picture.tcl 2>&1 | tee build/tributary/logs/picture_final.log

# Hold need by class of path on a placed or clock-tree database, before any
# repair: a diagnostic for the tree's end offsets (flow/top/hold_classes.tcl).
HOLD_DB ?= $(TOP_DIR)/5_1_tree.odb
.PHONY: top-hold-classes
top-hold-classes:
	env $(TOP_COMMON) PARTITION_LIBS='$(TOP_PARTITION_LIBS)' HOLD_DB=$(HOLD_DB) \
	  $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit $(or $(HOLD_SCRIPT),flow/top/hold_classes.tcl)
