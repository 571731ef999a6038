OWN              := $(BUILD)/own
OWN_DIR          := signoff/own
OWN_ODB          ?= $(RESULT)/final.odb
OWN_NETLIST      ?= $(RESULT)/final.v
OWN_FLOORPLAN_DB ?= $(RESULT)/2_floorplan.odb
OWN_RTL          ?= $(RTL_FILES)
OWN_SDC          ?= constraints/func.sdc
OWN_SHIFT_SDC    ?= constraints/shift.sdc
OWN_OTHER_SDCS   ?= constraints/flow.sdc constraints/shift.sdc
OWN_SPEF_DIR     ?= $(BUILD)/signoff/$(DESIGN)/parasitics
OWN_THREADS      ?= 3
OWN_CELL_MODELS  := $(PLATFORM)/verilog/stdcell
OWN_FAST_LIBS    := $(or $(FAST_CELL_LIBS),$(subst _SS_,_FF_,$(CELL_LIBS)))
OWN_TYPICAL_LIBS := $(subst _SS_,_TT_,$(CELL_LIBS))

OWN_ENV := $(FLOW_ENV) OPENROAD='$(OPENROAD)' OWN='$(OWN)' OWN_ODB='$(OWN_ODB)' OWN_NETLIST='$(OWN_NETLIST)' \
  OWN_FLOORPLAN_DB='$(OWN_FLOORPLAN_DB)' OWN_RTL='$(OWN_RTL)' OWN_SPEF_DIR='$(OWN_SPEF_DIR)' \
  OWN_THREADS='$(OWN_THREADS)' OWN_CELL_MODELS='$(OWN_CELL_MODELS)' OWN_FAST_LIBS='$(strip $(OWN_FAST_LIBS))' \
  OWN_TYPICAL_LIBS='$(strip $(OWN_TYPICAL_LIBS))'

OWN_TARGETS := own-fourstate own-slvt own-outline own-pins own-stall own-scan-timing own-scan-shift

.PHONY: own-checks own-checks-fail $(OWN_TARGETS) own-scan-timing-ss own-scan-timing-tt own-scan-timing-ff

own-checks: $(OWN_TARGETS)

# FOUR-STATE SIMULATION FROM RESET
own-fourstate:
	@$(OWN_ENV) bash $(OWN_DIR)/fourstate.sh

# THRESHOLD SHARE
own-slvt:
	@$(OWN_ENV) bash $(OWN_DIR)/run.sh own-slvt $(OPENROAD) $(OWN_DIR)/slvt.tcl

# OUTLINE AND PINS
# Both reuse the floorplan check, run on the final database.
own-outline:
	@$(OWN_ENV) bash $(OWN_DIR)/floorplan.sh outline

own-pins:
	@$(OWN_ENV) bash $(OWN_DIR)/floorplan.sh pins

# STALL TIMING WITHOUT EXCEPTIONS
# The stall register's endpoints and the delay broadcast keep this setup
# slack at SS (ps), release 1.3's own target.
OWN_STALL_TARGET ?= 60

own-stall:
	@$(OWN_ENV) OWN_SDC='$(OWN_SDC)' OWN_OTHER_SDCS='$(OWN_OTHER_SDCS)' OWN_STALL_TARGET='$(OWN_STALL_TARGET)' bash $(OWN_DIR)/stall.sh

# SCAN SHIFT TIMING, ONE CORNER A SESSION
own-scan-timing: own-scan-timing-ss own-scan-timing-tt own-scan-timing-ff

own-scan-timing-ss:
	@$(OWN_ENV) OWN_SDC='$(OWN_SHIFT_SDC)' OWN_CORNER=SS bash $(OWN_DIR)/run.sh $@ $(OPENROAD) $(OWN_DIR)/scan_timing.tcl

own-scan-timing-tt:
	@$(OWN_ENV) OWN_SDC='$(OWN_SHIFT_SDC)' OWN_CORNER=TT bash $(OWN_DIR)/run.sh $@ $(OPENROAD) $(OWN_DIR)/scan_timing.tcl

own-scan-timing-ff:
	@$(OWN_ENV) OWN_SDC='$(OWN_SHIFT_SDC)' OWN_CORNER=FF bash $(OWN_DIR)/run.sh $@ $(OPENROAD) $(OWN_DIR)/scan_timing.tcl

# SCAN SHIFT SIMULATION
own-scan-shift:
	@$(OWN_ENV) bash $(OWN_DIR)/scan_shift.sh

# FAILING CASES
# Each case damages a copy of an input under $(OWN)/cases, and its target must
# fail on that copy with the symptom that the case names.
own-checks-fail:
	@$(OWN_ENV) MAKE='$(MAKE) -f $(firstword $(MAKEFILE_LIST))' bash $(OWN_DIR)/fail_cases.sh
