# MAPPING SCRIPT CASES
# The small case applies to the spare database that CI builds. Each bad table
# must be refused with the reason on its first line; a bad loads table runs
# with the small mapping, a bad mapping with the small loads.
ECO_CASES    := tests/cases
ECO_SMALL_DB := $(RESULT)/eco_mapping_small.odb

.PHONY: eco-apply-cases eco-spare-check-cases eco-spare-checks-fails

$(ECO_SMALL_DB): $(RESULT)/4_spares.odb $(ECO_CASES)/eco_mapping_small.tsv $(ECO_CASES)/eco_loads_small.tsv \
  $(ECO_CASES)/eco_apply_case.tcl $(FLOW_DIR)/eco_apply.tcl
	@mkdir -p $(LOGS)
	@ECO_MAPPING=$(ECO_CASES)/eco_mapping_small.tsv ECO_LOADS=$(ECO_CASES)/eco_loads_small.tsv \
	  SOURCE_DB=$< APPLIED_DB=$@.tmp $(OPENROAD) $(ECO_CASES)/eco_apply_case.tcl > $(LOGS)/eco_mapping_small.log 2>&1 \
	  || { tail -20 $(LOGS)/eco_mapping_small.log; echo "$(ECO_CASES)/eco_mapping_small.tsv: refused, it should apply"; exit 1; }
	@mv $@.tmp $@
	@grep '^eco_apply:' $(LOGS)/eco_mapping_small.log

eco-apply-cases: $(ECO_SMALL_DB)
	@for table in $(ECO_CASES)/eco_mapping_bad_*.tsv $(ECO_CASES)/eco_loads_bad_*.tsv; do \
	  mapping=$(ECO_CASES)/eco_mapping_small.tsv; loads=$(ECO_CASES)/eco_loads_small.tsv; \
	  case $$table in *eco_loads_*) loads=$$table;; *) mapping=$$table;; esac; \
	  log=$(LOGS)/$$(basename $$table .tsv).log; reason=$$(sed -n '1s/^# reason: //p' $$table); \
	  if [ -z "$$reason" ]; then echo "$$table: names no reason on its first line"; exit 1; fi; \
	  ECO_MAPPING=$$mapping ECO_LOADS=$$loads SOURCE_DB=$(RESULT)/4_spares.odb \
	    $(OPENROAD) $(ECO_CASES)/eco_apply_case.tcl > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "$$table: applied, it should be refused"; exit 1; \
	  elif [ $$status -ne 1 ] || ! grep -q 'eco_apply: .* refused with' $$log; then \
	    tail -5 $$log; echo "$$table: failed another way"; exit 1; \
	  elif ! grep '^eco_apply: REFUSED' $$log | grep -qF -- "$$reason"; then \
	    grep '^eco_apply: REFUSED' $$log; echo "$$table: refused, but not for '$$reason'"; exit 1; \
	  else \
	    grep '^eco_apply: REFUSED' $$log | grep -F -- "$$reason"; echo "$$table: refused as it should be"; \
	  fi; \
	done

# SPARE CHECKS AGAINST THE TABLE
# The floorplan check, given the table, must pass the small case and fail
# each copy in which a used spare departs from the table, with the symptom
# that the case names.
ECO_CHECK_ENV = $(FLOW_ENV) FLOORPLAN_DB=$(RESULT)/2_floorplan.odb SPARE_START_DB=$(RESULT)/4_spares.odb

