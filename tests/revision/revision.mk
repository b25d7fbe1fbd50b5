# revision test: the ID, the release probe and history reads with a register read in their wait
# states, on the source at several seeds and on the routed netlist with zero delay and with each
# corner's SDF, into one report of every run

REVISION_ROOT := $(patsubst %tests/revision/,%,$(dir $(lastword $(MAKEFILE_LIST))))
REVISION_RTL ?= $(RTL_FILES)
REVISION_SDC ?= $(SDC_MAIN)
REVISION_SEEDS ?= 1 2 3
REVISION_ID ?= 32'h4D52_0201
REVISION_DIR := $(CHECKS)/revision
REVISION_REPORT := $(CHECKS)/revision_test.rst
REVISION_BENCH := $(REVISION_ROOT)tb/milbank_rx_tb_pkg.sv $(REVISION_ROOT)tests/revision/revision_tb.sv
REVISION_DEFINES = "-DREVISION_ID=$(REVISION_ID)"

# the release before this one: its routed layout, the ID it reads and the cases that run on it
REVISION_PREVIOUS ?= build/eco
REVISION_PREVIOUS_ID ?= 4d520102
REVISION_PREVIOUS_CASES ?= ab
REVISION_PREVIOUS_REPORT := $(CHECKS)/revision_previous.rst

.PHONY: revision-test revision-source revision-netlist revision-previous

$(REVISION_DIR)/final_%.sdf: $(LAYOUT)/final.odb $(LAYOUT_LEFS) $(LAYOUT_LIBS) $(REVISION_SDC) \
  flow/corners.tcl flow/write_sdf.tcl
	@mkdir -p $(REVISION_DIR)
	CORNERS=$* SDF_DB=$(LAYOUT)/final.odb SDF_FILE=$@ SDC_MAIN=$(REVISION_SDC) \
	  $(call run_layout_check,flow/write_sdf.tcl,$(REVISION_DIR)/sdf_$*.log)

REVISION_SOURCE_FILES := $(CELL_DEFINES) $(CELL_MODELS) $(SRAM_MODELS) $(REVISION_RTL) $(REVISION_BENCH)
REVISION_NETLIST_FILES := $(CELL_MODELS) $(SRAM_MODELS) $(LAYOUT)/final.v $(REVISION_BENCH)
revision_options_zero = $(CELL_DEFINES)
revision_options_ss = -DUNIT_DELAY= $(call sim_sdf_options,ss,revision_tb.dut,$(REVISION_DIR)/final_ss.sdf,$(REVISION_DIR)/timing_checks_ss.tsv) $(monitor_options)
revision_options_ff = -DUNIT_DELAY= $(call sim_sdf_options,ff,revision_tb.dut,$(REVISION_DIR)/final_ff.sdf,$(REVISION_DIR)/timing_checks_ff.tsv) $(monitor_options)
revision_title_source = Source, seed $(1)
revision_title_zero = Zero delay
revision_title_ss = SDF at ss
revision_title_ff = SDF at ff

# one section of a report: the title, then the log's table
define revision_section
{ echo; echo "$(1)"; echo "$(1)" | tr -c '\n' '-'; echo; \
  sed -n 's/^revision: \{0,1\}//p' $(2) 2>/dev/null || echo "$(notdir $(2)) missing"; \
  } >> $(3).body;
endef

# timing checks of an SDF run, judged by the timing-check rule
revision_rule = $(call timing_rule,$(REVISION_DIR)/timing_checks_$(1).tsv,$(REVISION_DIR)/$(1).log,$(REVISION_DIR)/final_$(1).sdf,$(1),revision_tb.dut,revision test$(comma) SDF at $(1),$(REVISION_DIR)/rule_$(1).rst)
define revision_checks_line
{ echo; cat $(REVISION_DIR)/rule_$(1).rst 2>/dev/null || echo "rule_$(1).rst missing"; } >> $(REVISION_REPORT).body;
endef

# each set of runs leaves its list of failed runs in a result file
define revision_source_runs
failed=""; \
$(foreach seed,$(REVISION_SEEDS),echo "revision test, source, seed $(seed)"; \
  $(call run_sim,revision_tb,$(REVISION_DIR)/source_seed$(seed).log,REVISION,$(REVISION_DEFINES) \
    $(REVISION_SOURCE_FILES) +seed=$(seed)) || failed="$$failed source-$(seed)";) \
echo "failed source runs:$${failed:- none}" > $(REVISION_DIR)/source.result
endef

define revision_netlist_runs
failed=""; \
$(foreach run,zero $(CORNERS),echo "revision test, $(run)"; \
  rm -f $(REVISION_DIR)/timing_checks_$(run).tsv $(REVISION_DIR)/rule_$(run).rst; \
  $(call run_sim,revision_tb,$(REVISION_DIR)/$(run).log,REVISION,$(REVISION_DEFINES) $(revision_options_$(run)) \
    $(REVISION_NETLIST_FILES) +seed=$(SIM_SEED)) || failed="$$failed $(run)"; \
  $(if $(filter-out zero,$(run)),$(call sim_sdf_applied,$(REVISION_DIR)/$(run).log) || failed="$$failed $(run)-sdf"; \
    $(call revision_rule,$(run)) > /dev/null || failed="$$failed $(run)-checks";)) \
echo "failed netlist runs:$${failed:- none}" > $(REVISION_DIR)/netlist.result
endef

revision-source: $(REVISION_RTL) $(REVISION_BENCH)
	@mkdir -p $(REVISION_DIR)
	@$(revision_source_runs); cat $(REVISION_DIR)/source.result; grep -q ' none$$' $(REVISION_DIR)/source.result

