# Layout stages of the partition and the top

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

include tools/layout.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash

PROBE_DIR := build/apus_probe/layout
PROBE_VIEW_DIR := build/apus_probe/views
TOP_DIR := build/apus_edm/layout
PROBE_NETLIST ?= build/apus_probe/synth/apus_probe.v
TOP_NETLIST ?= build/apus_edm/synth/apus_edm.v
PROBE_SDC ?= flow/constraints/apus_probe_flow.sdc
TOP_SDC ?= flow/constraints/apus_edm_flow.sdc
PROBE_VIEW_SDC ?= flow/constraints/apus_probe_view.sdc

# Final routed top that the project's checks and the hand-off take, and its sources
FINAL_TOP_DIR ?= build/apus_edm/layout
FINAL_TOP_SIGNOFF ?= apus_edm
FINAL_DESIGN ?= build/eco/src/design.json

STAGES := 1_floorplan 2_macros_pins 3_grid 4_scan_swap 5_global_place 6_detail_place 7_scan_stitch \
  8_clock_tree 9_global_route 10_detail_route 10_eco 11_finish
ROUTE_THREADS ?= 4

probe_env = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(PROBE_DIR) NETLIST=$(PROBE_NETLIST) SDC=$(PROBE_SDC) \
  PNR_HOOKS=$(PNR_HOOKS)
top_env = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(TOP_DIR) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) \
  PNR_HOOKS=$(PNR_HOOKS) \
  PIN_ORDER=flow/pins/north_order.txt PROBE_DIR=$(PROBE_DIR) VIEW_DIR=$(PROBE_VIEW_DIR)

.PHONY: probe-ci probe-place probe-report probe-views probe-picture probe-route probe-gds \
        top-place top-report top-picture top-route top-gds layout floorplan-check floorplan-check-probe

probe-ci: $(PROBE_DIR)/5_global_place.odb
probe-place: $(PROBE_DIR)/7_scan_stitch.odb
probe-report: $(PROBE_DIR)/report.txt
probe-views: $(foreach corner,slow typical fast,$(PROBE_VIEW_DIR)/apus_probe_$(corner).lib)
probe-picture: $(PROBE_DIR)/apus_probe.png
probe-route: $(PROBE_DIR)/9_global_route.odb
probe-gds: $(PROBE_DIR)/apus_probe.gds
top-place: $(TOP_DIR)/7_scan_stitch.odb
top-report: $(TOP_DIR)/report.txt
top-picture: $(TOP_DIR)/apus_edm.png
top-route: $(TOP_DIR)/9_global_route.odb
top-gds: $(TOP_DIR)/apus_edm.gds
layout: probe-report probe-picture probe-views top-report top-picture \
  probe-gds top-gds

# Run one stage of a level: $(1) level folder, $(2) stage, $(3) script, $(4) environment
define run_stage
	@mkdir -p $(1)/logs
	@echo "== $(notdir $(1:/layout=)) $(2)"
	$(4) $(PNR) $(3) 2>&1 | tee $(1)/logs/$(2).log > /dev/null
endef

# Partition stages
$(PROBE_DIR)/1_floorplan.odb: $(PROBE_NETLIST) $(PROBE_SDC) flow/probe/floorplan.tcl \
    flow/probe/setup.tcl flow/top/outline.tcl $(MACRO_VIEWS)
	$(call run_stage,$(PROBE_DIR),1_floorplan,flow/probe/floorplan.tcl,$(probe_env))
$(PROBE_DIR)/2_macros_pins.odb: $(PROBE_DIR)/1_floorplan.odb flow/probe/macros_pins.tcl flow/top/outline.tcl
	$(call run_stage,$(PROBE_DIR),2_macros_pins,flow/probe/macros_pins.tcl,$(probe_env))
$(PROBE_DIR)/3_grid.odb: $(PROBE_DIR)/2_macros_pins.odb flow/probe/grid.tcl flow/top/outline.tcl
	$(call run_stage,$(PROBE_DIR),3_grid,flow/probe/grid.tcl,$(probe_env))
