# Release 1.4 ECO stage: the counter clear added to release 1.3's routed top
# The Makefile no longer includes this file, since release 1.5 lays out the patched copy anew.
# It runs, with the stage scripts in flow/eco, at the commit that the README names.

# ECO stage on the routed top of release 1.3, read with its sign-off parasitics
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_CELLS := 211
ECO_HOOKS := tools/laypnr_eco.tcl
eco_env = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(ECO_LAYOUT_DIR) START_DIR=$(TOP_DIR) SDC=$(TOP_SDC) \
  PNR_HOOKS=$(PNR_HOOKS) VIEW_DIR=$(PROBE_VIEW_DIR) SIGNOFF_PARASITICS=build/signoff/apus_edm/parasitics \
  ECO_CELLS=$(ECO_CELLS) ECO_HOOKS=$(ECO_HOOKS)

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT_DIR)/apus_edm.gds

$(ECO_LAYOUT_DIR)/1_counter_clear.def: $(TOP_DIR)/apus_edm.odb build/signoff/apus_edm/report.json \
    flow/eco/counter_clear.tcl flow/top/setup.tcl $(PNR_HOOKS) $(ECO_HOOKS)
	$(call run_stage,$(ECO_LAYOUT_DIR),1_counter_clear,flow/eco/counter_clear.tcl,$(eco_env) \
	  CORNERS="slow fast" ROUTE_THREADS=$(ROUTE_THREADS))

# Hold every other net as a special net, route the ECO's nets alone, and splice their wiring in
# The router moves loaded wires to make way, even those of nets it routes first (run E1).
$(ECO_LAYOUT_DIR)/2_held.def: $(ECO_LAYOUT_DIR)/1_counter_clear.def scripts/eco_hold_nets.py
	python3 scripts/eco_hold_nets.py $< $(ECO_LAYOUT_DIR)/2_held.def \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --changed $(ECO_LAYOUT_DIR)/changed_nets.txt
$(ECO_LAYOUT_DIR)/changed_nets.txt: $(ECO_LAYOUT_DIR)/2_held.def ;
$(ECO_LAYOUT_DIR)/3_routed.def: $(ECO_LAYOUT_DIR)/2_held.def flow/eco/route_changed.tcl
	$(call run_stage,$(ECO_LAYOUT_DIR),3_route_changed,flow/eco/route_changed.tcl,$(eco_env) \
	  ROUTE_THREADS=$(ROUTE_THREADS))
$(ECO_LAYOUT_DIR)/4_spliced.def: $(ECO_LAYOUT_DIR)/1_counter_clear.def $(ECO_LAYOUT_DIR)/3_routed.def \
    $(ECO_LAYOUT_DIR)/changed_nets.txt scripts/eco_splice.py
	python3 scripts/eco_splice.py $(ECO_LAYOUT_DIR)/1_counter_clear.def $(ECO_LAYOUT_DIR)/3_routed.def \
	  $(ECO_LAYOUT_DIR)/changed_nets.txt $@

# Fill, save, extract and time the final database
$(ECO_LAYOUT_DIR)/apus_edm.odb: $(ECO_LAYOUT_DIR)/4_spliced.def flow/eco/finish.tcl flow/top/setup.tcl \
    $(PNR_HOOKS) $(ECO_HOOKS)
	$(call run_stage,$(ECO_LAYOUT_DIR),5_finish,flow/eco/finish.tcl,$(eco_env) CORNERS="slow fast")
$(ECO_LAYOUT_DIR)/apus_edm.def $(ECO_LAYOUT_DIR)/apus_edm.v $(ECO_LAYOUT_DIR)/apus_edm.spef: \
    $(ECO_LAYOUT_DIR)/apus_edm.odb ;
$(ECO_LAYOUT_DIR)/apus_edm_top.gds: $(ECO_LAYOUT_DIR)/apus_edm.odb flow/probe/stream.tcl
	$(call run_stage,$(ECO_LAYOUT_DIR),6_stream,flow/probe/stream.tcl,$(eco_env) LEVEL=apus_edm \
	  GDS_NAME=apus_edm_top)
$(ECO_LAYOUT_DIR)/apus_edm.gds: $(ECO_LAYOUT_DIR)/apus_edm_top.gds $(PROBE_DIR)/apus_probe.gds scripts/merge_gds.py
	python3 scripts/merge_gds.py $(ECO_LAYOUT_DIR)/apus_edm_top.gds $(PROBE_DIR)/apus_probe.gds $@

# Pictures of the ECO's top: the whole die, and the register port's region with the new cells
ECO_REGION := 10 140 135 182
$(ECO_LAYOUT_DIR)/apus_edm.png: $(ECO_LAYOUT_DIR)/apus_edm.def scripts/layout_picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ WIRES=1 \
	  EXTRA_LEF=$(PROBE_VIEW_DIR)/apus_probe.lef $(PICTURE) scripts/layout_picture.tcl
$(ECO_LAYOUT_DIR)/eco_region.png: $(ECO_LAYOUT_DIR)/apus_edm.def $(TOP_DIR)/apus_edm.def scripts/eco_region.py
	python3 scripts/eco_region.py $(TOP_DIR)/apus_edm.def $< --window $(ECO_REGION) --out $@ \
	  $(addprefix --lef ,$(CUT_LEFS))

.PHONY: eco-pictures
eco-pictures: $(ECO_LAYOUT_DIR)/apus_edm.png $(ECO_LAYOUT_DIR)/eco_region.png

# Everything the ECO's sign-off reads
.PHONY: eco eco-floorplan-check
eco: eco-copy synth-eco eco-layout eco-pictures

# Floorplan and scan targets of the ECO's routed top, against the frozen floorplan's start
eco-floorplan-check: $(ECO_LAYOUT_DIR)/apus_edm.odb
	$(top_env) LAYOUT_DIR=$(ECO_LAYOUT_DIR) STAGE=apus_edm STITCHED=1 STARTING_AREA=$(TOP_DIR)/starting_area.tcl LEVEL=apus_edm \
	  $(PNR) scripts/check_floorplan.tcl
