INTEGRATION      := $(RESULT)/integration
INTEGRATION_SPEF := $(BUILD)/signoff/$(DESIGN)/parasitics

.PHONY: integration-figures

# INTEGRATION FIGURES
# The figures of the integration notes, from the routed database and the
# parasitics that sign-off extracted, one corner a session. The inputs are
# checked here and not named as prerequisites, so that the target never sets
# off the flow to remake them.
integration-figures: REPORTS := $(INTEGRATION)
integration-figures: LOGS := $(INTEGRATION)/logs

INTEGRATION_INPUTS := $(RESULT)/final.odb $(RESULT)/final.v constraints/func.sdc constraints/shift.sdc \
  $(foreach corner,SS TT FF,$(INTEGRATION_SPEF)/$(corner).spef)

# One session: script, corner, mode
define integration_session
$(call run_stage,env INTEGRATION=$(INTEGRATION) INTEGRATION_CORNER=$(2) FLOW_SDC=constraints/$(3).sdc \
  INTEGRATION_SPEF=$(INTEGRATION_SPEF)/$(2).spef CELL_LIBS='$(strip $(subst _SS_,_$(2)_,$(CELL_LIBS)))' \
  $(OPENROAD) -threads $(THREADS) $(FLOW_DIR)/integration_$(1).tcl,$(1)_$(2))
endef

# Every figure that the notes quote, as the start of a line in its report,
# with + for a space
INTEGRATION_CLOCK_LINES   := clk+registers hclk+registers clk+constraints_mean hclk+constraints_mean \
  macros+clock_pins
INTEGRATION_SCAN_EN_LINES := $(foreach target,se scan_out,$(foreach clock,clk hclk,$(foreach check,setup hold, \
  $(target)+$(clock)+$(check)+slack)) $(target)+latest+delay)
INTEGRATION_LINES := \
  $(foreach corner,SS TT FF,$(INTEGRATION_CLOCK_LINES:%=clock_$(corner):$(corner)+%)) \
  $(foreach corner,SS TT FF,$(INTEGRATION_SCAN_EN_LINES:%=scan_en_$(corner):$(corner)+%)) \
  $(foreach line,die core VDD+pins VSS+pins VDD+straps+M8 VDD+straps+M9 VSS+straps+M8 VSS+straps+M9 \
    pins+east pins+west pins+north pins+south port+clk port+hclk,layout:$(line)) \
  $(foreach chain,0 1 2 3 4 5 6 7,chains:chain+$(chain):)

integration-figures:
	@missing=""; \
	for input in $(INTEGRATION_INPUTS); do [ -s $$input ] || missing="$$missing $$input"; done; \
	if [ -n "$$missing" ]; then echo "integration-figures: FAIL, missing or empty:$$missing"; exit 1; fi
	@rm -rf $(INTEGRATION)
	$(call integration_session,clock,SS,func)
	$(call integration_session,clock,TT,func)
	$(call integration_session,clock,FF,func)
	$(call integration_session,scan_en,SS,shift)
	$(call integration_session,scan_en,TT,shift)
	$(call integration_session,scan_en,FF,shift)
	$(call run_stage,env INTEGRATION=$(INTEGRATION) $(OPENROAD) -threads $(THREADS) $(FLOW_DIR)/integration_layout.tcl,layout)
	$(call run_stage,python3 signoff/own/scan_chains.py $(RESULT)/final.v $(PLATFORM)/verilog/stdcell \
	  $(INTEGRATION)/chains.txt --members $(INTEGRATION)/chain_members.txt,chains)
	@grep '^chain ' $(LOGS)/chains.log > $(INTEGRATION)/chains_summary.rpt; cat $(INTEGRATION)/chains_summary.rpt
	@missing=""; \
	for line in $(INTEGRATION_LINES); do \
	  report=$(INTEGRATION)/$${line%%:*}_summary.rpt; start="$${line#*:}"; \
	  grep -q "^$${start//+/ }" $$report 2> /dev/null || missing="$$missing $${line%%:*}:'$${start//+/ }'"; \
	done; \
	if [ -n "$$missing" ]; then echo "integration-figures: FAIL, figures missing:$$missing"; exit 1; fi
	@cat $(foreach report,clock_SS clock_TT clock_FF scan_en_SS scan_en_TT scan_en_FF layout chains,$(INTEGRATION)/$(report)_summary.rpt) \
	  > $(INTEGRATION)/figures.rpt
	@echo "integration-figures: done, $(words $(INTEGRATION_LINES)) figures found, all in $(INTEGRATION)/figures.rpt"
