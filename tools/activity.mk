# Simulator run of the power-virus workload for the drop analysis

ACTIVITY_DIR := build/ir/activity
ACTIVITY_FILES = tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv \
  $(shell python3 -c 'import json; design = json.load(open("design.json")); print(" ".join(design["files"] + design["bench"]["files"]))')
IR_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: virus-activity

virus-activity: $(ACTIVITY_DIR)/rates.tsv

# Run the workload with a dump, then keep each bit's toggles over the virus window
$(ACTIVITY_DIR)/rates.tsv: $(ACTIVITY_FILES) design.json scripts/vcd_activity.py
	@mkdir -p $(ACTIVITY_DIR)
	@echo "== virus activity: workload run with a dump"
	poppy sim --top apus_edm_tb --seed 1 --threads 4 -vcd $(ACTIVITY_DIR)/workload.vcd $(ACTIVITY_FILES) \
	  +test=workload > $(ACTIVITY_DIR)/workload.log 2>&1 || { tail -5 $(ACTIVITY_DIR)/workload.log; exit 1; }
	@grep -q "^BENCH PASS" $(ACTIVITY_DIR)/workload.log || { echo "the workload run did not pass"; exit 1; }
	@grep "^FIGURE virus" $(ACTIVITY_DIR)/workload.log
	@echo "== virus activity: toggles and duty of every bit in the window"
	$(IR_PYTHON) scripts/vcd_activity.py rates $(ACTIVITY_DIR)/workload.vcd $(ACTIVITY_DIR)/workload.log --out $@

.PHONY: virus-requirements

# Judge the virus window of the workload run against the requirements
virus-requirements: $(ACTIVITY_DIR)/rates.tsv
	python3 scripts/virus_requirements.py $(ACTIVITY_DIR)/workload.log
