DESIGN   := mukdahan_fdr
BUILD    ?= build
THREADS  ?= 8
RESULT   := $(BUILD)/$(DESIGN)
REPORTS  := $(RESULT)/reports
LOGS     := $(RESULT)/logs
STAMPS   := $(RESULT)/stamps
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR  := $(PLATFORM)/lib/NLDM

# SOURCES
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC  := constraints/flow.sdc
SDC_FILES := constraints/func.sdc constraints/flow.sdc

# LIBRARIES AT THE SLOW CORNER
THRESHOLDS := LVT RVT SLVT
CELL_LIBS  := $(foreach vt,$(THRESHOLDS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACROS     := fakeregfile_128x64 fakeram7_256x32
MACRO_LIBS := $(MACROS:%=$(LIB_DIR)/%.lib)
TECH_LEF   := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(MACROS:%=$(PLATFORM)/lef/%.lef)

# Weak cells, flops without a scan twin, and latches are never used.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDFL*

# SYNTHESIS
SYNTH_LIBS     := $(CELL_LIBS)
SYNTH_DONT_USE := $(DONT_USE) SDF* ICG*
SYNTH_DELAY_PS := 888
FLOP_LIB       := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
ABC_DRIVER     := BUFx2_ASAP7_75t_R
ABC_LOAD_FF    := 4
TIEHI          := TIEHIx1_ASAP7_75t_R H
TIELO          := TIELOx1_ASAP7_75t_R L
FEED_BUFFER    := BUFx2_ASAP7_75t_R A Y
SYNTH_SETTINGS := SYNTH_DONT_USE SYNTH_DELAY_PS FLOP_LIB ABC_DRIVER ABC_LOAD_FF TIEHI TIELO FEED_BUFFER

# FLOORPLAN
# The core is the one fixed at RTL freeze: 52% utilization of the frozen
# netlist at 1.4:1, heightened to the table column (specification, section
# Floorplan). Both sides are whole sites and rows.
UTILIZATION          := 0.52
ASPECT               := 1.4
CORE_WIDTH           := 139.104
CORE_HEIGHT          := 99.360
CORE_MARGIN          := 1.08
MACRO_CHANNEL        := 15
MACRO_HALO           := 2
MACRO_STACK_GAP      := 0.2
TAP_DISTANCE         := 25
PIN_LAYER_HORIZONTAL := M4
PIN_LAYER_VERTICAL   := M5
FLOORPLAN_SETTINGS   := DONT_USE UTILIZATION ASPECT CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_CHANNEL MACRO_HALO MACRO_STACK_GAP TAP_DISTANCE \
  PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL

# SCAN
SCAN_TIE      := TIELOx1_ASAP7_75t_R
SCAN_SETTINGS := SCAN_TIE

# SPARES
# Groups reach every register within these radii (um, Manhattan, to the
# group's farthest cell) at global placement, closer in the units where late
# changes are likeliest. The spare plan in the specification derives them.
SPARE_DENSE_RADIUS := 10
SPARE_LANE_GROUPS  := 3
SPARE_RADIUS       := 13
# A group's cells from west to east in its south row, then, after the slash,
# in its north row, each with the tie that holds its inputs.
SPARE_GROUP        := SDFHx1_ASAP7_75t_R:low INVx2_ASAP7_75t_R:low INVx2_ASAP7_75t_R:low NAND2x1_ASAP7_75t_R:high \
  NAND2x1_ASAP7_75t_R:high TIEHIx1_ASAP7_75t_R:tie / TIELOx1_ASAP7_75t_R:tie NOR2x1_ASAP7_75t_R:low NOR2x1_ASAP7_75t_R:low \
  AOI22x1_ASAP7_75t_R:high OAI22x1_ASAP7_75t_R:low XOR2x2_ASAP7_75t_R:low AND2x2_ASAP7_75t_R:high BUFx4_ASAP7_75t_R:low
SPARE_AREA_PERCENT := 1.5 3.0
SPARE_REACH        := 15
SPARE_SETTINGS     := SPARE_GROUP SPARE_DENSE_RADIUS SPARE_LANE_GROUPS SPARE_RADIUS

# PLACEMENT AND REPAIR
PLACE_DENSITY      := 0.62
SETUP_MARGIN       := 0
MAX_ROUTING_LAYER  := M7
PLACE_SETTINGS     := PLACE_DENSITY
REPAIR_SETTINGS    := SETUP_MARGIN

# CLOCK TREE
# Clock buffers take the flops' threshold. The last one listed drives the root.
CTS_BUFFERS          := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Leaf clusters of 14 clock gates or registers on a BUFx12 keep the clock
# gates' clock pins under 45 ps at TT on placement estimates; 20 on a BUFx8
# gave 80 ps.
CTS_CLUSTER_SIZE     := 14
CTS_CLUSTER_DIAMETER := 25
CTS_SINK_BUFFER      := BUFx12_ASAP7_75t_L
# Clock gates are cloned down to one cluster of registers each, of at most 16
# registers within 20 um, and sized by their count of registers (up to 6 on
# x2, 12 on x3, the rest on x5).
CLOCK_GATE_CLUSTER   := 16
CLOCK_GATE_DIAMETER  := 20
CLOCK_GATE_SIZES     := 6 2 12 3 1000000 5
CLOCK_GATE_THRESHOLD := L
# The SRAM gates hang one level above their leaf, which clocks the SRAMs
# about 15 ps ahead of the registers.
SRAM_CLOCK_LEVELS    := 1
SRAM_CLOCK_GATE      := ICGx5_ASAP7_75t_L
# In run 5, hold at global route read 11.8 ps better than extracted on 95% of
# the slow corner's endpoints under 30 ps, and 3.2 ps at the fast corner.
# Repair keeps about 2 ps beyond each. The post-route ECO, which times
# extracted parasitics, takes what is left.
HOLD_MARGIN_FAST     := 5
HOLD_MARGIN_SLOW     := 14
# Hold repair may use the delay cells, which the weak-cell rule above bars
# elsewhere. One HB4 gives 34 ps at the fast corner, where a BUFx2 gives 13.
HOLD_CELLS           := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# Branch balancing uses chains of this buffer, about 24 ps each at the slow corner.
CLOCK_DELAY_BUFFER   := BUFx12_ASAP7_75t_L
CLOCK_DELAY_STEP     := 24
CTS_SETTINGS         := CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_SINK_BUFFER CLOCK_GATE_CLUSTER CLOCK_GATE_DIAMETER CLOCK_GATE_SIZES CLOCK_GATE_THRESHOLD SRAM_CLOCK_LEVELS SRAM_CLOCK_GATE CLOCK_DELAY_BUFFER CLOCK_DELAY_STEP \
  SETUP_MARGIN HOLD_MARGIN_FAST HOLD_MARGIN_SLOW HOLD_CELLS

# ROUTING AND FILL
# The filler placer matches each gap's threshold implant to its neighbours
# (DPL-0050 without), so fill and decap cells come in all three thresholds.
ROUTING_ADJUSTMENT := 0.25
SLEW_MARGIN        := 15
FILL_CELLS         := $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
ROUTE_SETTINGS     := MAX_ROUTING_LAYER ROUTING_ADJUSTMENT SLEW_MARGIN FILL_CELLS SETUP_MARGIN HOLD_MARGIN_FAST HOLD_MARGIN_SLOW HOLD_CELLS

# HOLD ECO
# Hold is repaired once more on the routed block's extracted parasitics, where
# the port budgets come from the extracted tree as in sign-off. In run 5 the
# flow read such a path 0.5 ps better than sign-off did. Repair does not
# always reach its margin: at 5 ps, run 12 ended at 4.6 ps at FF.
HOLD_ECO_MARGIN  := 8
SETUP_ECO_MARGIN := 10
# Leakage and area recovery swaps a cell to RVT only where setup at the slow
# corner keeps this margin, which stays above release 1.2's own +20 ps with
# room for the extraction after the route, and down-sizes a cell only with
# RECOVERY_SIZE_GUARD more slack, since its nets are routed again.
RECOVERY_SETUP_MARGIN := 30
RECOVERY_SIZE_GUARD   := 50
ECO_SETTINGS     := MAX_ROUTING_LAYER ROUTING_ADJUSTMENT FILL_CELLS DONT_USE HOLD_ECO_MARGIN SETUP_ECO_MARGIN \
  RECOVERY_SETUP_MARGIN RECOVERY_SIZE_GUARD SLEW_MARGIN

# LIBRARIES AT THE FAST CORNER
# Only the stages from the clock tree on time both corners.
FAST_CELL_LIBS := $(subst _SS_,_FF_,$(CELL_LIBS))
TWO_CORNERS    := env FAST_CELL_LIBS='$(strip $(FAST_CELL_LIBS))' HOLD_CELLS='$(strip $(HOLD_CELLS))'

# GDS
# Cells stream from the platform's layouts of all three thresholds. The SRAMs
# have no layout and stay empty cells, which signoff reads as black boxes.
CELL_GDS        := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*
KLAYOUT_TECH    := $(PLATFORM)/KLayout/asap7.lyt
GDS_SETTINGS    := CELL_GDS GDS_ALLOW_EMPTY

FLOW_VARIABLES := DESIGN THREADS RESULT REPORTS PLATFORM RTL_FILES FLOW_SDC CELL_LIBS MACRO_LIBS \
  TECH_LEF CELL_LEFS MACRO_LEFS SYNTH_LIBS $(SYNTH_SETTINGS) $(FLOORPLAN_SETTINGS) $(SCAN_SETTINGS) \
  $(PLACE_SETTINGS) $(SPARE_SETTINGS) SPARE_AREA_PERCENT SPARE_REACH $(REPAIR_SETTINGS) MAX_ROUTING_LAYER \
  CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_SINK_BUFFER CLOCK_GATE_CLUSTER CLOCK_GATE_DIAMETER CLOCK_GATE_SIZES CLOCK_GATE_THRESHOLD SRAM_CLOCK_LEVELS SRAM_CLOCK_GATE CLOCK_DELAY_BUFFER CLOCK_DELAY_STEP HOLD_MARGIN_FAST HOLD_MARGIN_SLOW ROUTING_ADJUSTMENT SLEW_MARGIN FILL_CELLS HOLD_ECO_MARGIN SETUP_ECO_MARGIN \
  RECOVERY_SETUP_MARGIN RECOVERY_SIZE_GUARD
FLOW_ENV := $(foreach variable,$(FLOW_VARIABLES),$(variable)='$(strip $($(variable)))')
FLOW_DIR := flow
OPENROAD := openroad -no_init -no_splash -exit

# A stamp holds the hash of a stage's inputs and settings, and is rewritten
# only when that changes, so that make redoes a stage on a change of content
# and not of date. Only the inputs' contents are hashed, not their paths, so
# that the same build folder reached by another path keeps its stages.
define stamp
	@mkdir -p $(@D)
	@set -o pipefail; { for input in $(filter-out FORCE,$^); do sha256sum < $$input || exit 1; done; \
	  echo "$(foreach variable,$(1),$(variable)=$($(variable)))"; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each stage logs its run, its time and its peak memory.
define run_stage
	@mkdir -p $(REPORTS) $(LOGS)
	@echo "$(2): running, log in $(LOGS)/$(2).log"
	@$(FLOW_ENV) /usr/bin/time -f '%e s, %M kB' -o $(LOGS)/$(2).time $(1) > $(LOGS)/$(2).log 2>&1 \
	  || { tail -30 $(LOGS)/$(2).log; echo "$(2): failed, log in $(LOGS)/$(2).log"; exit 1; }
	@if [ -f $(REPORTS)/$(2)_summary.rpt ]; then cat $(REPORTS)/$(2)_summary.rpt; fi
	@echo "$(2): done in $$(cat $(LOGS)/$(2).time)"
endef

.PHONY: synth floorplan scan place spares repair dplace stitch cts groute droute eco final gds flow-ci \
  check-floorplan check-floorplan-fails check-scan check-spare-access check-spare-access-fails \
  check-metal-only check-metal-only-cases FORCE
FORCE:

synth: $(RESULT)/1_synth.v
floorplan: $(RESULT)/2_floorplan.odb
scan: $(RESULT)/3_scan.odb
place: $(RESULT)/4_place.odb
spares: $(RESULT)/4_spares.odb
repair: $(RESULT)/5_repair.odb
dplace: $(RESULT)/6_dplace.odb
stitch: $(RESULT)/7_stitch.odb
cts: $(RESULT)/8_cts.odb
groute: $(RESULT)/9_groute.odb
droute: $(RESULT)/10_droute.odb
eco: $(RESULT)/11_eco.odb
final: $(RESULT)/final.odb
gds: $(RESULT)/final.gds
flow-ci: spares

# STAGES
$(STAMPS)/synth: $(RTL_FILES) $(FLOW_DIR)/synth.tcl FORCE
	$(call stamp,$(SYNTH_SETTINGS))
$(RESULT)/1_synth.v: $(STAMPS)/synth
	$(call run_stage,yosys -c $(FLOW_DIR)/synth.tcl,synth)

$(STAMPS)/floorplan: $(RESULT)/1_synth.v $(SDC_FILES) $(addprefix $(FLOW_DIR)/,common.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl) FORCE
	$(call stamp,$(FLOORPLAN_SETTINGS))
$(RESULT)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/floorplan.tcl,floorplan)

$(STAMPS)/scan: $(RESULT)/2_floorplan.odb $(SDC_FILES) $(addprefix $(FLOW_DIR)/,common.tcl scan.tcl) FORCE
	$(call stamp,$(SCAN_SETTINGS))
$(RESULT)/3_scan.odb: $(STAMPS)/scan
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/scan.tcl,scan)

$(STAMPS)/place: $(RESULT)/3_scan.odb $(SDC_FILES) $(addprefix $(FLOW_DIR)/,common.tcl place.tcl) FORCE
	$(call stamp,$(PLACE_SETTINGS))
$(RESULT)/4_place.odb: $(STAMPS)/place
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/place.tcl,place)

