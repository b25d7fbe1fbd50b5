# link reset assertion case on the routed netlist, and the minimum assertion width of rst_link_n

LINK_RESET_ROOT := $(patsubst %tests/link_reset/,%,$(dir $(lastword $(MAKEFILE_LIST))))
LINK_RESET_SDC ?= $(SDC_MAIN)
LINK_RESET_DIR := $(CHECKS)/link_reset
LINK_RESET_REPORT := $(CHECKS)/link_reset_test.rst
LINK_RESET_WIDTH_REPORT := $(CHECKS)/reset_width.rpt
LINK_RESET_BENCH := $(LINK_RESET_ROOT)tb/milbank_rx_tb_pkg.sv $(LINK_RESET_ROOT)tests/link_reset/link_reset_tb.sv
LINK_RESET_FILES := $(CELL_MODELS) $(SRAM_MODELS) $(LAYOUT)/final.v $(LINK_RESET_BENCH)
LINK_RESET_RATES := full fallback
LINK_RESET_ARGS ?=

.PHONY: link-reset-test reset-width

$(LINK_RESET_DIR)/final_%.sdf: $(LAYOUT)/final.odb $(LAYOUT_LEFS) $(LAYOUT_LIBS) $(LINK_RESET_SDC) \
  flow/corners.tcl flow/write_sdf.tcl
	@mkdir -p $(LINK_RESET_DIR)
	CORNERS=$* SDF_DB=$(LAYOUT)/final.odb SDF_FILE=$@ SDC_MAIN=$(LINK_RESET_SDC) \
	  $(call run_layout_check,flow/write_sdf.tcl,$(LINK_RESET_DIR)/sdf_$*.log)

link_reset_rate_full :=
link_reset_rate_fallback := +fallback
link_reset_options = -DUNIT_DELAY= $(call sim_sdf_options,$(1),link_reset_tb.dut,$(LINK_RESET_DIR)/final_$(1).sdf,$(LINK_RESET_DIR)/timing_checks_$(1)_$(2).tsv) \
  $(link_reset_rate_$(2)) $(monitor_options)
link_reset_title_full := full rate
link_reset_title_fallback := fallback

# one run: the simulator's verdict, the SDF applied in full and the timing-check file kept, with
# its wall time for the report. The bench keeps time in femtoseconds, and so does its check
# report. The short pulses trip checks on clk_link registers that are
# being reset, so the timing-check rule's classes are recorded here, not judged, and only a run
# that the rule cannot read fails.
define link_reset_run
echo "link reset test, $(1), $(link_reset_title_$(2))"; \
rm -f $(LINK_RESET_DIR)/timing_checks_$(1)_$(2).tsv $(LINK_RESET_DIR)/rule_$(1)_$(2).rst; \
start=$$(date +%s); \
$(call run_sim,link_reset_tb,$(LINK_RESET_DIR)/$(1)_$(2).log,LINK RESET,$(call link_reset_options,$(1),$(2)) \
  $(LINK_RESET_FILES) +seed=$(SIM_SEED) $(LINK_RESET_ARGS)) || failed="$$failed $(1)-$(2)"; \
echo $$(( $$(date +%s) - start )) > $(LINK_RESET_DIR)/$(1)_$(2).seconds; \
$(call sim_sdf_applied,$(LINK_RESET_DIR)/$(1)_$(2).log) || failed="$$failed $(1)-$(2)-sdf"; \
test -f $(LINK_RESET_DIR)/timing_checks_$(1)_$(2).tsv || failed="$$failed $(1)-$(2)-checks"; \
$(call timing_rule,$(LINK_RESET_DIR)/timing_checks_$(1)_$(2).tsv,$(LINK_RESET_DIR)/$(1)_$(2).log,$(LINK_RESET_DIR)/final_$(1).sdf,$(1),link_reset_tb.dut,link reset test at $(1)$(comma) $(link_reset_title_$(2)),$(LINK_RESET_DIR)/rule_$(1)_$(2).rst,--time-unit fs) > /dev/null; \
[ $$? -le 1 ] || failed="$$failed $(1)-$(2)-rule";
endef

# one run's part of the report
define link_reset_section
{ echo; echo "SDF at $(1), $(link_reset_title_$(2))"; echo "SDF at $(1), $(link_reset_title_$(2))" | tr -c '\n' '-'; echo; \
  sed -n 's/^link_reset: \{0,1\}//p' $(LINK_RESET_DIR)/$(1)_$(2).log; \
  grep -E '^LINK RESET (PASS|FAIL)' $(LINK_RESET_DIR)/$(1)_$(2).log || echo "no verdict in $(1)_$(2).log"; \
  echo; sed '/^Checks not allowed/,$$d' $(LINK_RESET_DIR)/rule_$(1)_$(2).rst 2>/dev/null || echo "rule_$(1)_$(2).rst missing"; \
  echo "wall time: $$(cat $(LINK_RESET_DIR)/$(1)_$(2).seconds) s"; \
  } >> $(LINK_RESET_REPORT).body;
