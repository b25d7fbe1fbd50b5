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
SDC_SHIFT := $(SDC_DIR)/$(DESIGN)_shift.sdc
SDC_HELPER_DIR := /opt/signoff

NETLIST := $(BUILD)/synth/$(DESIGN).v
STAMPS := $(BUILD)/stamps

export DESIGN_TOP := $(DESIGN)
export RESULTS := $(BUILD)
export NETLIST TECH_LEF CELL_LEF LIB_SLOW LIB_FAST MACRO_LEFS MACRO_LIBS PLATFORM_DIR SDC_MAIN SDC_SHIFT \
  SDC_HELPER_DIR THREADS
export TMPDIR := /tmp

comma := ,
include tools/tools.mk

.PHONY: all synth floorplan place cts route finish gds views eco check-floorplan equivalence ci signoff clean FORCE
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
  flow/checks.tcl flow/floorplan.tcl flow/release_1.2_pins.tcl flow/keep_clock_mux.tcl tools/tools.mk FORCE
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

$(STAMPS)/place: $(BUILD)/scan_stitch.odb $(SDC_FILES) flow/checks.tcl flow/fences.tcl flow/padding.tcl \
  flow/scan_tree.tcl flow/spares.tcl flow/place.tcl tools/tools.mk FORCE
	$(call stamp)
$(BUILD)/place.odb: $(STAMPS)/place
	@mkdir -p $(BUILD)/logs
	$(call run_layout,place)
	@grep '^scan_tree:' $(BUILD)/logs/place.log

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
  flow/padding.tcl flow/domains.tcl flow/clock_trunk.tcl flow/cts.tcl tools/tools.mk FORCE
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
  flow/padding.tcl flow/route.tcl tools/tools.mk FORCE
	$(call stamp,$(CORNERS) $(HOLD_MARGIN))
$(BUILD)/route.odb: $(STAMPS)/route
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	CORNERS="$(CORNERS)" $(call run_layout,route)

$(STAMPS)/eco: $(BUILD)/route.odb $(SDC_FILES) flow/corners.tcl flow/checks.tcl flow/fences.tcl \
  flow/padding.tcl flow/fill.tcl flow/trim_entry.tcl flow/eco.tcl tools/tools.mk FORCE
	$(call stamp,$(CORNERS) $(HOLD_MARGIN))
$(BUILD)/eco.odb: $(STAMPS)/eco
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	CORNERS="$(CORNERS)" $(call run_layout,eco)

$(STAMPS)/final: $(BUILD)/eco.odb flow/views.tcl flow/checks.tcl flow/finish.tcl tools/tools.mk FORCE
	$(call stamp)
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(STAMPS)/final
	@mkdir -p $(BUILD)/logs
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

