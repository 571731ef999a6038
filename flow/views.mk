VIEWS        := $(RESULT)/views
VIEW_MODES   := func shift
VIEW_CORNERS := SS TT FF
VIEW_ENV      = env VIEWS=$(VIEWS) LOGS=$(LOGS)

# INPUTS
# A result folder with a routed database but without the flow's stamps holds a
# copy of another run. Its files are taken as they are and hashed into the
# stamps, so that make does not rebuild the flow from synthesis to get them.
VIEW_INPUTS := $(addprefix $(RESULT)/,final.odb final.spef final.gds)
ifneq ($(wildcard $(RESULT)/final.odb),)
ifeq ($(wildcard $(STAMPS)/final),)
VIEW_COPY   := $(shell cat $(VIEW_INPUTS) | sha256sum)
VIEW_INPUTS :=
endif
endif

.PHONY: views

views: $(VIEWS)/model_check.rpt $(REPORTS)/views_check_fails_summary.rpt \
  $(foreach check,gds lef lvs liberty $(VIEW_MODES),$(REPORTS)/views_read_$(check)_summary.rpt)
	@echo "views: done, in $(VIEWS)"

# ABSTRACT, NETLISTS AND SPEF
$(STAMPS)/views: $(VIEW_INPUTS) $(addprefix $(FLOW_DIR)/,common.tcl views.tcl) FORCE
	$(call stamp,VIEW_COPY)
$(VIEWS)/$(DESIGN).lef: $(STAMPS)/views
	@mkdir -p $(VIEWS)
	$(call run_stage,$(VIEW_ENV) $(OPENROAD) $(FLOW_DIR)/views.tcl,views)
$(addprefix $(VIEWS)/$(DESIGN),.v _lvs.v .spef): $(VIEWS)/$(DESIGN).lef

# CONSTRAINTS BY MODE
$(STAMPS)/views_sdc_%: $(VIEW_INPUTS) constraints/%.sdc $(addprefix $(FLOW_DIR)/,common.tcl views_sdc.tcl) FORCE
	$(call stamp,VIEW_COPY)
$(VIEWS)/$(DESIGN)_%.sdc: $(STAMPS)/views_sdc_%
	@mkdir -p $(VIEWS)
	$(call run_stage,$(VIEW_ENV) FLOW_SDC=constraints/$*.sdc VIEW_SDC=$@ VIEW_STAGE=views_sdc_$* \
	  $(OPENROAD) $(FLOW_DIR)/views_sdc.tcl,views_sdc_$*)

# TIMING MODELS
# One corner a session, since with several corners loaded the model of a fast
# corner takes the slow clock-to-output delays. The SRAMs have a typical view
# only, which every corner reads.
$(STAMPS)/views_liberty_%: $(VIEW_INPUTS) $(VIEWS)/$(DESIGN)_func.sdc \
  $(addprefix $(FLOW_DIR)/,common.tcl views_liberty.tcl) FORCE
	$(call stamp,VIEW_COPY)
$(VIEWS)/$(DESIGN)_%.lib: $(STAMPS)/views_liberty_%
	$(call run_stage,$(VIEW_ENV) CELL_LIBS='$(strip $(subst _SS_,_$*_,$(CELL_LIBS)))' VIEW_CORNER=$* \
	  VIEW_SDC=$(VIEWS)/$(DESIGN)_func.sdc VIEW_LIB=$@ $(OPENROAD) $(FLOW_DIR)/views_liberty.tcl,views_liberty_$*)

# LAYOUT
# The stream is merged with each SRAM layout that the platform holds. Where it
# holds none, the SRAM stays the empty cell of the flow's stream.
define VIEW_GDS_MERGE
import glob, os
import klayout.db as db
layout = db.Layout()
layout.read(os.environ["RESULT"] + "/final.gds")
macros = os.environ["MACROS"].split()
libraries = {}
for path in sorted(glob.glob(os.environ["PLATFORM"] + "/gds/*.gds")):
    library = db.Layout()
    library.read(path)
    for macro in macros:
        if macro not in libraries and library.cell(macro) is not None:
            libraries[macro] = (path, library)