$(STAMPS)/spares: $(RESULT)/4_place.odb $(SDC_FILES) $(addprefix $(FLOW_DIR)/,common.tcl spares.tcl spare_plan.py) FORCE
	$(call stamp,$(SPARE_SETTINGS))
$(RESULT)/4_spares.odb: $(STAMPS)/spares
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/spares.tcl,spares)

$(STAMPS)/repair: $(RESULT)/4_spares.odb $(SDC_FILES) $(addprefix $(FLOW_DIR)/,common.tcl repair.tcl) FORCE
	$(call stamp,$(REPAIR_SETTINGS))
$(RESULT)/5_repair.odb: $(STAMPS)/repair
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/repair.tcl,repair)

$(STAMPS)/dplace: $(RESULT)/5_repair.odb $(SDC_FILES) $(addprefix $(FLOW_DIR)/,common.tcl dplace.tcl) FORCE
	$(call stamp,)
$(RESULT)/6_dplace.odb: $(STAMPS)/dplace
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/dplace.tcl,dplace)

$(STAMPS)/stitch: $(RESULT)/6_dplace.odb $(SDC_FILES) $(addprefix $(FLOW_DIR)/,common.tcl stitch.tcl) FORCE
	$(call stamp,FEED_BUFFER)
$(RESULT)/7_stitch.odb: $(STAMPS)/stitch
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/stitch.tcl,stitch)

