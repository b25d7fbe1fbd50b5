include = "signoff/milbank_rx.limits.toml"
name = "milbank_rx-2.1"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/milbank_rx.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# release 1.2's final layout, rebuilt by make from its commit and held to its digests; release
# 2.0 is a new layout that must drop into the chip in its place
[frozen]
start = "build/release_1.2/src/build/metal/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 2.0 replaces release 1.2 in the chip without a change to the chip's floorplan"

# throughput, clock-loss targets measured by the bench, and timing met
[[goal]]
figure = "bench_block_cycles"
max = 15

[[goal]]
figure = "bench_loss_detect_cycles"
max = 36

[[goal]]
figure = "bench_loss_lock_cycles"
max = 400

[[goal]]
figure = "setup_slack_ns"
min = 0

[[goal]]
figure = "hold_slack_ns"
min = 0

# kit memories: simulation models of the project's own, layout views with antenna areas

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["rtl/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["rtl/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[power]
mode = "full"
workload = "test=workload"
# the chip's ring joins the grid only at the west and east ends of each met5 strap
sources.VDD = [
  ["met5", 0.8, 145.88], ["met5", 2849.8, 145.88],
  ["met5", 0.8, 325.88], ["met5", 2849.8, 325.88],
  ["met5", 0.8, 505.88], ["met5", 2849.8, 505.88],
  ["met5", 0.8, 685.88], ["met5", 2849.8, 685.88],
  ["met5", 0.8, 865.88], ["met5", 2849.8, 865.88],
  ["met5", 0.8, 1045.88], ["met5", 2849.8, 1045.88],
  ["met5", 0.8, 1225.88], ["met5", 2849.8, 1225.88],
  ["met5", 0.8, 1405.88], ["met5", 2849.8, 1405.88],
  ["met5", 0.8, 1585.88], ["met5", 2849.8, 1585.88],
  ["met5", 0.8, 1765.88], ["met5", 2849.8, 1765.88],
]
sources.VSS = [
  ["met5", 0.8, 55.88], ["met5", 2849.8, 55.88],
  ["met5", 0.8, 235.88], ["met5", 2849.8, 235.88],
  ["met5", 0.8, 415.88], ["met5", 2849.8, 415.88],
  ["met5", 0.8, 595.88], ["met5", 2849.8, 595.88],
  ["met5", 0.8, 775.88], ["met5", 2849.8, 775.88],
  ["met5", 0.8, 955.88], ["met5", 2849.8, 955.88],
  ["met5", 0.8, 1135.88], ["met5", 2849.8, 1135.88],
  ["met5", 0.8, 1315.88], ["met5", 2849.8, 1315.88],
  ["met5", 0.8, 1495.88], ["met5", 2849.8, 1495.88],
  ["met5", 0.8, 1675.88], ["met5", 2849.8, 1675.88],
]

# modes

[[mode]]
name = "full"
sdc = ["constraints/milbank_rx_full.sdc"]

[[mode]]
name = "fallback"
sdc = ["constraints/milbank_rx_fallback.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/milbank_rx_shift.sdc"]

# sram pins

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "The SRAM view puts 0.04 ns on its address and mask pins, which no cell drives; their setup and hold do not depend on slew, so they are held to the design limit of 0.5 ns, the view's default for its other pins."

# structure

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
         "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
         "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
         "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every writable field lies in bits 15:0 of the write data, and htrans[1] alone tells an active transfer from an idle or busy one"

[[allow]]
what = "latch"
names = ["u_clock_mux.u_latch_hs", "u_clock_mux.u_latch_ls"]
reason = "each word clock is gated by a latch with a clear, transparent while its source is low, and an and2, so that a side whose clock stopped high can still be shut"

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and chained after a first placement; scan_in is unread and scan_out tied low in the source."

# crossings: resets

[[crossing]]
scheme = "other"
from = ["rst_link_n"]
to = ["u_clock_mux.*"]
modes = ["full", "fallback"]
reason = "rst_link_n clears the clock mux's enables and select synchronisers directly, so both source gates shut at once even with a word clock stopped; each side leaves reset through its own select synchroniser before its enable can rise."

[[crossing]]
scheme = "synchroniser"
from = ["rst_link_n"]
to = ["u_link_ctrl.u_link_up.*"]
modes = ["full", "fallback"]
reason = "link_ctrl samples the link port reset as a level; the synchroniser is also cleared by the clk_ref link reset synchroniser, so that a link reset shorter than a clk_ref cycle is caught, and two more flops of clk_ref, which it does not clear, pass it to the sequencer on clock edges"

[[crossing]]
scheme = "reset"
from = ["rst_link_n", "rst_ref_n", "pix_rst_n"]
modes = ["full", "fallback"]
reason = "asserted asynchronously and released through a two-flop synchroniser in each domain it reaches"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_regs.u_host_link_reset.*", "u_ref_host_reset.*"]
modes = ["full", "fallback"]
reason = "the AHB reset is caught by reset synchronisers of clk_link and clk_ref, and two flops of each clock that it does not clear pass it on clock edges to the link end of the handshake and to the return request receiver"

[[crossing]]
scheme = "reset"
from = ["datapath_run"]
to = ["u_pixel_fifo.u_rd_reset.*"]
modes = ["full", "fallback"]
reason = "the link datapath reset resets the pixel fifo's read side through its own reset synchroniser"

[[crossing]]
scheme = "other"
from = ["u_link_ctrl.clear_hs", "u_link_ctrl.clear_ls", "u_link_ctrl.clear_latch_hs", "u_link_ctrl.clear_latch_ls"]
to = ["u_clock_mux.*"]
modes = ["full", "fallback"]
reason = "link_ctrl clears only the old side of a switch, from the select move on, once the datapath reset has been seen or its acknowledge has timed out on a stopped link clock; its enable and synchronisers are cleared for one clk_ref cycle with the select move when the enable read low before the move, and otherwise until the enable reads low, from a link reset seen before the enable read low or after 64 clk_ref cycles (8 after a loss of its clock) in which its clock has not let the enable fall; its gate latch is cleared one clk_ref cycle after that clear, and once its enable has been seen low, when its clock has already shut the latch or has stopped"

# crossings: levels and toggles

[[crossing]]
scheme = "synchroniser"
from = ["u_link_ctrl.sel_ls", "u_clock_mux.enable_hs", "u_clock_mux.enable_ls", "u_clock_mux.u_latch_hs",
        "u_clock_mux.u_latch_ls"]
gated_by = ["u_link_ctrl.clear_hs", "u_link_ctrl.clear_ls"]
modes = ["full", "fallback"]
reason = "rate select into two flops of each word clock, each side's gate latch into two flops of the other word clock, and each side's enable into two flops of clk_ref"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_ctrl.datapath_release", "u_regs.lane_enable", "u_regs.request_tag"]
modes = ["full", "fallback"]
reason = "release request, lane enables and the AHB request tag into clk_link; the request tag takes three flops, one more than the caught AHB reset and the word address"

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_fifo.wr_code", "u_pixel_fifo.rd_code"]
modes = ["full", "fallback"]
reason = "pixel fifo pointers, one bit changing at each step and at the wrap"

[[crossing]]
scheme = "synchroniser"
from = ["u_deskew.frame_lock", "datapath_run", "u_regs.rate_mode", "u_regs.u_return_event.toggle",
        "u_deframer.exceed_toggle", "u_deframer.exceed_early_toggle", "activity_count"]
modes = ["full", "fallback"]
reason = "frame lock, datapath state, rate mode, event toggles and the link activity bit into clk_ref; the levels and toggles that a link or AHB reset changes take three flops, one more than the caught reset, so no change that a reset causes is seen before the reset; the two rate mode bits are taken once two samples agree, and the activity bit changes every 16 clk_link cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.link_alive", "u_regs.answer_tag", "u_deskew.lane_lock", "u_link_ctrl.phy_rate_sel",
        "u_link_ctrl.switching", "u_link_ctrl.state", "u_link_ctrl.return_pending", "u_link_ctrl.retrained",
        "u_link_ctrl.lock_retry", "u_link_ctrl.clearing", "u_link_ctrl.retrain_count_gray",
        "u_link_ctrl.fallback_count_gray", "u_link_ctrl.retrain_toggle", "u_link_ctrl.fallback_toggle",
        "u_link_ctrl.lock_lost_toggle", "u_link_ctrl.clock_loss_toggle", "u_link_ctrl.clock_lost",
        "u_pixel_fifo.u_overflow_event.toggle", "u_deframer.uncorrectable_toggle",
        "u_deframer.crc_fail_toggle"]
modes = ["full", "fallback"]
reason = "status levels, Gray counts and event toggles into hclk; the state bits are shown once two samples agree, the answer tag takes three flops, one more than link_alive, and the Gray counts and event toggles take three flops, one more than the caught reset of their sending domain, so a change that this reset causes is seen only while the reset is"

# crossings: held data

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.link_word"]
modes = ["full", "fallback"]
reason = "the word address is held from the request toggle until its answer and crosses in two flops of clk_link, while the tag takes three, so the word has settled when the tag is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.answer_data"]
modes = ["full", "fallback"]
reason = "the answer settles a clk_link cycle before its tag toggles and holds until the next request; a link-end reset clears the tag with no answer, but the cleared tag is seen on the bus side no earlier than the cleared link_alive, so it never ends a read"

[[crossing]]
scheme = "qualified"
from = ["u_pixel_fifo.g_entry*"]
modes = ["full", "fallback"]
reason = "an entry is read only after the synchronised write pointer shows it written"

[[crossing]]
scheme = "static"
from = ["u_regs.cdr_gain", "u_regs.fail_threshold", "u_regs.fallback_frames", "u_regs.lock_timeout"]
modes = ["full", "fallback"]
reason = "written by software only while the link is held in reset or before it is enabled"
