# Simulator runs of the project's own checks

# Design file and the root of the models and tests, so that a copy of the sources can be checked
DESIGN_JSON ?= design.json
SOURCE_ROOT ?= .
in_source = $(patsubst ./%,%,$(addprefix $(SOURCE_ROOT)/,$(1)))
SIM_MODELS = $(call in_source,tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv)

XCHECK_DIR := build/xcheck
XCHECK_FILES = $(SIM_MODELS) \
  $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)) \
  $(call in_source,tests/xcheck_tb.sv)

.PHONY: xcheck

# Four-state run from unknown macro contents; a run without reset must fail
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@echo "== xcheck: four-state run after reset"
	poppy sim --top xcheck_tb --seed 1 $(XCHECK_FILES) 2>&1 | tee $(XCHECK_DIR)/xcheck.log | grep "^xcheck"
	@echo "== xcheck: the same run without reset must fail"
	@if poppy sim --top xcheck_tb --seed 1 $(XCHECK_FILES) +skip_reset > $(XCHECK_DIR)/xcheck_bad.log 2>&1; then \
	  echo "xcheck: the run without reset passed, so the check sees nothing"; exit 1; \
	else \
	  grep "^xcheck" $(XCHECK_DIR)/xcheck_bad.log | head -4; echo "xcheck: the run without reset failed, as it must"; \
	fi

CREDIT_DIR := build/credit
BENCH_FILES = $(SIM_MODELS) \
  $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join(design["files"] + design["bench"]["files"]))' $(DESIGN_JSON))
CREDIT_MESSAGE := reorder.sv:[0-9]*: .*assertion failed

.PHONY: credit-check

# Reorder credit check: quiet in a handshake run, and it must fire on a result forced in without a credit
credit-check:
	@mkdir -p $(CREDIT_DIR)
	@echo "== credit check: handshake run"
	poppy sim --top apus_edm_tb --seed 1 --threads 4 $(BENCH_FILES) +test=handshake > $(CREDIT_DIR)/handshake.log 2>&1 \
	  || { tail -5 $(CREDIT_DIR)/handshake.log; echo "credit check: the handshake run failed"; exit 1; }
	@! grep -E "$(CREDIT_MESSAGE)" $(CREDIT_DIR)/handshake.log || { echo "credit check: fired in the handshake run"; exit 1; }
	@grep -q "^BENCH PASS" $(CREDIT_DIR)/handshake.log || { echo "credit check: the handshake run did not pass"; exit 1; }
	@echo "== credit check: the same run with a result forced in without a credit must fail"
	@if poppy sim --top credit_fault_tb --seed 1 --threads 4 $(BENCH_FILES) $(call in_source,tests/credit/credit_fault_tb.sv) +test=handshake \
	    > $(CREDIT_DIR)/fault.log 2>&1; then \
	  echo "credit check: the forced run passed, so the check sees nothing"; exit 1; \
	fi
	@grep "^credit fault" $(CREDIT_DIR)/fault.log
	@grep -E -m 1 "$(CREDIT_MESSAGE)" $(CREDIT_DIR)/fault.log || { echo "credit check: the forced run failed without the check firing"; exit 1; }
	@echo "credit check: the forced run failed on the check, as it must"