$(STAMPS)/cts: $(RESULT)/7_stitch.odb $(SDC_FILES) $(addprefix $(FLOW_DIR)/,common.tcl cts.tcl clock_rules.tcl restitch.tcl) FORCE
	$(call stamp,$(CTS_SETTINGS))
$(RESULT)/8_cts.odb: $(STAMPS)/cts
	$(call run_stage,$(TWO_CORNERS) $(OPENROAD) $(FLOW_DIR)/cts.tcl,cts)

$(STAMPS)/groute: $(RESULT)/8_cts.odb $(SDC_FILES) $(addprefix $(FLOW_DIR)/,common.tcl groute.tcl) FORCE
	$(call stamp,$(ROUTE_SETTINGS))
$(RESULT)/9_groute.odb: $(STAMPS)/groute
	$(call run_stage,$(TWO_CORNERS) $(OPENROAD) $(FLOW_DIR)/groute.tcl,groute)

$(STAMPS)/droute: $(RESULT)/9_groute.odb $(SDC_FILES) $(addprefix $(FLOW_DIR)/,common.tcl droute.tcl) FORCE
	$(call stamp,MAX_ROUTING_LAYER)
$(RESULT)/10_droute.odb: $(STAMPS)/droute
	$(call run_stage,$(TWO_CORNERS) $(OPENROAD) $(FLOW_DIR)/droute.tcl,droute)

