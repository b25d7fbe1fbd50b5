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
source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]

# clk_link trunk from the mux to its taps, clock gates copied into the taps' regions
source [file join [file dirname [info script]] clock_trunk.tcl]
set reports $::env(RESULTS)/reports
file mkdir $reports
scan_clock_trunk

# Every other clock reaches its registers through a scan clock mux, and its tree starts at
# that mux. Built from the sources instead, the tree would take in and buffer the trunk.
set leaf_skew $::env(CTS_MAX_SKEW)
set scan_mux_nets {}
foreach inst [$block getInsts] {
  if {[string match *_mux.u_cell [$inst getName]]} {
    lappend scan_mux_nets [[$inst findITerm X] getNet]
  }
}
clock_tree_synthesis -clk_nets [lmap net $scan_mux_nets {$net getName}] -max_skew $leaf_skew \
  -apply_ndr root_only

# Gated branches first, then each tap's leaf tree, which then knows the time behind the
# gates that hang on the tap net.
set gated_nets {}
foreach tap $taps {
  foreach gate [dict get $tap gates] {
    lappend gated_nets [[[[$gate getInst] findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $gated_nets -max_skew $leaf_skew -apply_ndr none
set ::clock_tree_built 1
read_sdc $::env(SDC_MAIN)
move_fast_gates
clock_tree_synthesis -clk_nets [lmap tap $taps {[dict get $tap net] getName}] -max_skew $leaf_skew \
  -apply_ndr none
read_sdc $::env(SDC_MAIN)

# near taps slowed by their own chains, then the trunk kept as built
balance_taps 5

# A leaf tree can hang an SRAM's clock pin next to its tap driver, well before every register
# of the tap: on one layout two SRAM pins came 0.11 ns before the earliest register and set
# the clk_link skew to 0.647 ns. Such a pin gets clkbuf_1 cells ahead of it, about 0.2 ns each
# at ss, until it comes no earlier than the earliest register. The SRAM paths had 3.5 ns of
# setup and 0.6 ns of hold slack or more at ss on that layout.
proc sram_clock_leads {} {
  set registers {}
  foreach pin [all_registers -clock clk_link -clock_pins] {
    if {![string match *u_macro/* [get_full_name $pin]]} {
      lappend registers [get_property $pin arrival_max_rise]
    }
  }
  set earliest [tcl::mathfunc::min {*}$registers]
  set leads {}
  foreach pin [get_pins *u_macro/clk*] {
    lappend leads $pin [expr {$earliest - [get_property $pin arrival_max_rise]}]
  }
  return $leads
}
set sram_delay_cell sky130_fd_sc_hd__clkbuf_1
set sram_delays 0
estimate_parasitics -placement
for {set round 0} {$round < 4} {incr round} {
  set added 0
  foreach {pin lead} [sram_clock_leads] {
    if {$lead > 0.0} {
      puts [format "cts: %s %.3f ns before the earliest register" [get_full_name $pin] $lead]
      insert_buffer -load_pins $pin -buffer_cell $sram_delay_cell -buffer_name sram_clk_delay_$sram_delays \
        -net_name sram_clk_delayed_$sram_delays
      incr sram_delays
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
set sram_delay_cells [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] sram_clk_delay_*]
if {[llength $sram_delay_cells] > 0} {
  set_dont_touch [get_cells $sram_delay_cells]
  foreach name $sram_delay_cells {
    set_dont_touch [get_nets -of_objects [get_pins $name/X]]
  }
}
puts "cts: $sram_delays delay cells ahead of SRAM clock pins"
report_chains
set trunk_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(clk_link_trunk|clk_link_hub|scan_clk_trunk)_} [$inst getName]]} {
    lappend trunk_cells [$inst getName]
  }
}
set_dont_touch [get_cells $trunk_cells]

# The root's net to the hubs is kept too. Repair on the extracted wires once put a clkbuf_16
# on it, 0.36 ns of insertion at ss.
set_dont_touch [get_nets -of_objects [get_pins u_clock_mux.u_root/Y]]
create_ndr -name clock_trunk -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
foreach net [$block getNets] {
  if {[regexp {^(clk_link_trunk|clk_link_hub|scan_clk_trunk)_} [$net getName]] ||
      [string match clk_link_tap_*_gates [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers met3-met4 [get_nets [$net getName]]
    set_dont_touch [get_nets [$net getName]]
  }
}
write_tap_report $reports/cts_taps.rpt

# timing with the tree
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup

# Lane inputs arrive 2.0 ns after the pin edge at the earliest, while their registers are
# clocked behind the whole tree, so each input gets delay cells for its measured hold miss.
# The miss is sized for the slow end of the word clock pins' edge range at ss (0.5 ns). Such
# an edge clocks the port registers later than the SDC's driving cell does, by 0.08 ns at full
# rate and 0.09 ns at fallback on the routed layout, so slow_edge_lag is added to the margin. A
# driving cell hides any set_input_transition, so the edge itself cannot be timed here.
set hold_margin $::env(HOLD_MARGIN)
set slow_edge_lag 0.10
set lane_margin [expr {$hold_margin + $slow_edge_lag}]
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
  if {[dict get $before [get_full_name $port]] < $lane_margin} {
    lane_delay $port $delay_cell
    incr added
  }
}
estimate_parasitics -placement
foreach port $lane_ports {
  set name [get_full_name $port]
  set first [dict get $before $name]
  if {$first >= $lane_margin} {
    continue
  }
  set slack [port_hold_slack $port]
  set gain [expr {max(0.1, $slack - $first)}]
  set more [expr {int(floor(($lane_margin - $slack) / $gain))}]
  for {set cell 0} {$cell < $more} {incr cell} {
    lane_delay $port $delay_cell
    incr added
  }
}
estimate_parasitics -placement
set after [lmap port $lane_ports {port_hold_slack $port}]
puts [format "cts: %d delay cells on the lane inputs, hold now %.3f ns with the SDC's driving cell" \
  $added [tcl::mathfunc::min {*}$after]]

# Setup repair in later stages would otherwise size a delay cell up into a buffer and give the
# hold back (raw_q[2] of lane 3 lost 0.7 ns so at ss with a 0.5 ns edge).
set lane_delay_cells [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^phy_rx_.*delay}]
set_dont_touch [get_cells $lane_delay_cells]

repair_timing -hold -hold_margin $hold_margin
repair_timing -setup

# Shift mode gets its own hold repair. There scan_clk reaches the hclk, pclk and clk_ref
# trees through a long wire and the mux's synchronizers through their local scan muxes, so
# their arrivals differ from clk_link's by up to 2 ns. The shift constraints replace the
# full ones from here on.
read_sdc -mode shift $::env(SDC_SHIFT)

# The mux's own scan muxes take scan_clk near its port, so their ten flops would shift
# 2 to 3 ns at ss before the mean of the registers behind the clk_link tree, and fail the
# port skew. A chain of delay cells ahead of both muxes' scan inputs brings them to the
# mean, coarse cells first. The steps are each cell's delay there at ss.
proc local_scan_gap {} {
  set gaps [dict create]
  dict for {corner pins} [::clock_arrival::sinks scan_clk] {
    set all [dict values $pins]
    set local {}
    dict for {pin time} $pins {
      if {[string match u_clock_mux.* [get_full_name $pin]]} {
        lappend local $time
      }
    }
    dict set gaps $corner [format %.3f [expr {[tcl::mathop::+ {*}$all] / [llength $all] -
      [tcl::mathop::+ {*}$local] / [llength $local]}]]
  }
  return $gaps
}
set local_scan_pins {u_clock_mux.u_scan_mux_hs.u_cell/A1 u_clock_mux.u_scan_mux_ls.u_cell/A1}
set scan_delays 0
puts "cts: local scan muxes behind the mean by [local_scan_gap] ns"
foreach {cell step} {sky130_fd_sc_hd__clkdlybuf4s50_1 0.85 sky130_fd_sc_hd__clkbuf_1 0.15} {
  while {[dict get [local_scan_gap] ss] > $step / 2.0 && $scan_delays < 8} {
    # repair may have split scan_clk, so each net that feeds the muxes gets its own cell
    set groups [dict create]
    foreach pin $local_scan_pins {
      dict lappend groups [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    }
    set part 0
    dict for {net pins} $groups {
      insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name scan_clk_delay_${scan_delays}_$part \
        -net_name scan_clk_delayed_${scan_delays}_$part
      incr part
    }
    incr scan_delays
    estimate_parasitics -placement
  }
}
set scan_delay_cells [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] scan_clk_delay_*]
set_dont_touch [get_cells $scan_delay_cells]
foreach name $scan_delay_cells {
  set_dont_touch [get_nets -of_objects [get_pins $name/X]]
}
puts "cts: $scan_delays delay cells ahead of the local scan muxes, behind by [local_scan_gap] ns"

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
