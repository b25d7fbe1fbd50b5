# PHY power-up: the word clocks rest low for WORD_CLOCK_START after the resets are asserted
# (tb/milbank_rx_tb_pkg.sv). power-up-reset holds that time against the latest arrival of the
# reset assertion at the clock mux latches at ss. power-up-revision runs the revision test on a
# routed netlist at five seeds, with zero delay and each corner's SDF, and every timing check under
# SDF must be one that the timing-check rule allows. power-up-bad holds two inputs on which the
# rule must fail: an ff SDF with one clk_link register's hold requirement raised, and the first
# SDF run with checks on the mux's sides judged against a class list without them. The word
# clocks started with the resets are run as well and reported, since that power-up failed the
# rule on release 2.0's layout.

POWER_UP_ROOT := $(patsubst %tests/power_up/,%,$(dir $(lastword $(MAKEFILE_LIST))))
POWER_UP_PACKAGE := $(POWER_UP_ROOT)tb/milbank_rx_tb_pkg.sv
WORD_CLOCK_START := $(shell sed -n 's/^ *localparam real WORD_CLOCK_START = \([0-9.]*\);.*/\1/p' $(POWER_UP_PACKAGE))
POWER_UP_MARGIN := 5.0
POWER_UP_SEEDS ?= 1 2 3 4 5
POWER_UP_RUNS := zero $(CORNERS)
POWER_UP_ID_READ ?=
POWER_UP_LABEL ?= $(LAYOUT)/final.v
POWER_UP_DIR ?= $(CHECKS)/power_up
POWER_UP_REPORT ?= $(CHECKS)/power_up_revision.rst
POWER_UP_BAD_REPORT ?= $(CHECKS)/power_up_bad.rst
POWER_UP_JOBS ?= 2
POWER_UP_ARGS ?=
POWER_UP_HOLD_INSTANCE := activity_count[0]$$_DFFE_PP0P_
POWER_UP_HOLD_VALUE := 3.0

.PHONY: power-up-reset power-up-revision power-up-bad

# timing of the reset assertion on the final layout
power-up-reset: $(LAYOUT)/final.odb $(LAYOUT_LEFS) $(LAYOUT_LIBS) $(REVISION_SDC) $(POWER_UP_PACKAGE) \
  flow/corners.tcl flow/report_power_up.tcl
	@mkdir -p $(POWER_UP_DIR)
	@test -n "$(WORD_CLOCK_START)" || { echo "no WORD_CLOCK_START in $(POWER_UP_PACKAGE)"; exit 1; }
	@rm -f $(POWER_UP_DIR)/reset.rpt
	( CORNERS=ss POWER_UP_DB=$(LAYOUT)/final.odb SDC_MODE=$(REVISION_SDC) REPORT=$(POWER_UP_DIR)/reset.rpt \
	  WORD_CLOCK_START=$(WORD_CLOCK_START) POWER_UP_MARGIN=$(POWER_UP_MARGIN) \
	  $(call run_layout_check,flow/report_power_up.tcl,$(POWER_UP_DIR)/reset.log) ) \
	  || { head -1 $(POWER_UP_DIR)/reset.rpt 2>/dev/null; exit 1; }
	@cat $(POWER_UP_DIR)/reset.rpt

# one run, named RUN_SEED: the simulator's verdict, the failed cases and, under SDF, the timing
# checks; the recipe ends with 0 so that the other runs still go
power_up_sdf_zero =
power_up_sdf_ss = -DUNIT_DELAY= $(call sim_sdf_options,ss,revision_tb.dut,$(REVISION_DIR)/final_ss.sdf,$(1)) $(monitor_options)
power_up_sdf_ff = -DUNIT_DELAY= $(call sim_sdf_options,ff,revision_tb.dut,$(REVISION_DIR)/final_ff.sdf,$(1)) $(monitor_options)
power_up_options_zero = $(CELL_DEFINES)
power_up_options_ss = $(call power_up_sdf_ss,$(1))
power_up_options_ff = $(call power_up_sdf_ff,$(1))
power_up_rule = $(call timing_rule,$(POWER_UP_DIR)/timing_checks_$(1)_$(2).tsv,$(POWER_UP_DIR)/$(1)_$(2).log,$(REVISION_DIR)/final_$(1).sdf,$(1),revision_tb.dut,power-up run at $(1)$(comma) seed $(2),$(POWER_UP_DIR)/rule_$(1)_$(2).rst,--summary $(POWER_UP_DIR)/rule_$(1)_$(2).counts $(3))

