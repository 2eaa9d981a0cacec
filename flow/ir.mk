# Static drop of both routed levels at virus activity

# Activity of the analysis: registers (the RTL run's register bits, which the timer propagates) or gate
# (every net of the netlist run)
IR_ACTIVITY ?= registers
ifeq ($(IR_ACTIVITY),registers)
IR_DIR := build/ir
IR_CLOCK_TABLE := doc/ir_clock_cells.rst
else ifeq ($(IR_ACTIVITY),gate)
IR_DIR := build/ir_gate
IR_CLOCK_TABLE := doc/ir_clock_cells_gate.rst
IR_TABLE_OPTIONS := --title "Worst clock cells of the coupled drop solve with the netlist run's activity" \
  --activity ", with the simulated activity of every pin of the final netlists"
else
$(error IR_ACTIVITY must be registers or gate, not $(IR_ACTIVITY))
endif
IR_RATES := $(ACTIVITY_DIR)/rates.tsv
# The sign-off solves the drop at the typical corner, whose Liberty supply is 0.7 V.
IR_SUPPLY := 0.7
IR_COPIES := u_probe0 u_probe1 u_probe2 u_probe3
IR_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
NGSPICE ?= ngspice
# The joined network of run G4 has 1.62 million nodes, took 5.9 GB in the simulator and up to
# 510 s, against 130 s for the 1.44 million nodes of run T20, so each solve has 30 minutes.
IR_SPICE = OMP_NUM_THREADS=4 timeout 1800 $(NGSPICE) -b
IR_MOST_NODES := 3000000
IR_MEMORY_KB := 16000000
IR_RUN ?= T36
# The partition's standard cells draw this multiple of the power that their simulated activity
# gives, and the banks keep their 6 mW. It stands in for a workload that raises the partition's
# logic activity before that workload can be simulated (1.1 for release 1.2's). The copies' power
# at the top follows it.
IR_PROBE_LOGIC_SCALE ?= 1.0
IR_RECONCILE_COPY := u_probe0
SIGNOFF_PROBE := build/signoff/apus_probe
SIGNOFF_TOP := build/signoff/$(FINAL_TOP_SIGNOFF)
IR_INPUTS = $(PROBE_DIR)/apus_probe.odb $(PROBE_DIR)/apus_probe.spef $(FINAL_TOP_DIR)/apus_edm.odb \
  $(FINAL_TOP_DIR)/apus_edm.spef \
  $(TOP_DIR)/bumps_VDD.csv $(TOP_DIR)/bumps_VSS.csv $(PROBE_VIEW_DIR)/apus_probe_typical.lib

ir_env = PLATFORM_DIR=$(PLATFORM_DIR) SUPPLY=$(IR_SUPPLY)
ir_probe_env = $(ir_env) LEVEL=apus_probe LAYOUT_DIR=$(PROBE_DIR) ODB=$(PROBE_DIR)/apus_probe.odb \
  SPEF=$(PROBE_DIR)/apus_probe.spef POWER_SDC=flow/constraints/apus_probe_func.sdc COPIES="$(IR_COPIES)" \
  ACTIVITY_DIR=$(IR_DIR)/apus_probe DECKS=1 LOGIC_SCALE=$(IR_PROBE_LOGIC_SCALE)
ir_top_env = $(ir_env) LEVEL=apus_edm LAYOUT_DIR=$(FINAL_TOP_DIR) VIEW_DIR=$(PROBE_VIEW_DIR) \
  ODB=$(FINAL_TOP_DIR)/apus_edm.odb SPEF=$(FINAL_TOP_DIR)/apus_edm.spef POWER_SDC=flow/constraints/apus_edm_func.sdc ACTIVITY_DIR=$(IR_DIR)/apus_edm \
  BUMPS_VDD=$(TOP_DIR)/bumps_VDD.csv BUMPS_VSS=$(TOP_DIR)/bumps_VSS.csv COPY_POWER=$(IR_DIR)/apus_probe/copies.tcl
ir_bad_env = $(ir_top_env) BUMPS_VDD=$(IR_DIR)/bad/bumps_VDD.csv BUMPS_VSS=$(IR_DIR)/bad/bumps_VSS.csv

