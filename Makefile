# Kythnos-CPR build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 8

YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3

# Write the stamp $@ from the hash of files $(1) and settings $(2). The stamp
# is rewritten only when that hash changes, so stages that depend on it are
# redone when their inputs' content changes and not when a file is touched.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(@F) changed"; fi
endef

.PHONY: FORCE
FORCE:

include $(sort $(wildcard flow/*.mk))
