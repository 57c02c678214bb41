# ECO 1: FEC output disable, on the released top's final database
#
# The released RTL and scripts stay as they are. The patches in eco/ are
# applied to a copy of the sources, the patched top is synthesized with the
# top's own script and settings, its endpoint cones are compared with the
# released synthesis, and the change is made on build/top/final.odb.

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_LOGS := $(ECO1)/logs
ECO1_REPORTS := $(ECO1)/reports
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch
ECO1_SOURCES = $(shell git ls-files rtl tb tests model design.json)
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(TOP_RTL))

.PHONY: eco1 eco1-gating-point eco1-source eco1-synth eco1-cones eco1-netlist eco1-place eco1-route eco1-repair eco1-final eco1-gds

eco1: eco1-gds eco1-gating-point
eco1-source: $(ECO1_SRC)/patched
eco1-synth: $(ECO1)/synth/1_synth.v
eco1-cones: $(ECO1)/changes.json
eco1-netlist: $(ECO1)/1_netlist.odb
eco1-place: $(ECO1)/route/7_2_eco_grt.odb
eco1-route: $(ECO1)/route/7_2_eco.odb
eco1-repair: $(ECO1)/repair/7_2_eco.odb
eco1-final: $(ECO1)/final.odb
eco1-gds: $(ECO1)/final.gds

# patched copy of the sources, with the ECO's cases generated in it
$(ECO1)/source.hash: FORCE
	$(call content_stamp,$(ECO1_PATCHES) $(ECO1_SOURCES),)

$(ECO1_SRC)/patched: $(ECO1)/source.hash
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	tar cf - $(ECO1_SOURCES) | tar xf - -C $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch; done
	cd $(ECO1_SRC) && $(PYTHON) tests/gen_cases.py > /dev/null
	touch $@

# synthesis of the patched top, with the top's script and settings
$(ECO1)/synth/1_synth.hash: $(ECO1_SRC)/patched FORCE
	$(call content_stamp,flow/top/synth.tcl $(ECO1_RTL),$(TOP_COMMON) $(TOP_SYNTH))

$(ECO1)/synth/1_synth.v: $(ECO1)/synth/1_synth.hash
	@mkdir -p $(ECO1)/synth/logs $(ECO1)/synth/reports $(ECO1_LOGS)
	env $(TOP_COMMON) $(TOP_SYNTH) RTL_FILES='$(ECO1_RTL)' STAGE_DIR=$(ECO1)/synth REPORT_DIR=$(ECO1)/synth/reports \
	  $(YOSYS) -q -l $(ECO1)/synth/logs/1_synth.log -c flow/top/synth.tcl

# released slack at the two candidate gating points
build/top/final.spef: build/top/final.odb ;

eco1-gating-point: $(ECO1_REPORTS)/gating_point.txt
$(ECO1_REPORTS)/gating_point.txt: build/top/final.odb build/top/final.spef flow/eco1/gating_point.tcl
	@mkdir -p $(ECO1_REPORTS) $(ECO1_LOGS)
	$(call TOP_OPENROAD,$(ECO1_COMMON) ECO_RELEASED_DB=build/top/final.odb ECO_RELEASED_SPEF=build/top/final.spef \
	  ECO_GATING_REPORT=$@) flow/eco1/gating_point.tcl 2>&1 | tee $(ECO1_LOGS)/gating_point.log

# endpoint cones of the patched synthesis against the released one
ECO1_LIBERTY := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*

$(ECO1)/changes.json: build/top/1_synth.v $(ECO1)/synth/1_synth.v scripts/eco_cones.py
	@mkdir -p $(ECO1_REPORTS) $(ECO1_LOGS)
	$(PYTHON) scripts/eco_cones.py --released build/top/1_synth.v --patched $(ECO1)/synth/1_synth.v \
	  --liberty '$(ECO1_LIBERTY)' --black-box rtl/cpr_tributary.sv --yosys $(YOSYS) \
	  --changes $@ --table $(ECO1_REPORTS)/changes.txt 2>&1 | tee $(ECO1_LOGS)/changes.log

# the change made on the released top's final database, new cells unplaced
$(ECO1)/1_netlist.hash: build/top/final.odb $(ECO1)/changes.json FORCE
	$(call content_stamp,build/top/final.odb $(ECO1)/changes.json flow/eco1/netlist.tcl flow/common/scan.tcl $(TOP_TIMED_INPUTS),$(TOP_COMMON))

$(ECO1)/1_netlist.odb: $(ECO1)/1_netlist.hash
	@mkdir -p $(ECO1_LOGS) $(ECO1_REPORTS)
	$(call TOP_OPENROAD,$(ECO1_COMMON) ECO_START_DB=build/top/final.odb ECO_CHANGES=$(ECO1)/changes.json \
	  ECO_DB=$@ ECO_RECORD=$(ECO1_REPORTS)/1_netlist.txt ECO_NEW_CELLS=$(ECO1)/1_netlist_new.txt \
	  ECO_TOUCHED_CELLS=$(ECO1)/1_netlist_touched.txt ECO_TOUCHED_NETS=$(ECO1)/1_netlist_nets.txt ECO_TIMED=1) \
	  flow/eco1/netlist.tcl 2>&1 | tee $(ECO1_LOGS)/1_netlist.log

