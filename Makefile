# Mukdahan-FDR: make targets for tests, the flow and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD   ?= build
THREADS ?= 8
SIGNOFF := signoff run signoff/mukdahan_fdr.toml

export THREADS

include model/model.mk
include flow/flow.mk
include signoff/own_checks.mk
include flow/views.mk
include flow/integration.mk
include flow/power.mk
include tb/bench.mk
include eco/stage.mk
include eco/eco.mk
include eco/base.mk
include eco/apply.mk

.PHONY: help test ci lint bench signoff-bench signoff-early signoff eco-own-checks check-floorplan picture

help:
	@echo "make test        CI's test command: model tests, sign-off function groups, flow to spare insertion, metal-only check cases, early sign-off"
	@echo "make bench       the testbench through signoff (lock, design, bench)"
	@echo "make bench-lanes2  the testbench at LANES = 2 against the model's LANES = 2 vectors"
	@echo "make bench-carries OVERFLOW_BEATS past 2^24, a run of about 21 million cycles"
	@echo "make check-synth-repeat  two syntheses with new home folders must write the same netlist"
	@echo "make flow-ci     synthesis, floorplan, scan swap, global placement and spare insertion"
	@echo "make dplace      the flow through detailed placement"
	@echo "make gds         the flow through routing to final.odb and final.gds"
	@echo "make signoff     the flow to GDS, every sign-off check, and OWN_CHECKS"
	@echo "make check-metal-only BASE_DEF=F [CHANGED_DEF=F]  a changed DEF against a base DEF, for a metal-only change"
	@echo "make views       hand-off views from the routed database, each read back once"
	@echo "make integration-figures  clock, scan_en, grid, pin and chain figures of the integration notes"
	@echo "make power-breakdown  sign-off's TT logic power by cell class and by unit"
	@echo "make eco-rtl     release 1.4's patches applied to copies of rtl/ and tb/ in build/eco1"
	@echo "make eco-lint    the patched RTL linted at LANES = 4 and 2"
	@echo "make eco-synth   the patched RTL through the flow's synthesis, the netlist for its equivalence check"
	@echo "make eco-bench-saturation [NETLIST=F]  the saturation bench on the patched RTL, or on a gate netlist"
	@echo "make eco-bench-saturation-fails [NETLIST=F]  the same bench must fail on release 1.3 where a counter wraps"
	@echo "make eco-base    release 1.3's kept routed DEF unpacked, refused unless its checksum is the kept one"
	@echo "make eco1        the metal-only ECO of release 1.4 on release 1.3's kept database, to final.odb and GDS"
	@echo "make eco-mapping-plan  eco/mapping.tsv and eco/loads.tsv written again from release 1.3's kept database"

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
	$(SIGNOFF) --only lock,design,bench,coverage,mutants

signoff-early: $(BUILD)/mukdahan_fdr/4_spares.odb
	$(SIGNOFF) --early $(BUILD)/mukdahan_fdr/4_spares.odb

test: ci
ci:
	$(MAKE) lint
	$(MAKE) model-test
	$(MAKE) signoff-function
	$(MAKE) check-synth-repeat
	$(MAKE) flow-ci
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fails
	$(MAKE) check-metal-only-cases
	$(MAKE) eco-lint
	$(MAKE) eco-bench-saturation
	$(MAKE) eco-bench-saturation-fails
	$(MAKE) eco-apply-cases
	$(MAKE) eco-spare-check-cases
	$(MAKE) eco-keepout-cases
	$(MAKE) eco-base
	$(MAKE) eco-base-guard-fails
	$(MAKE) signoff-early

# FULL SIGN-OFF
# The flow is rebuilt to GDS from the sources, then every check runs at every
# mode and corner. OWN_CHECKS names the make targets of the project's own
# checks, which run after it whatever its verdict.
OWN_CHECKS ?= own-fourstate own-slvt own-outline own-pins own-stall own-scan-timing own-scan-shift own-checks-fail \
  check-spare-access check-spare-access-fails
SIGNOFF_OUT := $(BUILD)/signoff/mukdahan_fdr

