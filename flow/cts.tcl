source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] fences.tcl]
source [file join [file dirname [info script]] domains.tcl]
read_db $::env(RESULTS)/place.odb
read_sdc $::env(SDC_MAIN)
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# clk_link sinks: registers and srams at the mux root, and the registers behind each clock gate
set root_pin [$block findITerm u_clock_mux.u_root/X]
set root_net [$root_pin getNet]
lassign [$root_pin getAvgXY] found root_x root_y
set sinks {}
set gates {}
foreach iterm [$root_net getITerms] {
  if {$iterm eq $root_pin} {
    continue
  }
  if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
    set gate [$iterm getInst]
    lappend gates $gate
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend sinks $load
        set gate_of([$load getId]) $gate
      }
    }
  } else {
    lappend sinks $iterm
  }
}
puts [format "cts: clk_link root at (%.1f, %.1f) um, %d sinks, %d clock gates" \
  [microns $root_x] [microns $root_y] [llength $sinks] [llength $gates]]

# keep-out boxes: every sram with its halo
set halo [expr {round(12.0 * $dbu)}]
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set core [$block getCoreArea]
proc legal_point {x y} {
  foreach box $::keep_out {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
        [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  set x [expr {max([$::core xMin], min([$::core xMax] - 20 * $::dbu, $x))}]
  set y [expr {max([$::core yMin], min([$::core yMax] - 3 * $::dbu, $y))}]
  return [list $x $y]
}

# Taps by recursive bisection at the median of the wider side, so every tap gets the same
# share of sinks. Each node sits at the centroid of its sinks.
set tap_depth 4
set node_count 0
proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set count [llength $points]
  return [legal_point [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
proc bisect {points depth parent} {
  set id [incr ::node_count]
  set ::node_parent($id) $parent
  set ::node_depth($id) $depth
  lassign [centroid $points] ::node_x($id) ::node_y($id)
  if {$depth == $::tap_depth} {
    set ::node_points($id) $points
    return
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  bisect [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth + 1}] $id
  bisect [lrange $sorted $half end] [expr {$depth + 1}] $id
}
set points {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  lappend points [list $x $y $iterm]
}
bisect $points 0 ""

# Trunk of single clkinv_16 about every millimetre along each edge, vertical first, none
# on the short inner edges. A pair at one place would only add a stage, so polarity is
# kept by an even count: shorter paths get extra inverters at their tap.
set station_pitch [expr {1000.0 * $dbu}]
proc from_point {id} {
  set parent $::node_parent($id)
  if {$parent eq ""} {
    return [list $::root_x $::root_y]
  }
  return [list $::node_x($parent) $::node_y($parent)]
}
proc edge_stations {id} {
  lassign [from_point $id] from_x from_y
  set length [expr {abs($::node_x($id) - $from_x) + abs($::node_y($id) - $from_y)}]
  set count [expr {int(round($length / $::station_pitch))}]
  if {$::node_parent($id) eq "" || $::node_depth($id) == $::tap_depth} {
    set count [expr {max(1, $count)}]
  }
  return $count
}
set most_stations 0
for {set id 1} {$id <= $node_count} {incr id} {
  set path_stations($id) [edge_stations $id]
  if {$node_parent($id) ne ""} {
    incr path_stations($id) $path_stations($node_parent($id))
  }
  if {$node_depth($id) == $tap_depth} {
    set most_stations [expr {max($most_stations, $path_stations($id))}]
  }
}
set most_stations [expr {$most_stations + $most_stations % 2}]

set inverter [$db findMaster sky130_fd_sc_hd__clkinv_16]
set trunk_cells {}
set trunk_nets [list $root_net]
proc trunk_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  lappend ::trunk_nets $net
  return $net
}
proc station {name x y input output} {
  lassign [legal_point $x $y] x y
  set inst [odb::dbInst_create $::block $::inverter $name]
  $inst setLocation $x $y
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
}

set tap_nets {}
for {set id 1} {$id <= $node_count} {incr id} {
  set parent $node_parent($id)
  set input [expr {$parent eq "" ? $root_net : $node_net($parent)}]
  lassign [from_point $id] from_x from_y
  set count [edge_stations $id]
  if {$count == 0} {
    set node_net($id) $input
    continue
  }
  set extra 0
  if {$node_depth($id) == $tap_depth} {
    set extra [expr {$most_stations - $path_stations($id)}]
  }
  set dx [expr {$node_x($id) - $from_x}]
  set dy [expr {$node_y($id) - $from_y}]
  set length [expr {abs($dx) + abs($dy)}]
  for {set step 1} {$step <= $count + $extra} {incr step} {
    set along [expr {$length * min($step, $count) / double($count)}]
    if {$along <= abs($dy)} {
      set x $from_x
      set y [expr {round($from_y + ($dy < 0 ? -$along : $along))}]
    } else {
      set x [expr {round($from_x + ($dx < 0 ? -1 : 1) * ($along - abs($dy)))}]
      set y $node_y($id)
    }
    if {$step > $count} {
      set x [expr {$x + ($step - $count) * 12 * $dbu}]
    }
    if {$step == $count + $extra && $node_depth($id) == $tap_depth} {
      set output [trunk_net clk_link_tap_$id]
      lappend tap_nets $output
    } else {
      set output [trunk_net clk_link_trunk_${id}_$step]
    }
    station clk_link_trunk_${id}_$step $x $y $input $output
    set input $output
  }
  set node_net($id) $output
}

# Sinks move to their tap. Gated registers get a copy of their gate at each tap that they
# fall in, so every gated branch stays local; the first copy is the gate itself.
set gate_clones {}
for {set id 1} {$id <= $node_count} {incr id} {
  if {$node_depth($id) != $tap_depth} {
    continue
  }
  set tap $node_net($id)
  array unset gated
  foreach point $node_points($id) {
    set iterm [lindex $point 2]
    if {[info exists gate_of([$iterm getId])]} {
      lappend gated([$gate_of([$iterm getId]) getName]) $point
    } else {
      $iterm disconnect
      $iterm connect $tap
    }
  }
  foreach name [array names gated] {
    set gate [$block findInst $name]
    if {[lsearch -exact $gate_clones $gate] < 0} {
      set copy $gate
      [$copy findITerm CLK] disconnect
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "${name}_tap$id"]
      foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set gated_net [odb::dbNet_create $block "${name}_tap${id}_clock"]
      $gated_net setSigType CLOCK
      [$copy findITerm GCLK] connect $gated_net
    }
    [$copy findITerm CLK] connect $tap
    lappend gate_clones $copy
    set gated_net [[$copy findITerm GCLK] getNet]
    lassign [centroid $gated($name)] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach point $gated($name) {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $gated_net
    }
  }
  puts [format "cts: tap %s at (%.0f, %.0f) um, %d sinks, %d gates, %d inverters" [$tap getName] \
    [microns $node_x($id)] [microns $node_y($id)] [llength $node_points($id)] \
    [llength [array names gated]] $most_stations]
}
puts "cts: trunk of [llength $trunk_cells] clkinv_16, $most_stations on every path, [llength $tap_nets] taps,\
  [llength $gate_clones] clock gates"

# trunk legal and held, double width and spacing
global_connect
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]
set held_nets {}
foreach net $trunk_nets {
  if {[lsearch -exact $tap_nets $net] < 0} {
    lappend held_nets [$net getName]
  }
}
set_dont_touch [get_nets $held_nets]

# Leaf trees at the taps, behind the clock gates, and at the roots of the other clocks:
# hclk, pclk and clk_ref at their scan muxes, the word clocks at the mux's own scan muxes.
set clock_nets $tap_nets
foreach gate $gate_clones {
  lappend clock_nets [[$gate findITerm GCLK] getNet]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *sdlclkp* [[$inst getMaster] getName]] && [string match u_clock_mux.* $name] == 0 &&
      [lsearch -exact $gate_clones $inst] < 0} {
    lappend clock_nets [[$inst findITerm GCLK] getNet]
  }
}
foreach name {u_hclk_mux.u_cell u_pclk_mux.u_cell u_ref_mux.u_cell
    u_clock_mux.u_scan_mux_hs.u_cell u_clock_mux.u_scan_mux_ls.u_cell} {
  lappend clock_nets [[[$block findInst $name] findITerm X] getNet]
}
set leaf_skew $::env(CTS_MAX_SKEW)
clock_tree_synthesis -clk_nets [lmap net $clock_nets {$net getName}] -max_skew $leaf_skew -apply_ndr none

