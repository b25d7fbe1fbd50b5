source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] fences.tcl]
read_db $::env(RESULTS)/place.odb
read_sdc $::env(SDC_MAIN)
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]

# One tree for each clock, from its source, so that the branches behind the clock gates are
# balanced against the free ones. A hand-built inverter trunk with the gates copied to its
# taps reached 5.2 ns of clk_link insertion and 1.8 ns of skew at ss on extracted wires.
set leaf_skew $::env(CTS_MAX_SKEW)
clock_tree_synthesis -max_skew $leaf_skew -apply_ndr root_only

# timing with the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_MAIN)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup

# Lane inputs arrive 2.0 ns after the pin edge at the earliest, while their registers are
# clocked behind the whole tree, so each input gets delay cells for its measured hold miss.
set hold_margin $::env(HOLD_MARGIN)
set lane_ports [get_ports {phy_rx_data[*] phy_rx_early[*] phy_rx_late[*]}]
proc port_hold_slack {port} {
  set path [find_timing_paths -from $port -path_delay min]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}
proc lane_delay {port cell} {
  set name [get_full_name $port]
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set output [[$iterm getInst] findITerm X]
    if {[$iterm isInputSignal] && $output ne "NULL"} {
      set net [$output getNet]
      break
    }
  }
  set base [regsub -all {[\[\]]} $name _]
  insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name ${base}delay -net_name ${base}delayed
}
set delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set before {}
foreach port $lane_ports {
  dict set before [get_full_name $port] [port_hold_slack $port]
}
set worst [tcl::mathfunc::min {*}[dict values $before]]
puts [format "cts: lane input hold before delay cells %.3f ns" $worst]

# one cell on each input, then as many more as its own gain says
set added 0
foreach port $lane_ports {
  if {[dict get $before [get_full_name $port]] < $hold_margin} {
    lane_delay $port $delay_cell
    incr added
  }
}
estimate_parasitics -placement
foreach port $lane_ports {
  set name [get_full_name $port]
  set first [dict get $before $name]
  if {$first >= $hold_margin} {
    continue
  }
  set slack [port_hold_slack $port]
  set gain [expr {max(0.1, $slack - $first)}]
  set more [expr {int(floor(($hold_margin - $slack) / $gain))}]
  for {set cell 0} {$cell < $more} {incr cell} {
    lane_delay $port $delay_cell
    incr added
  }
}
estimate_parasitics -placement
set after [lmap port $lane_ports {port_hold_slack $port}]
puts [format "cts: %d delay cells on the lane inputs, hold now %.3f ns" $added \
  [tcl::mathfunc::min {*}$after]]

repair_timing -hold -hold_margin $hold_margin
repair_timing -setup

# Shift mode gets its own hold repair. There scan_clk reaches the hclk, pclk and clk_ref
# trees through a long wire and the mux's synchronizers through their local scan muxes, so
# their arrivals differ from clk_link's by up to 2 ns. The shift constraints replace the
# full ones from here on.
read_sdc -mode shift $::env(SDC_SHIFT)
repair_timing -hold -hold_margin $hold_margin

# legal again, far-corner cells inside their fence
puts "cts: [join_far_corner] new cells joined the far-corner fence"
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies

estimate_parasitics -placement
puts "cts: shift mode"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS)/cts.odb
write_def $::env(RESULTS)/cts.def