$(PROBE_DIR)/4_scan_swap.odb: $(PROBE_DIR)/3_grid.odb flow/probe/scan_swap.tcl flow/probe/scan.tcl
	$(call run_stage,$(PROBE_DIR),4_scan_swap,flow/probe/scan_swap.tcl,$(probe_env))
$(PROBE_DIR)/5_global_place.odb: $(PROBE_DIR)/4_scan_swap.odb flow/probe/global_place.tcl flow/probe/scan.tcl
	$(call run_stage,$(PROBE_DIR),5_global_place,flow/probe/global_place.tcl,$(probe_env))
# Detailed placement also pads the cells that draw the most power per area (flow/ir.mk gives it the
# workload's activity of every copy)
$(PROBE_DIR)/6_detail_place.odb: $(PROBE_DIR)/5_global_place.odb flow/probe/detail_place.tcl \
    flow/probe/power_padding.tcl
	$(call run_stage,$(PROBE_DIR),6_detail_place,flow/probe/detail_place.tcl,$(probe_env) \
	  PLACE_ACTIVITY_DIR=$(PLACE_ACTIVITY_DIR) PLACE_COPIES="$(IR_COPIES)")
$(PROBE_DIR)/7_scan_stitch.odb: $(PROBE_DIR)/6_detail_place.odb flow/probe/scan_stitch.tcl flow/probe/scan.tcl
	$(call run_stage,$(PROBE_DIR),7_scan_stitch,flow/probe/scan_stitch.tcl,$(probe_env))
$(PROBE_DIR)/report.txt: $(PROBE_DIR)/7_scan_stitch.odb flow/probe/report.tcl
	$(call run_stage,$(PROBE_DIR),8_report,flow/probe/report.tcl,$(probe_env))

$(PROBE_DIR)/8_clock_tree.odb: $(PROBE_DIR)/7_scan_stitch.odb flow/probe/clock_tree.tcl \
    flow/probe/clock_delays.tcl flow/common/clock_tree.tcl flow/probe/scan.tcl
	$(call run_stage,$(PROBE_DIR),8_clock_tree,flow/probe/clock_tree.tcl,$(probe_env) CORNERS="slow fast")
$(PROBE_DIR)/9_global_route.odb: $(PROBE_DIR)/8_clock_tree.odb flow/probe/global_route.tcl
	$(call run_stage,$(PROBE_DIR),9_global_route,flow/probe/global_route.tcl,$(probe_env) CORNERS="slow fast")
$(PROBE_DIR)/10_detail_route.odb: $(PROBE_DIR)/9_global_route.odb flow/probe/detail_route.tcl \
    flow/common/detail_route.tcl
	$(call run_stage,$(PROBE_DIR),10_detail_route,flow/probe/detail_route.tcl,$(probe_env) \
	  ROUTE_THREADS=$(ROUTE_THREADS))
$(PROBE_DIR)/apus_probe.def $(PROBE_DIR)/apus_probe.spef: $(PROBE_DIR)/apus_probe.odb ;
$(PROBE_DIR)/10_eco.odb: $(PROBE_DIR)/10_detail_route.odb flow/probe/eco.tcl flow/common/eco.tcl \
    $(PNR_HOOKS)
	$(call run_stage,$(PROBE_DIR),10_eco,flow/probe/eco.tcl,$(probe_env) CORNERS="slow fast" \
	  ROUTE_THREADS=$(ROUTE_THREADS))
$(PROBE_DIR)/apus_probe.odb: $(PROBE_DIR)/10_eco.odb flow/probe/finish.tcl flow/common/finish.tcl
	$(call run_stage,$(PROBE_DIR),11_finish,flow/probe/finish.tcl,$(probe_env) CORNERS="slow fast")
$(PROBE_DIR)/apus_probe.gds: $(PROBE_DIR)/apus_probe.odb flow/probe/stream.tcl
	$(call run_stage,$(PROBE_DIR),12_stream,flow/probe/stream.tcl,$(probe_env) LEVEL=apus_probe)

# Every stage writes its netlist beside its database
$(PROBE_DIR)/%.v: $(PROBE_DIR)/%.odb ;
$(TOP_DIR)/%.v: $(TOP_DIR)/%.odb ;