# small clocks that the builder left without a tree get one buffer
foreach net [lrange $clock_nets end-1 end] {
  if {[llength [$net getITerms]] > 2} {
    insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
      -buffer_name [$net getName]_leaf -net_name [$net getName]_leaf
  }
}

# each gate hangs at the root of its tap, ahead of the leaf tree
foreach gate $gate_clones {
  set clock [$gate findITerm CLK]
  set net [$clock getNet]
  for {set depth 0} {$depth < 8 && [lsearch -exact $tap_nets $net] < 0} {incr depth} {
    lassign [driver_of $net] kind driver
    set net [[[$driver getInst] findITerm A] getNet]
  }
  $clock disconnect
  $clock connect $net
}

# latest sink of each tap
proc tap_latest {tap} {
  set latest 0.0
  set nets [list $tap]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match *sdlclkp* [$master getName]])} {
        set arrival [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        if {$arrival ne ""} {
          set latest [expr {max($latest, $arrival)}]
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $latest
}

# timing with the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_MAIN)
estimate_parasitics -placement
foreach tap $tap_nets {
  puts [format "cts: %s latest sink %.3f ns" [$tap getName] [tap_latest $tap]]
}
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
    if {[$iterm isInputSignal]} {
      set net [[[$iterm getInst] findITerm X] getNet]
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

# legal again, far-corner cells inside their fence
puts "cts: [join_far_corner] new cells joined the far-corner fence"
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS)/cts.odb
write_def $::env(RESULTS)/cts.def