revision-netlist: $(LAYOUT)/final.v $(REVISION_BENCH) $(CORNERS:%=$(REVISION_DIR)/final_%.sdf) $(RESET_MONITOR)
	@mkdir -p $(REVISION_DIR)
	@$(revision_netlist_runs); cat $(REVISION_DIR)/netlist.result; grep -q ' none$$' $(REVISION_DIR)/netlist.result

# both sets run even when the first fails, and the report ends with the verdict over all runs
revision-test: $(REVISION_RTL) $(LAYOUT)/final.v $(REVISION_BENCH) $(CORNERS:%=$(REVISION_DIR)/final_%.sdf) $(RESET_MONITOR)
	@mkdir -p $(REVISION_DIR)
	@rm -f $(REVISION_REPORT) $(REVISION_REPORT).body $(REVISION_DIR)/source.result $(REVISION_DIR)/netlist.result
	@$(revision_source_runs)
	@$(revision_netlist_runs)
	@$(foreach seed,$(REVISION_SEEDS),$(call revision_section,$(call revision_title_source,$(seed)),$(REVISION_DIR)/source_seed$(seed).log,$(REVISION_REPORT)))
	@$(foreach run,zero $(CORNERS),$(call revision_section,$(revision_title_$(run)),$(REVISION_DIR)/$(run).log,$(REVISION_REPORT)) \
	  $(if $(filter-out zero,$(run)),$(call revision_checks_line,$(run))))
	@{ echo "Revision test"; echo "============="; echo; \
	  echo "The source runs with seeds $(REVISION_SEEDS), the netlist $(LAYOUT)/final.v with seed $(SIM_SEED)."; \
	  echo "ID must read $(REVISION_ID). IRQ_ENABLE bit 6 must read back as written in every probe, the"; \
	  echo "restore must return the saved value, and irq must be high after exactly the hclk edges from the"; \
	  echo "set to the restore when IRQ_STATUS bit 6 is pending, and low otherwise. A history row read with"; \
	  echo "a register read in its wait states must equal the row read alone and the record of its frame,"; \
	  echo "and the register must read its expected value. CRC_FAILS and FREQ_WORD, each read with an ID"; \
	  echo "read in its wait states, must read 0 on the clean link. Under SDF every"; \
	  echo "timing check must be one that the timing-check rule allows for the layout's reset-release"; \
	  echo "classes ($(RESET_CLASSES))."; \
	  cat $(REVISION_REPORT).body; echo; \
	  cat $(REVISION_DIR)/source.result $(REVISION_DIR)/netlist.result; \
	  } > $(REVISION_REPORT)
	@rm -f $(REVISION_REPORT).body
	@if [ "$$(grep -c ' none$$' $(REVISION_REPORT))" = 2 ]; then echo "REVISION PASS" >> $(REVISION_REPORT); \
	  else echo "REVISION FAIL" >> $(REVISION_REPORT); fi
	@cat $(REVISION_REPORT)
	@tail -1 $(REVISION_REPORT) | grep -q '^REVISION PASS$$'

# the previous release's routed netlist at zero delay: the ID case must fail on its own ID and
# every probe case must pass, since the probe tells that release and this one from release 1.0
revision-previous: $(REVISION_PREVIOUS)/final.v $(REVISION_BENCH)
	@mkdir -p $(REVISION_DIR)
	@echo "revision test, cases $(REVISION_PREVIOUS_CASES) on $(REVISION_PREVIOUS)/final.v"
	@$(call run_sim,revision_tb,$(REVISION_DIR)/previous.log,REVISION,$(REVISION_DEFINES) $(CELL_DEFINES) \
	  $(CELL_MODELS) $(SRAM_MODELS) $(REVISION_PREVIOUS)/final.v $(REVISION_BENCH) +seed=$(SIM_SEED) \
	  +cases=$(REVISION_PREVIOUS_CASES)) && echo "the previous release passed every case" || true
	@rm -f $(REVISION_PREVIOUS_REPORT).body
	@$(call revision_section,Zero delay,$(REVISION_DIR)/previous.log,$(REVISION_PREVIOUS_REPORT))
	@missed=""; \
	grep -q '^revision: a .* read $(REVISION_PREVIOUS_ID), .* FAIL$$' $(REVISION_DIR)/previous.log \
	  || missed="$$missed ID"; \
	probes=$$(grep -c '^revision: b[0-9] .* pass$$' $(REVISION_DIR)/previous.log); \
	[ "$$probes" = 4 ] || missed="$$missed probe"; \
	{ echo "Revision test on the previous release"; echo "====================================="; echo; \
	  echo "Cases $(REVISION_PREVIOUS_CASES) on $(REVISION_PREVIOUS)/final.v with seed $(SIM_SEED). The ID case must fail"; \
	  echo "with $(REVISION_PREVIOUS_ID) and the four probe cases must pass."; \
	  cat $(REVISION_PREVIOUS_REPORT).body; echo; \
	  echo "ID case failed on $(REVISION_PREVIOUS_ID): $$(echo "$$missed" | grep -q ID && echo no || echo yes)"; \
	  echo "probe cases passed: $$probes of 4"; \
	  if [ -z "$$missed" ]; then echo "REVISION PREVIOUS PASS"; else echo "REVISION PREVIOUS FAIL"; fi; \
	  } > $(REVISION_PREVIOUS_REPORT); \
	rm -f $(REVISION_PREVIOUS_REPORT).body; \
	cat $(REVISION_PREVIOUS_REPORT); \
	[ -z "$$missed" ]