# Partition views from the routed partition, one corner a session
$(PROBE_VIEW_DIR)/apus_probe_%.lib: $(PROBE_DIR)/apus_probe.odb flow/probe/views.tcl flow/common/views.tcl \
    $(PROBE_VIEW_SDC)
	$(call run_stage,$(PROBE_DIR),9_views_$*,flow/probe/views.tcl,$(probe_env) CORNER=$* \
	  VIEW_SDC=$(PROBE_VIEW_SDC) VIEW_DIR=$(PROBE_VIEW_DIR))
$(PROBE_VIEW_DIR)/apus_probe.lef: $(PROBE_VIEW_DIR)/apus_probe_slow.lib

# Top stages
$(TOP_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) flow/top/floorplan.tcl flow/top/setup.tcl $(MACRO_VIEWS) \
    flow/top/outline.tcl $(PROBE_VIEW_DIR)/apus_probe.lef $(PROBE_VIEW_DIR)/apus_probe_slow.lib \
    $(PROBE_DIR)/1_floorplan.odb
	$(call run_stage,$(TOP_DIR),1_floorplan,flow/top/floorplan.tcl,$(top_env))
$(TOP_DIR)/2_macros_pins.odb: $(TOP_DIR)/1_floorplan.odb flow/top/macros_pins.tcl flow/pins/north_order.txt \
    flow/top/outline.tcl
	$(call run_stage,$(TOP_DIR),2_macros_pins,flow/top/macros_pins.tcl,$(top_env))
$(TOP_DIR)/3_grid.odb: $(TOP_DIR)/2_macros_pins.odb flow/top/grid.tcl flow/pins/north_order.txt flow/top/outline.tcl
	$(call run_stage,$(TOP_DIR),3_grid,flow/top/grid.tcl,$(top_env))
$(TOP_DIR)/4_scan_swap.odb: $(TOP_DIR)/3_grid.odb flow/top/scan_swap.tcl flow/probe/scan.tcl
	$(call run_stage,$(TOP_DIR),4_scan_swap,flow/top/scan_swap.tcl,$(top_env))
$(TOP_DIR)/5_global_place.odb: $(TOP_DIR)/4_scan_swap.odb flow/top/global_place.tcl flow/probe/scan.tcl \
    flow/top/outline.tcl
	$(call run_stage,$(TOP_DIR),5_global_place,flow/top/global_place.tcl,$(top_env))
$(TOP_DIR)/6_detail_place.odb: $(TOP_DIR)/5_global_place.odb flow/top/detail_place.tcl
	$(call run_stage,$(TOP_DIR),6_detail_place,flow/top/detail_place.tcl,$(top_env))
$(TOP_DIR)/7_scan_stitch.odb: $(TOP_DIR)/6_detail_place.odb flow/top/scan_stitch.tcl flow/probe/scan.tcl
	$(call run_stage,$(TOP_DIR),7_scan_stitch,flow/top/scan_stitch.tcl,$(top_env))
$(TOP_DIR)/8_clock_tree.odb: $(TOP_DIR)/7_scan_stitch.odb flow/top/clock_tree.tcl flow/top/clock_delays.tcl \
    flow/common/clock_tree.tcl flow/probe/scan.tcl
	$(call run_stage,$(TOP_DIR),8_clock_tree,flow/top/clock_tree.tcl,$(top_env) CORNERS="slow fast")
$(TOP_DIR)/9_global_route.odb: $(TOP_DIR)/8_clock_tree.odb flow/top/global_route.tcl
	$(call run_stage,$(TOP_DIR),9_global_route,flow/top/global_route.tcl,$(top_env) CORNERS="slow fast")
$(TOP_DIR)/10_detail_route.odb: $(TOP_DIR)/9_global_route.odb flow/top/detail_route.tcl \
    flow/common/detail_route.tcl
	$(call run_stage,$(TOP_DIR),10_detail_route,flow/top/detail_route.tcl,$(top_env) \
	  ROUTE_THREADS=$(ROUTE_THREADS))