# Release 1.3 is rebuilt and signed off first. Release 1.4 then starts from
# release 1.3's kept DEF, not from the rebuild, which is only compared with it.
ECO_SIGNOFF     := signoff run signoff/mukdahan_fdr_eco1.toml
ECO_SIGNOFF_OUT := $(BUILD)/signoff/mukdahan_fdr_eco1
ECO_OWN_CHECKS  ?= own-fourstate own-slvt own-outline own-pins own-stall own-scan-timing own-scan-shift
ECO_OWN_ENV      = OWN=$(BUILD)/own_eco1 OWN_ODB=$(ECO_RESULT)/final.odb OWN_NETLIST=$(ECO_RESULT)/final.v \
  OWN_RTL='$(ECO_RTL_FILES)' OWN_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics

# Every step runs whatever the verdict of the one before, except where a step
# needs a result that failed; the end lists each verdict, and the status is
# 0 only when every one passed.
SIGNOFF_SUMMARY := $(BUILD)/signoff/summary.txt

signoff:
	@mkdir -p $(dir $(SIGNOFF_SUMMARY)); : > $(SIGNOFF_SUMMARY)
	@verdict() { echo "$$1: $$2" >> $(SIGNOFF_SUMMARY); [ "$$2" = PASS ]; }; \
	status=0; \
	if $(MAKE) gds check-scan; then \
	  verdict "release 1.3: flow to GDS and check-scan" PASS; \
	  $(SIGNOFF) -j $(THREADS) --record --out $(SIGNOFF_OUT); code=$$?; \
	  [ $$code = 0 ] && verdict "release 1.3: signoff run" PASS || verdict "release 1.3: signoff run" "FAIL (status $$code)" || status=1; \
	  for check in $(OWN_CHECKS); do \
	    $(MAKE) $$check && verdict "release 1.3: $$check" PASS || verdict "release 1.3: $$check" FAIL || status=1; \
	  done; \
	  $(MAKE) eco-base-compare; \
	else \
	  verdict "release 1.3: flow to GDS and check-scan" "FAIL, its sign-off and own checks not run" || status=1; \
	fi; \
	if $(MAKE) eco-synth eco1; then \
	  verdict "release 1.4: eco1" PASS; \
	  $(ECO_SIGNOFF) -j $(THREADS) --record --out $(ECO_SIGNOFF_OUT); code=$$?; \
	  [ $$code = 0 ] && verdict "release 1.4: signoff run" PASS || verdict "release 1.4: signoff run" "FAIL (status $$code)" || status=1; \
	  $(MAKE) eco-own-checks && verdict "release 1.4: eco-own-checks" PASS || verdict "release 1.4: eco-own-checks" FAIL || status=1; \
	else \
	  verdict "release 1.4: eco1" "FAIL, its sign-off and own checks not run" || status=1; \
	fi; \
	echo "make signoff: verdicts ($(SIGNOFF_SUMMARY))"; sed 's/^/  /' $(SIGNOFF_SUMMARY); \
	echo "make signoff: $$( [ $$status = 0 ] && echo PASS, every step passed || echo FAIL, see the verdicts above)"; \
	exit $$status

# OWN CHECKS OF RELEASE 1.4
# The checks above on the changed block, and those of the change itself.
eco-own-checks:
	status=0; \
	for check in $(ECO_OWN_CHECKS); do $(MAKE) $$check $(ECO_OWN_ENV) || status=1; done; \
	$(MAKE) check-metal-only BASE_DEF=$(ECO_BASE) CHANGED_DEF=$(ECO_RESULT)/final.def || status=1; \
	$(MAKE) eco-check-spares || status=1; \
	$(MAKE) eco-spare-checks-fails ECO_CHECK_DB=$(ECO_RESULT)/final.odb || status=1; \
	$(MAKE) eco-bench-saturation NETLIST=$(ECO_RESULT)/final.v || status=1; \
	$(MAKE) eco-bench-saturation-fails NETLIST=$(RESULT)/final.v || status=1; \
	exit $$status

# LAYOUT PICTURE
# The GUI needs a display, which xvfb-run gives.
# The routed picture shows the top signal layer over the cells, without fill,
# with the spare groups marked.
PICTURE_STAGE  ?= final
PICTURE_LAYERS ?= M7
PICTURE_HIGHLIGHT ?= spare_*
picture: $(BUILD)/mukdahan_fdr/$(PICTURE_STAGE).odb
	PICTURE_DB=$< PICTURE_PNG=$(CURDIR)/runs/$(PICTURE_STAGE).png PICTURE_WIDTH=600 PICTURE_LAYERS='$(PICTURE_LAYERS)' \
	  PICTURE_HIGHLIGHT='$(PICTURE_HIGHLIGHT)' \
	  xvfb-run -a openroad -gui -no_init flow/picture.tcl