# Run one analysis: $(1) output folder, $(2) environment
define ir_run
	@mkdir -p $(1)
	@rm -f $(1)/figures.txt $(1)/report.txt $(1)/placement.txt $(1)/pg_*.sp $(1)/pg_*.txt $(1)/stackup.txt \
	  $(1)/pins_*.csv
	@echo "== ir $(1)"
	TIMEFORMAT="== ir $(1): analysis took %R s"; time { \
	  $(2) OUT_DIR=$(1) $(PNR) scripts/ir_analysis.tcl > $(1)/analysis.log 2>&1 || { tail -5 $(1)/analysis.log; exit 1; }; }
	@cat $(1)/report.txt
endef

# Join a top run's networks with the copies' own, solve them together and read the drops:
# $(1) top run folder, $(2) partition run folder at the same scale, $(3) scale, $(4) more report options
define ir_couple
	@echo "== ir coupled solve $(1)"
	@mkdir -p $(1)/coupled
	@for net in VDD VSS; do \
	  rm -f $(1)/coupled/coupled_$$net.txt; \
	  $(IR_PYTHON) scripts/ir_coupled.py join --top $(1) --probe $(2) --net $$net --supply $(IR_SUPPLY) \
	    --solution $(1)/coupled/coupled_$$net.txt --most-nodes $(IR_MOST_NODES) --size $(1)/coupled/size_$$net.txt \
	    --out $(1)/coupled/coupled_$$net.sp; \
	  echo "$(IR_SPICE) $(1)/coupled/coupled_$$net.sp"; \
	  TIMEFORMAT="== ir $(1): coupled $$net network solved in %R s"; time { ( ulimit -v $(IR_MEMORY_KB); \
	    $(IR_SPICE) $(1)/coupled/coupled_$$net.sp > $(1)/coupled/coupled_$$net.log 2>&1 ) \
	    || { tail -5 $(1)/coupled/coupled_$$net.log; exit 1; }; }; \
	  ! grep -i "^error" $(1)/coupled/coupled_$$net.log || { echo "ir: the simulator reported errors on the coupled $$net deck"; exit 1; }; \
	  test -s $(1)/coupled/coupled_$$net.txt || { echo "ir: the simulator wrote no $(1)/coupled/coupled_$$net.txt"; exit 1; }; \
	  rm -f $(1)/coupled/coupled_$$net.sp; \
	done
	$(IR_PYTHON) scripts/ir_coupled.py report --top $(1) --probe $(2) --solved $(1)/coupled $(4) \
	  --supply $(IR_SUPPLY) --scale $(3) --out-dir $(1)/coupled
	$(IR_PYTHON) scripts/ir_layers.py --top $(1) --solved $(1)/coupled --supply $(IR_SUPPLY) \
	  --out $(1)/coupled/layers.txt > $(1)/coupled/layers.log
endef

# Solve a top run's grid decks in the circuit simulator, then stack each copy's clock cells on the top's
# drop at their nearest supply pin: $(1) top run folder, $(2) partition run folder at the same scale
define ir_stack
	@echo "== ir stack-up $(1)"
	@for net in VDD VSS; do \
	  rm -f $(1)/pg_$$net.txt; \
	  $(IR_PYTHON) scripts/ir_stackup.py deck $(1)/pg_$$net.sp $(1)/pg_$${net}_run.sp --solution $(1)/pg_$$net.txt; \
	  echo "$(IR_SPICE) $(1)/pg_$${net}_run.sp"; \
	  TIMEFORMAT="== ir $(1): $$net grid solved in %R s"; time { \
	    $(IR_SPICE) $(1)/pg_$${net}_run.sp > $(1)/pg_$$net.log 2>&1 || { tail -5 $(1)/pg_$$net.log; exit 1; }; }; \
	  ! grep -i "^error" $(1)/pg_$$net.log || { echo "ir: the simulator reported errors on the $$net deck"; exit 1; }; \
	  test -s $(1)/pg_$$net.txt || { echo "ir: the simulator wrote no $(1)/pg_$$net.txt"; exit 1; }; \
	  rm -f $(1)/pg_$${net}_run.sp; \
	done
	TIMEFORMAT="== ir $(1): stack-up took %R s"; time \
	  $(IR_PYTHON) scripts/ir_stackup.py stack --top $(1) --probe $(2) --probe-layout $(IR_DIR)/apus_probe/layout.txt \
	    --supply $(IR_SUPPLY) --out $(1)/stackup.txt
endef