define power_up_run
$$(POWER_UP_DIR)/$(1)_%.result: $$(LAYOUT)/final.v $$(REVISION_BENCH) $$(if $$(filter-out zero,$(1)),$$(REVISION_DIR)/final_$(1).sdf $$(RESET_MONITOR))
	@mkdir -p $$(POWER_UP_DIR)
	@echo "power-up revision run, $(1), seed $$*"
	@log=$$(POWER_UP_DIR)/$(1)_$$*.log; checks=$$(POWER_UP_DIR)/timing_checks_$(1)_$$*.tsv; \
	rm -f $$$$checks $$(POWER_UP_DIR)/rule_$(1)_$$*.rst $$(POWER_UP_DIR)/rule_$(1)_$$*.counts; \
	if $$(call run_sim,revision_tb,$$$$log,REVISION,$$(REVISION_DEFINES) $$(call power_up_options_$(1),$$$$checks) \
	    $$(REVISION_NETLIST_FILES) +seed=$$* $$(POWER_UP_ARGS)); then sim=pass; else sim=FAIL; fi; \
	cases=$$$$(sed -n 's/^revision: \([0-9]*\) cases, \([0-9]*\) failed, .*/\1 \2/p' $$$$log | head -1); \
	rows=$$$$(grep -c '^revision: [a-z][0-9]* .* FAIL$$$$' $$$$log); \
	idreads=0; [ -z "$$(POWER_UP_ID_READ)" ] || idreads=$$$$(grep '^revision: [a-z][0-9]* .* FAIL$$$$' $$$$log | grep -c '$$(POWER_UP_ID_READ)'); \
	if [ $(1) = zero ]; then sdf=-; counts="- - - - - -"; \
	else sdf=no; $$(call sim_sdf_applied,$$$$log) && sdf=yes; \
	  $$(call power_up_rule,$(1),$$*) > /dev/null; \
	  counts=$$$$(cat $$(POWER_UP_DIR)/rule_$(1)_$$*.counts 2>/dev/null || echo "missing - - - - -"); fi; \
	printf '%-4s  %4s  %-4s  %5s  %6s  %3s  %5s  %-3s  %6s  %8s  %3s  %3s  %3s  %7s\n' $(1) $$* $$$$sim $$$${cases:-- -} $$$$idreads \
	  $$$$((rows - idreads)) $$$$sdf $$$$counts > $$@.new && mv $$@.new $$@
endef
$(foreach run,$(POWER_UP_RUNS),$(eval $(call power_up_run,$(run))))

