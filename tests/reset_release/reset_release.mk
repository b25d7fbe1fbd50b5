RESET_RELEASE_ROOT := $(patsubst %tests/reset_release/,%,$(dir $(lastword $(MAKEFILE_LIST))))
RESET_RELEASE_SCRIPT := $(RESET_RELEASE_ROOT)scripts/reset_release.py
RESET_RELEASE_SDC ?= $(SDC_MAIN)
RESET_RELEASE_PROOFS ?= $(RESET_RELEASE_ROOT)doc/specification.rst
RESET_RELEASE_DIR := $(CHECKS)/reset_release
RESET_RELEASE_REPORT := $(CHECKS)/reset_release.rst
RESET_RELEASE_BAD_DIR := $(CHECKS)/reset_release_bad
RESET_RELEASE_BAD_REPORT := $(CHECKS)/reset_release_bad.rst
RESET_RELEASE_BAD_INSTANCE := u_clock_mux.u_sync_want_ls
# the layout stage checked: final, or place for an early look before the clock tree
RESET_RELEASE_STAGE ?= final

.PHONY: reset-release reset-release-previous reset-release-bad

# one netlist: the constraints' clocks and synchronizer lists, the registers to time, the timing
# at each corner in a run of its own, then the verdict; the last argument may let the
# verdict fail without ending the recipe
reset_release_inputs = --netlist $(1) --liberty $(LIB_SLOW) $(LAYOUT_LIBS) --clocks $(2)/clocks.tsv \
  --proofs $(RESET_RELEASE_PROOFS)
define reset_release_check
@mkdir -p $(2)
@rm -f $(2)/clocks.tsv $(2)/requests.tsv $(2)/timing_ss.tsv $(2)/timing_ff.tsv $(2)/classes.json $(3)
( CORNERS=ss RESET_RELEASE_STEP=clocks RESET_RELEASE_DB=$(LAYOUT)/$(RESET_RELEASE_STAGE).odb SDC_MODE=$(RESET_RELEASE_SDC) \
  RESET_RELEASE_OUT=$(2)/clocks.tsv $(call run_layout_check,flow/report_reset_release.tcl,$(2)/clocks.log) )
timeout $(CHECK_TIME_LIMIT) python3 $(RESET_RELEASE_SCRIPT) requests $(call reset_release_inputs,$(1),$(2)) \
  --requests $(2)/requests.tsv
for corner in ss ff; do \
  ( CORNERS=$$corner RESET_RELEASE_STEP=timing RESET_RELEASE_DB=$(LAYOUT)/$(RESET_RELEASE_STAGE).odb SDC_MODE=$(RESET_RELEASE_SDC) \
    RESET_RELEASE_REQUESTS=$(2)/requests.tsv RESET_RELEASE_OUT=$(2)/timing_$$corner.tsv \
    $(call run_layout_check,flow/report_reset_release.tcl,$(2)/timing_$$corner.log) ) || exit 1; \
done
timeout $(CHECK_TIME_LIMIT) python3 $(RESET_RELEASE_SCRIPT) judge $(call reset_release_inputs,$(1),$(2)) \
  --timing ss=$(2)/timing_ss.tsv ff=$(2)/timing_ff.tsv --database $(LAYOUT)/$(RESET_RELEASE_STAGE).odb \
  --report $(3) --json $(2)/classes.json $(4)
endef

RESET_RELEASE_INPUTS = $(LAYOUT)/$(RESET_RELEASE_STAGE).odb $(LAYOUT_LEFS) $(LAYOUT_LIBS) $(RESET_RELEASE_SDC) \
  $(wildcard $(dir $(RESET_RELEASE_SDC))*.sdc) $(RESET_RELEASE_PROOFS) flow/corners.tcl flow/report_reset_release.tcl \
  $(RESET_RELEASE_SCRIPT)

# the class list is kept only when the check passes, since the timing-check rule is built on it
$(RESET_RELEASE_DIR)/classes.json: $(LAYOUT)/$(RESET_RELEASE_STAGE).v $(RESET_RELEASE_INPUTS)
	$(call reset_release_check,$(LAYOUT)/$(RESET_RELEASE_STAGE).v,$(RESET_RELEASE_DIR),$(RESET_RELEASE_REPORT))

reset-release: $(RESET_RELEASE_DIR)/classes.json
	@echo "$(RESET_RELEASE_REPORT): $$(tail -1 $(RESET_RELEASE_REPORT))"

# release 1.2's layout, rebuilt by make release-1.2, with its views and constraints and this
# specification's proofs
RESET_RELEASE_PREVIOUS := build/release_1.2/src/build
RESET_RELEASE_PREVIOUS_VIEWS := $(RESET_RELEASE_PREVIOUS)/flow/views
reset-release-previous: $(RESET_RELEASE_PREVIOUS)/metal/final.v
	$(MAKE) --no-print-directory reset-release LAYOUT=$(RESET_RELEASE_PREVIOUS)/metal CHECKS=$(CHECKS)/release_1.2 \
	  LAYOUT_LEFS="$(SRAMS:%=$(RESET_RELEASE_PREVIOUS_VIEWS)/%.lef)" \
	  LAYOUT_LIBS="$(SRAMS:%=$(RESET_RELEASE_PREVIOUS_VIEWS)/%_TT_1p8V_25C.lib)" \
	  RESET_RELEASE_SDC=$(RESET_RELEASE_PREVIOUS)/metal/src/constraints/milbank_rx_full.sdc

# The copy changes one data pin, and its timing is read from the unchanged database, whose reset
# and clock nets the check compares with the copy's.
$(RESET_RELEASE_BAD_DIR)/final.v: $(LAYOUT)/$(RESET_RELEASE_STAGE).v $(RESET_RELEASE_ROOT)tests/reset_release/bad_netlist.py
	@mkdir -p $(RESET_RELEASE_BAD_DIR)
	python3 $(RESET_RELEASE_ROOT)tests/reset_release/bad_netlist.py $< $@

# the copy must fail for its two registers in no class, and for nothing else
reset-release-bad: $(RESET_RELEASE_BAD_DIR)/final.v $(RESET_RELEASE_INPUTS)
	$(call reset_release_check,$(RESET_RELEASE_BAD_DIR)/final.v,$(RESET_RELEASE_BAD_DIR),$(RESET_RELEASE_BAD_REPORT),|| true)
	@report=$(RESET_RELEASE_BAD_REPORT); missed=""; \
	tail -1 $$report | grep -q '^RESET RELEASE FAIL$$' || missed="$$missed verdict"; \
	for stage in 0 1; do \
	  grep -qF '  no class: $(RESET_RELEASE_BAD_INSTANCE).stage['$$stage']' $$report || missed="$$missed stage-$$stage"; \
	done; \
	others=$$(grep '^  ' $$report | grep -vcF '  no class: $(RESET_RELEASE_BAD_INSTANCE).stage['); \
	[ "$$others" = 0 ] || missed="$$missed other-failures"; \
	echo "reset release, bad input $(RESET_RELEASE_BAD_DIR)/final.v:"; grep '^  ' $$report; \
	if [ -z "$$missed" ]; then echo "RESET RELEASE BAD INPUT FAILS AS REQUIRED"; \
	else echo "reset release bad input not shown:$$missed"; echo "RESET RELEASE BAD INPUT NOT SHOWN"; exit 1; fi