summary = []
for macro in macros:
    if macro in libraries:
        path, library = libraries[macro]
        layout.cell(macro).copy_tree(library.cell(macro))
        summary.append(f"views_gds: {macro} merged from {path}")
    else:
        summary.append(f"views_gds: the platform holds no layout of {macro}, so the GDS has it as an empty cell")
layout.write(os.environ["VIEW_GDS"])
print("\n".join(summary))
with open(os.environ["REPORTS"] + "/views_gds_summary.rpt", "w") as report:
    print("\n".join(summary), file=report)
endef
export VIEW_GDS_MERGE

$(STAMPS)/views_gds: $(VIEW_INPUTS) $(FLOW_DIR)/views.mk FORCE
	$(call stamp,VIEW_COPY MACROS)
$(VIEWS)/$(DESIGN).gds: $(STAMPS)/views_gds
	@mkdir -p $(VIEWS)
	$(call run_stage,env MACROS='$(MACROS)' VIEW_GDS=$@ python3 -c "$$VIEW_GDS_MERGE",views_gds)

# READ-BACK
# Each view is read by the tool that consumes it. Any error fails the target.
define VIEW_GDS_READ
import os
import klayout.db as db
layout = db.Layout()
layout.read(os.environ["VIEW_GDS"])
design = os.environ["DESIGN"]
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    raise SystemExit(f"top cells {tops}, expected {design} alone")
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
summary = (f"views_read_gds: top cell {design}, {layout.cells()} cells, "
           f"{len(empty)} empty: {' '.join(empty) or 'none'}")
print(summary)
with open(os.environ["REPORTS"] + "/views_read_gds_summary.rpt", "w") as report:
    print(summary, file=report)
endef
export VIEW_GDS_READ

$(REPORTS)/views_read_gds_summary.rpt: $(VIEWS)/$(DESIGN).gds
	$(call run_stage,env VIEW_GDS=$< python3 -c "$$VIEW_GDS_READ",views_read_gds)

$(REPORTS)/views_read_lef_summary.rpt: $(VIEWS)/$(DESIGN).lef $(FLOW_DIR)/views_read_lef.tcl
	$(call run_stage,$(VIEW_ENV) $(OPENROAD) $(FLOW_DIR)/views_read_lef.tcl,views_read_lef)

$(REPORTS)/views_read_lvs_summary.rpt: $(VIEWS)/$(DESIGN)_lvs.v $(FLOW_DIR)/views_read_lvs.tcl
	$(call run_stage,$(VIEW_ENV) yosys -q -c $(FLOW_DIR)/views_read_lvs.tcl,views_read_lvs)

$(REPORTS)/views_read_liberty_summary.rpt: $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib) $(FLOW_DIR)/views_read_liberty.tcl
	$(call run_stage,$(VIEW_ENV) VIEW_CORNERS='$(VIEW_CORNERS)' sta -no_init -no_splash -threads $(THREADS) -exit \
	  $(FLOW_DIR)/views_read_liberty.tcl,views_read_liberty)

$(REPORTS)/views_read_%_summary.rpt: $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN)_%.sdc \
  $(FLOW_DIR)/views_read.tcl
	$(call run_stage,$(VIEW_ENV) VIEW_MODE=$* sta -no_init -no_splash -threads $(THREADS) -exit $(FLOW_DIR)/views_read.tcl,views_read_$*)

# MODEL AGAINST THE DESIGN
# The SS model and the routed design are timed alike on a few port paths,
# each in its own session, outputs at several loads. The model's output
# tables are indexed from 1.44 fF; a smaller load is extrapolated by the
# reader, so the 0 fF rows are shown and not judged. The tolerance is 2 ps.
VIEW_CHECK_PATHS     := fe_valid clk xbo_valid clk ahb_hsel hclk ahb_hreadyout hclk
VIEW_CHECK_LOADS     := 0 1.44 10 20
VIEW_CHECK_TOLERANCE := 2
VIEW_CHECK_ENV        = $(VIEW_ENV) VIEW_CHECK_PATHS='$(VIEW_CHECK_PATHS)' VIEW_CHECK_LOADS='$(VIEW_CHECK_LOADS)'