$(TOP_DIR)/apus_edm.def $(TOP_DIR)/apus_edm.spef: $(TOP_DIR)/apus_edm.odb ;
$(TOP_DIR)/10_eco.odb: $(TOP_DIR)/10_detail_route.odb flow/top/eco.tcl flow/common/eco.tcl \
    $(PNR_HOOKS)
	$(call run_stage,$(TOP_DIR),10_eco,flow/top/eco.tcl,$(top_env) CORNERS="slow fast" \
	  ROUTE_THREADS=$(ROUTE_THREADS))
$(TOP_DIR)/apus_edm.odb: $(TOP_DIR)/10_eco.odb flow/top/finish.tcl flow/common/finish.tcl
	$(call run_stage,$(TOP_DIR),11_finish,flow/top/finish.tcl,$(top_env) CORNERS="slow fast")
$(TOP_DIR)/apus_edm_top.gds: $(TOP_DIR)/apus_edm.odb flow/probe/stream.tcl
	$(call run_stage,$(TOP_DIR),12_stream,flow/probe/stream.tcl,$(top_env) LEVEL=apus_edm \
	  GDS_NAME=apus_edm_top)
$(TOP_DIR)/apus_edm.gds: $(TOP_DIR)/apus_edm_top.gds $(PROBE_DIR)/apus_probe.gds scripts/merge_gds.py
	python3 scripts/merge_gds.py $(TOP_DIR)/apus_edm_top.gds $(PROBE_DIR)/apus_probe.gds $@

$(TOP_DIR)/report.txt: $(TOP_DIR)/7_scan_stitch.odb flow/top/report.tcl $(PROBE_DIR)/report.txt \
    $(TOP_DIR)/bumps_VDD.csv
	$(call run_stage,$(TOP_DIR),8_report,flow/top/report.tcl,$(top_env))

# Nets across the channel's mouths and the spine at the top's global route
CUT_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PROBE_VIEW_DIR)/apus_probe.lef
.PHONY: top-cuts
top-cuts: $(TOP_DIR)/route_cuts.txt
$(TOP_DIR)/route_cuts.txt: $(TOP_DIR)/9_global_route.odb scripts/route_guides.tcl scripts/route_cuts.py
	DB=$< GUIDES=$(TOP_DIR)/9_global_route.guide $(PNR) scripts/route_guides.tcl > /dev/null
	python3 scripts/route_cuts.py $(TOP_DIR)/9_global_route.def $(TOP_DIR)/9_global_route.guide \
	  $(addprefix --lef ,$(CUT_LEFS)) > $@
	cat $@

# Bump feed points for the drop analysis and sign-off
$(TOP_DIR)/bumps_VDD.csv signoff/apus_edm.sources.toml: $(TOP_DIR)/3_grid.odb scripts/bump_sources.py
	python3 scripts/bump_sources.py $(TOP_DIR)/3_grid.def signoff/apus_edm.sources.toml \
	  --csv-dir $(TOP_DIR)

# Pictures
$(PROBE_DIR)/apus_probe.png: $(PROBE_DIR)/apus_probe.def scripts/layout_picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PROBE_DIR)/apus_probe.def IMAGE=$@ WIRES=1 \
	  $(PICTURE) scripts/layout_picture.tcl
$(TOP_DIR)/apus_edm.png: $(TOP_DIR)/apus_edm.def scripts/layout_picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(TOP_DIR)/apus_edm.def IMAGE=$@ WIRES=1 \
	  EXTRA_LEF=$(PROBE_VIEW_DIR)/apus_probe.lef $(PICTURE) scripts/layout_picture.tcl

# Floorplan and scan targets of both placed levels
floorplan-check: $(PROBE_DIR)/7_scan_stitch.odb $(TOP_DIR)/7_scan_stitch.odb
	$(probe_env) LEVEL=apus_probe $(PNR) scripts/check_floorplan.tcl
	$(top_env) LEVEL=apus_edm $(PNR) scripts/check_floorplan.tcl

