# Generated tables of the documents

# Each target rewrites one marked section of a document from the build's
# results. Name another build's files to write the tables from it, e.g.
#   make pin-table DOC_PARTITION_LEF=/path/tributary/views/cpr_tributary.lef
DOC_PARTITION_LEF ?= build/tributary/views/cpr_tributary.lef
DOC_PARTITION_VIEWS ?= build/tributary/views
DOC_SIGNOFF ?= build/signoff
DOC_SIGNOFF_RUNS ?= the latest sign-off runs

.PHONY: doc-tables pin-table integration-tables
doc-tables: pin-table integration-tables

# pin order along the spine edge, from the pin file and the partition's abstract
pin-table:
	$(PYTHON) scripts/pin_table.py --pins constraints/cpr_tributary.pins --lef $(DOC_PARTITION_LEF) \
	  --doc doc/interface.rst

# budgets, clock insertion and SRAM power of the integration notes
integration-tables:
	$(PYTHON) scripts/integration_tables.py --budgets constraints/budgets_flat.json \
	  --report $(DOC_SIGNOFF)/cpr_tributary/report.json --power $(DOC_SIGNOFF)/cpr_tributary/power/instances.tsv \
	  --views $(DOC_PARTITION_VIEWS) --runs '$(DOC_SIGNOFF_RUNS)' --doc doc/integration.rst