# A run holds when its summary line is there, no case fails (on the release before this one, only
# the ID reads that return its own ID, POWER_UP_ID_READ, fail, and the ID case among them), its SDF
# was applied in full and the timing-check rule allows every check.
power-up-revision: $(LAYOUT)/final.v $(REVISION_BENCH) $(CORNERS:%=$(REVISION_DIR)/final_%.sdf) $(RESET_MONITOR)
	@rm -f $(POWER_UP_DIR)/*.result $(POWER_UP_REPORT)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(POWER_UP_JOBS) -k \
	  $(foreach run,$(POWER_UP_RUNS),$(POWER_UP_SEEDS:%=$(POWER_UP_DIR)/$(run)_%.result)) || true
	@missed=""; \
	for run in $(POWER_UP_RUNS); do for seed in $(POWER_UP_SEEDS); do \
	  result=$(POWER_UP_DIR)/$${run}_$$seed.result; log=$(POWER_UP_DIR)/$${run}_$$seed.log; \
	  if [ ! -f $$result ]; then missed="$$missed $$run-$$seed"; continue; fi; \
	  set -- $$(cat $$result); \
	  [ $$# = 14 ] && [ "$$4" != - ] && [ "$$7" = 0 ] || { missed="$$missed $$run-$$seed"; continue; }; \
	  if [ -z "$(POWER_UP_ID_READ)" ]; then [ "$$3" = pass ] && [ "$$5" = 0 ] || missed="$$missed $$run-$$seed"; \
	  else grep -q '^revision: a .* read $(POWER_UP_ID_READ), .* FAIL$$' $$log || missed="$$missed $$run-$$seed"; fi; \
	  if [ $$run != zero ]; then [ "$$8" = yes ] && [ "$${14}" = 0 ] || missed="$$missed $$run-$$seed"; fi; \
	done; done; \
	{ echo "Revision test with the PHY power-up"; echo "==================================="; echo; \
	  echo "Netlist $(POWER_UP_LABEL), seeds $(POWER_UP_SEEDS)$(if $(POWER_UP_ARGS),$(comma) $(POWER_UP_ARGS)). The word clocks rest low"; \
	  echo "for $(if $(filter +word_clocks_at_reset,$(POWER_UP_ARGS)),0,$(WORD_CLOCK_START)) ns after the resets are asserted. Every run must end with its summary and pass"; \
	  echo "every case$(if $(POWER_UP_ID_READ), but the ID reads that return $(POWER_UP_ID_READ)$(comma) the ID case among them)$(comma) and"; \
	  echo "under SDF have every timing check allowed by the timing-check rule, with the layout's"; \
	  echo "reset-release classes ($(RESET_CLASSES))."; echo; \
	  echo "ID counts the failed reads that return $(or $(POWER_UP_ID_READ),a previous ID), other the other failed cases."; echo; \
	  echo "The checks are counted by the rule's classes: a crossing's first stage, classes (a), (b) and"; \
	  echo "(c) of the reset-release check, and refused, the checks that the rule does not allow."; echo; \
	  echo "====  ====  ====  =====  ======  ===  =====  ===  ======  ========  ===  ===  ===  ======="; \
	  echo "run   seed  sim   cases  failed  ID   other  SDF  checks  crossing  (a)  (b)  (c)  refused"; \
	  echo "====  ====  ====  =====  ======  ===  =====  ===  ======  ========  ===  ===  ===  ======="; \
	  for run in $(POWER_UP_RUNS); do for seed in $(POWER_UP_SEEDS); do \
	    cat $(POWER_UP_DIR)/$${run}_$$seed.result 2>/dev/null || echo "$$run  $$seed  no result"; done; done; \
	  echo "====  ====  ====  =====  ======  ===  =====  ===  ======  ========  ===  ===  ===  ======="; echo; \
	  echo "Recovery and removal checks allowed, and checks not allowed, by run and seed (times in ps)::"; echo; \
	  for run in $(CORNERS); do for seed in $(POWER_UP_SEEDS); do \
	    grep '^    \$$' $(POWER_UP_DIR)/rule_$${run}_$$seed.rst 2>/dev/null | sed "s/^    /    $$run $$seed  /"; done; done; echo; \
	  echo "Runs missed:$${missed:- none}"; \
	  if [ -z "$$missed" ]; then echo "POWER-UP REVISION PASS"; else echo "POWER-UP REVISION FAIL"; fi; \
	  } > $(POWER_UP_REPORT); \
	cat $(POWER_UP_REPORT); [ -z "$$missed" ]

# the ff SDF with one clk_link register's hold requirement raised, so that its check fires at
# every clk_link edge once the link runs
$(POWER_UP_DIR)/raised_hold_ff_$(POWER_UP_HOLD_VALUE).sdf: $(REVISION_DIR)/final_ff.sdf $(POWER_UP_ROOT)tests/power_up/raise_hold.py
	@mkdir -p $(POWER_UP_DIR)
	python3 $(POWER_UP_ROOT)tests/power_up/raise_hold.py $< '$(POWER_UP_HOLD_INSTANCE)' $(POWER_UP_HOLD_VALUE) $@

# Each bad input must fail the rule, with a verdict of refused checks (status 1), not one of a
# run that the rule cannot judge: a run that stops early or without its SDF proves nothing. The
# third input is the first SDF run of power-up-revision with a recovery or removal check on the
# mux's sides, judged with the mux's two side groups left out of the class list.
POWER_UP_BAD_WITHOUT := 'u_clock_mux.u_sync_*' 'u_clock_mux.enable_*'
POWER_UP_SDF_RUNS := $(foreach corner,$(CORNERS),$(POWER_UP_SEEDS:%=$(corner)_%))
power-up-bad: $(LAYOUT)/final.v $(REVISION_BENCH) $(CORNERS:%=$(REVISION_DIR)/final_%.sdf) $(RESET_MONITOR) \
  $(POWER_UP_DIR)/raised_hold_ff_$(POWER_UP_HOLD_VALUE).sdf $(POWER_UP_SDF_RUNS:%=$(POWER_UP_DIR)/%.result)
	@mkdir -p $(POWER_UP_DIR)
	@rm -f $(POWER_UP_BAD_REPORT) $(POWER_UP_DIR)/bad_*.tsv $(POWER_UP_DIR)/bad_*.rst
	@echo "power-up, recorded: word clocks from time zero, SDF at ff"
	@$(call run_sim,revision_tb,$(POWER_UP_DIR)/bad_start.log,REVISION,$(REVISION_DEFINES) -DUNIT_DELAY= \
	  $(call sim_sdf_options,ff,revision_tb.dut,$(REVISION_DIR)/final_ff.sdf,$(POWER_UP_DIR)/bad_start.tsv) \
	  $(monitor_options) $(REVISION_NETLIST_FILES) +seed=$(SIM_SEED) +word_clocks_at_reset) || true
	@echo 'power-up bad input 1: raised hold on $(POWER_UP_HOLD_INSTANCE), SDF at ff'
	@$(call run_sim,revision_tb,$(POWER_UP_DIR)/bad_hold.log,REVISION,$(REVISION_DEFINES) -DUNIT_DELAY= \
	  $(call sim_sdf_options,ff,revision_tb.dut,$(POWER_UP_DIR)/raised_hold_ff_$(POWER_UP_HOLD_VALUE).sdf,$(POWER_UP_DIR)/bad_hold.tsv) \
	  $(monitor_options) $(REVISION_NETLIST_FILES) +seed=$(SIM_SEED)) || true
	@missed=""; \
	side_run=""; \
	for run in $(POWER_UP_SDF_RUNS); do \
	  if grep -E 'u_clock_mux\.(u_sync_|enable_)' $(POWER_UP_DIR)/timing_checks_$$run.tsv 2>/dev/null | grep -qE '\$$(recovery|removal)'; then \
	    side_run=$$run; break; \
	  fi; \
	done; \
	[ -n "$$side_run" ] || missed="$$missed no-run-with-side-checks"; \
	side_corner=$${side_run%_*}; \
	for bad in start hold; do \
	  log=$(POWER_UP_DIR)/bad_$$bad.log; \
	  grep -q '^revision: [0-9]* cases, [0-9]* failed' $$log || missed="$$missed $$bad-incomplete"; \
	  $(call sim_sdf_applied,$$log) || missed="$$missed $$bad-sdf"; \
	done; \
	$(call timing_rule,$(POWER_UP_DIR)/bad_start.tsv,$(POWER_UP_DIR)/bad_start.log,$(REVISION_DIR)/final_ff.sdf,ff,revision_tb.dut,word clocks from time zero,$(POWER_UP_DIR)/bad_start.rst) > /dev/null; \
	[ $$? -le 1 ] || missed="$$missed start-not-judged"; \
	$(call timing_rule,$(POWER_UP_DIR)/bad_hold.tsv,$(POWER_UP_DIR)/bad_hold.log,$(POWER_UP_DIR)/raised_hold_ff_$(POWER_UP_HOLD_VALUE).sdf,ff,revision_tb.dut,bad input 1: raised hold,$(POWER_UP_DIR)/bad_hold.rst) > /dev/null; \
	[ $$? = 1 ] || missed="$$missed hold-not-refused"; \
	side_status=2; \
	$(foreach corner,$(CORNERS),if [ "$$side_corner" = $(corner) ]; then \
	  $(call timing_rule,$(POWER_UP_DIR)/timing_checks_$$side_run.tsv,$(POWER_UP_DIR)/$$side_run.log,$(REVISION_DIR)/final_$(corner).sdf,$(corner),revision_tb.dut,bad input 2: $$side_run without the mux's sides,$(POWER_UP_DIR)/bad_classes.rst,$(POWER_UP_BAD_WITHOUT:%=--without %)) > /dev/null; \
	  side_status=$$?; \
	fi; ) \
	[ $$side_status = 1 ] || missed="$$missed classes-not-refused"; \
	held=$$(tail -n +2 $(POWER_UP_DIR)/bad_hold.tsv 2>/dev/null | grep -F '$(POWER_UP_HOLD_INSTANCE)' | grep -c hold); \
	first=$$(tail -n +2 $(POWER_UP_DIR)/bad_hold.tsv 2>/dev/null | grep -F '$(POWER_UP_HOLD_INSTANCE)' | head -1 | cut -f1); \
	[ "$$held" -gt 0 ] && grep -qF '$(POWER_UP_HOLD_INSTANCE)' $(POWER_UP_DIR)/bad_hold.rst \
	  || missed="$$missed hold-not-on-the-raised-register"; \
	refused() { sed -n 's/^\([0-9]*\) checks in .*: \([0-9]*\) allowed, \([0-9]*\) not allowed.*/\3 of \1/p' $$1 2>/dev/null; }; \
	{ echo "Inputs that must fail the timing-check rule"; echo "==========================================="; echo; \
	  echo "Netlist $(LAYOUT)/final.v. Each input must end with checks that the rule does not allow."; echo; \
	  echo '1. Hold requirement of $(POWER_UP_HOLD_INSTANCE) raised to $(POWER_UP_HOLD_VALUE) ns, SDF at ff, seed $(SIM_SEED):'; \
	  echo "   $$(refused $(POWER_UP_DIR)/bad_hold.rst) checks not allowed, $$held hold checks of that register, the first at $${first:-?} ps."; \
	  echo "2. Run $${side_run:-none}, the first with checks on the mux's sides, judged without the mux's side groups ($(POWER_UP_BAD_WITHOUT)):"; \
	  echo "   $$(refused $(POWER_UP_DIR)/bad_classes.rst) checks not allowed."; \
	  echo "Recorded, not required: word clocks started with the resets (+word_clocks_at_reset), SDF at ff, seed $(SIM_SEED):"; \
	  echo "   $$(refused $(POWER_UP_DIR)/bad_start.rst) checks not allowed."; \
	  for bad in hold classes start; do echo; cat $(POWER_UP_DIR)/bad_$$bad.rst 2>/dev/null || echo "bad_$$bad.rst missing"; done; \
	  echo; echo "Inputs that did not fail as required:$${missed:- none}"; \
	  if [ -z "$$missed" ]; then echo "POWER-UP BAD INPUTS FAIL AS REQUIRED"; else echo "POWER-UP BAD INPUTS NOT SHOWN"; fi; \
	  } > $(POWER_UP_BAD_REPORT); \
	cat $(POWER_UP_BAD_REPORT); [ -z "$$missed" ]

# the same runs on release 1.2's layout, rebuilt by make release-1.2, with its views and
# constraints; its ID reads return 1.2's ID, which the revision test takes for a fault
POWER_UP_PREVIOUS := build/release_1.2/src/build
POWER_UP_PREVIOUS_VIEWS := $(POWER_UP_PREVIOUS)/flow/views
.PHONY: power-up-previous
power-up-previous: $(POWER_UP_PREVIOUS)/metal/final.v
	$(MAKE) --no-print-directory power-up-reset power-up-revision LAYOUT=$(POWER_UP_PREVIOUS)/metal \
	  CHECKS=$(CHECKS)/release_1.2 POWER_UP_ID_READ=4d520102 POWER_UP_LABEL="of release 1.2 ($(POWER_UP_PREVIOUS)/metal/final.v)" \
	  LAYOUT_LEFS="$(SRAMS:%=$(POWER_UP_PREVIOUS_VIEWS)/%.lef)" LAYOUT_LIBS="$(SRAMS:%=$(POWER_UP_PREVIOUS_VIEWS)/%_TT_1p8V_25C.lib)" \
	  REVISION_SDC=$(POWER_UP_PREVIOUS)/metal/src/constraints/milbank_rx_full.sdc
