# static configuration: what the source does when FAIL_THRESHOLD, LOCK_TIMEOUT or all four
# configuration registers change while the link runs, each run into one report

STATIC_CONFIG_ROOT := $(patsubst %tests/static_config/,%,$(dir $(lastword $(MAKEFILE_LIST))))
STATIC_CONFIG_RTL ?= $(RTL_FILES)
STATIC_CONFIG_DIR := $(CHECKS)/static_config
STATIC_CONFIG_REPORT := $(CHECKS)/static_config.rst
STATIC_CONFIG_PACKAGE := $(STATIC_CONFIG_ROOT)tb/milbank_rx_tb_pkg.sv
STATIC_CONFIG_TESTS := $(STATIC_CONFIG_ROOT)tests/static_config

# a run's options can be extended from the command line, to show a check failing on a bad input
STATIC_THRESHOLD_OPTIONS ?=
STATIC_TIMEOUT_OPTIONS ?=
STATIC_RESET_OPTIONS ?=

# the deframer alone for the mixed threshold sample, the whole source for the others
STATIC_THRESHOLD_FILES := $(filter %/milbank_rx_pkg.sv %/sram_512x32.sv %/deframer.sv,$(STATIC_CONFIG_RTL)) \
  $(filter %_32x512_8.v,$(SRAM_MODELS)) $(STATIC_CONFIG_PACKAGE) $(STATIC_CONFIG_TESTS)/threshold_mix_tb.sv
STATIC_CONFIG_FILES := $(CELL_DEFINES) $(CELL_MODELS) $(SRAM_MODELS) $(STATIC_CONFIG_RTL) $(STATIC_CONFIG_PACKAGE) \
  $(STATIC_CONFIG_TESTS)/static_config_tb.sv

static_config_title_threshold := Mixed FAIL_THRESHOLD sample
static_config_title_timeout := LOCK_TIMEOUT below the running count
static_config_title_reset := ahb_hresetn alone in traffic
static_config_prefix_threshold := threshold
static_config_prefix_timeout := timeout
static_config_prefix_reset := reset
static_config_options_timeout = $(STATIC_TIMEOUT_OPTIONS)
static_config_options_reset = $(STATIC_RESET_OPTIONS)

.PHONY: static-config

static-config: $(STATIC_CONFIG_RTL) $(STATIC_CONFIG_PACKAGE) $(STATIC_CONFIG_TESTS)/threshold_mix_tb.sv \
  $(STATIC_CONFIG_TESTS)/static_config_tb.sv
	@mkdir -p $(STATIC_CONFIG_DIR)
	@rm -f $(STATIC_CONFIG_REPORT) $(STATIC_CONFIG_REPORT).body
	@failed=""; \
	echo "static configuration, threshold"; \
	$(call run_sim,threshold_mix_tb,$(STATIC_CONFIG_DIR)/threshold.log,THRESHOLD,$(STATIC_THRESHOLD_FILES) \
	  $(STATIC_THRESHOLD_OPTIONS)) || failed="$$failed threshold"; \
	$(foreach run,timeout reset,echo "static configuration, $(run)"; \
	  $(call run_sim,static_config_tb,$(STATIC_CONFIG_DIR)/$(run).log,STATIC,$(STATIC_CONFIG_FILES) +case=$(run) \
	    +seed=$(SIM_SEED) $(static_config_options_$(run))) || failed="$$failed $(run)";) \
	$(foreach run,threshold timeout reset,{ echo; echo "$(static_config_title_$(run))"; \
	  echo "$(static_config_title_$(run))" | tr -c '\n' '-'; echo; \
	  sed -n 's/^$(static_config_prefix_$(run)): //p' $(STATIC_CONFIG_DIR)/$(run).log 2>/dev/null \
	    || echo "$(run).log missing"; \
	  grep -E '^(ERROR|FATAL)' $(STATIC_CONFIG_DIR)/$(run).log | head -5 | sed 's/^/    /'; \
	  } >> $(STATIC_CONFIG_REPORT).body;) \
	{ echo "Static configuration test"; echo "========================="; echo; \
	  echo "Each run shows the source breaking the rule that FAIL_THRESHOLD, FALLBACK_FRAMES, LOCK_TIMEOUT"; \
	  echo "and CDR_GAIN stay static while the link runs, with seed $(SIM_SEED)."; \
	  cat $(STATIC_CONFIG_REPORT).body; echo; echo "Failed runs:$${failed:- none}"; \
	  if [ -z "$$failed" ]; then echo "STATIC CONFIG PASS"; else echo "STATIC CONFIG FAIL"; fi; \
	  } > $(STATIC_CONFIG_REPORT); \
	rm -f $(STATIC_CONFIG_REPORT).body; \
	cat $(STATIC_CONFIG_REPORT); \
	[ -z "$$failed" ]
