# Scan shift runs of the final netlists

SCAN_DIR := build/scan_sim
SCAN_CELL_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
SCAN_KIT_MODELS = $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_*_RVT_*.v)
SCAN_PROBE_NETLIST ?= build/apus_probe/layout/apus_probe.v
SCAN_TOP_NETLIST ?= $(FINAL_TOP_DIR)/apus_edm.v
SCAN_THREADS ?= 4
SCAN_SEED ?= 1
SCAN_TIMEOUT ?= 1800
SCAN_SIM = timeout $(SCAN_TIMEOUT) poppy sim --seed $(SCAN_SEED) --threads $(SCAN_THREADS) \
  --build-threads $(SCAN_THREADS) -nospecify +seed=$(SCAN_SEED)
SCAN_BENCH := tests/scan/scan_shift_check.sv
SCAN_MODELS = $(SCAN_KIT_MODELS) tb/models/fakeram_256x128.sv

.PHONY: scan-sim scan-sim-probe scan-sim-top

scan-sim:
	@$(MAKE) --no-print-directory scan-sim-probe
	@$(MAKE) --no-print-directory scan-sim-top

# Copy a netlist that the layout may rewrite: $(1) netlist, $(2) copy
# The copy is refused if the netlist changed while it was read.
define scan_snapshot
	@test -s $(1) || { echo "scan: no netlist $(1)"; exit 1; }
	@stamp=$$(stat -c %Y $(1)); cp $(1) $(2); \
	  test "$$(stat -c %Y $(1))" = "$$stamp" || { echo "scan: $(1) changed while it was copied"; exit 1; }; \
	  echo "scan: $(1) of $$(date -d @$$stamp '+%F %T'), copied to $(2)"
endef

# Run the good netlists and require a pass: $(1) folder, $(2) bench top, $(3) level, $(4) files
define scan_good
	@echo "== scan $(3): shift run on the final netlist"
	@TIMEFORMAT="== scan $(3): good run took %R s"; time { \
	  $(SCAN_SIM) --top $(2) $(4) +scan_flops=$$(cat $(1)/scan_flops.txt) 2>&1 | tee $(1)/good.log \
	    | grep -E "^scan:|PASS|FAIL" || { echo "scan $(3): the good run failed"; exit 1; }; }
	@grep -q "^PASS scan $(3)" $(1)/good.log || { echo "scan $(3): no PASS line in $(1)/good.log"; exit 1; }
endef

# Run a broken netlist and require the check to fail it: $(1) folder, $(2) bench top, $(3) level,
# $(4) files, $(5) name of the break
define scan_bad
	@echo "== scan $(3): the same run with $(5) must fail"
	@TIMEFORMAT="== scan $(3): run with $(5) took %R s"; time { \
	  if $(SCAN_SIM) --top $(2) $(4) +scan_flops=$$(cat $(1)/scan_flops.txt) > $(1)/bad_$(5).log 2>&1; then \
	    echo "scan $(3): the run with $(5) passed, so the check sees nothing"; exit 1; \
	  fi; }
	@grep -q "FAIL scan $(3)" $(1)/bad_$(5).log || \
	  { tail -20 $(1)/bad_$(5).log; echo "scan $(3): the run with $(5) ended without the check's verdict"; exit 1; }
	@grep -E "no lock|stuck|carries|follows no|unknown|hold [0-9]+ flops|FAIL" $(1)/bad_$(5).log | grep -v "^scan: chain  "
	@echo "scan $(3): the run with $(5) failed, as it must"
endef

# Write the cell wrappers and count the scan flops: $(1) folder, $(2) level, $(3) netlists
define scan_prepare
	@test -n "$(SCAN_KIT_MODELS)" || { echo "scan: no cell models in $(SCAN_CELL_DIR)"; exit 1; }
	@TIMEFORMAT="== scan $(2): cell wrappers took %R s"; time \
	  python3 scripts/scan_models.py --models $(SCAN_CELL_DIR) --extern fakeram_256x128 --out $(1)/cells.v $(3)
	@TIMEFORMAT="== scan $(2): flop count took %R s"; time \
	  python3 scripts/scan_flops.py --top $(2) $(3) > $(1)/scan_flops.txt
	@echo "scan $(2): $$(cat $(1)/scan_flops.txt) scan flops in the netlists"