# Placement, scan, repair on placement estimates and routing of the touched
# nets. Every released cell and net stays as it is; the new flip-flops sit
# among their clock leaf's registers and the new gates between the pins they
# connect.
ECO1_COMMON := \
  STAGE_DIR=$(ECO1) \
  REPORT_DIR=$(ECO1_REPORTS) \
  PARTITION_LIBS='$(TOP_PARTITION_LIBS)'

ECO1_PLACE := \
  ECO_MAX_WIRE=150 \
  ECO_SETUP_MARGIN=10 \
  ECO_HOLD_CELLS='HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*' \
  ECO_HOLD_BARRED='HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*' \
  ECO_HOLD_MARGIN=5 \
  ECO_HOLD_SETUP_MARGIN=30 \
  ECO_DISPLACEMENT='40 20'

ECO1_REPAIR := \
  ECO_SETUP_MARGIN=10 \
  ECO_VT_MARGIN=5 \
  ECO_VT_PIN_MARGIN=45 \
  ECO_VT_ROUNDS=12 \
  ECO_VT_HOLD_FLOOR=3 \
  ECO_HOLD_CELLS='HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*' \
  ECO_HOLD_BARRED='HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*' \
  ECO_HOLD_MARGIN=5 \
  ECO_HOLD_SETUP_MARGIN=30 \
  ECO_DISPLACEMENT='40 20'

ECO1_ROUTE := \
  MIN_ROUTING_LAYER=M2 \
  MAX_ROUTING_LAYER=M7 \
  ROUTE_SEED=42 \
  ROUTE_END_ITERATION=64

$(ECO1)/route/7_2_eco_grt.hash: $(ECO1)/1_netlist.odb FORCE
	$(call content_stamp,$< $(ECO1)/1_netlist_nets.txt flow/eco1/place.tcl $(TOP_TIMED_INPUTS),$(TOP_COMMON) $(ECO1_PLACE))

$(ECO1)/route/7_2_eco_grt.odb: $(ECO1)/route/7_2_eco_grt.hash
	@mkdir -p $(ECO1_LOGS) $(ECO1)/route/reports
	$(call TOP_OPENROAD,$(ECO1_COMMON) STAGE_DIR=$(ECO1)/route REPORT_DIR=$(ECO1)/route/reports $(ECO1_PLACE) \
	  ECO_NETLIST_DB=$(ECO1)/1_netlist.odb ECO_TOUCHED_NETS=$(ECO1)/1_netlist_nets.txt) \
	  flow/eco1/place.tcl 2>&1 | tee $(ECO1_LOGS)/2_place.log

# Detailed route of the touched nets with the released restart: when the
# router stops with DRT-1231 on a pin of a net left as routed, the session
# starts again with that net routed afresh, at most ECO_ROUTE_ATTEMPTS times
# (flow/top/eco_route.tcl says why). Each restart is printed and kept in the
# stage's fresh-pin file.
define eco1_route
	rm -f $(1)/7_2_eco.odb $(1)/fresh_pins.txt
	touch $(1)/fresh_pins.txt
	for attempt in $$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
	  log=$(ECO1_LOGS)/$(2)_$$attempt.log; \
	  if $(call TOP_OPENROAD,$(ECO1_COMMON) $(ECO1_ROUTE) STAGE_DIR=$(1) REPORT_DIR=$(1)/reports ECO_FRESH_PINS=$(1)/fresh_pins.txt) \
	      flow/top/eco_route.tcl > $$log 2>&1; then \
	    echo "eco1 route: attempt $$attempt routed, $$(grep -c . $(1)/fresh_pins.txt) nets afresh"; exit 0; \
	  fi; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | head -n 1); \
	  if [ -z "$$pin" ]; then tail -n 20 $$log; echo "eco1 route: attempt $$attempt failed"; exit 1; fi; \
	  if grep -qxF "$$pin" $(1)/fresh_pins.txt; then echo "eco1 route: DRT-1231 again on $$pin"; exit 1; fi; \
	  echo "eco1 route: attempt $$attempt stopped with DRT-1231 on $$pin; its net is routed afresh next"; \
	  echo "$$pin" >> $(1)/fresh_pins.txt; \
	done; \
	echo "eco1 route: no route after $(ECO_ROUTE_ATTEMPTS) attempts"; exit 1
endef

$(ECO1)/route/7_2_eco.odb: $(ECO1)/route/7_2_eco_grt.odb
	$(call eco1_route,$(ECO1)/route,3_route)