# Floorplan targets of the partition at the end of the continuous integration flow
floorplan-check-probe: $(PROBE_DIR)/5_global_place.odb
	$(probe_env) LEVEL=apus_probe STAGE=5_global_place $(PNR) scripts/check_floorplan.tcl


# Flat timing of both routed levels, every mode at the slow and fast corners
FLAT_DIR := $(dir $(FINAL_TOP_DIR))flat
FLAT_TOP_SPEF ?= $(FINAL_TOP_DIR)/apus_edm.spef
FLAT_PROBE_SPEF ?= $(PROBE_DIR)/apus_probe.spef
flat_env = PLATFORM_DIR=$(PLATFORM_DIR) OUT_DIR=$(FLAT_DIR) PNR_HOOKS=$(PNR_HOOKS) \
  TOP_NETLIST=$(FINAL_TOP_DIR)/apus_edm.v PROBE_NETLIST=$(PROBE_DIR)/apus_probe.v \
  TOP_SPEF=$(FLAT_TOP_SPEF) PROBE_SPEF=$(FLAT_PROBE_SPEF)
.PHONY: flat-timing
flat-timing: $(FINAL_TOP_DIR)/apus_edm.odb $(PROBE_DIR)/apus_probe.odb scripts/flat_timing.tcl
	@mkdir -p $(FLAT_DIR)
	for mode in func shift mbist; do for corner in slow fast; do \
	  echo "== flat timing $$mode $$corner"; \
	  $(flat_env) MODE=$$mode CORNER=$$corner $(PNR) scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || { tail -3 $(FLAT_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  tail -1 $(FLAT_DIR)/skew_$${mode}_$$corner.txt; \
	done; done

# Flat timing must fail on negative slack: setup with the clock's uncertainty raised past the
# period, hold with the hold uncertainty raised past every path
.PHONY: flat-timing-negative
flat-timing-negative: $(FINAL_TOP_DIR)/apus_edm.odb $(PROBE_DIR)/apus_probe.odb scripts/flat_timing.tcl \
    tests/cases/flat_late_setup.sdc tests/cases/flat_late_hold.sdc
	@mkdir -p $(FLAT_DIR)/negative
	for case in setup hold; do \
	  echo "== flat timing with tests/cases/flat_late_$$case.sdc must fail on $$case slack"; \
	  if $(flat_env) OUT_DIR=$(FLAT_DIR)/negative MODE=func CORNER=slow EXTRA_SDC=tests/cases/flat_late_$$case.sdc \
	      $(PNR) scripts/flat_timing.tcl > $(FLAT_DIR)/negative/$$case.log 2>&1; then \
	    echo "flat timing passed with negative $$case slack"; exit 1; \
	  fi; \
	  grep "fails: .*$$case slack .* is negative" $(FLAT_DIR)/negative/$$case.log \
	    || { tail -3 $(FLAT_DIR)/negative/$$case.log; echo "flat timing failed for another reason"; exit 1; }; \
	done
	@echo "flat timing failed on negative setup and hold slack, as it must"

# Top views from the routed top, one corner a session
TOP_VIEW_DIR := $(dir $(FINAL_TOP_DIR))views
TOP_VIEW_SDC ?= flow/constraints/apus_edm_view.sdc
$(TOP_VIEW_DIR)/apus_edm_%.lib: $(FINAL_TOP_DIR)/apus_edm.odb flow/top/views.tcl flow/common/views.tcl \
    $(TOP_VIEW_SDC)
	$(call run_stage,$(FINAL_TOP_DIR),13_views_$*,flow/top/views.tcl,$(top_env) LAYOUT_DIR=$(FINAL_TOP_DIR) CORNER=$* \
	  LEVEL_VIEW_SDC=$(TOP_VIEW_SDC) LEVEL_VIEW_DIR=$(TOP_VIEW_DIR))
$(TOP_VIEW_DIR)/apus_edm.lef: $(TOP_VIEW_DIR)/apus_edm_slow.lib

# Hand-off set of both levels: GDS, abstract, netlist, and for each corner the timing view,
# the sign-off parasitics and self-contained constraints of every mode
HANDOFF_DIR := build/handoff
HANDOFF_CHECK_DIR := build/handoff_check
HANDOFF_SIGNOFF_DIR := build/signoff
VIEW_CORNERS := slow typical fast
HANDOFF_MODES := func shift mbist
HANDOFF_CORNERS ?= slow typical fast
signoff_folder = $(if $(filter apus_edm,$(1)),$(FINAL_TOP_SIGNOFF),$(1))
signoff_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
stem_mode = $(firstword $(subst _, ,$(1)))
stem_corner = $(lastword $(subst _, ,$(1)))

# The arrivals are measured, and the hand-off is timed, in the timer that sign-off runs.
# In the router's session the sign-off helper picks another reference register (2 ps later
# at the partition's slow corner), and the router's timer missed sign-off's setup slack of
# the top by 2.3 ps at the fast corner and 3.4 ps at the typical one.
SIGNOFF_TIMER ?= openroad -no_init -no_splash -exit

# Sequential libraries as sign-off times them
# OpenSTA passes no rising edge through a clock gate whose enable or test enable is held at 1,
# which leaves the gated registers untimed in shift mode. Sign-off drops that condition from
# the gates' falling clock arcs, and so do these run-time copies.
SEQ_LIB_DIR := $(HANDOFF_CHECK_DIR)/liberty
GATE_CONDITION := when : "(ENA) + (!ENA \* SE)";
SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,\
  $(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
$(SEQ_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(dir $@)
	@test $$(grep -c '$(GATE_CONDITION)' $<) -gt 0 || { echo "no clock gate condition in $<"; exit 1; }
	sed '/timing_type : combinational_fall;/{n;s/$(GATE_CONDITION)//;}' $< > $@

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(1).v $(1).lef \
  $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef \
    $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode)_$(corner).sdc)))
