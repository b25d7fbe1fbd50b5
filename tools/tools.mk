# synthesis: gatesyn, by tools/synth.tcl, into $(BUILD)/synth, or into the folder, source
# files and constraints that the optional arguments name
define run_synth
SYNTH_DIR=$(or $(1),$(BUILD)/synth) RTL_FILES="$(or $(2),$(RTL_FILES))" SYNTH_SDC=$(or $(3),$(SDC_MAIN)) \
  MACRO_LIBS="$(SRAMS:%=$(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib)" \
  MACRO_LEFS="$(SRAMS:%=$(KIT)/sky130_sram_macros/lef/%.lef)" \
  gatesyn --run-record $(or $(1),$(BUILD)/synth)/run.json tools/synth.tcl > $(or $(1),$(BUILD)/synth)/synth.log 2>&1 \
  || { tail -30 $(or $(1),$(BUILD)/synth)/synth.log; exit 1; }
grep -E 'FLOW-040|PROOF-001' $(or $(1),$(BUILD)/synth)/synth.log
endef

# layout steps: laypnr, one session a script of flow/, each logged in logs/
define run_layout
laypnr -threads $(THREADS) -exit flow/$(1).tcl \
  > $(BUILD)/logs/$(or $(2),$(1)).log 2>&1 \
  || { tail -30 $(BUILD)/logs/$(or $(2),$(1)).log; exit 1; }
endef

# floorplan and scan check on a placed database: laypnr
define run_check
laypnr -threads $(THREADS) -exit scripts/check_floorplan.tcl \
  > $(1) 2>&1 || { tail -30 $(1); exit 1; }
endef

# layout picture: OpenROAD's own image writer, since laypnr draws none, at a size where it
# still draws the cells, then scaled down
define run_picture
PICTURE_DEF=$(BUILD)/place.def PICTURE=$(BUILD)/reports/layout_large.png QT_QPA_PLATFORM=offscreen \
  openroad -no_init -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 \
  || { tail -30 $(BUILD)/logs/picture.log; exit 1; }
convert $(BUILD)/reports/layout_large.png -resize 900x -colors 32 PNG8:$(1)
rm $(BUILD)/reports/layout_large.png
endef

# equivalence of a stage's netlist (placed or final) with the source: gatesyn writes the
# reference, eqcheck proves it, in the real folder with its inputs one folder below, and with
# scan held off. Every compare point must be proved: eqcheck ends with 0 only then, and its
# report must show as many points compared as there are, with no difference. Registers are
# paired one to one by name (the strict claim). The clock trunk copies clock gates, one for
# each channel tap, onto the same enable; cloned_gates lets a copy stand for its original,
# assuming that the copies' latches power up alike. The optional arguments name another
# layout folder, its source files and the job's folder.
EQ_CLOCKS := clk_hs, clk_ls, clk_ref, hclk, pclk, scan_clk
define run_equivalence
rm -rf $(or $(4),$(EQ_DIR)) && mkdir -p $(or $(4),$(EQ_DIR))/in
cp $(LIB_SLOW) $(MACRO_LIBS) $(or $(4),$(EQ_DIR))/in/
cp -r $(or $(2),$(BUILD))/synth/stages $(or $(4),$(EQ_DIR))/in/stages
gatesyn ref --top $(DESIGN) --lib $(LIB_SLOW) $(MACRO_LIBS:%=--lib %) --remove-port scan_out \
  --findings $(or $(4),$(EQ_DIR))/in/ref.found -o $(or $(4),$(EQ_DIR))/in/ref.v $(or $(3),$(RTL_FILES)) \
  > $(or $(4),$(EQ_DIR))/ref.log 2>&1 || { tail -30 $(or $(4),$(EQ_DIR))/ref.log; exit 1; }
EQ_DB=$(or $(2),$(BUILD))/$(1).odb EQ_DIR=$(or $(4),$(EQ_DIR)) laypnr -exit tools/eq_netlist.tcl \
  > $(or $(4),$(EQ_DIR))/netlist.log 2>&1 || { tail -30 $(or $(4),$(EQ_DIR))/netlist.log; exit 1; }
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(DESIGN)'" \
  "verilog_design2_top: '$(DESIGN)'" \
  "liberty_files: [$(subst $(eval) ,$(comma) ,$(addprefix in/,$(notdir $(LIB_SLOW) $(MACRO_LIBS))))]" \
  "mode: replace" \
  "registers: paired" \
  "cloned_gates: allow" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [$(EQ_CLOCKS)]" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "ignored_cells: [sky130_fd_sc_hd__tapvpwrvgnd_1]" \
  "hints: ['in/stages']" \
  "budget_wall_s: 3600" \
  "threads: $(THREADS)" \
  "report_json: report.json" \
  > $(or $(4),$(EQ_DIR))/job.yaml
