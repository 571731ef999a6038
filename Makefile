# Mukdahan-FDR: make targets for tests, the flow and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD   ?= build
THREADS ?= 8
SIGNOFF := signoff run signoff/mukdahan_fdr.toml

export THREADS

include model/model.mk
include flow/flow.mk

.PHONY: help test ci lint bench signoff-bench signoff-early check-floorplan

help:
	@echo "make test        CI's test command: model tests, sign-off function groups, flow to global placement, early sign-off"
	@echo "make bench       the testbench through signoff (lock, design, bench)"
	@echo "make flow-ci     synthesis, floorplan, scan swap and global placement"
	@echo "make dplace      the flow through detailed placement"

# LINT AT BOTH LANE COUNTS
RTL_LIST = $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

lint:
	for lanes in 4 2; do \
	  verilator --lint-only -Wall -GLANES=$$lanes --top-module mukdahan_fdr $(RTL_LIST) \
	    tb/models/*.sv -v tb/cells/icg_cells.sv || exit 1; \
	done

# SIGN-OFF GROUPS THAT NEED ONLY THE SOURCES
bench:
	$(SIGNOFF) --only lock,design,bench

signoff-function:
	$(SIGNOFF) --only lock,design,bench,mutants

signoff-early: $(BUILD)/mukdahan_fdr/4_place.odb
	$(SIGNOFF) --early $(BUILD)/mukdahan_fdr/4_place.odb

test: ci
ci:
	$(MAKE) lint
	$(MAKE) model-test
	$(MAKE) signoff-function
	$(MAKE) flow-ci
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fails
	$(MAKE) signoff-early

# LAYOUT PICTURE
# The GUI needs a display, which xvfb-run gives.
PICTURE_STAGE ?= 6_dplace
picture: $(BUILD)/mukdahan_fdr/$(PICTURE_STAGE).odb
	PICTURE_DB=$< PICTURE_PNG=$(CURDIR)/runs/$(PICTURE_STAGE).png PICTURE_WIDTH=600 \
	  xvfb-run -a openroad -gui -no_init flow/picture.tcl
