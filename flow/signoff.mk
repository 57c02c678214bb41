# Hand-off views and sign-off of both levels

HANDOFF := build/handoff

.PHONY: handoff signoff signoff-tributary signoff-top

# every view that chip integration takes, for each level
handoff: build/tributary/final.gds $(TOP_VIEWS)/cpr_tributary.lef $(TOP_PARTITION_VIEWS) build/top/final.gds
	@mkdir -p $(HANDOFF)/cpr_tributary $(HANDOFF)/cpr_top
	cp build/tributary/final.gds $(HANDOFF)/cpr_tributary/cpr_tributary.gds
	cp $(TOP_VIEWS)/cpr_tributary.lef $(TOP_PARTITION_VIEWS) $(HANDOFF)/cpr_tributary/
	cp build/tributary/final.v $(HANDOFF)/cpr_tributary/cpr_tributary.v
	cp build/tributary/final.spef $(HANDOFF)/cpr_tributary/cpr_tributary.spef
	cp constraints/cpr_tributary_func.sdc constraints/cpr_tributary_shift.sdc constraints/cpr_tributary_budgets.tcl $(HANDOFF)/cpr_tributary/
	cp build/top/final.gds $(HANDOFF)/cpr_top/cpr_top.gds
	cp build/top/final.v $(HANDOFF)/cpr_top/cpr_top.v
	cp build/top/final.spef $(HANDOFF)/cpr_top/cpr_top.spef
	cp constraints/cpr_top_func.sdc constraints/cpr_top_shift.sdc $(HANDOFF)/cpr_top/
	@ls -l $(HANDOFF)/*

# Both levels from the sources to GDS, the sign-off command on each, and the
# project's own checks. The partition is signed off first, because the top's
# levels check reads its run. Every step runs, and the target fails if any did.
signoff-tributary: build/tributary/final.gds
	signoff run signoff/cpr_tributary.toml

# The bumps are placed on the final straps first, so that they follow the die.
signoff-top: build/top/final.gds bumps
	signoff run signoff/cpr_top.toml

# Picture of the top's drop from the ir folder of a sign-off run, scaled to the
# limit, with the partitions filled with their own worst pin.
TOP_DROP_RUN ?= build/signoff/cpr_top
TOP_DROP_DEF ?= build/top/final.def
TOP_DROP_MAP ?= runs/top_drop.png
.PHONY: top-drop-map
top-drop-map:
	$(PYTHON) scripts/drop_map.py --ir $(TOP_DROP_RUN)/ir --def $(TOP_DROP_DEF) --lef $(TOP_PARTITION_LEF) \
	  --bumps signoff/cpr_top.bumps.toml --limits signoff/cpr_top.limits.toml --supply 0.7 --out $(TOP_DROP_MAP)

signoff: handoff
	@failed=""; \
	for step in signoff-tributary signoff-top targets scan-flush flat-timing; do \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
