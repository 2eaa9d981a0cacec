# Synthesis and equivalence rules

PROBE_SYNTH_DIR := build/apus_probe/synth
TOP_SYNTH_DIR := build/apus_edm/synth
PROBE_LIB ?= build/apus_probe/views/apus_probe_slow.lib
EQUIV_NETLIST ?= $(PROBE_SYNTH_DIR)/apus_probe.v
SCAN ?= 0

# Sources of a design file, in the file's order; a missing one stops make
design_sources = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

PROBE_SOURCES := $(call design_sources,designs/apus_probe.json)
# The top's sources are the frozen RTL with the release's patches, in the patched copy, which
# may not exist yet when make reads this
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
copy_top_sources = $(shell python3 -c 'import json, os, sys; files = json.load(open(sys.argv[1]))["files"] if os.path.exists(sys.argv[1]) else []; print(" ".join(name for name in files if "/rtl/probe/" not in name or name.endswith("/apus_probe.sv")))' $(1))
TOP_SOURCES = $(call copy_top_sources,$(ECO_SRC)/design.json)
MACRO_LIB := $(MACRO_VIEW_DIR)/fakeram_256x128_slow.lib
PROBE_SYNTH_SDC := flow/constraints/apus_probe_func.sdc flow/constraints/apus_probe_common.sdc \
  flow/constraints/memory_test.tcl
TOP_SYNTH_SDC := flow/constraints/apus_edm_func.sdc flow/constraints/apus_edm_common.sdc \
  flow/constraints/memory_test.tcl

.PHONY: synth synth-probe synth-top equiv-probe equiv-top tool-versions

synth: synth-probe synth-top

synth-probe: $(PROBE_SYNTH_DIR)/apus_probe.v

synth-top: $(TOP_SYNTH_DIR)/apus_edm.v

$(PROBE_SYNTH_DIR)/apus_probe.v: tools/synth.tcl $(PROBE_SOURCES) $(PROBE_SYNTH_SDC) $(MACRO_LIB)
	mkdir -p $(PROBE_SYNTH_DIR)
	bash -o pipefail -c 'MACRO_LIB=$(MACRO_LIB) gatesyn tools/synth.tcl apus_probe $(PROBE_SYNTH_DIR) $(PROBE_SOURCES) 2>&1 | tee $(PROBE_SYNTH_DIR)/synth.log'

$(TOP_SYNTH_DIR)/apus_edm.v: tools/synth.tcl $(ECO_DIR)/rtl.sha $(TOP_SYNTH_SDC) $(MACRO_LIB) $(wildcard $(PROBE_LIB))
	mkdir -p $(TOP_SYNTH_DIR)
	bash -o pipefail -c 'MACRO_LIB=$(MACRO_LIB) PROBE_LIB=$(PROBE_LIB) gatesyn tools/synth.tcl apus_edm $(TOP_SYNTH_DIR) \
	  $(call copy_top_sources,$(ECO_SRC)/design.json) 2>&1 | tee $(TOP_SYNTH_DIR)/synth.log'

equiv-probe: $(EQUIV_NETLIST)
	SCAN=$(SCAN) bash tools/equiv.sh $(EQUIV_NETLIST)

# The top's synthesized netlist, with the partitions and macros compared at their pins
equiv-top: $(TOP_SYNTH_DIR)/apus_edm.v
	LEVEL=apus_edm DESIGN_JSON=$(ECO_SRC)/design.json bash tools/equiv.sh $(TOP_SYNTH_DIR)/apus_edm.v

tool-versions:
	@for tool in gatesyn laypnr poppy eqcheck; do $$tool --version 2>&1 | head -1; done
