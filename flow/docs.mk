# Generated tables of the documents

# Each target rewrites one marked section of a document from the build's
# results. Name another build's files to write the tables from it, e.g.
#   make pin-table DOC_PARTITION_LEF=/path/tributary/views/cpr_tributary.lef
DOC_PARTITION_LEF ?= build/tributary/views/cpr_tributary.lef

.PHONY: doc-tables pin-table
doc-tables: pin-table

# pin order along the spine edge, from the pin file and the partition's abstract
pin-table:
	$(PYTHON) scripts/pin_table.py --pins constraints/cpr_tributary.pins --lef $(DOC_PARTITION_LEF) \
	  --doc doc/interface.rst