# Draw one map: $(1) voltage file, $(2) layout file, $(3) net, $(4) title, $(5) picture, $(6) more options
define ir_map
	$(IR_PYTHON) scripts/ir_map.py $(1) $(2) --net $(3) --supply $(IR_SUPPLY) \
	  --title "$(4)" --out $(5) $(6)
endef

# Judge both levels: $(1) top run folder, $(2) summary
define ir_summary
	$(IR_PYTHON) scripts/ir_summary.py --probe $(IR_DIR)/apus_probe/figures.txt \
	  --top $(1)/figures.txt --probe-scaled $(IR_DIR)/apus_probe/scaled/figures.txt \
	  --top-scaled $(1)/scaled/figures.txt --stackup $(1)/stackup.txt --stackup-scaled $(1)/scaled/stackup.txt \
	  --coupled $(1)/coupled/coupled.txt --coupled-scaled $(1)/scaled/coupled/coupled.txt --out $(2)
endef

.PHONY: ir-maps ir-coupled ir-orient-check grid-orient-check

# Build the top grid with the north pair flipped in y, and expect every copy to be joined alike
GRID_ORIENT_DIR := build/grid_orient
grid-orient-check: $(TOP_DIR)/2_macros_pins.odb flow/top/grid.tcl tests/grid/orient_flip.tcl tests/grid/orient_count.tcl
	@echo "== grid: partitions in MX and R180"
	@mkdir -p $(GRID_ORIENT_DIR)
	$(top_env) LAYOUT_DIR=$(GRID_ORIENT_DIR) SOURCE_DIR=$(TOP_DIR) $(PNR) tests/grid/orient_flip.tcl \
	  > $(GRID_ORIENT_DIR)/flip.log 2>&1 || { tail -5 $(GRID_ORIENT_DIR)/flip.log; exit 1; }
	$(top_env) LAYOUT_DIR=$(GRID_ORIENT_DIR) $(PNR) flow/top/grid.tcl > $(GRID_ORIENT_DIR)/grid.log 2>&1 \
	  || { tail -5 $(GRID_ORIENT_DIR)/grid.log; exit 1; }
	$(top_env) LAYOUT_DIR=$(GRID_ORIENT_DIR) $(PNR) tests/grid/orient_count.tcl > $(GRID_ORIENT_DIR)/count.log 2>&1 \
	  || { tail -12 $(GRID_ORIENT_DIR)/count.log; exit 1; }
	@grep "^u_probe\|^grid orientations" $(GRID_ORIENT_DIR)/count.log

# Join four copies of a small partition, one in each orientation, and solve them together
ir-orient-check: tests/ir/orient_check.py scripts/ir_place.py scripts/ir_coupled.py
	@echo "== ir: partition orientations"
	$(IR_PYTHON) tests/ir/orient_check.py --out $(IR_DIR)/orient_check --ngspice $(NGSPICE)

# Activity of every partition copy on the globally placed netlist, for the power-density padding of
# the partition's detailed placement
PLACE_ACTIVITY_DIR := $(PROBE_DIR)/activity
$(PLACE_ACTIVITY_DIR)/activity_%.tcl: $(IR_RATES) $(PROBE_DIR)/5_global_place.v scripts/vcd_activity.py
	@mkdir -p $(dir $@)
	$(IR_PYTHON) scripts/vcd_activity.py annotate $(IR_RATES) $(PROBE_DIR)/5_global_place.v --module apus_probe \
	  --prefix $* --liberty $(KIT_LIB_DIR)/fakeram_256x128.lib --out $@
$(PROBE_DIR)/6_detail_place.odb: $(foreach copy,$(IR_COPIES),$(PLACE_ACTIVITY_DIR)/activity_$(copy).tcl)

# Activity of every partition copy and of the top, on the final netlists
ifeq ($(IR_ACTIVITY),registers)
$(IR_DIR)/apus_probe/activity_%.tcl: $(IR_RATES) $(PROBE_DIR)/apus_probe.v scripts/vcd_activity.py
	@mkdir -p $(dir $@)
	$(IR_PYTHON) scripts/vcd_activity.py annotate $(IR_RATES) $(PROBE_DIR)/apus_probe.v --module apus_probe \
	  --prefix $* --liberty $(KIT_LIB_DIR)/fakeram_256x128.lib --out $@