eco-spare-check-cases: $(ECO_SMALL_DB) $(RESULT)/2_floorplan.odb
	@$(ECO_CHECK_ENV) ECO_MAPPING=$(ECO_CASES)/eco_mapping_small.tsv CHECK_DB=$(ECO_SMALL_DB) \
	  $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl > $(LOGS)/eco_spare_check_small.log 2>&1 \
	  || { grep FAIL $(LOGS)/eco_spare_check_small.log; tail -3 $(LOGS)/eco_spare_check_small.log; \
	    echo "$(ECO_CASES)/eco_mapping_small.tsv: the floorplan check failed the small case"; exit 1; }
	@grep 'uses match it' $(LOGS)/eco_spare_check_small.log
	@for case in $(ECO_CASES)/eco_depart_*.tcl; do \
	  damaged=$(RESULT)/$$(basename $$case .tcl).odb; log=$(LOGS)/$$(basename $$case .tcl).log; \
	  symptom=$$(sed -n 's/^# symptom: //p' $$case); \
	  ECO_MAPPING=$(ECO_CASES)/eco_mapping_small.tsv SOURCE_DB=$(ECO_SMALL_DB) DAMAGED_DB=$$damaged \
	    $(OPENROAD) $$case > /dev/null || exit 1; \
	  if $(ECO_CHECK_ENV) ECO_MAPPING=$(ECO_CASES)/eco_mapping_small.tsv CHECK_DB=$$damaged \
	    $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl > $$log 2>&1; then \
	    echo "$$case: the floorplan check passed a departure from the table"; exit 1; \
	  elif ! grep 'FAIL: ' $$log | grep -qF -- "$$symptom"; then \
	    grep FAIL $$log; echo "$$case: the floorplan check failed, but not on '$$symptom'"; exit 1; \
	  else \
	    grep 'FAIL: ' $$log; echo "$$case: rejected by the floorplan check as it should be"; \
	  fi; \
	done

# The same departures on a changed block's routed database, ECO_CHECK_DB with
# its tables, must fail the scan check and the spare access check. The access
# check holds the used spares to the table before its trial route, so each
# case fails in a minute or so.
ECO_CHECK_DB      ?=
ECO_CHECK_MAPPING ?= eco/mapping.tsv
ECO_CHECK_LOADS   ?= eco/loads.tsv

eco-spare-checks-fails: $(RESULT)/2_floorplan.odb $(RESULT)/4_spares.odb
	@if [ -z "$(ECO_CHECK_DB)" ]; then echo "eco-spare-checks-fails: FAIL, ECO_CHECK_DB names no database"; exit 1; fi
	@mkdir -p $(LOGS)
	@for case in $(ECO_CASES)/eco_depart_*.tcl; do \
	  damaged=$(RESULT)/$$(basename $$case .tcl)_routed.odb; log=$(LOGS)/$$(basename $$case .tcl)_routed; \
	  symptom=$$(sed -n 's/^# symptom: //p' $$case); \
	  ECO_MAPPING=$(ECO_CHECK_MAPPING) SOURCE_DB=$(ECO_CHECK_DB) DAMAGED_DB=$$damaged \
	    $(OPENROAD) $$case > /dev/null || exit 1; \
	  if $(ECO_CHECK_ENV) ECO_MAPPING=$(ECO_CHECK_MAPPING) ECO_LOADS=$(ECO_CHECK_LOADS) CHECK_DB=$$damaged \
	    $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl > $$log.scan.log 2>&1; then \
	    echo "$$case: the scan check passed a departure from the table"; exit 1; \
	  elif ! grep 'FAIL: ' $$log.scan.log | grep -qF -- "$$symptom"; then \
	    grep FAIL $$log.scan.log; echo "$$case: the scan check failed, but not on '$$symptom'"; exit 1; \
	  fi; \
	  grep 'FAIL: ' $$log.scan.log; echo "$$case: rejected by the scan check as it should be"; \
	  if $(FLOW_ENV) ECO_MAPPING=$(ECO_CHECK_MAPPING) ECO_LOADS=$(ECO_CHECK_LOADS) CHECK_DB=$$damaged \
	    $(OPENROAD) $(FLOW_DIR)/check_spare_access.tcl > $$log.access.log 2>&1; then \
	    echo "$$case: the spare access check passed a departure from the table"; exit 1; \
	  elif ! grep 'check-spare-access: FAIL' $$log.access.log | grep -qF -- "$$symptom"; then \
	    tail -5 $$log.access.log; echo "$$case: the spare access check failed, but not on '$$symptom'"; exit 1; \
	  fi; \
	  grep 'check-spare-access: FAIL' $$log.access.log; echo "$$case: rejected by the spare access check as it should be"; \
	done