$(STAMPS)/eco: $(RESULT)/10_droute.odb $(SDC_FILES) $(addprefix $(FLOW_DIR)/,common.tcl eco.tcl) FORCE
	$(call stamp,$(ECO_SETTINGS))
$(RESULT)/11_eco.odb: $(STAMPS)/eco
	$(call run_stage,$(TWO_CORNERS) $(OPENROAD) $(FLOW_DIR)/eco.tcl,eco)

# final.odb, .def, .v, .sdc and .spef come out of one stage.
$(STAMPS)/final: $(RESULT)/11_eco.odb $(SDC_FILES) $(addprefix $(FLOW_DIR)/,common.tcl final.tcl) FORCE
	$(call stamp,)
$(RESULT)/final.odb: $(STAMPS)/final
	$(call run_stage,$(TWO_CORNERS) $(OPENROAD) $(FLOW_DIR)/final.tcl,final)

# KLayout finds the LEFs of its technology file relative to the DEF's folder,
# so the run-time copy lists them that way, or the GDS loses its vias.
$(STAMPS)/gds: $(RESULT)/final.odb $(KLAYOUT_TECH) FORCE
	$(call stamp,$(GDS_SETTINGS))
$(RESULT)/final.gds: $(STAMPS)/gds
	@mkdir -p $(LOGS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(RESULT)/final.lyt --reference-dir $(RESULT) --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(RESULT)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$(RESULT)/final.tmp.gds -rd tech_file=$(RESULT)/final.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	mv $(RESULT)/final.tmp.gds $@
	@echo "gds: done, log in $(LOGS)/gds.log"

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(RESULT)/2_floorplan.odb $(RESULT)/4_spares.odb
	$(FLOW_ENV) FLOORPLAN_DB=$(RESULT)/2_floorplan.odb CHECK_DB=$(RESULT)/4_spares.odb SPARE_START_DB=$(RESULT)/4_spares.odb \
	  $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl

# The same check on the final database, chains, hold buffers and the spares'
# places since their insertion included.
check-scan: $(RESULT)/2_floorplan.odb $(RESULT)/4_spares.odb $(RESULT)/final.odb
	$(FLOW_ENV) FLOORPLAN_DB=$(RESULT)/2_floorplan.odb CHECK_DB=$(RESULT)/final.odb SPARE_START_DB=$(RESULT)/4_spares.odb \
	  $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl

# The check must reject each damaged copy that the cases make, with the
# symptom that a case names.
check-floorplan-fails: $(RESULT)/2_floorplan.odb $(RESULT)/4_spares.odb
	@for case in tests/cases/floorplan_*.tcl; do \
	  damaged=$(RESULT)/$$(basename $$case .tcl).odb; log=$(LOGS)/$$(basename $$case .tcl).log; \
	  symptom=$$(sed -n 's/^# symptom: //p' $$case); \
	  $(FLOW_ENV) SOURCE_DB=$(RESULT)/4_spares.odb DAMAGED_DB=$$damaged $(OPENROAD) $$case > /dev/null || exit 1; \
	  if $(FLOW_ENV) FLOORPLAN_DB=$(RESULT)/2_floorplan.odb CHECK_DB=$$damaged SPARE_START_DB=$(RESULT)/4_spares.odb \
	    $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl > $$log 2>&1; then \
	    echo "$$case: the check passed a damaged floorplan"; exit 1; \
	  elif [ -n "$$symptom" ] && ! grep -qF -- "FAIL: " $$log; then \
	    echo "$$case: the check failed without a FAIL line"; exit 1; \
	  elif [ -n "$$symptom" ] && ! grep -F -- "FAIL: " $$log | grep -qF -- "$$symptom"; then \
	    grep FAIL $$log; echo "$$case: the check failed, but not on '$$symptom'"; exit 1; \
	  else \
	    grep FAIL $$log; echo "$$case: rejected as it should be"; \
	  fi; \
	done

# SPARE PIN ACCESS
check-spare-access: $(RESULT)/final.odb
	$(FLOW_ENV) CHECK_DB=$(RESULT)/final.odb TRIAL_DEF='$(TRIAL_DEF)' $(OPENROAD) $(FLOW_DIR)/check_spare_access.tcl

check-spare-access-fails: $(RESULT)/final.odb
	@$(FLOW_ENV) SOURCE_DB=$(RESULT)/final.odb DAMAGED_DB=$(RESULT)/spare_access_blocked.odb \
	  $(OPENROAD) tests/cases/spare_access_blocked.tcl > /dev/null || exit 1
	@if $(FLOW_ENV) CHECK_DB=$(RESULT)/spare_access_blocked.odb $(OPENROAD) $(FLOW_DIR)/check_spare_access.tcl \
	    > $(LOGS)/spare_access_blocked.log 2>&1; then \
	  echo "tests/cases/spare_access_blocked.tcl: the check passed obstructed spares"; exit 1; \
	elif ! grep -q 'check-spare-access: FAIL, [0-9]* of' $(LOGS)/spare_access_blocked.log; then \
	  tail -5 $(LOGS)/spare_access_blocked.log; echo "tests/cases/spare_access_blocked.tcl: the check failed another way"; exit 1; \
	else \
	  echo "check-spare-access-fails: PASS, the check rejected the obstructed group of tests/cases/spare_access_blocked.tcl:" \
	    "$$(grep -h 'check-spare-access: FAIL' $(LOGS)/spare_access_blocked.log | sed 's/^check-spare-access: FAIL, //')"; \
	fi

# METAL-ONLY CHANGES
# A changed layout's DEF against a base DEF, for a metal-only change: the same
# cells, places, ports, outline, rows and power grid, and signal routing on
# M1 to M7 and V1 to V6 only. BASE_DEF is the routed block that the change
# starts from, say release 1.3's final.def; CHANGED_DEF is the changed one.
# TRIAL_DEF, given to check-spare-access, writes its routed trial change.
CHANGED_DEF ?= $(RESULT)/final.def
check-metal-only:
	@if [ -z "$(BASE_DEF)" ]; then echo "check-metal-only: FAIL, BASE_DEF names no base DEF"; exit 1; fi
	python3 $(FLOW_DIR)/check_metal_only.py --tech-lef $(TECH_LEF) $(BASE_DEF) $(CHANGED_DEF)

check-metal-only-cases:
	python3 tests/cases/metal_only_cases.py --tech-lef $(TECH_LEF)

# SYNTHESIS REPEATS
# Placement follows the netlist's cell names and order, so two syntheses of
# the same sources must write the same netlist text. They run here with two
# new home folders, since the text once changed with the home folder
# (runs/run11.rst).
SYNTH_REPEAT := $(BUILD)/synth_repeat
.PHONY: check-synth-repeat
check-synth-repeat: $(RTL_FILES) $(FLOW_DIR)/synth.tcl
	@rm -rf $(SYNTH_REPEAT)
	@for run in first second; do \
	  mkdir -p $(SYNTH_REPEAT)/$$run; home=$$(mktemp -d) || exit 1; \
	  ( HOME=$$home $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk synth BUILD=$(SYNTH_REPEAT)/$$run \
	    > $(SYNTH_REPEAT)/$$run/synth.log 2>&1 || echo failed > $(SYNTH_REPEAT)/$$run/status; rm -rf $$home ) & \
	done; wait
	@for run in first second; do \
	  if [ -e $(SYNTH_REPEAT)/$$run/status ] || [ ! -s $(SYNTH_REPEAT)/$$run/$(DESIGN)/1_synth.v ]; then \
	    tail -20 $(SYNTH_REPEAT)/$$run/synth.log; echo "check-synth-repeat: FAIL, synthesis $$run did not finish"; exit 1; fi; \
	done
	@if cmp -s $(SYNTH_REPEAT)/first/$(DESIGN)/1_synth.v $(SYNTH_REPEAT)/second/$(DESIGN)/1_synth.v; then \
	  echo "check-synth-repeat: PASS, two syntheses wrote the same netlist ($$(sha256sum < $(SYNTH_REPEAT)/first/$(DESIGN)/1_synth.v | cut -c1-16))"; \
	else \
	  diff $(SYNTH_REPEAT)/first/$(DESIGN)/1_synth.v $(SYNTH_REPEAT)/second/$(DESIGN)/1_synth.v | head -20; \
	  echo "check-synth-repeat: FAIL, two syntheses of the same sources differ"; exit 1; \
	fi