$(IR_DIR)/apus_edm/activity.tcl: $(IR_RATES) $(FINAL_TOP_DIR)/apus_edm.v $(PROBE_VIEW_DIR)/apus_probe_typical.lib \
    scripts/vcd_activity.py
	@mkdir -p $(dir $@)
	$(IR_PYTHON) scripts/vcd_activity.py annotate $(IR_RATES) $(FINAL_TOP_DIR)/apus_edm.v --module apus_edm \
	  --liberty $(KIT_LIB_DIR)/fakeram_256x128.lib --liberty $(PROBE_VIEW_DIR)/apus_probe_typical.lib --out $@
else
$(IR_DIR)/apus_probe/activity_%.tcl: $(GATE_RATES) $(PROBE_DIR)/apus_probe.v scripts/vcd_activity.py
	@mkdir -p $(dir $@)
	$(IR_PYTHON) scripts/vcd_activity.py pins $(GATE_RATES) $(PROBE_DIR)/apus_probe.v --module apus_probe \
	  --prefix $* --out $@
$(IR_DIR)/apus_edm/activity.tcl: $(GATE_RATES) $(FINAL_TOP_DIR)/apus_edm.v scripts/vcd_activity.py
	@mkdir -p $(dir $@)
	$(IR_PYTHON) scripts/vcd_activity.py pins $(GATE_RATES) $(FINAL_TOP_DIR)/apus_edm.v --module apus_edm --out $@
ir-maps: $(IR_RATES)
endif

# Partition runs of the project's and the sign-off's power, each with both feeds, against the sign-off's solve
IR_RECONCILE := $(IR_DIR)/reconcile
ir_reconcile_env = $(ir_probe_env) DECKS=0 COPIES=$(IR_RECONCILE_COPY)
define ir_reconcile
	@echo "== ir: the partition's drop against the sign-off's"
	@mkdir -p $(IR_RECONCILE)
	$(IR_PYTHON) scripts/ir_reconcile.py power --report $(SIGNOFF_PROBE)/report.json \
	  --instances $(SIGNOFF_PROBE)/power/instances.tsv --limits signoff/apus_probe.limits.toml \
	  --layout $(PROBE_DIR)/apus_probe.def --out $(IR_RECONCILE)/signoff_power.tsv
	$(call ir_run,$(IR_RECONCILE)/project_own,$(ir_reconcile_env) FEED=own)
	$(call ir_run,$(IR_RECONCILE)/project_pins,$(ir_reconcile_env) FEED=pins)
	$(call ir_run,$(IR_RECONCILE)/signoff_own,$(ir_reconcile_env) FEED=own COPIES=signoff \
	  POWER_TABLE=$(IR_RECONCILE)/signoff_power.tsv)
	$(call ir_run,$(IR_RECONCILE)/signoff_pins,$(ir_reconcile_env) FEED=pins COPIES=signoff \
	  POWER_TABLE=$(IR_RECONCILE)/signoff_power.tsv)
	$(IR_PYTHON) scripts/ir_reconcile.py table --report $(SIGNOFF_PROBE)/report.json --layout $(PROBE_DIR)/apus_probe.def \
	  --signoff-ir $(SIGNOFF_PROBE)/ir --copy $(IR_RECONCILE_COPY) --project-own $(IR_RECONCILE)/project_own \
	  --project-pins $(IR_RECONCILE)/project_pins --signoff-own $(IR_RECONCILE)/signoff_own \
	  --signoff-pins $(IR_RECONCILE)/signoff_pins --supply $(IR_SUPPLY) --out $(IR_RECONCILE)/reconcile.txt
endef

