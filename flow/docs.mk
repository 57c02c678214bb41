# Generated tables of the documents

# Each target rewrites one marked section of a document from the build's
# results. Name another build's files to write the tables from it, e.g.
#   make pin-table DOC_PARTITION_LEF=/path/tributary/views/cpr_tributary.lef
DOC_PARTITION_LEF ?= build/tributary/views/cpr_tributary.lef
DOC_PARTITION_VIEWS ?= build/tributary/views
DOC_PARTITION_NETLIST ?= build/tributary/final.v
DOC_SIGNOFF ?= build/signoff
DOC_SIGNOFF_RUNS ?= the latest sign-off runs
DOC_FLAT_RUN ?= flat-before
DOC_SIZE_DIR := build/size

.PHONY: doc-tables pin-table size-table integration-tables
doc-tables: pin-table integration-tables size-table

# pin order along the spine edge, from the pin file and the partition's abstract
pin-table:
	$(PYTHON) scripts/pin_table.py --pins constraints/cpr_tributary.pins --lef $(DOC_PARTITION_LEF) \
	  --doc doc/interface.rst

# budgets, clock insertion and SRAM power of the integration notes
integration-tables:
	$(PYTHON) scripts/integration_tables.py --budgets constraints/budgets_flat.json \
	  --report $(DOC_SIGNOFF)/cpr_tributary/report.json --power $(DOC_SIGNOFF)/cpr_tributary/power/instances.tsv \
	  --views $(DOC_PARTITION_VIEWS) --runs '$(DOC_SIGNOFF_RUNS)' --flat-run '$(DOC_FLAT_RUN)' --doc doc/integration.rst

# cells by unit: the partition synthesized with its hierarchy kept, in the flow's settings
size-table:
	env $(TRIBUTARY_COMMON) $(TRIBUTARY_SYNTH) STAGE_DIR=$(DOC_SIZE_DIR) REPORT_DIR=$(DOC_SIZE_DIR) \
	  $(PYTHON) scripts/cell_breakdown.py --synth-script flow/common/synth.tcl --out $(DOC_SIZE_DIR) \
	  --netlist $(DOC_PARTITION_NETLIST) --partition-report $(DOC_SIGNOFF)/cpr_tributary/report.json \
	  --top-report $(DOC_SIGNOFF)/cpr_top/report.json --runs '$(DOC_SIGNOFF_RUNS)' --doc doc/plan.rst
