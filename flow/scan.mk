# Scan shift simulation through every chain

SCAN_TRIBUTARY_NETLIST ?= build/tributary/final.v
SCAN_TOP_NETLIST ?= build/top/final.v
SCAN_FLUSH_DIR := build/scan_flush
SCAN_FLUSH = $(PYTHON) scripts/scan_flush.py

.PHONY: scan-flush scan-flush-partition
scan-flush: $(SCAN_TRIBUTARY_NETLIST) $(SCAN_TOP_NETLIST)
	status=0; \
	$(SCAN_FLUSH) $(SCAN_TRIBUTARY_NETLIST) --out $(SCAN_FLUSH_DIR)/tributary || status=1; \
	$(SCAN_FLUSH) $(SCAN_TOP_NETLIST) $(SCAN_TRIBUTARY_NETLIST) --top cpr_top --chain-clock 8=fab_clk \
	  --out $(SCAN_FLUSH_DIR)/top || status=1; \
	exit $$status

scan-flush-partition: $(SCAN_TRIBUTARY_NETLIST)
	$(SCAN_FLUSH) $(SCAN_TRIBUTARY_NETLIST) --out $(SCAN_FLUSH_DIR)/tributary

# the final netlists are written with the final databases
build/tributary/final.v: build/tributary/final.odb
build/top/final.v: build/top/final.odb

# CI: the chains of the globally placed partition
build/tributary/4_1_global_place.v: build/tributary/4_1_global_place.odb scripts/write_netlist.tcl
	env ODB=$< NETLIST=$@ $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/write_netlist.tcl

.PHONY: ci-scan-flush
ci-scan-flush: build/tributary/4_1_global_place.v
	$(SCAN_FLUSH) $< --out $(SCAN_FLUSH_DIR)/ci

# netlist of the placed partition, for a shift run before the final netlist
# exists: make scan-flush-partition SCAN_TRIBUTARY_NETLIST=build/tributary/4_place.v
build/tributary/4_place.v: build/tributary/4_place.odb scripts/write_netlist.tcl
	env ODB=$< NETLIST=$@ $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/write_netlist.tcl