# Runs that must fail on the netlist run's activity: the RTL run's register bits name no net of the
# netlist, and the analysis refuses an activity that leaves half of the partition's pins to the timer
IR_BAD_ACTIVITY := $(IR_DIR)/bad_activity
define ir_gate_checks
	@echo "== ir: the RTL run's register activity must not annotate the netlist's pins"
	@rm -rf $(IR_BAD_ACTIVITY); mkdir -p $(IR_BAD_ACTIVITY)/run
	@status=0; $(IR_PYTHON) scripts/vcd_activity.py pins $(IR_RATES) $(PROBE_DIR)/apus_probe.v --module apus_probe \
	  --prefix $(IR_RECONCILE_COPY) --out $(IR_BAD_ACTIVITY)/registers.tcl > $(IR_BAD_ACTIVITY)/registers.log 2>&1 \
	  || status=$$?; \
	[ $$status -ne 0 ] || { echo "ir: the register activity annotated the netlist"; exit 1; }; \
	grep "have no activity" $(IR_BAD_ACTIVITY)/registers.log \
	  || { tail -3 $(IR_BAD_ACTIVITY)/registers.log; echo "ir: the register activity failed for another reason"; exit 1; }; \
	echo "ir: the register activity was refused, as it must"
	@echo "== ir: the analysis must refuse an activity of half of the partition's pins"
	@good=$(IR_DIR)/apus_probe/activity_$(IR_RECONCILE_COPY).tcl; \
	lines=$$(grep -c "^set_power_activity -pins" $$good); \
	{ grep "^set_power_activity -pins" $$good | sed -n "1,$$(( lines / 2 ))p"; grep -v "^set_power_activity -pins" $$good; } \
	  > $(IR_BAD_ACTIVITY)/activity_$(IR_RECONCILE_COPY).tcl
	@status=0; $(ir_probe_env) ACTIVITY_DIR=$(IR_BAD_ACTIVITY) COPIES=$(IR_RECONCILE_COPY) DECKS=0 \
	  OUT_DIR=$(IR_BAD_ACTIVITY)/run $(PNR) scripts/ir_analysis.tcl > $(IR_BAD_ACTIVITY)/run/analysis.log 2>&1 \
	  || status=$$?; \
	[ $$status -ne 0 ] || { echo "ir: the analysis took the half activity"; exit 1; }; \
	grep -m 1 "fewer than 95%" $(IR_BAD_ACTIVITY)/run/analysis.log \
	  || { tail -3 $(IR_BAD_ACTIVITY)/run/analysis.log; echo "ir: the half activity failed for another reason"; exit 1; }; \
	echo "ir: the half activity was refused, as it must"
endef

# Draw the coupled maps of one run: $(1) top run folder, $(2) scale label
define ir_coupled_maps
	for net in VDD VSS; do \
	  copy=$$(sed -n "s/^mapped $$net //p" $(1)/coupled/coupled.txt); \
	  $(call ir_map,$(1)/coupled/chip_$$net.csv,$(1)/coupled/chip_layout.txt,$$net,apus_edm $$net drop at $(2) virus power$(comma) top and partitions solved together,$(1)/coupled/ir_$$net.png); \
	  $(call ir_map,$(1)/coupled/probe_$$net.csv,$(1)/coupled/probe_layout.txt,$$net,apus_probe $$net drop at $(2) virus power in $$copy$(comma) solved with the top,$(1)/coupled/ir_probe_$$net.png); \
	done
endef
comma := ,

# Both levels and the coupled solve at 1x alone, with the drop layer by layer at the worst clock
# cells, to compare grids between layouts
# The solve is linear, so the 1.25x drops are 1.25 times these. The limits are judged only by ir-maps.
ir-coupled: $(IR_INPUTS) $(foreach copy,$(IR_COPIES),$(IR_DIR)/apus_probe/activity_$(copy).tcl) \
    $(IR_DIR)/apus_edm/activity.tcl scripts/ir_analysis.tcl scripts/ir_coupled.py scripts/ir_place.py \
    scripts/ir_layers.py
	@mkdir -p $(IR_DIR)
	$(call ir_run,$(IR_DIR)/apus_probe,$(ir_probe_env))
	$(call ir_run,$(IR_DIR)/apus_edm,$(ir_top_env))
	$(call ir_couple,$(IR_DIR)/apus_edm,$(IR_DIR)/apus_probe,1.0)
	@grep "^clock\|^level" $(IR_DIR)/apus_edm/coupled/coupled.txt
	@cat $(IR_DIR)/apus_edm/coupled/layers.txt

