# clock-loss test: the source at several seeds, then the routed netlist with zero delay and with
# each corner's SDF, into one report of every run

CLOCKLOSS_ROOT := $(patsubst %tests/clockloss/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CLOCKLOSS_RTL ?= $(RTL_FILES)
CLOCKLOSS_SDC ?= $(SDC_MAIN)
CLOCKLOSS_SEEDS ?= 1 2 3 4
CLOCKLOSS_DIR := $(CHECKS)/clockloss
CLOCKLOSS_REPORT := $(CHECKS)/clockloss_test.rst
CLOCKLOSS_BENCH := $(CLOCKLOSS_ROOT)tb/milbank_rx_tb_pkg.sv $(CLOCKLOSS_ROOT)tests/clockloss/clockloss_tb.sv

.PHONY: clockloss-test clockloss-source clockloss-netlist

# the netlist runs are split in two parts, the losses and the recoveries, to keep each within a
# few minutes
CLOCKLOSS_PARTS := 1 2
CLOCKLOSS_NETLIST_RUNS := $(foreach run,zero $(CORNERS),$(CLOCKLOSS_PARTS:%=$(run)_part%))

$(CLOCKLOSS_DIR)/final_%.sdf: $(LAYOUT)/final.odb $(LAYOUT_LEFS) $(LAYOUT_LIBS) $(CLOCKLOSS_SDC) \
  flow/corners.tcl flow/write_sdf.tcl
	@mkdir -p $(CLOCKLOSS_DIR)
	CORNERS=$* SDF_DB=$(LAYOUT)/final.odb SDF_FILE=$@ SDC_MAIN=$(CLOCKLOSS_SDC) \
	  $(call run_layout_check,flow/write_sdf.tcl,$(CLOCKLOSS_DIR)/sdf_$*.log)

CLOCKLOSS_SOURCE_FILES := $(CELL_DEFINES) $(CELL_MODELS) $(SRAM_MODELS) $(CLOCKLOSS_RTL) $(CLOCKLOSS_BENCH)
CLOCKLOSS_NETLIST_FILES := -DCLOCKLOSS_NETLIST $(CELL_MODELS) $(SRAM_MODELS) $(LAYOUT)/final.v $(CLOCKLOSS_BENCH)
clockloss_options_zero = $(CELL_DEFINES)
clockloss_options_ss = -DUNIT_DELAY= $(call sim_sdf_options,ss,clockloss_tb.dut,$(CLOCKLOSS_DIR)/final_ss.sdf,$(CLOCKLOSS_DIR)/timing_checks_ss_part$(1).tsv) $(monitor_options)
clockloss_options_ff = -DUNIT_DELAY= $(call sim_sdf_options,ff,clockloss_tb.dut,$(CLOCKLOSS_DIR)/final_ff.sdf,$(CLOCKLOSS_DIR)/timing_checks_ff_part$(1).tsv) $(monitor_options)
clockloss_rule = $(call timing_rule,$(CLOCKLOSS_DIR)/timing_checks_$(1)_part$(2).tsv,$(CLOCKLOSS_DIR)/$(1)_part$(2).log,$(CLOCKLOSS_DIR)/final_$(1).sdf,$(1),clockloss_tb.dut,clock-loss test$(comma) SDF at $(1)$(comma) part $(2),$(CLOCKLOSS_DIR)/rule_$(1)_part$(2).rst)
clockloss_title_source := Source
clockloss_title_zero := Zero delay
clockloss_title_ss := SDF at ss
clockloss_title_ff := SDF at ff

# one section of the report: the title, then each log's table and, under SDF, its timing checks
define clockloss_section
{ echo; echo "$(clockloss_title_$(1))"; echo "$(clockloss_title_$(1))" | tr -c '\n' '-'; \
  $(foreach log,$(2),echo; sed -n 's/^clockloss: \{0,1\}//p' $(log) 2>/dev/null || echo "$(notdir $(log)) missing"; \
    $(if $(filter-out source zero,$(1)),echo; cat $(dir $(log))rule_$(notdir $(log:%.log=%.rst)) 2>/dev/null || echo "rule_$(notdir $(log:%.log=%.rst)) missing";)) \
  } >> $(CLOCKLOSS_REPORT).body;
endef

# each set of runs leaves its list of failed runs in a result file
define clockloss_source_runs
failed=""; \
$(foreach seed,$(CLOCKLOSS_SEEDS),echo "clock-loss test, source, seed $(seed)"; \
  $(call run_sim,clockloss_tb,$(CLOCKLOSS_DIR)/source_seed$(seed).log,CLOCKLOSS,$(CLOCKLOSS_SOURCE_FILES) +seed=$(seed)) \
    || failed="$$failed source-$(seed)";) \
echo "failed source runs:$${failed:- none}" > $(CLOCKLOSS_DIR)/source.result
endef

define clockloss_netlist_runs
failed=""; \
$(foreach run,zero $(CORNERS),$(foreach part,$(CLOCKLOSS_PARTS),echo "clock-loss test, $(run), part $(part)"; \
  rm -f $(CLOCKLOSS_DIR)/timing_checks_$(run)_part$(part).tsv $(CLOCKLOSS_DIR)/rule_$(run)_part$(part).rst; \
  $(call run_sim,clockloss_tb,$(CLOCKLOSS_DIR)/$(run)_part$(part).log,CLOCKLOSS,$(call clockloss_options_$(run),$(part)) \
    $(CLOCKLOSS_NETLIST_FILES) +seed=$(SIM_SEED) +part=$(part)) || failed="$$failed $(run)-$(part)"; \
  $(if $(filter-out zero,$(run)),$(call sim_sdf_applied,$(CLOCKLOSS_DIR)/$(run)_part$(part).log) \
    || failed="$$failed $(run)-$(part)-sdf"; \
    $(call clockloss_rule,$(run),$(part)) > /dev/null || failed="$$failed $(run)-$(part)-checks";))) \
echo "failed netlist runs:$${failed:- none}" > $(CLOCKLOSS_DIR)/netlist.result
endef

clockloss-source: $(CLOCKLOSS_RTL) $(CLOCKLOSS_BENCH)
	@mkdir -p $(CLOCKLOSS_DIR)
	@$(clockloss_source_runs); grep -q ' none$$' $(CLOCKLOSS_DIR)/source.result

clockloss-netlist: $(LAYOUT)/final.v $(CLOCKLOSS_BENCH) $(CORNERS:%=$(CLOCKLOSS_DIR)/final_%.sdf) $(RESET_MONITOR)
	@mkdir -p $(CLOCKLOSS_DIR)
	@$(clockloss_netlist_runs); grep -q ' none$$' $(CLOCKLOSS_DIR)/netlist.result

# both sets run even when the first fails, and the report ends with the verdict over all runs
clockloss-test: $(CLOCKLOSS_RTL) $(LAYOUT)/final.v $(CLOCKLOSS_BENCH) $(CORNERS:%=$(CLOCKLOSS_DIR)/final_%.sdf) $(RESET_MONITOR)
	@mkdir -p $(CLOCKLOSS_DIR)
	@rm -f $(CLOCKLOSS_REPORT) $(CLOCKLOSS_REPORT).body $(CLOCKLOSS_DIR)/source.result $(CLOCKLOSS_DIR)/netlist.result
	@$(clockloss_source_runs)
	@$(clockloss_netlist_runs)
	@$(call clockloss_section,source,$(CLOCKLOSS_SEEDS:%=$(CLOCKLOSS_DIR)/source_seed%.log))
	@$(foreach run,zero $(CORNERS),$(call clockloss_section,$(run),$(CLOCKLOSS_PARTS:%=$(CLOCKLOSS_DIR)/$(run)_part%.log)))
	@{ echo "Clock-loss test"; echo "==============="; echo; \
	  echo "The source runs with seeds $(CLOCKLOSS_SEEDS), the netlist $(LAYOUT)/final.v with seed $(SIM_SEED)."; \
	  echo "The limits are 36 clk_ref cycles from the last edge of a stopped word clock to the"; \
	  echo "start of the action, 400 clk_ref cycles from the start of a loss-started switch to frame lock,"; \
	  echo "6.3 ns for every phase of clk_link at the mux output, and exactly 16 clk_link rises between"; \
	  echo "changes of the activity divider's top bit, outside the intervals that a link reset or a pause cuts."; \
	  echo "Under SDF every timing check must be one that the timing-check rule allows for the layout's"; \
	  echo "reset-release classes."; \
	  cat $(CLOCKLOSS_REPORT).body; echo; \
	  cat $(CLOCKLOSS_DIR)/source.result $(CLOCKLOSS_DIR)/netlist.result; \
	  } > $(CLOCKLOSS_REPORT)
	@rm -f $(CLOCKLOSS_REPORT).body
	@if [ "$$(grep -c ' none$$' $(CLOCKLOSS_REPORT))" = 2 ]; then echo "CLOCKLOSS PASS" >> $(CLOCKLOSS_REPORT); \
	  else echo "CLOCKLOSS FAIL" >> $(CLOCKLOSS_REPORT); fi
	@cat $(CLOCKLOSS_REPORT)
	@tail -1 $(CLOCKLOSS_REPORT) | grep -q '^CLOCKLOSS PASS$$'