# hand-off views of the final layout into build/handoff, named by mode and corner where
# they apply: GDS, the logical and the physical netlist, the LEF abstract, SPEF for each
# extraction corner of sign-off, stand-alone SDC for each mode and corner, Liberty models
# of both rate modes at ss and ff, the rate-switch report, and a read-back of the netlist,
# SPEF and SDC in fresh sessions whose worst slacks must match the sign-off run's
HANDOFF := build/handoff
# the layout and constraints that the views are written from (release 1.1: make views-eco)
VIEW_LAYOUT ?= $(BUILD)
VIEW_SDC_DIR ?= $(SDC_DIR)
VIEW_SDC_FILES = $(sort $(wildcard $(VIEW_SDC_DIR)/*.sdc))
LIB_TYP := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
export LIB_TYP
HANDOFF_CORNERS := ss ff tt
corner_name_ss := ss_100C_1v60
corner_name_ff := ff_n40C_1v95
corner_name_tt := tt_025C_1v80
rc_rules_ss := max
rc_rules_ff := min
rc_rules_tt := nom
LIB_MODES := full fallback
LIB_CORNERS := ss ff
SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json
KIT_SRAM_LIBS := $(SRAMS:%=$(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib)
HO := $(HANDOFF)/$(DESIGN)
HANDOFF_SDCS := $(foreach m,$(MODES),$(foreach c,$(HANDOFF_CORNERS),$(HO)_$(m)_$(corner_name_$(c)).sdc))
HANDOFF_LIBS := $(foreach m,$(LIB_MODES),$(foreach c,$(LIB_CORNERS),$(HO)_$(m)_$(corner_name_$(c)).lib))
HANDOFF_SPEFS := $(foreach c,$(HANDOFF_CORNERS),$(HO)_$(corner_name_$(c)).spef)
HANDOFF_READBACK := $(foreach m,$(MODES),$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/readback/$(m)_$(c).rpt))

views: $(HO).gds $(HO).v $(HO)_physical.v $(HO).lef $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LIBS) \
  $(HO)_switch_test.rst $(HANDOFF)/readback.rpt
	@ls -l $(HANDOFF)

$(HO).gds: $(VIEW_LAYOUT)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HO).v $(HO)_physical.v $(HO).lef &: $(VIEW_LAYOUT)/final.odb flow/write_abstract.tcl
	@mkdir -p $(BUILD)/logs $(HANDOFF)
	RESULTS=$(VIEW_LAYOUT) HANDOFF=$(HANDOFF) $(call run_layout,write_abstract,handoff_abstract)

$(HANDOFF)/readback.rpt: $(HANDOFF_READBACK) $(SIGNOFF_REPORT) scripts/compare_handoff.py
	python3 scripts/compare_handoff.py --signoff $(SIGNOFF_REPORT) --tolerance 0.010 \
	  $(HANDOFF_READBACK) > $@.new || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
	@cat $@

$(HO)_switch_test.rst: $(VIEW_LAYOUT)/final.v
	@mkdir -p $(HANDOFF)
	test -f $(SWITCH_REPORT) && [ $(SWITCH_REPORT) -nt $(LAYOUT)/final.v ] || $(MAKE) switch-test
	cp $(SWITCH_REPORT) $@

# the tables of the integration notes, from the hand-off views and the sign-off run of this
# checkout (RUN names that run in the generated file's header)
.PHONY: integration-tables
integration-tables: views $(BUILD)/reports/eco_insertion.rpt
	python3 scripts/integration_tables.py --handoff $(HANDOFF) --signoff $(SIGNOFF_REPORT) \
	  --reports $(BUILD)/reports --chains $(BUILD)/scan_chains.rpt \
	  --run "$(or $(RUN),the sign-off run of commit $$(git rev-parse --short HEAD))" \
	  --out doc/integration_tables.rst

define handoff_corner
$$(HO)_$$(corner_name_$(1)).spef: $$(VIEW_LAYOUT)/final.def flow/write_spef.tcl
	@mkdir -p $$(BUILD)/logs $$(HANDOFF)
	RC_RULES=$$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$$(rc_rules_$(1)).calibre \
	  RESULTS=$$(VIEW_LAYOUT) SPEF_OUT=$$@ $$(call run_spef,handoff_spef_$(1))
endef
$(foreach c,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(c))))

define handoff_mode_corner
$$(HO)_$(1)_$$(corner_name_$(2)).sdc: $$(VIEW_LAYOUT)/final.odb $$(HO)_$$(corner_name_$(2)).spef $$(VIEW_SDC_FILES) \
  flow/corners.tcl flow/write_handoff.tcl
	VIEW=sdc MODE=$(1) CORNERS=$(2) SDC_MODE=$$(VIEW_SDC_DIR)/$$(DESIGN)_$(1).sdc RANGE_EDGE=$$(RANGE_EDGE_$(2)) \
	  SPEF_IN=$$(HO)_$$(corner_name_$(2)).spef VIEW_OUT=$$@ RESULTS=$$(VIEW_LAYOUT) \
	  $$(call run_layout,write_handoff,handoff_sdc_$(1)_$(2))
$$(HO)_$(1)_$$(corner_name_$(2)).lib: $$(VIEW_LAYOUT)/final.odb $$(HO)_$$(corner_name_$(2)).spef $$(VIEW_SDC_FILES) \
  flow/corners.tcl flow/write_handoff.tcl
	VIEW=lib MODE=$(1) CORNERS=$(2) SDC_MODE=$$(VIEW_SDC_DIR)/$$(DESIGN)_$(1).sdc \
	  SPEF_IN=$$(HO)_$$(corner_name_$(2)).spef VIEW_OUT=$$@ RESULTS=$$(VIEW_LAYOUT) \
	  $$(call run_layout,write_handoff,handoff_lib_$(1)_$(2))
$$(HANDOFF)/readback/$(1)_$(2).rpt: $$(HO).v $$(HO)_$$(corner_name_$(2)).spef $$(HO)_$(1)_$$(corner_name_$(2)).sdc \
  scripts/read_handoff.tcl
	@mkdir -p $$(HANDOFF)/readback
	READBACK_LIBS="$$(corner_lib_$(2)) $$(KIT_SRAM_LIBS)" READBACK_NETLIST=$$(HO).v \
	  READBACK_SPEF=$$(HO)_$$(corner_name_$(2)).spef READBACK_SDC=$$(HO)_$(1)_$$(corner_name_$(2)).sdc \
	  READBACK_MODE=$(1) READBACK_CORNER=$$(corner_name_$(2)) READBACK_REPORT=$$@ \
	  $$(call run_readback,$$(HANDOFF)/readback/$(1)_$(2).log)
endef
corner_lib_ss := $(LIB_SLOW)
corner_lib_ff := $(LIB_FAST)
corner_lib_tt := $(LIB_TYP)
$(foreach m,$(MODES),$(foreach c,$(HANDOFF_CORNERS),$(eval $(call handoff_mode_corner,$(m),$(c)))))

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

# clk_link high and low phases at the mux output, in each rate mode at ss and ff, on a database
# with its clock tree, placed or routed (make clock-duty DUTY_STAGE=cts). Before the tree the
# mux drives every sink at once, so a placement alone gives no figure.
PHASE_LIMIT := 6.3
MATCH_LIMIT := 0.030
DUTY_STAGE ?= final
.PHONY: clock-duty
clock-duty: $(BUILD)/reports/$(DUTY_STAGE)_clock_duty.rpt

define clock_duty
$$(STAMPS)/$(1)_clock_duty: $$(BUILD)/$(1).odb $$(SDC_FILES) flow/corners.tcl flow/report_clock_duty.tcl \
  tools/tools.mk FORCE
	$$(call stamp,$$(PHASE_LIMIT) $$(MATCH_LIMIT))
$$(BUILD)/reports/$(1)_clock_duty.rpt: $$(STAMPS)/$(1)_clock_duty
	@mkdir -p $$(BUILD)/logs $$(BUILD)/reports
	@missed=0; for mode in $$(RATE_MODES); do for corner in $$(CORNERS); do \
	  DUTY_DB=$$(BUILD)/$(1).odb MODE=$$$$mode CORNERS=$$$$corner SDC_MODE=$$(SDC_DIR)/$$(DESIGN)_$$$$mode.sdc \
	    PHASE_LIMIT=$$(PHASE_LIMIT) MATCH_LIMIT=$$(MATCH_LIMIT) \
	    REPORT=$$(BUILD)/reports/$(1)_clock_duty_$$$${mode}_$$$$corner.rpt \
	    $$(call run_layout_report,report_clock_duty,$(1)_clock_duty_$$$${mode}_$$$$corner) || missed=1; \
	  head -1 $$(BUILD)/reports/$(1)_clock_duty_$$$${mode}_$$$$corner.rpt; \
	done; done; \
	cat $$(RATE_MODES:%=$$(BUILD)/reports/$(1)_clock_duty_%_*.rpt) > $$@.new; \
	if [ $$$$missed = 0 ]; then mv $$@.new $$@; else rm $$@.new; exit 1; fi
endef
$(foreach stage,cts route eco final,$(eval $(call clock_duty,$(stage))))

# equivalence of a stage's netlist with the source, the placed one by default (make
# equivalence EQ_STAGE=final for the routed one)
EQ_STAGE ?= place
EQ_DIR = $(BUILD)/eq_$(EQ_STAGE)
equivalence: $(BUILD)/eq_$(EQ_STAGE)/pass
$(STAMPS)/equivalence_%: $(BUILD)/%.odb $(RTL_FILES) tools/eq_netlist.tcl tools/tools.mk FORCE
	$(call stamp)
$(BUILD)/eq_%/pass: $(STAMPS)/equivalence_%
	$(call run_equivalence,$*)
	@touch $@

# unit benches, each built and run by its own run.sh, which ends non-zero on any failed check
UNIT_BENCHES := $(sort $(wildcard tests/unit/*/run.sh))
.PHONY: unit
unit:
	@mkdir -p build/unit
	@for bench in $(UNIT_BENCHES); do \
	  name=$$(basename $$(dirname $$bench)); \
	  if sh $$bench > build/unit/$$name.log 2>&1; then echo "unit $$name: pass"; \
	  else echo "unit $$name: FAIL"; tail -20 build/unit/$$name.log; exit 1; fi; \
	done

