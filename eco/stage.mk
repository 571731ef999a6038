# RELEASE 1.4: METAL-ONLY ECO ON RELEASE 1.3'S DATABASE
# The change starts from the kept database of release 1.3's masks (make
# eco-base, which refuses any other), connects spares by eco/mapping.tsv and
# eco/loads.tsv, routes only the nets that it connects, and ends with the
# flow's own final steps in a folder of its own.
ECO_BUILD   := $(BUILD)/eco1
ECO_RESULT  := $(ECO_BUILD)/$(DESIGN)
ECO_WORK    := $(ECO_RESULT)/work
ECO_REPORTS := $(ECO_RESULT)/reports
ECO_LOGS    := $(ECO_RESULT)/logs
ECO_STAMPS  := $(ECO_RESULT)/stamps
ECO_BASE    := $(ECO_BUILD)/base/final.def
ECO_TOP_LAYER := M5
ECO_ROUNDS  := 1 2 3 4
ECO_SETTINGS_1 := ECO_TOP_LAYER THREADS ECO_ROUNDS
ECO_ENV := $(FLOW_ENV) RESULT='$(ECO_RESULT)' REPORTS='$(ECO_REPORTS)' ECO_MAPPING=eco/mapping.tsv ECO_LOADS=eco/loads.tsv \
  ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_REPORTS='$(ECO_REPORTS)'

.PHONY: eco1 eco-mapping-plan eco-check-spares

eco1: $(ECO_RESULT)/final.gds

$(ECO_STAMPS)/change: $(ECO_BASE) eco/mapping.tsv eco/loads.tsv \
  $(addprefix $(FLOW_DIR)/,eco_patch.tcl eco_apply.tcl eco_def.py eco_stubs.py eco_route.py eco_repair.py eco_splice.py eco_check.tcl \
  eco_keepout.py eco_load.tcl) FORCE
	$(call stamp,$(ECO_SETTINGS_1))

