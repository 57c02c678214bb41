# Hand-off views and sign-off of both levels

# Every view that chip integration takes, of both levels, in one folder. The
# sources default to this checkout's final databases; name other ones to
# write the views of a finished build, e.g.
#   make handoff HANDOFF_TRIBUTARY=/path/tributary HANDOFF_TOP=/path/top
HANDOFF := build/handoff
HANDOFF_TRIBUTARY ?= build/tributary
HANDOFF_TRIBUTARY_VIEWS ?= $(HANDOFF_TRIBUTARY)/views
HANDOFF_TOP ?= build/top
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow typical fast
HANDOFF_CONSTRAINTS := cpr_tributary_func.sdc cpr_tributary_shift.sdc cpr_tributary_budgets.tcl cpr_top_func.sdc cpr_top_shift.sdc

HANDOFF_VIEWS := $(foreach level,cpr_tributary cpr_top,\
  $(addprefix $(HANDOFF)/$(level),.gds .lef .v .spef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))) \
  $(addprefix $(HANDOFF)/,$(HANDOFF_CONSTRAINTS))

.PHONY: handoff handoff-views signoff signoff-tributary signoff-top

# The views are made in a second make, because the partition's timing views
# find its database when the makefiles are read.
handoff: $(HANDOFF_TRIBUTARY)/final.gds $(HANDOFF_TOP)/final.gds
	$(MAKE) --no-print-directory handoff-views
	$(PYTHON) scripts/check_handoff.py $(HANDOFF)

handoff-views: $(HANDOFF_VIEWS)

# partition views, as written by its flow
$(HANDOFF)/cpr_tributary.gds: $(HANDOFF_TRIBUTARY)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/cpr_tributary.v: $(HANDOFF_TRIBUTARY)/final.gds
	@mkdir -p $(@D)
	cp $(HANDOFF_TRIBUTARY)/final.v $@

$(HANDOFF)/cpr_tributary.spef: $(HANDOFF_TRIBUTARY)/final.gds
	@mkdir -p $(@D)
	cp $(HANDOFF_TRIBUTARY)/final.spef $@

$(HANDOFF)/cpr_tributary.lef: $(HANDOFF_TRIBUTARY_VIEWS)/cpr_tributary.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/cpr_tributary_%.lib: $(HANDOFF_TRIBUTARY_VIEWS)/cpr_tributary_%.lib
	@mkdir -p $(@D)
	cp $< $@

# top layout with the partition merged in, netlist and parasitics
$(HANDOFF)/cpr_top.gds: $(HANDOFF_TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/cpr_top.v: $(HANDOFF_TOP)/final.gds
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP)/final.v $@

$(HANDOFF)/cpr_top.spef: $(HANDOFF_TOP)/final.gds
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP)/final.spef $@

# top abstract from its final database
$(HANDOFF)/cpr_top.lef: $(HANDOFF_TOP)/final.gds flow/top/abstract.tcl
	@mkdir -p $(HANDOFF)/logs
	env $(TOP_COMMON) ABSTRACT_DESIGN=cpr_top ABSTRACT_SOURCE=$(HANDOFF_TOP)/final.odb ABSTRACT_LEF=$@ \
	  $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/top/abstract.tcl 2>&1 | tee $(HANDOFF)/logs/abstract_top.log

# Top timing views, one corner a session, over the partition's view of the same corner.
$(HANDOFF)/cpr_top_%.lib: $(HANDOFF_TOP)/final.gds $(HANDOFF)/cpr_tributary_%.lib flow/top/timing_model.tcl constraints/cpr_top_func.sdc
	@mkdir -p $(HANDOFF)/logs
	env $(TOP_COMMON) SDC_FILE=constraints/cpr_top_func.sdc MACRO_LIBS='$(TOP_SRAM_LIB) $(HANDOFF)/cpr_tributary_$*.lib' \
	  PARTITION_DB=$(HANDOFF_TOP)/final.odb PARTITION_SPEF=$(HANDOFF_TOP)/final.spef PARTITION_TREE=1 \
	  CORNER=$* TIMING_MODEL=$@ \
	  $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/top/timing_model.tcl 2>&1 | tee $(HANDOFF)/logs/timing_model_top_$*.log

# constraint sets of both levels, with the budgets that the partition's SDCs source
$(addprefix $(HANDOFF)/,$(HANDOFF_CONSTRAINTS)): $(HANDOFF)/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

# Picture of the top's drop from the ir folder of a sign-off run, scaled to the
# limit, with the partitions filled with their own worst pin.
TOP_DROP_RUN ?= build/signoff/cpr_top
TOP_DROP_DEF ?= build/top/final.def
TOP_DROP_MAP ?= runs/top_drop.png
.PHONY: top-drop-map
top-drop-map:
	$(PYTHON) scripts/drop_map.py --ir $(TOP_DROP_RUN)/ir --def $(TOP_DROP_DEF) --lef $(TOP_PARTITION_LEF) \
	  --bumps signoff/cpr_top.bumps.toml --limits signoff/cpr_top.limits.toml --supply 0.7 --out $(TOP_DROP_MAP)