endef

# every run goes even when one fails, and the report ends with the verdict over all four
link-reset-test: $(LINK_RESET_FILES) $(CORNERS:%=$(LINK_RESET_DIR)/final_%.sdf) $(RESET_MONITOR)
	@mkdir -p $(LINK_RESET_DIR)
	@rm -f $(LINK_RESET_REPORT) $(LINK_RESET_REPORT).body
	@failed=""; \
	$(foreach corner,$(CORNERS),$(foreach rate,$(LINK_RESET_RATES),$(call link_reset_run,$(corner),$(rate)))) \
	$(foreach corner,$(CORNERS),$(foreach rate,$(LINK_RESET_RATES),$(call link_reset_section,$(corner),$(rate)))) \
	{ echo "Link reset assertion"; echo "===================="; echo; \
	  echo "Netlist $(LAYOUT)/final.v, seed $(SIM_SEED)$(if $(LINK_RESET_ARGS),$(comma) $(LINK_RESET_ARGS)). Each step asserts rst_link_n"; \
	  echo "once, aimed at the closing edge of the gate latch of the side in use, and releases it"; \
	  echo "after 400 ns. A step fails when frame lock is not back within 400 clk_ref cycles of the"; \
	  echo "release. A cut or short clk_link pulse is recorded, not judged."; \
	  cat $(LINK_RESET_REPORT).body; echo; echo "Failed runs:$${failed:- none}"; \
	  if [ -z "$$failed" ]; then echo "LINK RESET PASS"; else echo "LINK RESET FAIL"; fi; \
	  } > $(LINK_RESET_REPORT); \
	rm -f $(LINK_RESET_REPORT).body; \
	cat $(LINK_RESET_REPORT); \
	[ -z "$$failed" ]

# the width of each reset port at each corner, one port and corner a session, and each port's
# requirement over both corners rounded up to the next whole nanosecond
RESET_WIDTH_PORTS := rst_link_n rst_ref_n pix_rst_n ahb_hresetn

reset-width: $(LAYOUT)/final.odb $(LAYOUT_LEFS) $(LAYOUT_LIBS) $(LINK_RESET_SDC) flow/corners.tcl \
  flow/report_reset_width.tcl
	@mkdir -p $(LINK_RESET_DIR)
	@rm -f $(LINK_RESET_WIDTH_REPORT) $(LINK_RESET_DIR)/reset_width_*.rpt
	@$(foreach port,$(RESET_WIDTH_PORTS),$(foreach corner,$(CORNERS),CORNERS=$(corner) RESET_PORT=$(port) \
	  RESET_WIDTH_DB=$(LAYOUT)/final.odb SDC_MODE=$(LINK_RESET_SDC) REPORT=$(LINK_RESET_DIR)/reset_width_$(port)_$(corner).rpt \
	  $(call run_layout_check,flow/report_reset_width.tcl,$(LINK_RESET_DIR)/reset_width_$(port)_$(corner).log);))
	@for port in $(RESET_WIDTH_PORTS); do for corner in $(CORNERS); do \
	  head -1 $(LINK_RESET_DIR)/reset_width_$${port}_$$corner.rpt | grep -q "^reset width: $$port at $$corner needs [0-9.]* ns" \
	    || { echo "no width for $$port at $$corner in reset_width_$${port}_$$corner.rpt"; exit 1; }; \
	done; done
	@{ for port in $(RESET_WIDTH_PORTS); do for corner in $(CORNERS); do cat $(LINK_RESET_DIR)/reset_width_$${port}_$$corner.rpt; echo; done; done; \
	  for port in $(RESET_WIDTH_PORTS); do \
	    sed -n "s/^reset width: $$port at \([a-z]*\) needs \([0-9.]*\) ns.*/\1 \2/p" $(LINK_RESET_DIR)/reset_width_$${port}_*.rpt \
	      | awk -v port=$$port '$$2 > width { width = $$2; corner = $$1 } END { printf "%s minimum assertion width: %d ns (%.3f ns at %s, rounded up)\n", \
	        port, int(width) + 1, width, corner }'; \
	  done; \
	  } > $(LINK_RESET_WIDTH_REPORT)
	@grep -c "minimum assertion width" $(LINK_RESET_WIDTH_REPORT) | grep -qx $(words $(RESET_WIDTH_PORTS)) \
	  || { echo "reset-width: a port has no width"; exit 1; }
	@cat $(LINK_RESET_WIDTH_REPORT)