# Each step logs to its own file; the scratch route is the slow one.
$(ECO_RESULT)/11_eco.odb: $(ECO_STAMPS)/change
	@mkdir -p $(ECO_WORK) $(ECO_REPORTS) $(ECO_LOGS)
	@echo "eco1: patching the netlist, log in $(ECO_LOGS)/eco_patch.log"
	@$(ECO_ENV) ECO_BASE_DEF=$(ECO_BASE) ECO_PATCHED_DEF=$(ECO_WORK)/patched_raw.def ECO_CHANGED=$(ECO_WORK)/changed.txt \
	  ECO_MOVED=$(ECO_WORK)/moved.tsv $(OPENROAD) $(FLOW_DIR)/eco_patch.tcl > $(ECO_LOGS)/eco_patch.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/eco_patch.log; exit 1; }
	@grep -E '^eco_(apply|patch):' $(ECO_LOGS)/eco_patch.log
	python3 $(FLOW_DIR)/eco_stubs.py $(TECH_LEF) $(ECO_TOP_LAYER) $(ECO_WORK)/patched_raw.def $(ECO_WORK)/moved.tsv \
	  $(ECO_WORK)/changed.txt $(ECO_WORK)/patched.def $(ECO_WORK)/routed.txt $(ECO_WORK)/grow.tsv
	@echo "eco1: routing $$(wc -l < $(ECO_WORK)/routed.txt) nets with the rest held, log in $(ECO_LOGS)/eco_route.log"
	@rm -f $(ECO_WORK)/keepout.tsv; \
	for round in $(ECO_ROUNDS); do \
	  $(ECO_ENV) ECO_PATCHED_DEF=$(ECO_WORK)/patched.def ECO_SCRATCH_DEF=$(ECO_WORK)/first.def \
	    ECO_ROUTED_NETS=$(ECO_WORK)/routed.txt ECO_GROW=$(ECO_WORK)/grow.tsv ECO_BRANCHES=$(ECO_WORK)/branches.tsv \
	    ECO_KEEPOUT=$(ECO_WORK)/keepout.tsv /usr/bin/time -f '%e s, %M kB' -o $(ECO_LOGS)/eco_route_$$round.time \
	    openroad -python -exit $(FLOW_DIR)/eco_route.py > $(ECO_LOGS)/eco_route_$$round.log 2>&1 \
	    || { tail -30 $(ECO_LOGS)/eco_route_$$round.log; exit 1; }; \
	  grep -E '^eco_route:' $(ECO_LOGS)/eco_route_$$round.log | grep -v 'keeps its wiring'; \
	  $(ECO_ENV) ECO_FIRST_DEF=$(ECO_WORK)/first.def ECO_FIRST_GUIDES=$(ECO_WORK)/first.guide ECO_PATCHED_DEF=$(ECO_WORK)/patched.def ECO_SCRATCH_DEF=$(ECO_WORK)/scratch.def \
	    ECO_ROUTED_NETS=$(ECO_WORK)/routed.txt ECO_BRANCHES=$(ECO_WORK)/branches.tsv \
	    /usr/bin/time -f '%e s, %M kB' -o $(ECO_LOGS)/eco_repair_$$round.time \
	    openroad -python -exit $(FLOW_DIR)/eco_repair.py > $(ECO_LOGS)/eco_repair_$$round.log 2>&1 \
	    || { tail -30 $(ECO_LOGS)/eco_repair_$$round.log; exit 1; }; \
	  grep -E '^eco_repair:' $(ECO_LOGS)/eco_repair_$$round.log; \
	  python3 $(FLOW_DIR)/eco_splice.py $(ECO_WORK)/patched.def $(ECO_WORK)/scratch.def $(ECO_WORK)/routed.txt \
	    $(ECO_WORK)/branches.tsv $(ECO_WORK)/eco.def > $(ECO_LOGS)/eco_splice_$$round.log || exit 1; \
	  tail -1 $(ECO_LOGS)/eco_splice_$$round.log; \
	  $(ECO_ENV) ECO_DEF=$(ECO_WORK)/eco.def ECO_ROUTED_NETS=$(ECO_WORK)/routed.txt ECO_DRC=$(ECO_REPORTS)/eco_check_$$round.rpt \
	    $(OPENROAD) $(FLOW_DIR)/eco_check.tcl > $(ECO_LOGS)/eco_check_$$round.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/eco_check_$$round.log; exit 1; }; \
	  python3 $(FLOW_DIR)/eco_keepout.py $(ECO_REPORTS)/eco_check_$$round.rpt $(ECO_WORK)/routed.txt \
	    $(ECO_WORK)/branches.tsv $(ECO_WORK)/keepout.tsv > $(ECO_LOGS)/eco_keepout_$$round.log; left=$$?; \
	  grep -v '^eco_keepout:   ' $(ECO_LOGS)/eco_keepout_$$round.log; \
	  if [ $$left = 0 ]; then \
	    echo "eco1: round $$round left no marker on the routed nets"; break; \
	  elif [ $$left != 1 ]; then \
	    echo "eco1: FAIL, the markers of round $$round could not be read"; exit 1; \
	  elif [ $$round = $(lastword $(ECO_ROUNDS)) ]; then \
	    count=$$(sed -n 's/^eco_keepout: .* markers in the checked area, \([0-9]*\) on routed nets.*/\1/p' $(ECO_LOGS)/eco_keepout_$$round.log); \
	    echo "eco1: FAIL, $${count:-an unread number of} markers on routed nets remain after round $$round ($(ECO_REPORTS)/eco_check_$$round.rpt)"; exit 1; \
	  fi; \
	done
	@$(ECO_ENV) ECO_DEF=$(ECO_WORK)/eco.def ECO_DB=$@.tmp $(OPENROAD) $(FLOW_DIR)/eco_load.tcl > $(ECO_LOGS)/eco_load.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/eco_load.log; exit 1; }
	mv $@.tmp $@

# FINAL STEPS
# The flow's final stage and stream-out, run in the ECO's folder.
$(ECO_STAMPS)/final: $(ECO_RESULT)/11_eco.odb $(SDC_FILES) $(addprefix $(FLOW_DIR)/,common.tcl final.tcl) FORCE
	$(call stamp,)