cd $$(realpath $(or $(4),$(EQ_DIR))) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
python3 -c "import json, sys; r = json.load(open(sys.argv[1])); c = r['comparison']; \
  ok = r['verdict'] == 'EQUIVALENT' and c['compare_points_compared'] == c['compare_points_comparable'] > 0 \
  and c['differences_found'] == 0; print('equivalence: %s, %d of %d compare points proved' % \
  (r['verdict'], c['compare_points_compared'], c['compare_points_comparable'])); sys.exit(0 if ok else 1)" \
  $(or $(4),$(EQ_DIR))/report.json
endef

# a layout report that may fail without ending the recipe: laypnr
define run_layout_report
laypnr -threads $(THREADS) -exit flow/$(1).tcl > $(BUILD)/logs/$(2).log 2>&1
endef

# routed layout picture: OpenROAD, as above
define run_routed_picture
PICTURE_DEF=$(1) PICTURE=$(BUILD)/reports/final_large.png QT_QPA_PLATFORM=offscreen \
  openroad -no_init -exit flow/picture_routed.tcl > $(BUILD)/logs/picture_routed.log 2>&1 \
  || { tail -30 $(BUILD)/logs/picture_routed.log; exit 1; }
convert $(BUILD)/reports/final_large.png -resize 900x -colors 32 PNG8:$(2)
rm $(BUILD)/reports/final_large.png
endef

# checks of a routed layout: laypnr for the chain trace, the SDF and the utilization, with
# the macro views of that layout
define run_layout_check
MACRO_LEFS="$(LAYOUT_LEFS)" MACRO_LIBS="$(LAYOUT_LIBS)" timeout $(CHECK_TIME_LIMIT) \
  laypnr -threads 4 -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# simulation: poppy, in four states, with a time limit; a run passes on exit 0 and its own
# closing PASS line
run_sim = timeout $(CHECK_TIME_LIMIT) poppy sim --top $(1) --seed $(SIM_SEED) --threads 4 $(4) > $(2) 2>&1 && grep -q '^$(3) PASS' $(2)

# a simulation cut short at a time in ps, with every signal dumped to a VCD file: a look at the
# start of a run, not a check. The simulator exits with 1 at its time limit too, so the run
# counts as complete only when its status file says that it ended there.
run_sim_wave = timeout $(CHECK_TIME_LIMIT) poppy sim --top $(1) --seed $(SIM_SEED) --threads 4 --status $(2).status \
  --status-ended -vcd $(3) -timeout $(4) $(5) > $(2) 2>&1; grep -q '^timeout ' $(2).status 2>/dev/null \
  || { tail -20 $(2); echo "simulation did not run to its time limit"; exit 1; }

# delays of one corner's SDF: late values at ss, early at ff. Timing checks report to a file
# and leave the registers as they are, because every synchroniser's first stage trips them.
sdf_value_ss := max
sdf_value_ff := min
sim_sdf_options = -sdf $(sdf_value_$(1)):$(2)=$(3) -sdf_mtm $(sdf_value_$(1)) +no_notifier -tchk_report $(4)

# every cell and wire of the SDF found and applied, as the simulator's summary line says
sim_sdf_applied = grep -q '(0 not found, 0 CELLTYPE mismatch)' $(1) && grep -q ' 0 unresolved)' $(1) && grep -q 'parse errors 0;' $(1)

# hand-off SPEF: OpenROAD's extractor on the final DEF, the extractor that sign-off uses.
# laypnr's own extraction, on the same rules and layout, read 5.5% more capacitance than
# sign-off's (fifth whole run, 119d84e: 683 pF against 642 pF over all nets, setup at ss in
# full mode 0.794 ns against 0.969 ns), so its SPEF would not give sign-off's slacks.
define run_spef
openroad -no_init -no_splash -threads 1 -exit flow/write_spef.tcl > $(BUILD)/logs/$(1).log 2>&1 \
  || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }
endef

# read-back of the hand-off netlist, SPEF and SDC in a fresh session: OpenSTA, the timer
# under sign-off. laypnr's timer times a set_max_delay to an asynchronous reset pin on the
# asserting edge too, as an extra path endpoint, which sign-off's does not (fifth whole run,
# fallback at ss: 1.624 ns on rst_link_n to u_clock_mux.enable_ls against sign-off's 2.414 ns
# recovery path), so only OpenSTA's read-back can be held to sign-off's figures.
define run_readback
sta -no_init -no_splash -exit scripts/read_handoff.tcl > $(1) 2>&1 || { tail -30 $(1); exit 1; }
endef