HANDOFF_FILES := $(call handoff_files,apus_probe) $(call handoff_files,apus_edm)

# Copies of the layout, abstract and timing views
$(HANDOFF_DIR)/apus_probe/apus_probe.gds: $(PROBE_DIR)/apus_probe.gds
$(HANDOFF_DIR)/apus_probe/apus_probe.v: $(PROBE_DIR)/apus_probe.v
$(HANDOFF_DIR)/apus_probe/apus_probe.lef: $(PROBE_VIEW_DIR)/apus_probe.lef
$(HANDOFF_DIR)/apus_edm/apus_edm.gds: $(FINAL_TOP_DIR)/apus_edm.gds
$(HANDOFF_DIR)/apus_edm/apus_edm.v: $(FINAL_TOP_DIR)/apus_edm.v
$(HANDOFF_DIR)/apus_edm/apus_edm.lef: $(TOP_VIEW_DIR)/apus_edm.lef
$(foreach corner,$(VIEW_CORNERS),$(eval \
  $(HANDOFF_DIR)/apus_probe/apus_probe_$(corner).lib: $(PROBE_VIEW_DIR)/apus_probe_$(corner).lib))
$(foreach corner,$(VIEW_CORNERS),$(eval \
  $(HANDOFF_DIR)/apus_edm/apus_edm_$(corner).lib: $(TOP_VIEW_DIR)/apus_edm_$(corner).lib))
$(filter %.gds %.v %.lef %.lib,$(HANDOFF_FILES)):
	@mkdir -p $(dir $@)
	cp $< $@

# Parasitics of the sign-off extraction, which the constraints' arrivals were measured on
$(HANDOFF_DIR)/apus_probe/apus_probe_%.spef: $(HANDOFF_SIGNOFF_DIR)/apus_probe/report.json
	@mkdir -p $(dir $@)
	cp $(HANDOFF_SIGNOFF_DIR)/apus_probe/parasitics/$(call signoff_corner,$*).spef $@
$(HANDOFF_DIR)/apus_edm/apus_edm_%.spef: $(HANDOFF_SIGNOFF_DIR)/$(FINAL_TOP_SIGNOFF)/report.json
	@mkdir -p $(dir $@)
	cp $(HANDOFF_SIGNOFF_DIR)/$(FINAL_TOP_SIGNOFF)/parasitics/$(call signoff_corner,$*).spef $@

