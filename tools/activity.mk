# Simulator run of the power-virus workload for the drop analysis

ACTIVITY_DIR := build/ir/activity
# A design file's sources or bench; the ECO's copy may not exist yet when make reads this
design_files = $(shell python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])) if os.path.exists(sys.argv[1]) else {"files": [], "bench": {"files": []}}; print(" ".join(design[sys.argv[2]] if sys.argv[2] == "files" else design["bench"]["files"]))' $(1) $(2))
# The drop analysis takes its activity from the final design's workload run
ACTIVITY_FILES = tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv \
  $(call design_files,$(FINAL_DESIGN),files) $(call design_files,$(FINAL_DESIGN),bench)
IR_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: virus-activity

virus-activity: $(ACTIVITY_DIR)/rates.tsv

# Run the workload with a dump, then keep each bit's toggles over the virus window
$(ACTIVITY_DIR)/rates.tsv: $(ACTIVITY_FILES) $(FINAL_DESIGN) scripts/vcd_activity.py
	@mkdir -p $(ACTIVITY_DIR)
	@echo "== virus activity: workload run with a dump"
	poppy sim --top apus_edm_tb --seed 1 --threads 4 -vcd $(ACTIVITY_DIR)/workload.vcd $(ACTIVITY_FILES) \
	  +test=workload > $(ACTIVITY_DIR)/workload.log 2>&1 || { tail -5 $(ACTIVITY_DIR)/workload.log; exit 1; }
	@grep -q "^BENCH PASS" $(ACTIVITY_DIR)/workload.log || { echo "the workload run did not pass"; exit 1; }
	@grep "^FIGURE virus" $(ACTIVITY_DIR)/workload.log
	@echo "== virus activity: toggles and duty of every bit in the window"
	$(IR_PYTHON) scripts/vcd_activity.py rates $(ACTIVITY_DIR)/workload.vcd $(ACTIVITY_DIR)/workload.log --out $@

.PHONY: virus-requirements

# Judge the virus window of the final design's workload run against the requirements
VIRUS_DIR := build/virus
VIRUS_FILES = tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv \
  $(call design_files,$(FINAL_DESIGN),files) $(call design_files,$(FINAL_DESIGN),bench)
$(VIRUS_DIR)/workload.log: $(FINAL_DESIGN) $(VIRUS_FILES)
	@mkdir -p $(VIRUS_DIR)
	@echo "== virus requirements: workload run of $(FINAL_DESIGN)"
	poppy sim --top apus_edm_tb --seed 1 --threads 4 $(VIRUS_FILES) +test=workload > $@.part 2>&1 \
	  || { tail -5 $@.part; exit 1; }
	@grep -q "^BENCH PASS" $@.part || { echo "the workload run did not pass"; exit 1; }
	mv $@.part $@
virus-requirements: $(VIRUS_DIR)/workload.log
	python3 scripts/virus_requirements.py $<

GATE_DIR := $(ACTIVITY_DIR)/gate
GATE_RATES := $(GATE_DIR)/nets.tsv
GATE_DUMP := $(GATE_DIR)/virus.vcd
GATE_CELL_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
GATE_KIT_MODELS = $(wildcard $(GATE_CELL_DIR)/asap7sc7p5t_*_RVT_*.v)
GATE_NETLISTS = $(PROBE_DIR)/apus_probe.v $(FINAL_TOP_DIR)/apus_edm.v
GATE_BENCH = $(call design_files,$(FINAL_DESIGN),bench)
GATE_MODELS := tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv
GATE_TIMEOUT ?= 3600

.PHONY: virus-activity-gate

virus-activity-gate: $(GATE_RATES)

# Run the workload on the final netlists of both levels, with a dump of the virus window alone
# The kit's models come in as a library, so that the wrappers of cells.v take the place of its
# clock gates and every clock gate runs as the bench's model.
$(GATE_DUMP): $(GATE_NETLISTS) $(GATE_MODELS) $(GATE_BENCH) tests/activity/virus_dump.sv $(FINAL_DESIGN) \
    scripts/scan_models.py
	@mkdir -p $(GATE_DIR)
	@test -n "$(GATE_KIT_MODELS)" || { echo "virus activity: no cell models in $(GATE_CELL_DIR)"; exit 1; }
	python3 scripts/scan_models.py --models $(GATE_CELL_DIR) --extern fakeram_256x128 \
	  --clock-gate ICGx1_ASAP7_75t_R --out $(GATE_DIR)/cells.v $(GATE_NETLISTS)
	@echo "== virus activity: workload run on the final netlists"
	@rm -f $@ $@.part
	TIMEFORMAT="== virus activity: netlist run took %R s"; time { timeout $(GATE_TIMEOUT) poppy sim \
	  --top apus_edm_tb --top virus_dump --seed 1 --threads 4 --build-threads 4 -nospecify \
	  $(addprefix -v ,$(GATE_KIT_MODELS)) $(GATE_DIR)/cells.v $(GATE_MODELS) $(GATE_NETLISTS) $(GATE_BENCH) \
	  tests/activity/virus_dump.sv +test=workload +virus_dump=$@.part \
	  > $(GATE_DIR)/workload.log 2>&1 || { tail -5 $(GATE_DIR)/workload.log; exit 1; }; }
	@grep -q "^BENCH PASS" $(GATE_DIR)/workload.log || { echo "the workload run on the netlists did not pass"; exit 1; }
	@grep "^FIGURE virus\|^virus_dump" $(GATE_DIR)/workload.log
	@mv $@.part $@

# Keep each net's toggles and duty over the window, and refuse a window that the dump does not cover
$(GATE_RATES): $(GATE_DUMP) scripts/vcd_activity.py
	@echo "== virus activity: toggles and duty of every net in the window"
	TIMEFORMAT="== virus activity: net activity took %R s"; time \
	  $(IR_PYTHON) scripts/vcd_activity.py nets $(GATE_DUMP) $(GATE_DIR)/workload.log --out $@.part
	@echo "== virus activity: a window that the dump does not cover must be refused"
	@sed 's/^FIGURE virus_start_ns .*/FIGURE virus_start_ns 100.0/' $(GATE_DIR)/workload.log > $(GATE_DIR)/shifted.log
	@status=0; $(IR_PYTHON) scripts/vcd_activity.py nets $(GATE_DUMP) $(GATE_DIR)/shifted.log \
	  --out $(GATE_DIR)/shifted.tsv > $(GATE_DIR)/shifted.out 2>&1 || status=$$?; \
	[ $$status -ne 0 ] || { echo "virus activity: a dump of another window was taken"; exit 1; }; \
	grep "not at the virus window" $(GATE_DIR)/shifted.out \
	  || { tail -3 $(GATE_DIR)/shifted.out; echo "virus activity: the shifted window failed for another reason"; exit 1; }; \
	echo "virus activity: the shifted window was refused, as it must"
	@mv $@.part $@