# extraction of the routed wires, in a session that writes no database
$(ECO1)/route/7_2_eco.spef: $(ECO1)/route/7_2_eco.odb flow/eco1/extract.tcl
	$(call TOP_OPENROAD,$(ECO1_COMMON) STAGE_DIR=$(ECO1)/route ECO_ROUTED_DB=$< ECO_ROUTED_SPEF=$@) \
	  flow/eco1/extract.tcl 2>&1 | tee $(ECO1_LOGS)/4_extract.log

# repair of the ECO's paths on the extracted wires, and a second route of
# the nets that it touched, if any
$(ECO1)/repair/7_2_eco_grt.hash: $(ECO1)/route/7_2_eco.odb $(ECO1)/route/7_2_eco.spef FORCE
	$(call content_stamp,$< $(ECO1)/route/7_2_eco.spef $(ECO1)/route/reports/place_cells.txt flow/eco1/repair.tcl $(TOP_TIMED_INPUTS),$(TOP_COMMON) $(ECO1_REPAIR))

$(ECO1)/repair/7_2_eco_grt.odb: $(ECO1)/repair/7_2_eco_grt.hash
	@mkdir -p $(ECO1_LOGS) $(ECO1)/repair/reports
	$(call TOP_OPENROAD,$(ECO1_COMMON) STAGE_DIR=$(ECO1)/repair REPORT_DIR=$(ECO1)/repair/reports $(ECO1_REPAIR) \
	  ECO_ROUTED_DB=$(ECO1)/route/7_2_eco.odb ECO_ROUTED_SPEF=$(ECO1)/route/7_2_eco.spef \
	  ECO_PLACED_CELLS=$(ECO1)/route/reports/place_cells.txt) \
	  flow/eco1/repair.tcl 2>&1 | tee $(ECO1_LOGS)/4_repair.log

$(ECO1)/repair/7_2_eco.odb: $(ECO1)/repair/7_2_eco_grt.odb
	if [ -s $(ECO1)/repair/reports/repair_cells.txt ]; then \
	  $(MAKE) --no-print-directory eco1-route-repair; \
	elif [ -s $(ECO1)/repair/reports/vt_swaps.txt ]; then \
	  echo "eco1 repair: $$(grep -c . $(ECO1)/repair/reports/vt_swaps.txt) cells took their SLVT twins and no wire changed; the repair's database stands"; \
	  cp $< $@; \
	else \
	  echo "eco1 repair: no cell touched, the routed database stands"; \
	  cp $(ECO1)/route/7_2_eco.odb $@; \
	fi

.PHONY: eco1-route-repair
eco1-route-repair:
	$(call eco1_route,$(ECO1)/repair,5_route)

# fill, final database, netlist and extracted timing
$(ECO1)/final.hash: $(ECO1)/repair/7_2_eco.odb FORCE
	$(call content_stamp,$< flow/common/finish.tcl $(TOP_TIMED_INPUTS),$(TOP_COMMON) $(TRIBUTARY_FILL_CELLS))

$(ECO1)/final.odb: $(ECO1)/final.hash
	$(call TOP_OPENROAD,$(ECO1_COMMON) ROUTED_STAGE=repair/7_2_eco FILL_CELLS='$(TRIBUTARY_FILL_CELLS)') \
	  flow/common/finish.tcl 2>&1 | tee $(ECO1_LOGS)/final.log

$(ECO1)/final.def $(ECO1)/final.v $(ECO1)/final.spef: $(ECO1)/final.odb ;

# stream out with the partition's layout merged in
$(ECO1)/final.gds: $(ECO1)/final.def $(TOP_DIR)/klayout.lyt build/tributary/final.gds
	$(call TOP_STREAM,$<,$@) 2>&1 | tee $(ECO1_LOGS)/gds.log
	mv $@.tmp.gds $@

# the ECO top with the ECO's cells highlighted, for the ECO's record
.PHONY: eco1-picture
eco1-picture: runs/eco1_cells.png
runs/eco1_cells.png: build/top/final.odb $(ECO1)/final.odb flow/eco1/picture.tcl scripts/eco_picture.py
	env PICTURE_DB=build/top/final.odb CELL_DUMP=$(ECO1)/cells_released.tsv $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/eco1/picture.tcl
	env PICTURE_DB=$(ECO1)/final.odb CELL_DUMP=$(ECO1)/cells_eco.tsv $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/eco1/picture.tcl
	$(PYTHON) scripts/eco_picture.py --released $(ECO1)/cells_released.tsv --eco $(ECO1)/cells_eco.tsv --out $@

# The slack items of the released top's sign-off (make signoff-top) against
# the ECO top's, for the ECO's record; ECO1_SLACK_TITLE names the two runs.
.PHONY: eco1-slack-table
eco1-slack-table:
	$(PYTHON) scripts/slack_table.py --before build/signoff/cpr_top/report.json \
	  --after build/signoff/cpr_top_eco1/report.json --title "$(ECO1_SLACK_TITLE)" --out runs/eco1_slack.txt