# Constraints of one mode and corner, with the clock arrivals of the routed layout as numbers
# $(1) level, $(2) layout folder, $(3) stem MODE_CORNER, $(4) extra environment
define handoff_sdc
	@mkdir -p $(dir $@) $(HANDOFF_CHECK_DIR)/logs
	@echo "== $(1) hand-off constraints $(3)"
	PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) MODE=$(call stem_mode,$(3)) CORNER=$(call stem_corner,$(3)) \
	  SIGNOFF_SDC=flow/constraints/$(1)_$(call stem_mode,$(3)).sdc DEF=$(2)/$(1).def \
	  SPEF=$(HANDOFF_SIGNOFF_DIR)/$(call signoff_folder,$(1))/parasitics/$(call signoff_corner,$(call stem_corner,$(3))).spef \
	  SEQ_LIB_DIR=$(SEQ_LIB_DIR) OUT=$@ $(4) $(SIGNOFF_TIMER) scripts/handoff_sdc.tcl > $(HANDOFF_CHECK_DIR)/logs/sdc_$(1)_$(3).log 2>&1 \
	  || { tail -3 $(HANDOFF_CHECK_DIR)/logs/sdc_$(1)_$(3).log; exit 1; }
	@grep -h " at .*, early " $(HANDOFF_CHECK_DIR)/logs/sdc_$(1)_$(3).log
endef
PROBE_SIGNOFF_SDC := $(foreach mode,$(HANDOFF_MODES) common,flow/constraints/apus_probe_$(mode).sdc) \
  flow/constraints/memory_test.tcl
TOP_SIGNOFF_SDC := $(foreach mode,$(HANDOFF_MODES) common,flow/constraints/apus_edm_$(mode).sdc) \
  flow/constraints/memory_test.tcl
$(HANDOFF_DIR)/apus_probe/apus_probe_%.sdc: $(PROBE_DIR)/apus_probe.odb $(PROBE_DIR)/apus_probe.def \
    $(HANDOFF_SIGNOFF_DIR)/apus_probe/report.json scripts/handoff_sdc.tcl scripts/kit_views.tcl \
    $(PROBE_SIGNOFF_SDC) $(SEQ_LIBS)
	$(call handoff_sdc,apus_probe,$(PROBE_DIR),$*)
$(HANDOFF_DIR)/apus_edm/apus_edm_%.sdc: $(FINAL_TOP_DIR)/apus_edm.odb $(FINAL_TOP_DIR)/apus_edm.def \
    $(HANDOFF_SIGNOFF_DIR)/$(FINAL_TOP_SIGNOFF)/report.json scripts/handoff_sdc.tcl scripts/kit_views.tcl \
    $(TOP_SIGNOFF_SDC) $(SEQ_LIBS) \
    $(PROBE_VIEW_DIR)/apus_probe.lef $(foreach corner,$(VIEW_CORNERS),$(PROBE_VIEW_DIR)/apus_probe_$(corner).lib)
	$(call handoff_sdc,apus_edm,$(FINAL_TOP_DIR),$*,BLOCK_LEF=$(PROBE_VIEW_DIR)/apus_probe.lef \
	  BLOCK_LIB=$(PROBE_VIEW_DIR)/apus_probe_$(call stem_corner,$*).lib)

.PHONY: handoff handoff-check
handoff: $(HANDOFF_FILES)
	@echo "== dropping files that the hand-off no longer holds"
	for file in $$(cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST.md5 | sed 's|^\./||' | sort); do \
	  case " $(HANDOFF_FILES) " in *" $(HANDOFF_DIR)/$$file "*) ;; *) rm -v $(HANDOFF_DIR)/$$file;; esac; \
	done
	$(MAKE) --no-print-directory handoff-check
	cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST.md5 | sort | xargs md5sum > MANIFEST.md5
	@echo "hand-off set in $(HANDOFF_DIR)"