# the lane_cdr bench's forced rate switches and clock losses in the spread, each late lock a
# failure (signoff/pending while any fails)
.PHONY: cdr-rate-changes
cdr-rate-changes:
	@mkdir -p build/unit
	@if sh tests/unit/lane_cdr/run.sh +sections=switch,loss > build/unit/lane_cdr_rate_changes.log 2>&1; \
	then echo "cdr rate changes: pass"; \
	else grep -E '^(rate switches|clock losses)' build/unit/lane_cdr_rate_changes.log; echo "cdr rate changes: FAIL"; exit 1; fi

# continuous integration: function checks, flow through placement, equivalence, early
# sign-off and floorplan targets, with a closing count of passed and failed steps
ci:
	scripts/ci.sh

# the whole sign-off from this checkout: layout to GDS and views, the sign-off command, and
# the project's own checks of the final layout
signoff:
	scripts/signoff.sh

# checks of a routed layout that sign-off does not make: scan shift, four-state reset, rate
# switch and utilization (LAYOUT and CHECKS name another layout and output folder)
LAYOUT ?= $(BUILD)
CHECKS ?= $(BUILD)/checks
LAYOUT_LEFS := $(SRAMS:%=$(LAYOUT)/views/%.lef)
LAYOUT_LIBS := $(SRAMS:%=$(LAYOUT)/views/%_TT_1p8V_25C.lib)
CELL_MODELS := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
CELL_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=
SRAM_MODELS := $(sort $(wildcard rtl/models/*.v))
SCAN_CHAINS := 12
SIM_SEED ?= 1
CHECK_TIME_LIMIT := 900

# reset-release classes of a layout (tests/reset_release) and the release monitor built from
# them. Every SDF run that counts timing checks compiles the monitor with its bench, so that the
# timing-check rule can read the data value at each release from the run's own log. These stand
# ahead of every rule that names them, since make expands prerequisites as it reads them.
RESET_CLASSES = $(CHECKS)/reset_release/classes.json
RESET_MONITOR = $(CHECKS)/reset_release/monitor.sv
$(CHECKS)/reset_release/monitor.sv: $(CHECKS)/reset_release/classes.json scripts/reset_monitor.py
	python3 scripts/reset_monitor.py $< $@
monitor_options = -DRESET_MONITOR $(RESET_MONITOR)

# the timing-check rule on one SDF run: checks, log, SDF, corner, bench scope, title, report,
# more options. It ends with 1 when a check is not allowed and with 2 when it cannot judge.
timing_rule = python3 scripts/timing_check_rule.py --classes $(RESET_CLASSES) --checks $(1) --log $(2) \
  --sdf $(3) --sdf-value $(sdf_value_$(4)) --scope $(5) --title "$(6)" --report $(7) $(8)

.PHONY: scan-sim xsim xsim-rtl xsim-netlist switch-test utilization

# random patterns through every chain in shift mode, with the chain lengths traced in the netlist
SCAN_FILES := $(CELL_DEFINES) +incdir+$(CHECKS)/scan $(CELL_MODELS) $(SRAM_MODELS) $(LAYOUT)/final.v \
  tests/scan/scan_shift_tb.sv
scan-sim: $(LAYOUT)/final.v $(LAYOUT_LEFS) scripts/trace_scan_chains.tcl tests/scan/scan_shift_tb.sv
	@mkdir -p $(CHECKS)/scan
	SCAN_NETLIST=$(LAYOUT)/final.v SCAN_CHAINS=$(SCAN_CHAINS) CHAIN_FILE=$(CHECKS)/scan/chains.svh \
	  $(call run_layout_check,scripts/trace_scan_chains.tcl,$(CHECKS)/scan/trace.log)
	@grep '^trace:' $(CHECKS)/scan/trace.log
	$(call run_sim,scan_shift_tb,$(CHECKS)/scan/shift.log,SCAN,$(SCAN_FILES)) \
	  || { tail -30 $(CHECKS)/scan/shift.log; exit 1; }
	@grep -E '^(chain|reset|SCAN)' $(CHECKS)/scan/shift.log

# every reset from an unknown start, then each alone, on the source and on the routed netlist
XSIM_RTL_FILES := $(CELL_DEFINES) $(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) tests/xsim/xsim_tb.sv
XSIM_NETLIST_FILES := $(CELL_DEFINES) $(CELL_MODELS) $(SRAM_MODELS) $(LAYOUT)/final.v tests/xsim/xsim_tb.sv
xsim: xsim-rtl xsim-netlist
xsim-rtl: $(RTL_FILES) tests/xsim/xsim_tb.sv
	@mkdir -p $(CHECKS)/xsim
	$(call run_sim,xsim_tb,$(CHECKS)/xsim/rtl.log,XSIM,$(XSIM_RTL_FILES)) \
	  || { grep -v warning $(CHECKS)/xsim/rtl.log | tail -30; exit 1; }
	@grep -E '^(after|at the|[0-9]+ samples|XSIM)' $(CHECKS)/xsim/rtl.log
xsim-netlist: $(LAYOUT)/final.v tests/xsim/xsim_tb.sv
	@mkdir -p $(CHECKS)/xsim
	$(call run_sim,xsim_tb,$(CHECKS)/xsim/netlist.log,XSIM,$(XSIM_NETLIST_FILES)) \
	  || { grep -v warning $(CHECKS)/xsim/netlist.log | tail -30; exit 1; }
	@grep -E '^(after|at the|[0-9]+ samples|XSIM)' $(CHECKS)/xsim/netlist.log

# rate switches under traffic on the routed netlist, with zero delay and with each corner's
# SDF, into one report of every run
SWITCH_SDC ?= $(SDC_MAIN)
$(CHECKS)/switch/final_%.sdf: $(LAYOUT)/final.odb $(LAYOUT_LEFS) $(LAYOUT_LIBS) $(SDC_FILES) $(SWITCH_SDC) \
  flow/corners.tcl flow/write_sdf.tcl
	@mkdir -p $(CHECKS)/switch
	CORNERS=$* SDF_DB=$(LAYOUT)/final.odb SDF_FILE=$@ SDC_MAIN=$(SWITCH_SDC) \
	  $(call run_layout_check,flow/write_sdf.tcl,$(CHECKS)/switch/sdf_$*.log)

SWITCH_FILES := $(CELL_MODELS) $(SRAM_MODELS) $(LAYOUT)/final.v tb/milbank_rx_tb_pkg.sv tests/switch/switch_tb.sv
switch_options_zero := $(CELL_DEFINES)
switch_options_ss = -DUNIT_DELAY= $(monitor_options) \
  $(call sim_sdf_options,ss,switch_tb.dut,$(CHECKS)/switch/final_ss.sdf,$(CHECKS)/switch/timing_checks_ss.tsv)
switch_options_ff = -DUNIT_DELAY= $(monitor_options) \
  $(call sim_sdf_options,ff,switch_tb.dut,$(CHECKS)/switch/final_ff.sdf,$(CHECKS)/switch/timing_checks_ff.tsv)
switch_rule = $(call timing_rule,$(CHECKS)/switch/timing_checks_$(1).tsv,$(CHECKS)/switch/$(1).log,$(CHECKS)/switch/final_$(1).sdf,$(1),switch_tb.dut,rate switch test$(comma) SDF at $(1),$(CHECKS)/switch/rule_$(1).rst)
switch_title_zero := Zero delay
switch_title_ss := SDF at ss
switch_title_ff := SDF at ff
SWITCH_REPORT := $(CHECKS)/switch_test.rst

switch-test: $(SWITCH_FILES) $(CORNERS:%=$(CHECKS)/switch/final_%.sdf) $(RESET_MONITOR)
	@mkdir -p $(CHECKS)/switch
	@rm -f $(SWITCH_REPORT) $(SWITCH_REPORT).body
	@failed=""; \
	$(foreach run,zero $(CORNERS),echo "switch test, $(run)"; \
	  rm -f $(CHECKS)/switch/timing_checks_$(run).tsv $(CHECKS)/switch/rule_$(run).rst; \
	  $(call run_sim,switch_tb,$(CHECKS)/switch/$(run).log,SWITCH,$(switch_options_$(run)) $(SWITCH_FILES)) \
	    || failed="$$failed $(run)"; \
	  $(if $(filter-out zero,$(run)),$(call sim_sdf_applied,$(CHECKS)/switch/$(run).log) \
	    || failed="$$failed $(run)-sdf"; \
	    $(call switch_rule,$(run)) > /dev/null || failed="$$failed $(run)-checks";) \
	  { echo; echo "$(switch_title_$(run))"; echo "$(switch_title_$(run))" | tr -c '\n' '-'; echo; \
	    sed -n 's/^switch: \{0,1\}//p' $(CHECKS)/switch/$(run).log; \
	    $(if $(filter-out zero,$(run)),echo; cat $(CHECKS)/switch/rule_$(run).rst 2>/dev/null \
	      || echo "rule_$(run).rst missing";) \
	  } >> $(SWITCH_REPORT).body;) \
	{ echo "Rate switch test"; echo "================"; echo; \
	  echo "Netlist $(LAYOUT)/final.v, seed $(SIM_SEED). The limits are 6.3 ns for every phase and"; \
	  echo "400 clk_ref cycles from a switch request to frame lock. Under SDF every timing check must be"; \
	  echo "one that the timing-check rule allows for the layout's reset-release classes."; \
	  cat $(SWITCH_REPORT).body; echo; echo "Failed runs:$${failed:- none}"; } > $(SWITCH_REPORT); \
	rm -f $(SWITCH_REPORT).body; \
	cat $(SWITCH_REPORT); \
	[ -z "$$failed" ]

# cells, taps and macros over the core of the final layout
utilization: $(LAYOUT)/final.def $(LAYOUT_LEFS) scripts/report_utilization.tcl
	@mkdir -p $(CHECKS)
	UTILIZATION_DEF=$(LAYOUT)/final.def UTILIZATION_REPORT=$(CHECKS)/utilization.rpt \
	  UTILIZATION_START=0.45 UTILIZATION_LIMIT=0.60 PLAN_CELL_AREA=0.600 PLAN_MACRO_AREA=1.810 \
	  $(call run_layout_check,scripts/report_utilization.tcl,$(CHECKS)/utilization.log)
	@cat $(CHECKS)/utilization.rpt

clean:
	rm -rf $(BUILD)

FORCE:

# clock-loss, revision, static-configuration, ID tie, reset-release and link reset tests, each
# from its own make include
-include tests/reset_release/reset_release.mk
-include tests/link_reset/link_reset.mk
-include tests/clockloss/clockloss.mk
-include tests/revision/revision.mk
-include tests/static_config/static_config.mk
-include tests/id_ties/id_ties.mk
-include tests/power_up/power_up.mk
-include tests/reset_assertion/reset_assertion.mk

# power-up trace: the revision bench on the routed netlist with one corner's SDF (POWER_UP_CORNER),
# cut short at 1.2 us with every signal dumped, and the clock mux's latches, gates and root read
# from it. It shows whether clk_link is known from its first edge, and fails only when the
# timing-check rule refuses a check of the run.
# +word_clocks_at_reset in POWER_UP_TRACE_ARGS gives the power-up of the benches before release
# 2.0. Another layout: LAYOUT=... CHECKS=... LAYOUT_LEFS=... LAYOUT_LIBS=... REVISION_SDC=...
POWER_UP_CORNER ?= ff
POWER_UP_TRACE_DIR = $(CHECKS)/power_up_trace_$(POWER_UP_CORNER)
POWER_UP_END := 1200000
POWER_UP_TRACE_ARGS ?=
.PHONY: power-up-trace
power-up-trace: $(LAYOUT)/final.v $(REVISION_BENCH) $(REVISION_DIR)/final_$(POWER_UP_CORNER).sdf scripts/power_up_trace.py \
  $(RESET_MONITOR)
	@mkdir -p $(POWER_UP_TRACE_DIR)
	@rm -f $(POWER_UP_TRACE_DIR)/wave.vcd $(POWER_UP_TRACE_DIR)/timing_checks.tsv $(POWER_UP_TRACE_DIR)/rule.rst
	$(call run_sim_wave,revision_tb,$(POWER_UP_TRACE_DIR)/sim.log,$(POWER_UP_TRACE_DIR)/wave.vcd,$(POWER_UP_END),$(REVISION_DEFINES) \
	  -DUNIT_DELAY= $(call sim_sdf_options,$(POWER_UP_CORNER),revision_tb.dut,$(REVISION_DIR)/final_$(POWER_UP_CORNER).sdf,$(POWER_UP_TRACE_DIR)/timing_checks.tsv) \
	  $(monitor_options) $(REVISION_NETLIST_FILES) +seed=$(SIM_SEED) $(POWER_UP_TRACE_ARGS))
	@$(call sim_sdf_applied,$(POWER_UP_TRACE_DIR)/sim.log) || { echo "power-up-trace: SDF not applied in full"; exit 1; }
	python3 scripts/power_up_trace.py $(POWER_UP_TRACE_DIR)/wave.vcd revision_tb.dut \
	  "Power-up trace of $(LAYOUT)/final.v, SDF at $(POWER_UP_CORNER), seed $(SIM_SEED) $(POWER_UP_TRACE_ARGS)" $(POWER_UP_TRACE_DIR)/trace.rst
	@rm -f $(POWER_UP_TRACE_DIR)/wave.vcd
	@$(call timing_rule,$(POWER_UP_TRACE_DIR)/timing_checks.tsv,$(POWER_UP_TRACE_DIR)/sim.log,$(REVISION_DIR)/final_$(POWER_UP_CORNER).sdf,$(POWER_UP_CORNER),revision_tb.dut,power-up trace up to $(POWER_UP_END) ps,$(POWER_UP_TRACE_DIR)/rule.rst) > /dev/null; \
	  status=$$?; { echo; cat $(POWER_UP_TRACE_DIR)/rule.rst 2>/dev/null || echo "rule.rst missing"; } | tee -a $(POWER_UP_TRACE_DIR)/trace.rst; \
	  [ $$status = 0 ]

# Edges at the clk_hs and clk_ls pins for which the block is closed, at each corner: the SDC's
# driving cell, and a slower edge at the far end of the range
RANGE_EDGE_ss := 0.5
RANGE_EDGE_ff := 0.15
RANGE_ENDS := $(foreach corner,$(CORNERS),$(corner)_model $(corner)_edge)

# insertion, skew and the clk_link phases at both ends of each corner's range, and setup and
# hold at each range's slow end, on the final layout
.PHONY: range-insertion range-duty range-timing range-ports
range-insertion: $(BUILD)/reports/range_insertion.rpt
range-duty: $(BUILD)/reports/range_duty.rpt
range-timing: $(BUILD)/reports/range_timing.rpt

$(STAMPS)/range_insertion: $(BUILD)/final.odb $(SDC_FILES) flow/corners.tcl flow/report_clock_insertion.tcl \
  tools/tools.mk FORCE
	$(call stamp,$(INSERTION_LIMIT) $(SKEW_LIMIT) $(RANGE_EDGE_ss) $(RANGE_EDGE_ff))
$(BUILD)/reports/range_insertion.rpt: $(STAMPS)/range_insertion
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@missed=0; rm -f $@.new; for mode in $(RATE_MODES); do for end in $(RANGE_ENDS); do \
	  corner=$${end%_*}; slew=$$(case $$end in ss_edge) echo $(RANGE_EDGE_ss);; ff_edge) echo $(RANGE_EDGE_ff);; esac); \
	  report=$(BUILD)/reports/range_insertion_$${mode}_$$end.rpt; rm -f $$report; \
	  STAGE=final MODE=$$mode CORNERS=$$corner PIN_SLEW=$$slew SDC_MODE=$(SDC_DIR)/$(DESIGN)_$$mode.sdc \
	    INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) REPORT=$$report \
	    $(call run_layout_report,report_clock_insertion,range_insertion_$${mode}_$$end) || missed=1; \
	  test -s $$report || { echo "no insertion report for $$mode, $$end"; missed=1; continue; }; \
	  { head -1 $$report | sed "s/ $$corner: / $$corner, $${slew:-modelled driver}$${slew:+ ns edge}: /"; sed -n 2,3p $$report; } >> $@.new; \
	done; done; \
	cat $@.new; if [ $$missed = 0 ]; then mv $@.new $@; else rm -f $@.new; exit 1; fi

$(STAMPS)/range_duty: $(BUILD)/final.odb $(SDC_FILES) flow/corners.tcl flow/report_clock_duty.tcl tools/tools.mk FORCE
	$(call stamp,$(PHASE_LIMIT) $(MATCH_LIMIT) $(RANGE_EDGE_ss) $(RANGE_EDGE_ff))
$(BUILD)/reports/range_duty.rpt: $(STAMPS)/range_duty
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@missed=0; rm -f $@.new; for mode in $(RATE_MODES); do for end in $(RANGE_ENDS); do \
	  corner=$${end%_*}; slew=$$(case $$end in ss_edge) echo $(RANGE_EDGE_ss);; ff_edge) echo $(RANGE_EDGE_ff);; esac); \
	  match=$$(case $$end in *_model) echo $(MATCH_LIMIT);; *) echo 9;; esac); \
	  report=$(BUILD)/reports/range_duty_$${mode}_$$end.rpt; rm -f $$report; \
	  DUTY_DB=$(BUILD)/final.odb MODE=$$mode CORNERS=$$corner PIN_SLEW=$$slew \
	    SDC_MODE=$(SDC_DIR)/$(DESIGN)_$$mode.sdc PHASE_LIMIT=$(PHASE_LIMIT) MATCH_LIMIT=$$match REPORT=$$report \
	    $(call run_layout_report,report_clock_duty,range_duty_$${mode}_$$end) || missed=1; \
	  test -s $$report || { echo "no duty report for $$mode, $$end"; missed=1; continue; }; \
	  head -1 $$report | sed "s/^/$${slew:-modelled driver}$${slew:+ ns edge}: /" >> $@.new; \
	done; done; \
	cat $@.new; if [ $$missed = 0 ]; then mv $@.new $@; else rm -f $@.new; exit 1; fi

# worst slack of the PHY ports (lane inputs, interpolator and frequency codes) against their
# budgets at both ends of each corner's range of word clock edges, in each rate mode
.PHONY: range-ports
range-ports: $(BUILD)/reports/range_ports.rpt
$(STAMPS)/range_ports: $(BUILD)/final.odb $(SDC_FILES) flow/corners.tcl flow/report_phy_ports.tcl tools/tools.mk FORCE
	$(call stamp,$(RANGE_EDGE_ss) $(RANGE_EDGE_ff))
$(BUILD)/reports/range_ports.rpt: $(STAMPS)/range_ports
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@missed=0; rm -f $@.new; for mode in $(RATE_MODES); do for end in $(RANGE_ENDS); do \
	  corner=$${end%_*}; slew=$$(case $$end in ss_edge) echo $(RANGE_EDGE_ss);; ff_edge) echo $(RANGE_EDGE_ff);; esac); \
	  report=$(BUILD)/reports/range_ports_$${mode}_$$end.rpt; rm -f $$report; \
	  PORTS_DB=$(BUILD)/final.odb MODE=$$mode CORNERS=$$corner PIN_SLEW=$$slew \
	    SDC_MODE=$(SDC_DIR)/$(DESIGN)_$$mode.sdc REPORT=$$report \
	    $(call run_layout_report,report_phy_ports,range_ports_$${mode}_$$end) || missed=1; \
	  test -s $$report || { echo "no port report for $$mode, $$end"; missed=1; continue; }; \
	  cat $$report >> $@.new; \
	done; done; \
	cat $@.new; if [ $$missed = 0 ]; then mv $@.new $@; else rm -f $@.new; exit 1; fi

RANGE_TIMING := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(BUILD)/reports/range_timing_$(mode)_$(corner).rpt))
$(BUILD)/reports/range_timing.rpt: $(RANGE_TIMING)
	cat $^ > $@

$(STAMPS)/range_timing_%: $(BUILD)/final.odb $(SDC_FILES) flow/corners.tcl flow/report_stage_timing.tcl \
  tools/tools.mk FORCE
	$(call stamp,$(RANGE_EDGE_ss) $(RANGE_EDGE_ff))
$(BUILD)/reports/range_timing_%.rpt: $(STAMPS)/range_timing_%
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	rm -f $(BUILD)/reports/final_timing_$*.rpt
	STAGE=final MODE=$(word 1,$(subst _, ,$*)) CORNERS=$(word 2,$(subst _, ,$*)) \
	  PIN_SLEW=$(RANGE_EDGE_$(word 2,$(subst _, ,$*))) SDC_MODE=$(SDC_DIR)/$(DESIGN)_$(word 1,$(subst _, ,$*)).sdc \
	  $(call run_layout,report_stage_timing,range_timing_$*)
	{ echo "$(RANGE_EDGE_$(word 2,$(subst _, ,$*))) ns edge at clk_hs and clk_ls"; \
	  cat $(BUILD)/reports/final_timing_$*.rpt; } > $@
	@head -3 $@

# spare clusters of the final layout, and their list for the engineer of a later revision
.PHONY: spares spare-list
spares: $(BUILD)/final.def scripts/check_spares.py
	@mkdir -p $(CHECKS)
	python3 scripts/check_spares.py --def $(BUILD)/final.def --lef $(CELL_LEF) > $(CHECKS)/spares.rpt \
	  || { cat $(CHECKS)/spares.rpt; exit 1; }
	@tail -3 $(CHECKS)/spares.rpt
spare-list: $(BUILD)/final.def scripts/list_spares.py
	python3 scripts/list_spares.py --def $(BUILD)/final.def --out doc/spare_cells.rst

# Releases 1.0 to 1.2, rebuilt from release 1.2's commit by that commit's own make, in a
# checkout inside the build folder: release 1.0's layout, 1.1's ECO on it and 1.2's metal-only
# ECO on that, each held to its digests. The checkout's make runs without this make's
# variables. Release 2.0's [frozen] table starts from 1.2's final layout there.
RELEASE_1.2_COMMIT := 3881ad6347725661d9ca3d7df966ebfaae81970f
RELEASE_1.2 := build/release_1.2
RELEASE_1.2_DIGESTS ?= releases/release_1.2.sha256
release_make = cd $(RELEASE_1.2)/src && env -i PATH="$$PATH" HOME="$$HOME" LANG=C.UTF-8 TERM=dumb \
  PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) $(if $(PYTHON_EXE),PYTHON_EXE=$(PYTHON_EXE)) make
.PHONY: release-1.2 release-1.2-source views-before views-compare

release-1.2-source:
	@mkdir -p $(RELEASE_1.2)
	@if [ "$$(cat $(RELEASE_1.2)/src/.commit 2>/dev/null)" != $(RELEASE_1.2_COMMIT) ]; then \
	  rm -rf $(RELEASE_1.2)/src && mkdir -p $(RELEASE_1.2)/src.new && \
	  git archive $(RELEASE_1.2_COMMIT) | tar -x -C $(RELEASE_1.2)/src.new && \
	  echo $(RELEASE_1.2_COMMIT) > $(RELEASE_1.2)/src.new/.commit && \
	  mv $(RELEASE_1.2)/src.new $(RELEASE_1.2)/src; fi
	@echo "release 1.2 sources: commit $$(cat $(RELEASE_1.2)/src/.commit)"

release-1.2: release-1.2-source $(RELEASE_1.2_DIGESTS)
	$(release_make) finish
	cd $(RELEASE_1.2)/src && sha256sum --strict -c eco/release_1.0.sha256
	$(release_make) release-1.1
	$(release_make) metal-source metal-layout
	cd $(RELEASE_1.2)/src && sha256sum --strict -c $(abspath $(RELEASE_1.2_DIGESTS))

# the bench and the own tests against release 1.2's patched sources, as make release-1.2 leaves
# them, into runs/ (file dates left out)
.PHONY: bench-diff
bench-diff: release-1.2
	test -d $(RELEASE_1.2)/src/build/metal/src/tb && test -d $(RELEASE_1.2)/src/build/metal/src/tests
	{ echo "tb/ and tests/ against release 1.2's patched sources ($(RELEASE_1.2)/src/build/metal/src),"; \
	  echo "written by make bench-diff"; echo; \
	  for folder in tb tests; do diff -ru $(RELEASE_1.2)/src/build/metal/src/$$folder $$folder; done \
	    | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/'; } > runs/bench_diff_1.2.txt
	grep -c '^diff ' runs/bench_diff_1.2.txt

# release 1.2's hand-off views, written by its own make, beside this release's, and what
# changed in each view
VIEWS_BEFORE := build/handoff_1.2
views-before: release-1.2
	$(release_make) view-files HANDOFF=build/handoff_1.2 VIEW_LAYOUT=build/metal \
	  VIEW_SDC_DIR=build/metal/src/constraints
	rm -rf $(VIEWS_BEFORE) && cp -r $(RELEASE_1.2)/src/build/handoff_1.2 $(VIEWS_BEFORE)
# Release 2.0 is a new layout, so its GDS differs from 1.2's on every layer and the XOR of the
# two says nothing the chip needs; on the layout of commit 8e7b737 it had not ended after 20
# minutes. The GDS is left out of the comparison; the LEF (outline, pins, obstructions) and
# every other view are compared.
views-compare:
	python3 scripts/compare_views.py --before $(VIEWS_BEFORE) --after $(HANDOFF) \
	  --skip milbank_rx.gds --out $(HANDOFF)/changes_from_1.2.txt
