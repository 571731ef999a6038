# RELEASE 1.3 BASE
# The metal-only change starts from the routed block of release 1.3's masks
# (run 21), kept packed in eco/base with its checksum, and never from a
# rebuild. A rebuild of the release commit can mirror another cell in the
# clock tree stage, because OpenROAD's mirroring changes with the environment
# that the tool runs in (runs/run19.rst, section Rebuild).
BUILD  ?= build
RESULT ?= $(BUILD)/mukdahan_fdr

ECO_BASE_MAKEFILE := $(lastword $(MAKEFILE_LIST))
ECO_BASE_KEPT     := eco/base/final.def.xz
ECO_BASE_RECORD   := eco/base/checksum.txt
ECO_BASE_START    := $(BUILD)/eco1/base/final.def
ECO_BASE_CASE     := $(BUILD)/eco1/base_case
REBUILT_DEF       ?= $(RESULT)/final.def

.PHONY: eco-base eco-base-guard-fails eco-base-compare

# The DEF is unpacked beside the start DEF and replaces it only when its
# checksum is the kept one and its content differs, so that an edited start
# DEF never survives and a good one keeps its date. On a mismatch the start
# DEF is removed, so that no later step can take a stale one.
eco-base:
	@mkdir -p $(dir $(ECO_BASE_START))
	@expected=$$(awk '$$1 == "sha256" {print $$2}' $(ECO_BASE_RECORD)); \
	if [ -z "$$expected" ]; then \
	  echo "eco-base: FAIL, $(ECO_BASE_RECORD) gives no sha256"; exit 1; \
	fi; \
	if ! xz -dc $(ECO_BASE_KEPT) > $(ECO_BASE_START).tmp; then \
	  rm -f $(ECO_BASE_START).tmp $(ECO_BASE_START); \
	  echo "eco-base: FAIL, $(ECO_BASE_KEPT) did not unpack"; exit 1; \
	fi; \
	actual=$$(sha256sum < $(ECO_BASE_START).tmp | cut -c1-64); \
	if [ "$$actual" != "$$expected" ]; then \
	  rm -f $(ECO_BASE_START).tmp $(ECO_BASE_START); \
	  echo "eco-base: FAIL, $(ECO_BASE_KEPT) unpacks to sha256 $$actual, not $$expected of release 1.3"; \
	  echo "eco-base: the ECO does not start from any other DEF"; exit 1; \
	fi; \
	if cmp -s $(ECO_BASE_START).tmp $(ECO_BASE_START); then \
	  rm $(ECO_BASE_START).tmp; \
	else \
	  mv $(ECO_BASE_START).tmp $(ECO_BASE_START); \
	fi; \
	echo "eco-base: PASS, $(ECO_BASE_START) is release 1.3's final DEF, sha256 $$expected"

$(ECO_BASE_START): eco-base ;

# FAILING CASE
# One byte of the kept DEF is changed (a cell's x coordinate), packed again,
# and handed to the guard over a stale start DEF. The guard must refuse it
# with its checksum message and leave no start DEF behind.
eco-base-guard-fails:
	@rm -rf $(ECO_BASE_CASE)
	@mkdir -p $(ECO_BASE_CASE)
	@xz -dc $(ECO_BASE_KEPT) > $(ECO_BASE_CASE)/kept.def
	@sed '0,/ + PLACED ( 1/s// + PLACED ( 2/' $(ECO_BASE_CASE)/kept.def > $(ECO_BASE_CASE)/changed.def
	@changed=$$(cmp -l $(ECO_BASE_CASE)/kept.def $(ECO_BASE_CASE)/changed.def | wc -l); \
	if [ "$$changed" -ne 1 ]; then \
	  echo "eco-base-guard-fails: FAIL, the case changed $$changed bytes, not one"; exit 1; \
	fi
	@xz -0 -T1 $(ECO_BASE_CASE)/changed.def
	@mv $(ECO_BASE_CASE)/kept.def $(ECO_BASE_CASE)/final.def
	@if $(MAKE) --no-print-directory -f $(ECO_BASE_MAKEFILE) eco-base BUILD=$(BUILD) \
	    ECO_BASE_KEPT=$(ECO_BASE_CASE)/changed.def.xz ECO_BASE_START=$(ECO_BASE_CASE)/final.def \
	    > $(ECO_BASE_CASE)/guard.log 2>&1; then \
	  cat $(ECO_BASE_CASE)/guard.log; echo "eco-base-guard-fails: FAIL, the guard passed a DEF with one byte changed"; exit 1; \
	elif ! grep -q '^eco-base: FAIL, .* unpacks to sha256 ' $(ECO_BASE_CASE)/guard.log; then \
	  cat $(ECO_BASE_CASE)/guard.log; echo "eco-base-guard-fails: FAIL, the guard failed another way"; exit 1; \
	elif [ -e $(ECO_BASE_CASE)/final.def ]; then \
	  echo "eco-base-guard-fails: FAIL, the guard refused the DEF but left the stale start DEF"; exit 1; \
	else \
	  grep '^eco-base: FAIL' $(ECO_BASE_CASE)/guard.log; \
	  echo "eco-base-guard-fails: PASS, the guard refused a DEF with one byte changed"; \
	fi

# REBUILD AGAINST THE KEPT DEF
# Reports only: a rebuild of release 1.3 that differs from its masks is
# expected where OpenROAD ran in another environment.
eco-base-compare:
	@kept=$$(awk '$$1 == "sha256" {print $$2}' $(ECO_BASE_RECORD)); \
	run=$$(awk '$$1 == "run" {print $$2}' $(ECO_BASE_RECORD)); \
	commit=$$(awk '$$1 == "commit" {print substr($$2, 1, 7)}' $(ECO_BASE_RECORD)); \
	echo "eco-base-compare: kept     $$kept  $(ECO_BASE_KEPT) (run $$run, commit $$commit)"; \
	if [ ! -f $(REBUILT_DEF) ]; then \
	  echo "eco-base-compare: no rebuilt DEF at $(REBUILT_DEF), nothing compared"; exit 0; \
	fi; \
	rebuilt=$$(sha256sum < $(REBUILT_DEF) | cut -c1-64); \
	echo "eco-base-compare: rebuilt  $$rebuilt  $(REBUILT_DEF)"; \
	if [ "$$rebuilt" = "$$kept" ]; then \
	  echo "eco-base-compare: the rebuild equals the kept DEF"; \
	else \
	  echo "eco-base-compare: the rebuild differs from the kept DEF; the ECO starts from the kept one"; \
	fi
