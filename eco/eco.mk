# RELEASE 1.4 CHANGE ON RELEASE 1.3
# rtl/ and tb/ stay as they were for release 1.3's masks. The change is a
# pair of patches, applied to copies under $(ECO) that its sign-off
# configuration reads.
ECO           := $(BUILD)/eco1
ECO_RTL_FILES := $(addprefix $(ECO)/,$(RTL_FILES))
ECO_NETLIST   := $(ECO)/synth/$(DESIGN)/1_synth.v

.PHONY: eco-rtl eco-lint eco-synth eco-bench-saturation eco-bench-saturation-fails

# PATCHED COPIES
# A patch must apply exactly, without offset or fuzz, because rtl/ and tb/
# are frozen and any drift means the patch was written against other files.
# Files are rewritten only where their contents change.
define patched_copy
	@rm -rf $(ECO)/$(1).new
	@mkdir -p $(ECO)/$(1)
	@cp -r $(1) $(ECO)/$(1).new
	@if ! patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(ECO)/$(1).new \
	    -i $(CURDIR)/$(2) > $(ECO)/$(1).patch.log 2>&1; then \
	  cat $(ECO)/$(1).patch.log; echo "eco-rtl: FAIL, $(2) does not apply to $(1)/"; exit 1; \
	elif grep -Eq 'offset|fuzz|Reversed|Skipping|already exists' $(ECO)/$(1).patch.log; then \
	  cat $(ECO)/$(1).patch.log; echo "eco-rtl: FAIL, $(2) applies to $(1)/ only with offsets or fuzz"; exit 1; \
	fi
	@rsync -rc --delete $(ECO)/$(1).new/ $(ECO)/$(1)/
	@rm -rf $(ECO)/$(1).new
	@echo "eco-rtl: $(2) applied to $(ECO)/$(1) ($$(grep -c '^patching file' $(ECO)/$(1).patch.log) files)"
endef

eco-rtl:
	$(call patched_copy,rtl,eco/rtl.patch)
	$(call patched_copy,tb,eco/tb.patch)

# LINT OF THE PATCHED RTL
eco-lint: eco-rtl
	for lanes in 4 2; do \
	  verilator --lint-only -Wall -GLANES=$$lanes --top-module mukdahan_fdr $(ECO_RTL_FILES) \
	    tb/models/*.sv -v tb/cells/icg_cells.sv || exit 1; \
	done

# SYNTHESIS OF THE PATCHED RTL
# The flow's own synthesis stage, with its own stamp, so that the netlist is
# remade only when the patched sources or the settings change.
eco-synth: eco-rtl
	@$(MAKE) --no-print-directory -f flow/flow.mk synth BUILD=$(ECO)/synth RTL_FILES='$(ECO_RTL_FILES)'
	@echo "eco-synth: $(ECO_NETLIST), $$(awk '/ cells$$/ {print $$1; exit}' $(ECO)/synth/$(DESIGN)/reports/synth_stat.rpt) cells"

# SATURATION BENCH
# The bench deposits counts into the counters' flops, which a sign-off bench
# may not do, so it runs here. Icarus gives four-state values from power-up.
# NETLIST=file.v runs it on a gate netlist with the kit's cell models.
NETLIST ?=
SATURATION_RUNS  := counters status
SATURATION_KNOWN := sorry: constant selects in always_\*|sorry: ifnone with an edge-sensitive path
SATURATION_OUT    = $(ECO)/saturation/$(1)$(if $(NETLIST),_$(basename $(notdir $(NETLIST))),_rtl)

# Arguments: RTL files, output folder, and "report" to print the runs'
# results without failing
define saturation_bench
	@rm -rf $(2) && mkdir -p $(2)
	@if [ -n "$(NETLIST)" ]; then \
	  [ -f "$(NETLIST)" ] || { echo "eco-bench-saturation: FAIL, $(NETLIST) does not exist"; exit 1; }; \
	  python3 signoff/own/cell_models.py $(OWN_CELL_MODELS) $(2)/asap7_cells.v > /dev/null || exit 1; \
	  sources="-DSATURATION_NETLIST $(2)/asap7_cells.v $(NETLIST)"; \
	else \
	  sources="$(1) tb/cells/icg_cells.sv"; \
	fi; \
	if ! iverilog -g2012 -s saturation_tb -I$(ECO)/tb -o $(2)/saturation.vvp $$sources tb/models/*.sv \
	    $(ECO)/tb/saturation_tb.sv > $(2)/build.log 2>&1; then \
	  grep -vE '$(SATURATION_KNOWN)' $(2)/build.log | head -20; echo "eco-bench-saturation: FAIL, the bench was not built"; exit 1; \
	fi
	@status=0; \
	for run in $(SATURATION_RUNS); do \
	  log=$(2)/$$run.log; start=$$(date +%s); \
	  timeout 900 vvp -n $(2)/saturation.vvp +test=$$run > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	  grep -E '^(note|ERROR)' $$log | head -20; \
	  echo "$$run: $${verdict:-no verdict} ($$(( $$(date +%s) - start )) s, $$log)"; \
	done; \
	[ "$(3)" = report ] || exit $$status
endef

eco-bench-saturation: eco-rtl
	$(call saturation_bench,$(ECO_RTL_FILES),$(call SATURATION_OUT,eco))

# Release 1.3 must fail the counters run where a counter wraps, and the
# status run at bit 4, which it reads as 0. A failure anywhere else, or a
# pass, fails this target.
eco-bench-saturation-fails: eco-rtl
	$(call saturation_bench,$(RTL_FILES),$(call SATURATION_OUT,base),report)
	@status=0; \
	for run in counters:'wrapped past' status:'STATUS bit 4'; do \
	  name=$${run%%:*}; symptom=$${run#*:}; log=$(call SATURATION_OUT,base)/$$name.log; \
	  first=$$(grep -m1 '^ERROR' $$log); \
	  if grep -q '^BENCH PASS' $$log; then \
	    echo "$$name: release 1.3 passed the bench"; status=1; \
	  elif [[ "$$first" != *"$$symptom"* ]]; then \
	    echo "$$name: release 1.3 failed first with '$${first:-no error line}', not with '$$symptom'"; status=1; \
	  else \
	    echo "$$name: release 1.3 fails as it should, $$first"; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "eco-bench-saturation-fails: PASS"; else echo "eco-bench-saturation-fails: FAIL"; fi; \
	exit $$status