$(STAMPS)/views_check: $(VIEW_INPUTS) $(VIEWS)/$(DESIGN)_func.sdc $(addprefix $(FLOW_DIR)/,common.tcl views_check.tcl) FORCE
	$(call stamp,VIEW_COPY VIEW_CHECK_PATHS VIEW_CHECK_LOADS)
$(LOGS)/views_check_design.tcl: $(STAMPS)/views_check
	$(call run_stage,$(VIEW_CHECK_ENV) VIEW_SDC=$(VIEWS)/$(DESIGN)_func.sdc $(OPENROAD) $(FLOW_DIR)/views_check.tcl,views_check)

$(VIEWS)/model_check.rpt: $(LOGS)/views_check_design.tcl $(VIEWS)/$(DESIGN)_SS.lib \
  $(addprefix $(FLOW_DIR)/,views.mk views_check_model.tcl)
	$(call run_stage,$(VIEW_CHECK_ENV) VIEW_CHECK_TOLERANCE=$(VIEW_CHECK_TOLERANCE) VIEW_LIB=$(VIEWS)/$(DESIGN)_SS.lib \
	  sta -no_init -no_splash -threads $(THREADS) -exit $(FLOW_DIR)/views_check_model.tcl,views_check_model)

# The check must fail on a model whose output pins carry 5 fF of their own,
# the fault that write_timing_model's models had (runs/run10.rst). That adds
# about 10 ps to each clock-to-output figure. The models as the command writes
# them are no test, since their own pin capacitance was too small in run 11
# to move a figure by 2 ps.
VIEW_FAIL_DIR         := $(LOGS)/views_check_fails
VIEW_FAIL_CAPACITANCE := 5
$(REPORTS)/views_check_fails_summary.rpt: $(VIEWS)/model_check.rpt tests/cases/views_output_capacitance.py
	@rm -rf $(VIEW_FAIL_DIR); mkdir -p $(VIEW_FAIL_DIR)
	@python3 tests/cases/views_output_capacitance.py $(VIEWS)/$(DESIGN)_SS.lib $(VIEW_FAIL_DIR)/$(DESIGN)_SS.lib \
	  $(VIEW_FAIL_CAPACITANCE)
	@if $(FLOW_ENV) $(VIEW_CHECK_ENV) VIEWS=$(VIEW_FAIL_DIR) REPORTS=$(VIEW_FAIL_DIR) VIEW_CHECK_TOLERANCE=$(VIEW_CHECK_TOLERANCE) \
	  VIEW_LIB=$(VIEW_FAIL_DIR)/$(DESIGN)_SS.lib sta -no_init -no_splash -threads $(THREADS) -exit \
	  $(FLOW_DIR)/views_check_model.tcl > $(VIEW_FAIL_DIR)/check.log 2>&1; then \
	  echo "views_check_fails: FAIL, the model check passed a model with $(VIEW_FAIL_CAPACITANCE) fF output pins, log in $(VIEW_FAIL_DIR)/check.log"; exit 1; fi
	@if ! grep -q "model figures differ from the design" $(VIEW_FAIL_DIR)/check.log; then \
	  tail -5 $(VIEW_FAIL_DIR)/check.log; echo "views_check_fails: FAIL, the check ended without its verdict"; exit 1; fi
	@echo "views_check_fails: the model check rejected a model with $(VIEW_FAIL_CAPACITANCE) fF output pins: $$(grep -c ' MISS$$' $(VIEW_FAIL_DIR)/check.log) misses" \
	  | tee $@

# Stamps and views that only pattern rules name are kept, or make would
# delete them as intermediates.
.SECONDARY: $(foreach mode,$(VIEW_MODES),$(STAMPS)/views_sdc_$(mode) $(VIEWS)/$(DESIGN)_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(STAMPS)/views_liberty_$(corner) $(VIEWS)/$(DESIGN)_$(corner).lib)