# Both levels at 1x and 1.25x, the coupled solve, the maps and the stack-up, the partition against the
# sign-off, then runs that must fail: the simulator checks on solutions of the wrong scale, and the top
# fed from the west quarter of its bumps
ir-maps: ir-orient-check $(IR_INPUTS) $(foreach copy,$(IR_COPIES),$(IR_DIR)/apus_probe/activity_$(copy).tcl) \
    $(IR_DIR)/apus_edm/activity.tcl scripts/ir_analysis.tcl scripts/ir_map.py scripts/ir_summary.py \
    scripts/ir_stackup.py scripts/ir_coupled.py scripts/ir_reconcile.py scripts/ir_power.py scripts/ir_place.py \
    scripts/ir_layers.py
	@mkdir -p $(IR_DIR)
	@stat -c '%n %Y %s' $(IR_INPUTS) > $(IR_DIR)/inputs.txt
	$(if $(filter gate,$(IR_ACTIVITY)),$(ir_gate_checks))
	$(call ir_run,$(IR_DIR)/apus_probe,$(ir_probe_env))
	$(call ir_run,$(IR_DIR)/apus_probe/scaled,$(ir_probe_env) POWER_SCALE=1.25)
	$(call ir_run,$(IR_DIR)/apus_edm,$(ir_top_env))
	$(call ir_run,$(IR_DIR)/apus_edm/scaled,$(ir_top_env) POWER_SCALE=1.25)
	$(call ir_stack,$(IR_DIR)/apus_edm,$(IR_DIR)/apus_probe)
	$(call ir_stack,$(IR_DIR)/apus_edm/scaled,$(IR_DIR)/apus_probe/scaled)
	$(call ir_couple,$(IR_DIR)/apus_edm,$(IR_DIR)/apus_probe,1.0,--stackup $(IR_DIR)/apus_edm/stackup.txt)
	$(call ir_couple,$(IR_DIR)/apus_edm/scaled,$(IR_DIR)/apus_probe/scaled,1.25,--stackup $(IR_DIR)/apus_edm/scaled/stackup.txt)
	$(IR_PYTHON) scripts/ir_coupled.py table --plain $(IR_DIR)/apus_edm/coupled/clock_cells.tsv \
	  --scaled $(IR_DIR)/apus_edm/scaled/coupled/clock_cells.tsv --supply $(IR_SUPPLY) --run $(IR_RUN) \
	  $(IR_TABLE_OPTIONS) --out $(IR_CLOCK_TABLE)
	$(ir_reconcile)
	$(IR_PYTHON) scripts/ir_power.py --probe $(IR_DIR)/apus_probe --top $(IR_DIR)/apus_edm --copies $(IR_COPIES) \
	  --signoff-probe $(SIGNOFF_PROBE)/power/instances.tsv --signoff-top $(SIGNOFF_TOP)/power/instances.tsv \
	  --label $(IR_ACTIVITY) --out $(IR_DIR)/power.txt
	@echo "== ir: the power comparison must refuse the sign-off's tables of the wrong levels"
	@status=0; $(IR_PYTHON) scripts/ir_power.py --probe $(IR_DIR)/apus_probe --top $(IR_DIR)/apus_edm --copies $(IR_COPIES) \
	  --signoff-probe $(SIGNOFF_TOP)/power/instances.tsv --signoff-top $(SIGNOFF_PROBE)/power/instances.tsv \
	  --label $(IR_ACTIVITY) --out $(IR_DIR)/power_swapped.txt > $(IR_DIR)/power_swapped.log 2>&1 || status=$$?; \
	[ $$status -ne 0 ] || { echo "ir: the power comparison took the swapped tables"; exit 1; }; \
	grep "name different instances" $(IR_DIR)/power_swapped.log \
	  || { tail -3 $(IR_DIR)/power_swapped.log; echo "ir: the swapped tables failed for another reason"; exit 1; }; \
	echo "ir: the swapped tables were refused, as it must"
	@echo "== ir: the coupled report must fail on the 1.25x solution read against the 1x networks"
	@rm -rf $(IR_DIR)/mixed_coupled; mkdir -p $(IR_DIR)/mixed_coupled
	@status=0; $(IR_PYTHON) scripts/ir_coupled.py report --top $(IR_DIR)/apus_edm --probe $(IR_DIR)/apus_probe \
	  --solved $(IR_DIR)/apus_edm/scaled/coupled --supply $(IR_SUPPLY) --scale 1.0 --out-dir $(IR_DIR)/mixed_coupled \
	  > $(IR_DIR)/mixed_coupled/report.log 2>&1 || status=$$?; \
	[ $$status -ne 0 ] || { echo "ir: the coupled report passed a solution of the wrong scale"; exit 1; }; \
	grep "belongs to other decks" $(IR_DIR)/mixed_coupled/report.log \
	  || { tail -3 $(IR_DIR)/mixed_coupled/report.log; echo "ir: the coupled report failed for another reason"; exit 1; }; \
	echo "ir: the coupled report failed the mixed solution, as it must"
	@echo "== ir: the simulator check must fail on the 1.25x solution read as the 1x one"
	@rm -rf $(IR_DIR)/mixed; mkdir -p $(IR_DIR)/mixed
	@status=0; $(IR_PYTHON) scripts/ir_stackup.py stack --top $(IR_DIR)/apus_edm --solved $(IR_DIR)/apus_edm/scaled \
	  --probe $(IR_DIR)/apus_probe --probe-layout $(IR_DIR)/apus_probe/layout.txt --supply $(IR_SUPPLY) \
	  --out $(IR_DIR)/mixed/stackup.txt > $(IR_DIR)/mixed/stackup.log 2>&1 || status=$$?; \
	[ $$status -ne 0 ] || { echo "ir: the simulator check passed a solution of the wrong scale"; exit 1; }; \
	grep "deck or the node mapping is wrong" $(IR_DIR)/mixed/stackup.log \
	  || { tail -3 $(IR_DIR)/mixed/stackup.log; echo "ir: the simulator check failed for another reason"; exit 1; }; \
	echo "ir: the simulator check failed the mixed solution, as it must"
	@echo "== ir maps"
	@TIMEFORMAT="== ir: maps took %R s"; time { $(call ir_coupled_maps,$(IR_DIR)/apus_edm,1x); \
	  $(call ir_coupled_maps,$(IR_DIR)/apus_edm/scaled,1.25x); }
	@echo "== ir limits"
	@status=0; $(call ir_summary,$(IR_DIR)/apus_edm,$(IR_DIR)/summary.txt) || status=$$?; \
	echo $$status > $(IR_DIR)/summary_status.txt; [ $$status -le 1 ]
	@echo "== ir: the top fed from the west quarter of its bumps must fail"
	@rm -rf $(IR_DIR)/bad; mkdir -p $(IR_DIR)/bad
	@for net in VDD VSS; do \
	  head -n $$(( $$(wc -l < $(TOP_DIR)/bumps_$$net.csv) / 4 )) $(TOP_DIR)/bumps_$$net.csv > $(IR_DIR)/bad/bumps_$$net.csv; \
	done
	$(call ir_run,$(IR_DIR)/bad/apus_edm,$(ir_bad_env))
	$(call ir_run,$(IR_DIR)/bad/apus_edm/scaled,$(ir_bad_env) POWER_SCALE=1.25)
	$(call ir_stack,$(IR_DIR)/bad/apus_edm,$(IR_DIR)/apus_probe)
	$(call ir_stack,$(IR_DIR)/bad/apus_edm/scaled,$(IR_DIR)/apus_probe/scaled)
	$(call ir_couple,$(IR_DIR)/bad/apus_edm,$(IR_DIR)/apus_probe,1.0,--stackup $(IR_DIR)/bad/apus_edm/stackup.txt)
	$(call ir_couple,$(IR_DIR)/bad/apus_edm/scaled,$(IR_DIR)/apus_probe/scaled,1.25,--stackup $(IR_DIR)/bad/apus_edm/scaled/stackup.txt)
	@bad=0; $(call ir_summary,$(IR_DIR)/bad/apus_edm,$(IR_DIR)/bad/summary.txt) > /dev/null 2>&1 || bad=$$?; \
	[ $$bad -le 1 ] || { echo "ir: the quarter-fed top could not be judged"; exit 1; }; \
	sed -n '/^FAIL /s/:.*//p' $(IR_DIR)/summary.txt | sort > $(IR_DIR)/bad/good_misses.txt; \
	sed -n '/^FAIL /s/:.*//p' $(IR_DIR)/bad/summary.txt | sort > $(IR_DIR)/bad/bad_misses.txt; \
	if [ $$bad -eq 0 ] || [ -z "$$(comm -13 $(IR_DIR)/bad/good_misses.txt $(IR_DIR)/bad/bad_misses.txt)" ]; then \
	  echo "ir: the quarter-fed top misses no limit that the full feed meets, so the check sees nothing"; exit 1; \
	fi; \
	comm -13 $(IR_DIR)/bad/good_misses.txt $(IR_DIR)/bad/bad_misses.txt | head -4; \
	echo "ir: the quarter-fed top missed these limits, as it must"
	@stat -c '%n %Y %s' $(IR_INPUTS) | cmp -s - $(IR_DIR)/inputs.txt \
	  || { echo "ir: a layout input changed during the run, so the levels may not match; run again"; exit 1; }
	@exit $$(cat $(IR_DIR)/summary_status.txt)
