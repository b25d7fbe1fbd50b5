# every crossing passes a synchronizer, a Gray pointer, a handshake or a static register,
# so it gets a bound in place of a timed path, and no hold check. The bound lies under the
# shortest period (clk_hs), so a pointer or a held word settles within one cycle of either side.
set crossing_bound 10.0

# static configuration changes only while the link is held in reset, which lasts many
# cycles, so its bound only keeps the wires from the register bank short.
set static_bound 20.0

# into clk_hs and clk_ls

# select and other side's enable, each into two flops of the side's own clock
set mux_sync [get_pins {u_clock_mux.u_sync_*.stage[0]*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $mux_sync
# no hold check into the mux synchronizers
set_false_path -hold -to $mux_sync

# link_ctrl clears the old side of a switch, one whose enable read low before the select moved
# or that never lets it fall, through the reset pins of its synchronizers, enable flop and latch
set mux_clear [get_pins {u_clock_mux.*/RESET_B}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ref] -to $mux_clear
# no hold check on the side clears
set_false_path -hold -from [get_clocks clk_ref] -to $mux_clear

# into clk_link

# release request, lane enables, AHB request tag, the word address of a link read and the fifo's
# read pointer. The word address is held from the request toggle until its answer, and crosses in
# two flops while the tag takes three.
set link_sync [get_pins {u_release.stage[0]*/D g_lane_enable[*].u_sync.stage[0]*/D
    u_regs.u_request_tag.stage[0]*/D u_regs.g_link_word[*].u_sync.stage[0]*/D
    u_pixel_fifo.g_rd_sync[*].u_sync.stage[0]*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $link_sync
# no hold check into the link synchronizers
set_false_path -hold -to $link_sync

# CDR gains and failure limits are written only while the link is held in reset
set link_static [get_cells {u_regs.cdr_gain[*]* u_regs.fail_threshold[*]* u_regs.fallback_frames[*]*}]
set_max_delay $static_bound -ignore_clock_latency -from $link_static -to [get_clocks clk_link]
# no hold check on static configuration
set_false_path -hold -from $link_static -to [get_clocks clk_link]

# AHB reset into the clk_link reset synchronizer that the link end resamples, within the hclk
# cycle in which it arrives, since its budget already spends 45% of that cycle outside
set link_end_reset [get_pins {u_regs.u_host_link_reset.stage[*]*/RESET_B}]
set_max_delay [get_property [get_clocks hclk] period] -ignore_clock_latency -from [get_ports ahb_hresetn] -to $link_end_reset
# no hold check on the AHB reset into clk_link
set_false_path -hold -from [get_ports ahb_hresetn] -to $link_end_reset

# into clk_ref

# lock, enables, datapath state, rate mode, event toggles, the link activity bit and the link
# port reset. The flops that resample the caught link and host resets are clk_ref paths.
set ref_sync [get_pins {u_link_ctrl.u_frame_lock.stage[0]*/D u_link_ctrl.u_link_up.stage[0]*/D
    u_link_ctrl.u_datapath_up.stage[0]*/D u_link_ctrl.u_hs_enabled.stage[0]*/D
    u_link_ctrl.u_ls_enabled.stage[0]*/D u_link_ctrl.u_link_toggle.stage[0]*/D
    u_link_ctrl.u_mode_*.stage[0]*/D u_link_ctrl.u_exceed*.stage[0]*/D u_link_ctrl.u_return.stage[0]*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $ref_sync
# no hold check into the link_ctrl synchronizers
set_false_path -hold -to $ref_sync

# the lock timeout is written only while the link is held in reset
set ref_static [get_cells {u_regs.lock_timeout[*]*}]
set_max_delay $static_bound -ignore_clock_latency -from $ref_static -to [get_clocks clk_ref]
# no hold check on the lock timeout
set_false_path -hold -from $ref_static -to [get_clocks clk_ref]

# AHB reset into the host event reset synchronizer, within its hclk cycle as above
set ref_host_reset [get_pins {u_ref_host_reset.stage[*]*/RESET_B}]
set_max_delay [get_property [get_clocks hclk] period] -ignore_clock_latency -from [get_ports ahb_hresetn] -to $ref_host_reset
# no hold check on the AHB reset into clk_ref
set_false_path -hold -from [get_ports ahb_hresetn] -to $ref_host_reset

# into hclk

# status levels, gray counts and event toggles from clk_link and clk_ref
set host_sync [get_pins {u_regs.u_link_up.stage[0]*/D u_regs.u_answer_tag.stage[0]*/D
    u_regs.u_frame_lock.stage[0]*/D u_regs.u_full_rate.stage[0]*/D u_regs.u_switching.stage[0]*/D
    u_regs.g_lane_lock[*].u_sync.stage[0]*/D u_regs.g_state[*].u_sync.stage[0]*/D
    u_regs.g_counts[*].u_retrain.stage[0]*/D u_regs.g_counts[*].u_fallback.stage[0]*/D
    u_regs.u_overflow.stage[0]*/D u_regs.u_uncorrectable.stage[0]*/D u_regs.u_crc_fail.stage[0]*/D
    u_regs.u_retrain.stage[0]*/D u_regs.u_fallback.stage[0]*/D u_regs.u_lock_lost.stage[0]*/D
    u_regs.u_clock_loss.stage[0]*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $host_sync
# no hold check into the AHB synchronizers
set_false_path -hold -to $host_sync

# answer data settles a cycle before its tag moves and is held until the next request. A tag
# cleared by a link-end reset is seen no earlier than the cleared link_alive, so it ends no read.
set host_answer [get_cells {u_regs.ahb_hrdata[*]*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_link] -to $host_answer
# no hold check on the answer data
set_false_path -hold -from [get_clocks clk_link] -to $host_answer

# into pclk

# the fifo's write pointer, gray coded
set pixel_sync [get_pins {u_pixel_fifo.g_wr_sync[*].u_sync.stage[0]*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $pixel_sync
# no hold check into the write pointer synchronizers
set_false_path -hold -to $pixel_sync

# an entry is read only after the write pointer shows it written
set pixel_out [get_cells {u_pixel_fifo.pix_data[*]* u_pixel_fifo.pix_sof*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_link] -to $pixel_out
# no hold check from the fifo entries
set_false_path -hold -from [get_clocks clk_link] -to $pixel_out

# the link datapath reset into the read side's reset synchronizer
set pixel_reset [get_pins {u_pixel_fifo.u_rd_reset.stage[*]*/RESET_B}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_link] -to $pixel_reset
# no hold check on the datapath reset into pclk
set_false_path -hold -from [get_clocks clk_link] -to $pixel_reset
