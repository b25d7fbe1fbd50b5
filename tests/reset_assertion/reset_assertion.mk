# reset assertions that reach, through logic, registers that the reset leaves running, on the RTL
# and on a bad copy whose DROPPED and overflow event take the drop straight from the fifo pointers

RESET_ASSERTION_DIR := $(CHECKS)/reset_assertion

.PHONY: reset-assertion reset-assertion-bad

reset-assertion: $(RTL_FILES) scripts/reset_assertion.py
	@mkdir -p $(RESET_ASSERTION_DIR)
	@rm -f $(RESET_ASSERTION_DIR)/rtl.json
	python3 scripts/reset_assertion.py --json $(RESET_ASSERTION_DIR)/rtl.json > $(RESET_ASSERTION_DIR)/rtl.rpt 2>&1; \
	  status=$$?; tail -1 $(RESET_ASSERTION_DIR)/rtl.rpt; exit $$status

# the bad copy must fail, and for dropped_count under pix_rst_n
reset-assertion-bad: $(RTL_FILES) scripts/reset_assertion.py
	@rm -rf $(RESET_ASSERTION_DIR)/bad && mkdir -p $(RESET_ASSERTION_DIR)/bad/rtl
	@cp rtl/*.sv $(RESET_ASSERTION_DIR)/bad/rtl/
	@sed -i -e 's/(drop_seen && dropped_count/(drop \&\& dropped_count/' -e 's/\.pulse  (drop_seen)/.pulse  (drop)/' \
	  $(RESET_ASSERTION_DIR)/bad/rtl/pixel_fifo.sv
	@grep -q '(drop && dropped_count' $(RESET_ASSERTION_DIR)/bad/rtl/pixel_fifo.sv \
	  && grep -q '\.pulse  (drop)' $(RESET_ASSERTION_DIR)/bad/rtl/pixel_fifo.sv \
	  || { echo "reset-assertion-bad: the bad copy was not made"; exit 1; }
	@if python3 scripts/reset_assertion.py --rtl $(RESET_ASSERTION_DIR)/bad/rtl --json $(RESET_ASSERTION_DIR)/bad/rtl.json \
	  > $(RESET_ASSERTION_DIR)/bad.rpt 2>&1; then echo "reset-assertion-bad: the bad copy passed"; exit 1; fi
	@sed -n '/^pix_rst_n:/,/^[a-z_]*: clears/p' $(RESET_ASSERTION_DIR)/bad.rpt | grep -q 'FAIL u_pixel_fifo.dropped_count' \
	  || { echo "reset-assertion-bad: dropped_count not reported under pix_rst_n"; tail -5 $(RESET_ASSERTION_DIR)/bad.rpt; exit 1; }
	@echo "reset-assertion-bad: the bad copy fails: $$(tail -1 $(RESET_ASSERTION_DIR)/bad.rpt)"
