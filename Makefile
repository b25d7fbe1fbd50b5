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
  flow/checks.tcl flow/floorplan.tcl flow/keep_clock_mux.tcl tools/tools.mk FORCE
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
  flow/scan_tree.tcl flow/place.tcl tools/tools.mk FORCE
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
  flow/padding.tcl flow/eco.tcl tools/tools.mk FORCE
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
integration-tables: views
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
	VIEW=sdc MODE=$(1) CORNERS=$(2) SDC_MODE=$$(VIEW_SDC_DIR)/$$(DESIGN)_$(1).sdc \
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
switch_options_ss := -DUNIT_DELAY= \
  $(call sim_sdf_options,ss,switch_tb.dut,$(CHECKS)/switch/final_ss.sdf,$(CHECKS)/switch/timing_checks_ss.tsv)
switch_options_ff := -DUNIT_DELAY= \
  $(call sim_sdf_options,ff,switch_tb.dut,$(CHECKS)/switch/final_ff.sdf,$(CHECKS)/switch/timing_checks_ff.tsv)
switch_title_zero := Zero delay
switch_title_ss := SDF at ss
switch_title_ff := SDF at ff
SWITCH_REPORT := $(CHECKS)/switch_test.rst

switch-test: $(SWITCH_FILES) $(CORNERS:%=$(CHECKS)/switch/final_%.sdf)
	@mkdir -p $(CHECKS)/switch
	@rm -f $(SWITCH_REPORT) $(SWITCH_REPORT).body
	@failed=""; \
	$(foreach run,zero $(CORNERS),echo "switch test, $(run)"; \
	  $(call run_sim,switch_tb,$(CHECKS)/switch/$(run).log,SWITCH,$(switch_options_$(run)) $(SWITCH_FILES)) \
	    || failed="$$failed $(run)"; \
	  $(if $(filter-out zero,$(run)),$(call sim_sdf_applied,$(CHECKS)/switch/$(run).log) \
	    || failed="$$failed $(run)-sdf";) \
	  { echo; echo "$(switch_title_$(run))"; echo "$(switch_title_$(run))" | tr -c '\n' '-'; echo; \
	    sed -n 's/^switch: \{0,1\}//p' $(CHECKS)/switch/$(run).log; \
	    $(if $(filter-out zero,$(run)),echo "timing check violations: $$(tail -n +2 \
	      $(CHECKS)/switch/timing_checks_$(run).tsv | wc -l)$(comma) in timing_checks_$(run).tsv";) \
	  } >> $(SWITCH_REPORT).body;) \
	{ echo "Rate switch test"; echo "================"; echo; \
	  echo "Netlist $(LAYOUT)/final.v, seed $(SIM_SEED). The limits are 6.3 ns for every phase and"; \
	  echo "400 clk_ref cycles from a switch request to frame lock."; \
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

# release 1.1 ECO on the released layout: the patched sources in $(ECO_BUILD)/src, their
# synthesis, and a chain of layout steps that each restart from the database before them.
# The released layout is read, never rebuilt, so no rule here names a file of $(BUILD).
ECO_BUILD ?= build/eco
ECO_PATCHES ?= eco/release_1.1.patch
ECO_START ?= $(BUILD)/final.odb
ECO_START_DEF ?= $(BUILD)/final.def
ECO_OLD_NETLIST ?= $(NETLIST)
ECO_SIGNOFF ?= $(DESIGN)-eco
ECO_KIND ?= function
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_NETLIST := $(ECO_BUILD)/synth/$(DESIGN).v
ECO_SDC_MAIN := $(ECO_SRC)/constraints/$(DESIGN)_full.sdc
ECO_SDC_SHIFT := $(ECO_SRC)/constraints/$(DESIGN)_shift.sdc
ECO_RTL_LIST := $(ECO_SRC)/rtl_files.txt
# named here by folder, since the checks of the ECO layout call make again with RTL_FILES naming
# the patched copy
ECO_SOURCE_FILES := $(sort $(wildcard rtl/*.sv rtl/models/*.v constraints/*.sdc)) design.json \
  $(sort $(shell find tb tests -type f ! -name '*.pyc'))
export ECO_BUILD

.PHONY: eco-source eco-synth eco-layout eco-equivalence eco-insertion eco-duty eco-insertion-slew

eco-source: $(ECO_SRC)/applied $(ECO_BUILD)/design.json
eco-synth: $(ECO_NETLIST)
eco-layout: $(ECO_BUILD)/final.gds $(ECO_BUILD)/reports/final.png
eco-equivalence: $(ECO_BUILD)/eq_final/pass

# stamp of an ECO step, with the start database among its inputs where it reads it
define eco_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(2); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# patched sources: a hunk that needs fuzz or fails stops the step
$(ECO_STAMPS)/source: $(ECO_PATCHES) $(ECO_SOURCE_FILES) FORCE
	$(call eco_stamp,$(ECO_PATCHES))
$(ECO_SRC)/applied $(ECO_SRC)/rtl.sum $(ECO_SRC)/constraints.sum &: $(ECO_STAMPS)/source
	rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new $(ECO_BUILD)/logs
	cp -r rtl constraints tb tests design.json $(ECO_SRC).new/
	rm -f $(ECO_BUILD)/logs/source.log
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SRC).new --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	    >> $(ECO_BUILD)/logs/source.log 2>&1 || { cat $(ECO_BUILD)/logs/source.log; exit 1; }; \
	done
	@if grep -q -i -E 'fuzz|reject|FAILED' $(ECO_BUILD)/logs/source.log; then \
	  cat $(ECO_BUILD)/logs/source.log; exit 1; fi
	@cat $(ECO_BUILD)/logs/source.log
	rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)
	cd $(ECO_SRC) && { ls rtl/*_pkg.sv | sort; ls rtl/*.sv | grep -v '_pkg\.sv$$' | sort; } \
	  | sed 's|^|$(ECO_SRC)/|' > rtl_files.txt
	cd $(ECO_SRC) && sha256sum rtl_files.txt rtl/*.sv > rtl.sum && sha256sum constraints/*.sdc > constraints.sum
	cd $(ECO_SRC) && find . -type f ! -name applied | sort | xargs sha256sum > applied

# the design description that the ECO's sign-off reads, naming the patched copy's files
$(ECO_BUILD)/design.json: $(ECO_SRC)/applied eco/design_json.py
	python3 eco/design_json.py --source $(ECO_SRC) --out $@

# synthesis of the patched source, with the release's script and settings
$(ECO_STAMPS)/synth: $(ECO_SRC)/rtl.sum $(ECO_SRC)/constraints.sum tools/synth.tcl tools/tools.mk FORCE
	$(call eco_stamp,$(THREADS))
$(ECO_NETLIST): $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_BUILD)/synth
	$(call run_synth,$(ECO_BUILD)/synth,$$(cat $(ECO_RTL_LIST)),$(ECO_SDC_MAIN))
	python3 eco/cones.py registers --old $(ECO_OLD_NETLIST) --new $@ --lib $(LIB_SLOW) \
	  > $(ECO_BUILD)/synth/registers.rpt || { cat $(ECO_BUILD)/synth/registers.rpt; exit 1; }
	@tail -1 $(ECO_BUILD)/synth/registers.rpt

# layout steps, each from the database of the step before: the patch of the released
# layout, spare cells, routing of the changed nets, repair on extracted wires, and fill
ECO_ENV = RESULTS=$(ECO_BUILD) ECO_START=$(ECO_START) ECO_NETLIST=$(ECO_NETLIST) OLD_NETLIST=$(ECO_OLD_NETLIST) \
  SDC_MAIN=$(ECO_SDC_MAIN) SDC_SHIFT=$(ECO_SDC_SHIFT) SDC_DIR=$(ECO_SRC)/constraints \
  CORNERS="$(CORNERS)" HOLD_MARGIN=$(HOLD_MARGIN)

ifeq ($(ECO_KIND),metal)
# A metal-only ECO (ECO_KIND = metal) builds its change from spare cells of the start layout:
# the patch reconnects them, and the route holds every other net while it routes the changed
# ones.
METAL_DECODE_BITS ?= u_regs.ahb_hrdata[BIT]$$_DFFE_PN0P_:8,17,20,22,24,26,27,30
METAL_ANSWER ?= u_regs.answer_data[1]$$_DFFE_PP_

$(ECO_STAMPS)/patch: $(ECO_NETLIST) eco/metal/patch.tcl eco/metal/plan.py eco/cones.py flow/views.tcl \
  tools/tools.mk FORCE
	$(call eco_stamp,$(METAL_DECODE_BITS) $(METAL_ANSWER),$(ECO_START) $(ECO_OLD_NETLIST))
$(ECO_BUILD)/patch.odb $(ECO_BUILD)/patch_nets.txt &: $(ECO_STAMPS)/patch
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	ECO_IN=$(ECO_START) ECO_OUT=$(ECO_BUILD)/patch.odb DECODE_BITS='$(METAL_DECODE_BITS)' \
	  ANSWER_REGISTER='$(METAL_ANSWER)' $(ECO_ENV) \
	  $(call run_eco_layout,eco/metal/patch.tcl,patch)
	@grep '^patch:' $(ECO_BUILD)/logs/patch.log

$(ECO_STAMPS)/route: $(ECO_BUILD)/patch.odb $(ECO_BUILD)/patch_nets.txt eco/metal/route.tcl flow/views.tcl \
  tools/tools.mk FORCE
	$(call eco_stamp)
$(ECO_BUILD)/route.odb: $(ECO_STAMPS)/route
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	ECO_IN=$(ECO_BUILD)/patch.odb ECO_OUT=$@ $(ECO_ENV) $(call run_eco_layout,eco/metal/route.tcl,route)
	@grep '^route:' $(ECO_BUILD)/logs/route.log

$(ECO_STAMPS)/final: $(ECO_BUILD)/route.odb eco/metal/finish.tcl eco/metal/compare.py flow/views.tcl \
  flow/checks.tcl tools/tools.mk FORCE
	$(call eco_stamp,,$(ECO_START_DEF))
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v &: $(ECO_STAMPS)/final
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	ECO_IN=$(ECO_BUILD)/route.odb $(ECO_ENV) $(call run_eco_layout,eco/metal/finish.tcl,finish)
	python3 eco/metal/compare.py --start $(ECO_START_DEF) --final $(ECO_BUILD)/final.def \
	  --out $(ECO_BUILD)/reports/eco_changes.rpt

else
$(ECO_STAMPS)/patch: $(ECO_NETLIST) eco/patch.tcl eco/cones.py flow/views.tcl flow/checks.tcl \
  flow/padding.tcl tools/tools.mk FORCE
	$(call eco_stamp,,$(ECO_START))
$(ECO_BUILD)/patch.odb: $(ECO_STAMPS)/patch
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	ECO_IN=$(ECO_START) ECO_OUT=$@ $(ECO_ENV) $(call run_eco_layout,eco/patch.tcl,patch)
	@grep '^patch:' $(ECO_BUILD)/logs/patch.log

# spare cells and fill come from their own scripts; until a script exists its step passes the
# database on unchanged
eco_input_spares := patch
eco_input_route := spares
eco_input_repair := route
eco_input_fill := repair
eco_script_spares := eco/spares.tcl
eco_script_route := eco/route.tcl
eco_script_repair := eco/repair.tcl
eco_script_fill := eco/fill.tcl

define eco_step
$$(ECO_STAMPS)/$(1): $$(ECO_BUILD)/$$(eco_input_$(1)).odb $$(wildcard $$(eco_script_$(1))) \
  $$(ECO_SRC)/constraints.sum flow/corners.tcl flow/checks.tcl tools/tools.mk FORCE
	$$(call eco_stamp,$$(CORNERS) $$(HOLD_MARGIN))
$$(ECO_BUILD)/$(1).odb: $$(ECO_STAMPS)/$(1)
	@mkdir -p $$(ECO_BUILD)/logs $$(ECO_BUILD)/reports
	$$(if $$(wildcard $$(eco_script_$(1))),ECO_IN=$$(ECO_BUILD)/$$(eco_input_$(1)).odb ECO_OUT=$$@ $$(ECO_ENV) \
	  $$(call run_eco_layout,$$(eco_script_$(1)),$(1)),cp $$(ECO_BUILD)/$$(eco_input_$(1)).odb $$@)
	@grep -h '^$(1):' $$(ECO_BUILD)/logs/$(1).log 2>/dev/null || true
endef
$(foreach step,spares route repair fill,$(eval $(call eco_step,$(step))))

# the final database, DEF and netlist, the GDS and a picture of the routed layout
$(ECO_STAMPS)/final: $(ECO_BUILD)/fill.odb eco/finish.tcl flow/views.tcl flow/checks.tcl tools/tools.mk FORCE
	$(call eco_stamp)
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v &: $(ECO_STAMPS)/final
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	ECO_IN=$(ECO_BUILD)/fill.odb $(ECO_ENV) $(call run_eco_layout,eco/finish.tcl,finish)
	python3 eco/cones.py changes --start $(ECO_START_DEF) --final $(ECO_BUILD)/final.def \
	  --out $(ECO_BUILD)/reports/eco_changes.rpt

endif

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/stream_gds.py
	python3 flow/stream_gds.py --def $< --top $(DESIGN) --lyt $(PLATFORM_DIR)/sky130hd.lyt \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(abspath $(lef))) \
	  $(GDS_FILES:%=--gds %) --out $@

$(ECO_BUILD)/reports/final.png: $(ECO_BUILD)/final.def flow/picture_routed.tcl
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	PICTURE_DEF=$< PICTURE=$(ECO_BUILD)/reports/final_large.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture_routed.tcl > $(ECO_BUILD)/logs/picture_routed.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/logs/picture_routed.log; exit 1; }
	convert $(ECO_BUILD)/reports/final_large.png -resize 900x -colors 32 PNG8:$@
	rm $(ECO_BUILD)/reports/final_large.png

# the routed netlist against the patched source, every compare point proved
$(ECO_STAMPS)/equivalence: $(ECO_BUILD)/final.odb $(ECO_SRC)/rtl.sum tools/eq_netlist.tcl tools/tools.mk FORCE
	$(call eco_stamp)
$(ECO_BUILD)/eq_final/pass: $(ECO_STAMPS)/equivalence
	$(call run_equivalence,final,$(ECO_BUILD),$$(cat $(ECO_RTL_LIST)),$(ECO_BUILD)/eq_final)
	@touch $@

# clk_link insertion and duty on the final layout with the patched constraints, by the
# release's report scripts
eco-insertion: $(ECO_BUILD)/reports/final_insertion.rpt
eco-duty: $(ECO_BUILD)/reports/final_clock_duty.rpt

$(ECO_STAMPS)/insertion: $(ECO_BUILD)/final.odb $(ECO_SRC)/constraints.sum flow/corners.tcl \
  flow/report_clock_insertion.tcl tools/tools.mk FORCE
	$(call eco_stamp,$(INSERTION_LIMIT) $(SKEW_LIMIT))
$(ECO_BUILD)/reports/final_insertion.rpt: $(ECO_STAMPS)/insertion
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@missed=0; for mode in $(RATE_MODES); do for corner in $(CORNERS); do \
	  RESULTS=$(ECO_BUILD) STAGE=final MODE=$$mode CORNERS=$$corner \
	    SDC_MODE=$(ECO_SRC)/constraints/$(DESIGN)_$$mode.sdc \
	    INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) \
	    REPORT=$(ECO_BUILD)/reports/final_insertion_$${mode}_$$corner.rpt \
	    $(call run_eco_report,flow/report_clock_insertion.tcl,final_insertion_$${mode}_$$corner) || missed=1; \
	  head -1 $(ECO_BUILD)/reports/final_insertion_$${mode}_$$corner.rpt || missed=1; \
	done; done; \
	cat $(RATE_MODES:%=$(ECO_BUILD)/reports/final_insertion_%_*.rpt) > $@.new || missed=1; \
	if [ $$missed = 0 ]; then mv $@.new $@; else rm -f $@.new; exit 1; fi
	@awk '/clk_link [a-z]+ ss:/ { printf "insertion margin %s at ss: %.3f ns\n", $$2, $(INSERTION_LIMIT) - $$5 }' $@

# Insertion at ss with slower edges at the clk_hs and clk_ls pins than the SDC's driving cell
# gives, up to the SDC's transition limit: figures for the chip's integration, not a check, so
# a run over the insertion limit still passes as long as its report is written.
INSERTION_SLEWS := 0.1 0.15 0.2 0.3 0.5
eco-insertion-slew: $(ECO_BUILD)/reports/final_insertion_slew.rpt
$(ECO_STAMPS)/insertion_slew: $(ECO_BUILD)/final.odb $(ECO_SRC)/constraints.sum flow/corners.tcl \
  flow/report_clock_insertion.tcl tools/tools.mk FORCE
	$(call eco_stamp,$(INSERTION_LIMIT) $(SKEW_LIMIT) $(INSERTION_SLEWS))
$(ECO_BUILD)/reports/final_insertion_slew.rpt: $(ECO_STAMPS)/insertion_slew
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@rm -f $@.new; for slew in $(INSERTION_SLEWS); do for mode in $(RATE_MODES); do \
	  report=$(ECO_BUILD)/reports/final_insertion_slew_$${mode}_$$slew.rpt; rm -f $$report; \
	  RESULTS=$(ECO_BUILD) STAGE=final MODE=$$mode CORNERS=ss PIN_SLEW=$$slew \
	    SDC_MODE=$(ECO_SRC)/constraints/$(DESIGN)_$$mode.sdc \
	    INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) REPORT=$$report \
	    $(call run_eco_report,flow/report_clock_insertion.tcl,final_insertion_slew_$${mode}_$$slew); \
	  test -s $$report || { echo "no insertion report at $$slew ns in $$mode"; exit 1; }; \
	  { head -1 $$report | sed "s/ ss: / ss, $$slew ns at the pin: /"; sed -n 3p $$report; } >> $@.new; \
	done; done; mv $@.new $@
	@cat $@

$(ECO_STAMPS)/clock_duty: $(ECO_BUILD)/final.odb $(ECO_SRC)/constraints.sum flow/corners.tcl \
  flow/report_clock_duty.tcl tools/tools.mk FORCE
	$(call eco_stamp,$(PHASE_LIMIT) $(MATCH_LIMIT))
$(ECO_BUILD)/reports/final_clock_duty.rpt: $(ECO_STAMPS)/clock_duty
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@missed=0; for mode in $(RATE_MODES); do for corner in $(CORNERS); do \
	  DUTY_DB=$(ECO_BUILD)/final.odb MODE=$$mode CORNERS=$$corner \
	    SDC_MODE=$(ECO_SRC)/constraints/$(DESIGN)_$$mode.sdc \
	    PHASE_LIMIT=$(PHASE_LIMIT) MATCH_LIMIT=$(MATCH_LIMIT) \
	    REPORT=$(ECO_BUILD)/reports/final_clock_duty_$${mode}_$$corner.rpt \
	    $(call run_eco_report,flow/report_clock_duty.tcl,final_clock_duty_$${mode}_$$corner) || missed=1; \
	  head -1 $(ECO_BUILD)/reports/final_clock_duty_$${mode}_$$corner.rpt || missed=1; \
	done; done; \
	cat $(RATE_MODES:%=$(ECO_BUILD)/reports/final_clock_duty_%_*.rpt) > $@.new || missed=1; \
	if [ $$missed = 0 ]; then mv $@.new $@; else rm -f $@.new; exit 1; fi

# setup and hold of the final layout in each mode and corner, by the release's report script
ECO_TIMING := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(ECO_BUILD)/reports/final_timing_$(mode)_$(corner).rpt))
.PHONY: eco-timing
eco-timing: $(ECO_TIMING)

$(ECO_STAMPS)/timing_%: $(ECO_BUILD)/final.odb $(ECO_SRC)/constraints.sum flow/corners.tcl flow/report_stage_timing.tcl \
  tools/tools.mk FORCE
	$(call eco_stamp)
$(ECO_BUILD)/reports/final_timing_%.rpt: $(ECO_STAMPS)/timing_%
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	RESULTS=$(ECO_BUILD) STAGE=final MODE=$(word 1,$(subst _, ,$*)) CORNERS=$(word 2,$(subst _, ,$*)) \
	  SDC_MODE=$(ECO_SRC)/constraints/$(DESIGN)_$(word 1,$(subst _, ,$*)).sdc \
	  $(call run_eco_layout,flow/report_stage_timing.tcl,final_timing_$*)
	@head -1 $@

# checks of the ECO layout that sign-off does not make, as for the release, with the patched
# sources, tests and constraints: the unit benches of the design, scan shift, four-state
# reset, rate switch, clock loss, utilization and the spare cells
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_RTL = $(shell cat $(ECO_RTL_LIST) 2>/dev/null)
ECO_LAYOUT_VARS = LAYOUT=$(ECO_BUILD) CHECKS=$(ECO_CHECKS) LAYOUT_LEFS="$(MACRO_LEFS)" \
  LAYOUT_LIBS="$(MACRO_LIBS)"
DESIGN_UNIT_BENCHES := ahb_regs deframer deskew event_toggle lane_aligner lane_cdr lane_descrambler \
  link_ctrl pixel_fifo rs_decoder rx_clock_mux
CLOCKLOSS_RTL = $(ECO_RTL)
CLOCKLOSS_SDC = $(ECO_SDC_MAIN)
-include $(ECO_SRC)/tests/clockloss/clockloss.mk
REVISION_RTL = $(ECO_RTL)
REVISION_SDC = $(ECO_SDC_MAIN)
STATIC_CONFIG_RTL = $(ECO_RTL)
-include $(ECO_SRC)/tests/revision/revision.mk
-include $(ECO_SRC)/tests/static_config/static_config.mk

.PHONY: eco-unit eco-scan eco-xsim eco-switch eco-clockloss eco-utilization eco-spares eco-checks eco-revision \
  eco-static-config eco-revision-source eco-id-mutants
eco-checks: eco-unit eco-scan eco-xsim eco-switch eco-clockloss eco-utilization eco-spares

eco-unit: $(ECO_SRC)/applied
	@for name in $(DESIGN_UNIT_BENCHES); do \
	  if sh $(ECO_SRC)/tests/unit/$$name/run.sh > $(ECO_BUILD)/logs/unit_$$name.log 2>&1; then \
	    echo "unit $$name: pass"; \
	  else echo "unit $$name: FAIL"; tail -20 $(ECO_BUILD)/logs/unit_$$name.log; exit 1; fi; \
	done

eco-scan: $(ECO_BUILD)/final.v $(MACRO_LEFS)
	$(MAKE) scan-sim $(ECO_LAYOUT_VARS)

eco-xsim: $(ECO_BUILD)/final.v $(ECO_SRC)/applied
	$(MAKE) xsim-rtl xsim-netlist $(ECO_LAYOUT_VARS) RTL_FILES="$(ECO_RTL)"

eco-switch: $(ECO_BUILD)/final.odb $(ECO_SRC)/applied $(MACRO_LEFS) $(MACRO_LIBS)
	$(MAKE) switch-test $(ECO_LAYOUT_VARS) SWITCH_SDC=$(ECO_SDC_MAIN)

eco-clockloss: $(ECO_BUILD)/final.odb $(ECO_SRC)/applied $(MACRO_LEFS) $(MACRO_LIBS)
	$(MAKE) clockloss-test $(ECO_LAYOUT_VARS)

# the revision test on the ECO layout, and its ID and probe cases on the layout it started from
eco-revision: $(ECO_BUILD)/final.odb $(ECO_SRC)/applied $(MACRO_LEFS) $(MACRO_LIBS)
	$(MAKE) revision-test revision-previous $(ECO_LAYOUT_VARS) REVISION_PREVIOUS=$(patsubst %/final.odb,%,$(ECO_START))

# the revision test on the patched source alone
eco-revision-source: $(ECO_SRC)/applied
	$(MAKE) revision-source $(ECO_LAYOUT_VARS)

# Each single-bit mutant of the ID constant, planted in a copy of the patched source, must fail
# the revision test's ID case, which passes on the unchanged source.
eco-id-mutants: $(ECO_SRC)/applied
	@rm -rf $(ECO_CHECKS)/id_mutants && mkdir -p $(ECO_CHECKS)/id_mutants
	@value=$$(sed -n "s/.*ID_VALUE = 32'h\([0-9A-Fa-f_]*\);.*/\1/p" $(ECO_SRC)/rtl/milbank_rx_pkg.sv | tr -d _); \
	test -n "$$value" || { echo "no ID_VALUE in the patched package"; exit 1; }; \
	control="$(CELL_DEFINES) $(CELL_MODELS) $(SRAM_MODELS) $(ECO_RTL) $(ECO_SRC)/tb/milbank_rx_tb_pkg.sv \
	  $(ECO_SRC)/tests/revision/revision_tb.sv +cases=a"; \
	$(call run_sim,revision_tb,$(ECO_CHECKS)/id_mutants/control.log,REVISION,$$control) \
	  || { echo "the ID case fails on the unchanged source"; exit 1; }; \
	for bit in $$(seq 0 31); do \
	  mutant=$$(printf '%08X' $$(( 0x$$value ^ (1 << bit) ))); \
	  copy=$(ECO_CHECKS)/id_mutants/bit$$bit; mkdir -p $$copy; \
	  sed "s/ID_VALUE = 32'h[0-9A-Fa-f_]*;/ID_VALUE = 32'h$$mutant;/" $(ECO_SRC)/rtl/milbank_rx_pkg.sv > $$copy/milbank_rx_pkg.sv; \
	  grep -q "32'h$$mutant;" $$copy/milbank_rx_pkg.sv || { echo "bit $$bit: the mutant was not planted"; exit 1; }; \
	  files="$(CELL_DEFINES) $(CELL_MODELS) $(SRAM_MODELS) $$copy/milbank_rx_pkg.sv \
	    $$(grep -v milbank_rx_pkg.sv $(ECO_RTL_LIST)) $(ECO_SRC)/tb/milbank_rx_tb_pkg.sv \
	    $(ECO_SRC)/tests/revision/revision_tb.sv +cases=a"; \
	  if $(call run_sim,revision_tb,$$copy/run.log,REVISION,$$files); then \
	    echo "ID bit $$bit (ID $$mutant): survived"; \
	  elif grep -q "revision: a .*FAIL" $$copy/run.log; then \
	    echo "ID bit $$bit (ID $$mutant): caught"; caught=$$((caught + 1)); \
	  else echo "ID bit $$bit (ID $$mutant): the run failed without an ID verdict"; tail -5 $$copy/run.log; fi; \
	done | tee $(ECO_CHECKS)/id_mutants.rpt; \
	echo "$$(grep -c ': caught$$' $(ECO_CHECKS)/id_mutants.rpt) of 32 ID mutants caught" | tee -a $(ECO_CHECKS)/id_mutants.rpt; \
	grep -q '^32 of 32 ID mutants caught$$' $(ECO_CHECKS)/id_mutants.rpt

# what breaking the static configuration rule does, on the patched source
eco-static-config: $(ECO_SRC)/applied
	$(MAKE) static-config $(ECO_LAYOUT_VARS)

eco-utilization: $(ECO_BUILD)/final.def $(MACRO_LEFS)
	$(MAKE) utilization $(ECO_LAYOUT_VARS)

eco-spares: $(ECO_BUILD)/final.def scripts/check_spares.py
	@mkdir -p $(ECO_CHECKS)
	python3 scripts/check_spares.py --def $(ECO_BUILD)/final.def --lef $(CELL_LEF) \
	  $(if $(filter metal,$(ECO_KIND)),--used $(ECO_BUILD)/reports/spares_used.txt) \
	  > $(ECO_CHECKS)/spares.rpt || { cat $(ECO_CHECKS)/spares.rpt; exit 1; }
	@tail -3 $(ECO_CHECKS)/spares.rpt

# the clock-loss test on release 1.0's routed netlist, where every loss case must fail
.PHONY: release-1.0-clockloss
release-1.0-clockloss: $(ECO_SRC)/applied
	$(MAKE) clockloss-netlist LAYOUT=$(BUILD) CHECKS=$(BUILD)/checks_clockloss CLOCKLOSS_SDC=$(SDC_MAIN) \
	  CLOCKLOSS_NETLIST_FILES="-DCLOCKLOSS_NETLIST -DCLOCKLOSS_NO_DIVIDER $(CELL_MODELS) $(SRAM_MODELS) \
	  $(BUILD)/final.v $(CLOCKLOSS_BENCH)" \
	  && { echo "clock-loss test passed on release 1.0"; exit 1; } || true
	@for run in zero ss ff; do \
	  grep -q 'no loss declared' $(BUILD)/checks_clockloss/clockloss/$${run}_part1.log \
	    || { echo "release 1.0, $$run: the loss cases did not fail as expected"; exit 1; }; \
	  echo "release 1.0, $$run: $$(grep -c 'no loss declared' $(BUILD)/checks_clockloss/clockloss/$${run}_part1.log) loss cases failed, as they must"; \
	done

# the spare list for the ECO engineer and the frozen table's list of replaced cells, both
# generated from the ECO layout and committed
.PHONY: spare-list frozen-list frozen-except
frozen-except: $(ECO_BUILD)/frozen_except.toml
spare-list: $(ECO_BUILD)/final.def scripts/list_spares.py
	python3 scripts/list_spares.py --def $(ECO_BUILD)/final.def --out doc/spare_cells.rst \
	  $(if $(filter metal,$(ECO_KIND)),--roles $(ECO_BUILD)/reports/spare_roles.txt)

frozen-list: $(ECO_BUILD)/frozen_except.toml
	cp $< eco/frozen_except.toml
$(ECO_BUILD)/frozen_except.toml: $(ECO_BUILD)/final.def eco/frozen_except.py
	python3 eco/frozen_except.py --changes $(ECO_BUILD)/reports/eco_changes.rpt --out $@

# the tables of the integration notes for release 1.1, from its views, its sign-off run, the
# ECO's insertion reports and the chains traced in its netlist
.PHONY: integration-tables-eco
integration-tables-eco: views-eco eco-insertion eco-scan
	python3 scripts/integration_tables.py --handoff $(HANDOFF) --signoff build/signoff/$(ECO_SIGNOFF)/report.json \
	  --reports $(ECO_BUILD)/reports --insertion final_insertion --chains $(BUILD)/scan_chains.rpt \
	  --trace $(ECO_CHECKS)/scan/trace.log \
	  --run "$(or $(RUN),the sign-off run of commit $$(git rev-parse --short HEAD))" \
	  --out doc/integration_tables.rst

# views of the ECO layout into build/handoff, read back against the ECO's sign-off run
.PHONY: views-eco
views-eco: $(ECO_BUILD)/final.odb $(ECO_SRC)/applied
	$(MAKE) views VIEW_LAYOUT=$(ECO_BUILD) VIEW_SDC_DIR=$(ECO_SRC)/constraints \
	  SIGNOFF_REPORT=build/signoff/$(ECO_SIGNOFF)/report.json $(ECO_LAYOUT_VARS) SWITCH_SDC=$(ECO_SDC_MAIN)

# Release 1.2: a metal-only ECO on release 1.1's layout, in its own build folder, with the
# ECO rules above run again on it. metal-NAME makes eco-NAME there (metal-source, metal-layout,
# metal-equivalence, metal-insertion, metal-duty, metal-timing, metal-checks and each check).
METAL_BUILD ?= build/metal
METAL_VARS = ECO_KIND=metal ECO_BUILD=$(METAL_BUILD) \
  ECO_PATCHES="eco/release_1.1.patch eco/release_1.2.patch" ECO_START=$(ECO_BUILD)/final.odb \
  ECO_START_DEF=$(ECO_BUILD)/final.def ECO_OLD_NETLIST=$(ECO_NETLIST) ECO_SIGNOFF=$(DESIGN)-1.2
.PHONY: release-1.1 views-metal spare-list-metal integration-tables-metal
metal-%: FORCE
	$(MAKE) eco-$* $(METAL_VARS)
views-metal:
	$(MAKE) views-eco $(METAL_VARS)
spare-list-metal:
	$(MAKE) spare-list $(METAL_VARS)
integration-tables-metal:
	$(MAKE) integration-tables-eco $(METAL_VARS)

# release 1.1's layout held to the digests of its final DEF and netlist
release-1.1:
	$(MAKE) eco-source eco-layout
	sha256sum --strict -c eco/release_1.1.sha256

# the changed point's setup and hold on the start layout and on the ECO layout, in each rate mode
# and corner, with the slew of the changed nets, which must keep the SDC's 0.5 ns at ss
METAL_POINT ?= u_regs.ahb_hrdata[1]$$_DFFE_PN0P_/D
CHANGE_REPORTS = $(foreach layout,start final,$(foreach mode,$(RATE_MODES),$(foreach corner,$(CORNERS),\
  $(ECO_BUILD)/reports/change_$(layout)_$(mode)_$(corner).rpt)))
.PHONY: eco-change
eco-change: $(CHANGE_REPORTS)
	@head -qn 1 $(CHANGE_REPORTS)
	@grep -h 'worst slew' $(filter %_final_full_ss.rpt %_final_fallback_ss.rpt,$(CHANGE_REPORTS))
change_db_start = $(ECO_START)
change_db_final = $(ECO_BUILD)/final.odb
$(ECO_BUILD)/reports/change_%.rpt: $(ECO_BUILD)/final.odb $(ECO_SRC)/constraints.sum eco/metal/report_change.tcl \
  flow/corners.tcl
	@mkdir -p $(@D) $(ECO_BUILD)/logs
	CHANGE_DB=$(change_db_$(word 1,$(subst _, ,$*))) MODE=$(word 2,$(subst _, ,$*)) CORNERS=$(word 3,$(subst _, ,$*)) \
	  CHANGE_NAME=$(word 1,$(subst _, ,$*)) SDC_MODE=$(ECO_SRC)/constraints/$(DESIGN)_$(word 2,$(subst _, ,$*)).sdc \
	  CHANGE_POINT='$(METAL_POINT)' CHANGE_NETS=$(if $(filter final_%,$*),$(ECO_BUILD)/patch_nets.txt) \
	  SLEW_LIMIT=$(if $(filter %_ss,$*),0.5,9) CHANGE_REPORT=$@ CHANGE_PLAN=$(ECO_BUILD)/plan.tcl \
	  $(call run_eco_layout,eco/metal/report_change.tcl,change_$*)

# release 1.1's hand-off views beside release 1.2's, and what changed in each view
VIEWS_BEFORE := build/handoff_1.1
VIEW_FILES = $(HO).gds $(HO).v $(HO)_physical.v $(HO).lef $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LIBS)
.PHONY: view-files views-before views-compare
view-files: $(VIEW_FILES)
views-before:
	$(MAKE) view-files HANDOFF=$(VIEWS_BEFORE) VIEW_LAYOUT=$(ECO_BUILD) VIEW_SDC_DIR=$(ECO_SRC)/constraints
views-compare:
	python3 scripts/compare_views.py --before $(VIEWS_BEFORE) --after $(HANDOFF) --out $(HANDOFF)/changes_from_1.1.txt