$(ECO_RESULT)/final.odb: $(ECO_STAMPS)/final
	@mkdir -p $(ECO_LOGS)
	@echo "eco1 final: running, log in $(ECO_LOGS)/final.log"
	@$(ECO_ENV) /usr/bin/time -f '%e s, %M kB' -o $(ECO_LOGS)/final.time $(TWO_CORNERS) $(OPENROAD) $(FLOW_DIR)/final.tcl \
	  > $(ECO_LOGS)/final.log 2>&1 || { tail -30 $(ECO_LOGS)/final.log; exit 1; }

$(ECO_STAMPS)/gds: $(ECO_RESULT)/final.odb $(KLAYOUT_TECH) FORCE
	$(call stamp,$(GDS_SETTINGS))
$(ECO_RESULT)/final.gds: $(ECO_STAMPS)/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(ECO_RESULT)/final.lyt --reference-dir $(ECO_RESULT) --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(ECO_RESULT)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$(ECO_RESULT)/final.tmp.gds -rd tech_file=$(ECO_RESULT)/final.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	mv $(ECO_RESULT)/final.tmp.gds $@
	@echo "eco1 gds: done, log in $(ECO_LOGS)/gds.log"

# MAPPING PLAN
# The tables are committed; this writes them again from the kept database.
eco-mapping-plan: $(ECO_BASE)
	@mkdir -p $(ECO_WORK)
	$(FLOW_ENV) ECO_BASE_DEF=$(ECO_BASE) ECO_DUMP=$(ECO_WORK)/base_cells.tsv $(OPENROAD) eco/dump_base.tcl > $(ECO_WORK)/dump.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/dump.log; exit 1; }
	python3 eco/plan_mapping.py $(ECO_WORK)/base_cells.tsv eco/mapping.tsv eco/loads.tsv

# SPARE CHECKS ON THE CHANGED BLOCK
# The base's floorplan and spare databases give the rules; the used spares
# are held to the tables (make eco-spare-checks-fails shows each check
# failing on a departure).
eco-check-spares: $(ECO_RESULT)/final.odb $(RESULT)/2_floorplan.odb $(RESULT)/4_spares.odb
	$(ECO_CHECK_ENV) ECO_MAPPING=eco/mapping.tsv ECO_LOADS=eco/loads.tsv CHECK_DB=$(ECO_RESULT)/final.odb \
	  $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl
	$(FLOW_ENV) ECO_MAPPING=eco/mapping.tsv ECO_LOADS=eco/loads.tsv CHECK_DB=$(ECO_RESULT)/final.odb \
	  $(OPENROAD) $(FLOW_DIR)/check_spare_access.tcl

# KEEP-OUT STEP CASES
# Each report in tests/cases/eco_keepout must give its exit status: 0 with no
# marker on a routed net, 1 with one (a keep-out each), 2 when a marker
# cannot be read or the report is missing.
ECO_KEEPOUT_CASES := tests/cases/eco_keepout
.PHONY: eco-keepout-cases
eco-keepout-cases:
	@mkdir -p $(BUILD)/eco_keepout_cases
	@for case in held_only:0 on_routed:1 on_parent:1 unreadable:2 missing:2; do \
	  name=$${case%:*}; want=$${case#*:}; out=$(BUILD)/eco_keepout_cases/$$name.tsv; rm -f $$out; \
	  python3 $(FLOW_DIR)/eco_keepout.py $(ECO_KEEPOUT_CASES)/$$name.rpt $(ECO_KEEPOUT_CASES)/routed.txt \
	    $(ECO_KEEPOUT_CASES)/branches.tsv $$out > $(BUILD)/eco_keepout_cases/$$name.log 2>&1; got=$$?; \
	  if [ $$got != $$want ]; then cat $(BUILD)/eco_keepout_cases/$$name.log; \
	    echo "eco-keepout-cases: FAIL, $$name.rpt gave exit status $$got, not $$want"; exit 1; fi; \
	  if [ $$want = 1 ] && [ "$$(wc -l < $$out)" != 1 ]; then \
	    echo "eco-keepout-cases: FAIL, $$name.rpt wrote $$(wc -l < $$out) keep-outs, not 1"; exit 1; fi; \
	  echo "eco-keepout-cases: $$name.rpt gave exit status $$got as it should ($$(tail -1 $(BUILD)/eco_keepout_cases/$$name.log))"; \
	done
