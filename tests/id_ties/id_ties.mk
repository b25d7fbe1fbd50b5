# ID tie test: in a copy of the routed netlist, the one load of ID tie b moves from the tie's
# used output to its other output, as a one-contact revision would, and the revision test's ID
# case must then read the release ID with bit b alone inverted; one case for each of bits 15:0

ID_TIES_ROOT := $(patsubst %tests/id_ties/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ID_TIES_SCRIPT := $(ID_TIES_ROOT)tests/id_ties/move_tie.py
ID_TIES_NETLIST ?= $(LAYOUT)/final.v
ID_TIES_ID ?= $(REVISION_ID)
ID_TIES_BITS ?= 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15
ID_TIES_DIR ?= $(CHECKS)/id_ties
ID_TIES_REPORT ?= $(CHECKS)/id_ties.rst
ID_TIES_FILES = $(CELL_DEFINES) $(CELL_MODELS) $(SRAM_MODELS)

# two cases at a time, since each simulation takes four threads
ID_TIES_JOBS ?= 2

.PHONY: id-ties id-ties-bad

# one case: the ID case at zero delay on the moved copy, and a result line that the report
# collects; the recipe ends with 0 on a failed case, so that the other cases still run
$(ID_TIES_DIR)/bit%.result:
	@echo "ID tie test, bit $*"
	@case=$(ID_TIES_DIR)/bit$*; expected=-; read=-; result=FAIL; detail="no moved copy"; \
	if [ -f $$case/final.v ] && [ -f $$case/move.log ]; then \
	  expected=$$(sed -n 's/^expected ID //p' $$case/move.log); \
	  detail=$$(sed -n 's/^moved: //p' $$case/move.log); \
	  if $(call run_sim,revision_tb,$$case/sim.log,REVISION,"-DREVISION_ID=32'h$$expected" $(ID_TIES_FILES) \
	      $$case/final.v $(REVISION_BENCH) +seed=$(SIM_SEED) +cases=a); then sim=pass; else sim=FAIL; fi; \
	  read=$$(sed -n 's/^revision: a .* read \([0-9a-fxzXZ]*\), expected .*/\1/p' $$case/sim.log); \
	  if [ -z "$$read" ]; then read=-; detail="no ID read: $$(grep -v warning $$case/sim.log | tail -1)"; \
	  elif [ $$sim = pass ] && [ "$$read" = "$$expected" ]; then result=pass; rm -f $$case/final.v; fi; \
	fi; \
	printf '%3s  %-8s  %-8s  %-6s  %s\n' $* "$$expected" "$$read" $$result "$$detail" > $@.new && mv $@.new $@

# the ties are checked and every copy is written in one pass over the netlist, which takes far
# longer than a simulation
id-ties: $(ID_TIES_NETLIST) $(ID_TIES_SCRIPT) $(REVISION_BENCH)
	@rm -rf $(ID_TIES_DIR) $(ID_TIES_REPORT) && mkdir -p $(ID_TIES_DIR)
	@python3 $(ID_TIES_SCRIPT) move --netlist $(ID_TIES_NETLIST) --id "$(ID_TIES_ID)" \
	  $(ID_TIES_BITS:%=--bit %) --out-dir $(ID_TIES_DIR) > $(ID_TIES_DIR)/ties.log 2>&1 \
	  && $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(ID_TIES_JOBS) -k \
	    $(ID_TIES_BITS:%=$(ID_TIES_DIR)/bit%.result) || true
	@{ echo "ID tie test"; echo "==========="; echo; \
	  echo "Netlist $(ID_TIES_NETLIST), release ID $(ID_TIES_ID), seed $(SIM_SEED)."; \
	  echo "Each ID tie must have one load on the output that its ID bit selects and none on the other."; \
	  echo "Each case moves the load of tie b onto the other output in a copy of the netlist and runs"; \
	  echo "the revision test's ID case at zero delay. ID must then read the release ID with bit b alone"; \
	  echo "inverted."; \
	  echo; echo "Ties"; echo "----"; echo; echo "::"; echo; sed 's/^/  /' $(ID_TIES_DIR)/ties.log; \
	  echo; echo "Cases"; echo "-----"; echo; \
	  echo "===  ========  ========  ======  =========================================================="; \
	  echo "bit  expected  read      result  load moved"; \
	  echo "===  ========  ========  ======  =========================================================="; \
	  for bit in $(ID_TIES_BITS); do \
	    cat $(ID_TIES_DIR)/bit$$bit.result 2>/dev/null || printf '%3s  %-8s  %-8s  %-6s  %s\n' $$bit - - FAIL "no case run"; \
	  done; \
	  echo "===  ========  ========  ======  =========================================================="; \
	  } > $(ID_TIES_REPORT).new
	@passed=$$(grep -c '^ *[0-9]*  [0-9a-f]\{8\}  [0-9a-f]\{8\}  pass  ' $(ID_TIES_REPORT).new); \
	{ echo; echo "$$passed of $(words $(ID_TIES_BITS)) cases passed."; \
	  if [ "$$passed" = $(words $(ID_TIES_BITS)) ] && grep -q '^ties: ' $(ID_TIES_DIR)/ties.log; \
	  then echo "ID TIES PASS"; else echo "ID TIES FAIL"; fi; } >> $(ID_TIES_REPORT).new
	@mv $(ID_TIES_REPORT).new $(ID_TIES_REPORT)
	@cat $(ID_TIES_REPORT)
	@tail -1 $(ID_TIES_REPORT) | grep -q '^ID TIES PASS$$'

# Bad inputs, each of which must fail the test for its own reason: tie 4's load joined onto
# tie 3's net, which leaves the ID as it was but gives one tie two loads; an expected ID with
# bit 0 wrong, which the ties contradict (its load sits on the output that the release ID
# selects); and one with bit 16 wrong, which only the read shows.
ID_TIES_BAD_DIR := $(CHECKS)/id_ties_bad
id_ties_value = $(shell echo "$(ID_TIES_ID)" | sed "s/^32'h//; s/^0x//; s/_//g")
id_ties_flip = $(shell printf '%08X' $$(( 0x$(id_ties_value) ^ $(1) )))

id-ties-bad: $(ID_TIES_NETLIST) $(ID_TIES_SCRIPT) $(REVISION_BENCH)
	@rm -rf $(ID_TIES_BAD_DIR) && mkdir -p $(ID_TIES_BAD_DIR)
	python3 $(ID_TIES_SCRIPT) join --netlist $(ID_TIES_NETLIST) --id "$(ID_TIES_ID)" --join 4 3 \
	  --out $(ID_TIES_BAD_DIR)/joined.v
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) id-ties ID_TIES_NETLIST=$(ID_TIES_BAD_DIR)/joined.v \
	  ID_TIES_DIR=$(ID_TIES_BAD_DIR)/joined ID_TIES_REPORT=$(ID_TIES_BAD_DIR)/joined.rst
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) id-ties "ID_TIES_ID=$(call id_ties_flip,0x1)" \
	  ID_TIES_DIR=$(ID_TIES_BAD_DIR)/low_bit ID_TIES_REPORT=$(ID_TIES_BAD_DIR)/low_bit.rst
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) id-ties "ID_TIES_ID=$(call id_ties_flip,0x10000)" \
	  ID_TIES_BITS="0 9" ID_TIES_DIR=$(ID_TIES_BAD_DIR)/high_bit ID_TIES_REPORT=$(ID_TIES_BAD_DIR)/high_bit.rst
	@missed=""; \
	grep -q '^fault: tie 3: LO net .* has 2 loads' $(ID_TIES_BAD_DIR)/joined/ties.log || missed="$$missed joined"; \
	grep -qE '^fault: tie 0: (LO|HI) net .* has 1 load ' $(ID_TIES_BAD_DIR)/low_bit/ties.log || missed="$$missed low_bit"; \
	[ "$$(grep -c '  [0-9a-f]\{8\}  [0-9a-f]\{8\}  FAIL  ' $(ID_TIES_BAD_DIR)/high_bit.rst)" = 2 ] || missed="$$missed high_bit"; \
	for name in joined low_bit high_bit; do \
	  tail -1 $(ID_TIES_BAD_DIR)/$$name.rst | grep -q '^ID TIES FAIL$$' || missed="$$missed $$name"; \
	done; \
	{ echo "bad inputs: tie 4's load joined onto tie 3's net (joined.rst), expected ID $(call id_ties_flip,0x1)"; \
	  echo "(low_bit.rst) and expected ID $(call id_ties_flip,0x10000) on bits 0 and 9 (high_bit.rst)"; \
	  if [ -z "$$missed" ]; then echo "each bad input failed the ID tie test as it must"; \
	  else echo "passed or failed for another reason:$$missed"; fi; } | tee $(ID_TIES_BAD_DIR)/summary.txt; \
	[ -z "$$missed" ]
