# Apus-EDM build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := all

# Give unchanged sources their times from the last build, so that a kept build
# folder is redone only where the content of its inputs changed
SOURCE_TIMES := $(shell python3 scripts/source_times.py build/source_times.json)

# Slow, typical and fast views of the memory macro, scaled from the kit's typical view
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACRO_VIEW_DIR := build/macro_views
MACRO_VIEWS := $(foreach corner,slow typical fast,$(MACRO_VIEW_DIR)/fakeram_256x128_$(corner).lib)
.PHONY: macro-views
macro-views: $(MACRO_VIEWS)
$(MACRO_VIEWS) &: scripts/macro_views.py
	python3 scripts/macro_views.py $(PLATFORM_DIR)/lib/NLDM $(MACRO_VIEW_DIR)

include tools/tools.mk
include flow/flow.mk
-include model/model.mk
include tools/sim.mk
include tools/scan.mk
include tools/activity.mk
include tools/mutant_proofs.mk
include flow/ir.mk
include flow/eco.mk
include tools/eco_sim.mk

SIGNOFF_OUT := build/signoff

.PHONY: all bench unit ci early signoff release clean

all: synth layout handoff

# Run the testbench on the release's sources through the sign-off command
bench: eco-copy
	signoff run signoff/apus_edm.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Run the unit benches
unit:
	for script in tests/unit/*_run.sh; do echo "== $$script"; bash $$script; done

# Judge constraints and taps of each level before routing
early: $(PROBE_DIR)/5_global_place.odb $(TOP_SYNTH_DIR)/apus_edm.v
	signoff run signoff/apus_probe.toml --early $(PROBE_DIR)/5_global_place.def --out $(SIGNOFF_OUT)/early_probe
	signoff run signoff/apus_edm.toml --early $(TOP_SYNTH_DIR)/apus_edm.v --out $(SIGNOFF_OUT)/early_top

# Continuous integration: function checks with coverage and mutants on the patched copy, the
# credit check, the partition through global placement and its scan stitch, equivalence,
# early checks and the floorplan check
CI_JOBS ?= 8
ci: eco-copy
	signoff run signoff/apus_edm.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
	  --out $(SIGNOFF_OUT)/ci_function
	$(MAKE) probe-ci
	$(MAKE) eco-credit-check
	$(MAKE) equiv-probe EQUIV_NETLIST=$(PROBE_DIR)/7_scan_stitch.v SCAN=1
	$(MAKE) early
	$(MAKE) floorplan-check-probe

# Rebuild both levels to GDS, and run the sign-off command on each, the project's own checks
# and the hand-off views
# One whole sign-off run at a time: the partition first, since the top reads its report.
SIGNOFF_JOBS ?= 8
signoff: layout
	signoff run signoff/apus_probe.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/apus_probe
	signoff run signoff/apus_edm.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/apus_edm
	$(MAKE) -k eco-xcheck eco-credit-check flat-timing flat-timing-negative scan-sim virus-requirements ir-maps \
	  kick-loop handoff floorplan-check

# Judge both levels at the release bars, where a pending item fails too
release: layout
	signoff run signoff/apus_probe.toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/release_apus_probe
	signoff run signoff/apus_edm.toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/release_apus_edm

clean:
	rm -rf build/*

# Shrink the layout pictures for the documents and the run records
PICTURE_SIZE := 480x
.PHONY: pictures
pictures: doc/images/apus_edm.png doc/images/apus_probe.png \
    $(foreach net,VDD VSS,doc/images/ir_apus_edm_$(net).png doc/images/ir_apus_probe_$(net).png)
doc/images/apus_edm.png: $(FINAL_TOP_DIR)/apus_edm.png
	@mkdir -p $(dir $@)
	convert $< -resize $(PICTURE_SIZE) -colors 32 $@
doc/images/apus_probe.png: $(PROBE_DIR)/apus_probe.png
	@mkdir -p $(dir $@)
	convert $< -resize $(PICTURE_SIZE) -colors 32 $@
doc/images/ir_apus_edm_%.png: build/ir/apus_edm/coupled/ir_%.png
	@mkdir -p $(dir $@)
	convert $< -resize $(PICTURE_SIZE) -colors 64 $@
doc/images/ir_apus_probe_%.png: build/ir/apus_edm/coupled/ir_probe_%.png
	@mkdir -p $(dir $@)
	convert $< -resize $(PICTURE_SIZE) -colors 64 $@
