DESIGN := milbank_rx
BUILD ?= build/flow
THREADS := 8

# kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/sky130A/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
LIB_SLOW := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
MACRO_LEFS := $(SRAMS:%=$(BUILD)/views/%.lef)
MACRO_LIBS := $(SRAMS:%=$(BUILD)/views/%_TT_1p8V_25C.lib)

# design sources, packages first
RTL_PACKAGES := $(sort $(wildcard rtl/*_pkg.sv))
RTL_FILES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
MODES := full fallback shift
SDC_DIR ?= constraints
SDC_FILES := $(sort $(wildcard $(SDC_DIR)/*.sdc))
SDC_MAIN := $(SDC_DIR)/$(DESIGN)_full.sdc
SDC_HELPER_DIR := /opt/signoff

NETLIST := $(BUILD)/synth/$(DESIGN).v
STAMPS := $(BUILD)/stamps

export DESIGN_TOP := $(DESIGN)
export RESULTS := $(BUILD)
export NETLIST TECH_LEF CELL_LEF LIB_SLOW LIB_FAST MACRO_LEFS MACRO_LIBS PLATFORM_DIR SDC_MAIN SDC_HELPER_DIR THREADS
export TMPDIR := /tmp

comma := ,
include tools/tools.mk

.PHONY: all synth floorplan place cts route finish gds views eco check-floorplan equivalence ci clean FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: place

synth: $(NETLIST)
floorplan: $(BUILD)/scan_swap.odb
place: $(BUILD)/place.odb $(MODES:%=$(BUILD)/reports/timing_%.done) \
  $(BUILD)/reports/clock_distance.done $(BUILD)/reports/congestion.rpt $(BUILD)/reports/layout.png
check-floorplan: $(BUILD)/reports/check_floorplan.done

# A stamp holds the hash of a stage's inputs and settings. It is rewritten only when that
# hash changes, so a stage is redone when its inputs' content changes, not their dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# sram views for the layout: antenna gate area on every input pin, and no 0.04 ns slew
# limit on address and mask pins, which no cell meets and which stops repair
$(STAMPS)/views: $(SRAMS:%=$(KIT)/sky130_sram_macros/lef/%.lef) \
  $(SRAMS:%=$(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib) FORCE
	$(call stamp)
$(MACRO_LEFS) $(MACRO_LIBS) &: $(STAMPS)/views
	@mkdir -p $(BUILD)/views
	for sram in $(SRAMS); do \
	  sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' \
	    $(KIT)/sky130_sram_macros/lef/$$sram.lef > $(BUILD)/views/$$sram.lef; \
	  sed '/max_transition *: *0\.04 *;/d' \
	    $(KIT)/sky130_sram_macros/lib/$${sram}_TT_1p8V_25C.lib > $(BUILD)/views/$${sram}_TT_1p8V_25C.lib; \
	done

# synthesis
$(STAMPS)/synth: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(THREADS) $(RTL_FILES))
$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(BUILD)/synth
	$(run_synth)

# floorplan, grid and scan flops
$(STAMPS)/floorplan: $(NETLIST) $(MACRO_LEFS) $(MACRO_LIBS) flow/views.tcl flow/domains.tcl \
  flow/checks.tcl flow/floorplan.tcl tools/tools.mk FORCE
	$(call stamp)
$(BUILD)/floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(BUILD)/logs
	$(call run_layout,floorplan)

$(STAMPS)/pdn: $(BUILD)/floorplan.odb flow/checks.tcl flow/pdn.tcl tools/tools.mk FORCE
	$(call stamp)
$(BUILD)/pdn.odb: $(STAMPS)/pdn
	@mkdir -p $(BUILD)/logs
	$(call run_layout,pdn)

$(STAMPS)/scan_swap: $(BUILD)/pdn.odb flow/scan_swap.tcl tools/tools.mk FORCE
	$(call stamp)
$(BUILD)/scan_swap.odb: $(STAMPS)/scan_swap
	@mkdir -p $(BUILD)/logs
	$(call run_layout,scan_swap)

# chains, then placement
$(STAMPS)/scan_stitch: $(BUILD)/scan_swap.odb flow/domains.tcl flow/scan_stitch.tcl tools/tools.mk FORCE
	$(call stamp)
$(BUILD)/scan_stitch.odb: $(STAMPS)/scan_stitch
	@mkdir -p $(BUILD)/logs
	$(call run_layout,scan_stitch)

$(STAMPS)/place: $(BUILD)/scan_stitch.odb $(SDC_FILES) flow/checks.tcl flow/place.tcl tools/tools.mk FORCE
	$(call stamp)
$(BUILD)/place.odb: $(STAMPS)/place
	@mkdir -p $(BUILD)/logs
	$(call run_layout,place)

# reports on the placed design
$(STAMPS)/timing_%: $(BUILD)/place.odb $(SDC_FILES) flow/report_timing.tcl tools/tools.mk FORCE
	$(call stamp)
$(BUILD)/reports/timing_%.done: $(STAMPS)/timing_%
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	MODE=$* SDC_MODE=$(SDC_DIR)/$(DESIGN)_$*.sdc $(call run_layout,report_timing,timing_$*)
	@head -2 $(BUILD)/reports/timing_$*.rpt
	@touch $@

$(STAMPS)/clock_distance: $(BUILD)/place.odb flow/report_clock_distance.tcl tools/tools.mk FORCE
	$(call stamp)
$(BUILD)/reports/clock_distance.done: $(STAMPS)/clock_distance
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(call run_layout,report_clock_distance)
	@head -1 $(BUILD)/reports/clock_distance.rpt
	@touch $@

$(STAMPS)/picture: $(BUILD)/place.odb flow/picture.tcl tools/tools.mk FORCE
	$(call stamp)
$(BUILD)/reports/layout.png: $(STAMPS)/picture
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(call run_picture,$@)

$(STAMPS)/congestion: $(BUILD)/place.odb flow/report_congestion.tcl tools/tools.mk FORCE
	$(call stamp)
$(BUILD)/reports/congestion.rpt: $(STAMPS)/congestion
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(call run_layout,report_congestion)
	@cat $@

$(STAMPS)/check_floorplan: $(BUILD)/place.odb flow/domains.tcl scripts/check_floorplan.tcl tools/tools.mk FORCE
	$(call stamp)
$(BUILD)/reports/check_floorplan.done: $(STAMPS)/check_floorplan
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	CHECK_DB=$(BUILD)/place.odb $(call run_check,$(BUILD)/reports/check_floorplan.rpt)
	@tail -1 $(BUILD)/reports/check_floorplan.rpt
	@touch $@

# clock trees and hold
CORNERS := ss ff
LAYOUT_CORNERS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(mode)_$(corner)))
CTS_MAX_SKEW := 0.25
HOLD_MARGIN := 0.15
RATE_MODES := full fallback
INSERTION_LIMIT := 3.5
SKEW_LIMIT := 0.6
export CTS_MAX_SKEW HOLD_MARGIN

cts: $(BUILD)/cts.odb $(LAYOUT_CORNERS:%=$(BUILD)/reports/cts_timing_%.rpt) $(BUILD)/reports/cts_insertion.rpt

$(STAMPS)/cts: $(BUILD)/place.odb $(SDC_FILES) flow/corners.tcl flow/checks.tcl flow/fences.tcl \
  flow/domains.tcl flow/cts.tcl tools/tools.mk FORCE
	$(call stamp,$(CORNERS) $(CTS_MAX_SKEW) $(HOLD_MARGIN))
$(BUILD)/cts.odb: $(STAMPS)/cts
	@mkdir -p $(BUILD)/logs
	CORNERS="$(CORNERS)" $(call run_layout,cts)

# routing, a scripted eco round, and the final layout
route: $(BUILD)/route.odb $(LAYOUT_CORNERS:%=$(BUILD)/reports/route_timing_%.rpt) $(BUILD)/reports/route_insertion.rpt
eco: $(BUILD)/eco.odb $(LAYOUT_CORNERS:%=$(BUILD)/reports/eco_timing_%.rpt) $(BUILD)/reports/eco_insertion.rpt
finish: $(BUILD)/final.gds $(BUILD)/reports/final.png
gds: finish

$(STAMPS)/route: $(BUILD)/cts.odb $(SDC_FILES) flow/corners.tcl flow/checks.tcl flow/fences.tcl \
  flow/route.tcl tools/tools.mk FORCE
	$(call stamp,$(CORNERS) $(HOLD_MARGIN))
$(BUILD)/route.odb: $(STAMPS)/route
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	CORNERS="$(CORNERS)" $(call run_layout,route)

$(STAMPS)/eco: $(BUILD)/route.odb $(SDC_FILES) flow/corners.tcl flow/checks.tcl flow/fences.tcl \
  flow/eco.tcl tools/tools.mk FORCE
	$(call stamp,$(CORNERS) $(HOLD_MARGIN))
$(BUILD)/eco.odb: $(STAMPS)/eco
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	CORNERS="$(CORNERS)" $(call run_layout,eco)

$(STAMPS)/final: $(BUILD)/eco.odb flow/views.tcl flow/checks.tcl flow/finish.tcl tools/tools.mk FORCE
	$(call stamp)
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/handoff/$(DESIGN).lef &: $(STAMPS)/final
	@mkdir -p $(BUILD)/logs $(BUILD)/handoff
	$(call run_layout,finish)

# gds: the routed DEF with the kit's cells and the sram layouts
GDS_FILES := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAMS:%=$(KIT)/sky130_sram_macros/gds/%.gds)
$(BUILD)/final.gds: $(BUILD)/final.def flow/stream_gds.py
	python3 flow/stream_gds.py --def $< --top $(DESIGN) --lyt $(PLATFORM_DIR)/sky130hd.lyt \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(abspath $(lef))) \
	  $(GDS_FILES:%=--gds %) --out $@

$(BUILD)/reports/final.png: $(BUILD)/final.def flow/picture_routed.tcl
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(call run_routed_picture,$<,$@)

# hand-off views: the abstract, and a timing model for each corner from a session of its own
views: $(BUILD)/handoff/$(DESIGN).lef $(CORNERS:%=$(BUILD)/handoff/$(DESIGN)_%.lib)
$(BUILD)/handoff/$(DESIGN)_%.lib: $(BUILD)/final.odb $(SDC_FILES) flow/corners.tcl flow/write_views.tcl
	@mkdir -p $(BUILD)/logs $(BUILD)/handoff
	CORNERS=$* $(call run_layout,write_views,views_$*)

# timing of a stage in one session for each mode and corner, as sign-off reads it
define stage_reports
$$(STAMPS)/$(1)_timing_%: $$(BUILD)/$(1).odb $$(SDC_FILES) flow/corners.tcl flow/report_stage_timing.tcl \
  tools/tools.mk FORCE
	$$(call stamp)
$$(BUILD)/reports/$(1)_timing_%.rpt: $$(STAMPS)/$(1)_timing_%
	@mkdir -p $$(BUILD)/logs $$(BUILD)/reports
	STAGE=$(1) MODE=$$(word 1,$$(subst _, ,$$*)) CORNERS=$$(word 2,$$(subst _, ,$$*)) \
	  SDC_MODE=$$(SDC_DIR)/$$(DESIGN)_$$(word 1,$$(subst _, ,$$*)).sdc \
	  $$(call run_layout,report_stage_timing,$(1)_timing_$$*)
	@head -3 $$@

$$(STAMPS)/$(1)_insertion: $$(BUILD)/$(1).odb $$(SDC_FILES) flow/corners.tcl \
  flow/report_clock_insertion.tcl tools/tools.mk FORCE
	$$(call stamp,$$(INSERTION_LIMIT) $$(SKEW_LIMIT))
$$(BUILD)/reports/$(1)_insertion.rpt: $$(STAMPS)/$(1)_insertion
	@mkdir -p $$(BUILD)/logs $$(BUILD)/reports
	@missed=0; for mode in $$(RATE_MODES); do for corner in $$(CORNERS); do \
	  STAGE=$(1) MODE=$$$$mode CORNERS=$$$$corner SDC_MODE=$$(SDC_DIR)/$$(DESIGN)_$$$$mode.sdc \
	    INSERTION_LIMIT=$$(INSERTION_LIMIT) SKEW_LIMIT=$$(SKEW_LIMIT) \
	    REPORT=$$(BUILD)/reports/$(1)_insertion_$$$${mode}_$$$$corner.rpt \
	    $$(call run_layout_report,report_clock_insertion,$(1)_insertion_$$$${mode}_$$$$corner) || missed=1; \
	  head -1 $$(BUILD)/reports/$(1)_insertion_$$$${mode}_$$$$corner.rpt; \
	done; done; \
	cat $$(RATE_MODES:%=$$(BUILD)/reports/$(1)_insertion_%_*.rpt) > $$@.new; \
	if [ $$$$missed = 0 ]; then mv $$@.new $$@; else rm $$@.new; exit 1; fi
endef
$(eval $(call stage_reports,cts))
$(eval $(call stage_reports,route))
$(eval $(call stage_reports,eco))

# equivalence of the last netlist of the flow with the source
equivalence: $(BUILD)/eq/pass
$(STAMPS)/equivalence: $(BUILD)/place.odb $(RTL_FILES) tools/eq_netlist.tcl tools/tools.mk FORCE
	$(call stamp)
$(BUILD)/eq/pass: $(STAMPS)/equivalence
	$(run_equivalence)
	@touch $@

# continuous integration: function checks, flow through placement, equivalence, early
# sign-off and floorplan targets, with a closing count of passed and failed steps
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)

FORCE:
