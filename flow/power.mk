POWER_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN)
POWER_OUT     ?= $(RESULT)
POWER_THREADS ?= 2
POWER_WORK    := $(POWER_OUT)/power_breakdown
POWER_INPUTS  := $(POWER_SIGNOFF)/report.json $(addprefix $(POWER_SIGNOFF)/power/,power.tcl ports.sdc instances.tsv) \
  design.json

.PHONY: power-breakdown

# POWER BREAKDOWN
# The logic power of sign-off's TT analysis by class and by unit, from the
# files in its power folder. The inputs are checked and not made, so the
# target never starts the flow or sign-off. POWER_OUT moves the results out
# of a build folder that must stay as it is, such as a release's.
power-breakdown: REPORTS := $(POWER_OUT)/reports
power-breakdown: LOGS := $(POWER_OUT)/logs

power-breakdown:
	@missing=""; \
	for input in $(POWER_INPUTS); do [ -s $$input ] || missing="$$missing $$input"; done; \
	if [ -n "$$missing" ]; then echo "power-breakdown: FAIL, missing or empty:$$missing"; exit 1; fi
	@rm -rf $(POWER_WORK) $(REPORTS)/power_breakdown.rpt
	@mkdir -p $(POWER_WORK)
	$(call run_stage,env POWER_SIGNOFF=$(POWER_SIGNOFF) POWER_WORK=$(POWER_WORK) \
	  $(OPENROAD) -threads $(POWER_THREADS) $(FLOW_DIR)/power_breakdown.tcl,power_breakdown)
	python3 $(FLOW_DIR)/power_breakdown.py --signoff $(POWER_SIGNOFF) --work $(POWER_WORK) \
	  --report $(REPORTS)/power_breakdown.rpt