# Hand-off check: no outside path, and sign-off's slack from the hand-off files alone
# The negative cases run on copies: a constraint file that sources the sign-off helper, and
# the partition's functional constraints with the clock's late arrival moved by 5 ps, which
# shifts every output's setup slack. Each must fail with status 1, not 2 (could not run).
# $(1) level, $(2) mode, $(3) corner, $(4) result path without extension, $(5) extra environment
handoff_timing = PLATFORM_DIR=$(PLATFORM_DIR) SEQ_LIB_DIR=$(SEQ_LIB_DIR) HANDOFF_DIR=$(HANDOFF_DIR) \
  LEVEL=$(1) MODE=$(2) CORNER=$(3) RESULT=$(4).txt $(5) $(SIGNOFF_TIMER) scripts/handoff_timing.tcl > $(4).log 2>&1 \
  || { tail -3 $(4).log; exit 1; }
HANDOFF_LEVELS := apus_probe apus_edm
HANDOFF_RESULTS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/$(level)_$(mode)_$(corner).txt)))
HANDOFF_BAD_DIR := $(HANDOFF_CHECK_DIR)/bad
BAD_SDC := $(HANDOFF_BAD_DIR)/apus_probe/apus_probe_func_slow.sdc
handoff-check: $(HANDOFF_FILES) $(SEQ_LIBS) scripts/handoff_paths.py scripts/handoff_timing.tcl \
    scripts/kit_views.tcl scripts/handoff_compare.py \
    $(HANDOFF_SIGNOFF_DIR)/apus_probe/report.json $(HANDOFF_SIGNOFF_DIR)/$(FINAL_TOP_SIGNOFF)/report.json
	@echo "== hand-off files name no path outside $(HANDOFF_DIR)"
	python3 scripts/handoff_paths.py $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	rm -f $(HANDOFF_RESULTS)
	for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  echo "== hand-off timing $$level $$mode $$corner"; \
	  $(call handoff_timing,$$level,$$mode,$$corner,$(HANDOFF_CHECK_DIR)/$${level}_$${mode}_$$corner); \
	  cat $(HANDOFF_CHECK_DIR)/$${level}_$${mode}_$$corner.txt; \
	done; done; done
	@echo "== hand-off slack against sign-off, within 1 ps"
	python3 scripts/handoff_compare.py $(HANDOFF_SIGNOFF_DIR) $(HANDOFF_RESULTS) --folder apus_edm=$(FINAL_TOP_SIGNOFF)
	@echo "== negative case: a constraint file that sources the sign-off helper"
	rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)/paths $(dir $(BAD_SDC))
	sed '$$a source /opt/signoff/sdc.tcl' $(HANDOFF_DIR)/apus_probe/apus_probe_func_slow.sdc \
	  > $(HANDOFF_BAD_DIR)/paths/apus_probe_func_slow.sdc
	status=0; python3 scripts/handoff_paths.py $(HANDOFF_BAD_DIR)/paths || status=$$?; test $$status -eq 1
	@echo "== negative case: the clock's late arrival 5 ps later"
	awk '$$1 == "set" && $$2 == "core_edge_late" { $$3 = sprintf("%.4f", $$3 + 5) } { print }' \
	  $(HANDOFF_DIR)/apus_probe/apus_probe_func_slow.sdc > $(BAD_SDC)
	status=0; diff $(HANDOFF_DIR)/apus_probe/apus_probe_func_slow.sdc $(BAD_SDC) || status=$$?; test $$status -eq 1
	$(call handoff_timing,apus_probe,func,slow,$(HANDOFF_BAD_DIR)/apus_probe_func_slow,HANDOFF_SDC=$(BAD_SDC))
	status=0; python3 scripts/handoff_compare.py $(HANDOFF_SIGNOFF_DIR) $(HANDOFF_BAD_DIR)/apus_probe_func_slow.txt \
	  || status=$$?; test $$status -eq 1
	@echo "hand-off check passed"

# Hold buffers on the partition's kick loop, from a bank output back to a bank input
.PHONY: kick-loop
kick-loop: $(PROBE_DIR)/apus_probe.odb scripts/kick_loop.tcl
	LAYOUT_DIR=$(PROBE_DIR) $(PNR) scripts/kick_loop.tcl | grep "^kick loop"