endef

# Write the broken copies: $(1) netlist, $(2) copy without its .v
define scan_break
	@TIMEFORMAT="== scan: broken copies took %R s"; time for mode in tie swap; do \
	  python3 scripts/scan_break.py --mode $$mode $(1) $(2)_$$mode.v; \
	done
endef

scan-sim-probe:
	@mkdir -p $(SCAN_DIR)/probe
	$(call scan_snapshot,$(SCAN_PROBE_NETLIST),$(SCAN_DIR)/probe/apus_probe.v)
	$(call scan_prepare,$(SCAN_DIR)/probe,apus_probe,$(SCAN_DIR)/probe/apus_probe.v)
	$(call scan_good,$(SCAN_DIR)/probe,probe_scan_tb,apus_probe,$(SCAN_MODELS) $(SCAN_DIR)/probe/cells.v \
	  $(SCAN_DIR)/probe/apus_probe.v $(SCAN_BENCH) tests/scan/probe_scan_tb.sv)
	$(call scan_break,$(SCAN_DIR)/probe/apus_probe.v,$(SCAN_DIR)/probe/apus_probe)
	$(call scan_bad,$(SCAN_DIR)/probe,probe_scan_tb,apus_probe,$(SCAN_MODELS) $(SCAN_DIR)/probe/cells.v \
	  $(SCAN_DIR)/probe/apus_probe_tie.v $(SCAN_BENCH) tests/scan/probe_scan_tb.sv,tie)
	$(call scan_bad,$(SCAN_DIR)/probe,probe_scan_tb,apus_probe,$(SCAN_MODELS) $(SCAN_DIR)/probe/cells.v \
	  $(SCAN_DIR)/probe/apus_probe_swap.v $(SCAN_BENCH) tests/scan/probe_scan_tb.sv,swap)

# The top's copy of the partition netlist stays unbroken; the breaks are in top flops
scan-sim-top:
	@mkdir -p $(SCAN_DIR)/top
	$(call scan_snapshot,$(SCAN_PROBE_NETLIST),$(SCAN_DIR)/top/apus_probe.v)
	$(call scan_snapshot,$(SCAN_TOP_NETLIST),$(SCAN_DIR)/top/apus_edm.v)
	$(call scan_prepare,$(SCAN_DIR)/top,apus_edm,$(SCAN_DIR)/top/apus_probe.v $(SCAN_DIR)/top/apus_edm.v)
	$(call scan_good,$(SCAN_DIR)/top,edm_scan_tb,apus_edm,$(SCAN_MODELS) $(SCAN_DIR)/top/cells.v \
	  $(SCAN_DIR)/top/apus_probe.v $(SCAN_DIR)/top/apus_edm.v $(SCAN_BENCH) tests/scan/edm_scan_tb.sv)
	$(call scan_break,$(SCAN_DIR)/top/apus_edm.v,$(SCAN_DIR)/top/apus_edm)
	$(call scan_bad,$(SCAN_DIR)/top,edm_scan_tb,apus_edm,$(SCAN_MODELS) $(SCAN_DIR)/top/cells.v \
	  $(SCAN_DIR)/top/apus_probe.v $(SCAN_DIR)/top/apus_edm_tie.v $(SCAN_BENCH) tests/scan/edm_scan_tb.sv,tie)
	$(call scan_bad,$(SCAN_DIR)/top,edm_scan_tb,apus_edm,$(SCAN_MODELS) $(SCAN_DIR)/top/cells.v \
	  $(SCAN_DIR)/top/apus_probe.v $(SCAN_DIR)/top/apus_edm_swap.v $(SCAN_BENCH) tests/scan/edm_scan_tb.sv,swap)
