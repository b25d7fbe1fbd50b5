set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Both test controls are constant in every mode that the flow times, so repair leaves their
# nets alone. Each gets a tree of its own from its south-edge pin, built here from the
# places of its loads. Level by level, the loads in each square tile share one buffer at
# their centre, and a tile with a single load passes it on. The tiles double in width up
# to the last level, whose buffers are each fed by a chain of repeaters from the port
# buffer at the pin, so that no net of the tree spans much more than a tile.
set level_tiles {100.0 200.0 400.0}
set level_cells {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
set level_loads {12 6 6}
set repeater_cell sky130_fd_sc_hd__buf_16
set head_cell sky130_fd_sc_hd__buf_4
set repeater_distance 400.0
set slew_goal 0.5

proc pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# loads of one tile, halved along the longer side until each group is small enough
proc split_groups {points max_count} {
  if {[llength $points] <= $max_count} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $max_count] \
    [split_groups [lrange $sorted $half end] $max_count]]
}

proc tile_groups {points tile max_count} {
  set tiles [dict create]
  foreach point $points {
    set key [list [expr {int([lindex $point 0] / $tile)}] [expr {int([lindex $point 1] / $tile)}]]
    dict lappend tiles $key $point
  }
  set groups {}
  foreach key [lsort [dict keys $tiles]] {
    lappend groups {*}[split_groups [dict get $tiles $key] $max_count]
  }
  return $groups
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc inside_core {x y} {
  set x [expr {max([$::core xMin] / $::dbu + 2.0, min([$::core xMax] / $::dbu - 10.0, $x))}]
  set y [expr {max([$::core yMin] / $::dbu + 2.0, min([$::core yMax] / $::dbu - 5.0, $y))}]
  return [list $x $y]
}

# One buffer that drives a group of pins on the port's net; returns the point of its input.
# A buffer whose loads all lie in the far-corner fence joins it, or placement would push it
# out.
set far_group [$block findGroup far_corner]
proc group_buffer {port cell level index group} {
  set pins [lmap point $group {get_pins [lindex $point 2]}]
  set name ${port}_tree_${level}_$index
  set buffer [insert_buffer -load_pins $pins -buffer_cell $cell -location [inside_core {*}[centre $group]] \
    -buffer_name $name -net_name $name]
  set fenced 1
  foreach pin $pins {
    if {[[$::block findInst [get_full_name [get_cells -of_objects $pin]]] getGroup] ne $::far_group} {
      set fenced 0
    }
  }
  if {$fenced} {
    $::far_group addInst [$::block findInst [get_full_name $buffer]]
  }
  set input [lindex [get_pins -of_objects $buffer -filter "direction == input"] 0]
  return [list {*}[centre $group] [get_full_name $input]]
}

proc build_tree {port} {
  set net [[$::block findBTerm $port] getNet]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [list {*}[pin_xy $iterm] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set loads [llength $points]
  set buffers 0

  # levels of tiles
  foreach tile $::level_tiles cell $::level_cells max_count $::level_loads level {0 1 2} {
    set next {}
    set index 0
    foreach group [tile_groups $points $tile $max_count] {
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
        continue
      }
      lappend next [group_buffer $port $cell $level $index $group]
      incr index
      incr buffers
    }
    set points $next
  }

  # port buffer at the pin, and a chain from it to each point that is left, whose head is
# smaller to keep the port buffer's load low
  set pin [[[$::block findBTerm $port] getBPins] getBBox]
  set hub_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $::dbu}]
  set hub_y [expr {[$::core yMin] / $::dbu}]
  set heads {}
  set repeaters 0
  set chain 0
  foreach point $points {
    lassign $point x y load
    set distance [expr {abs($x - $hub_x) + abs($y - $hub_y)}]
    set count [expr {max(1, int(ceil($distance / $::repeater_distance)))}]
    for {set step [expr {$count - 1}]} {$step >= 0} {incr step -1} {
      set along [expr {$distance * $step / $count}]
      set across [expr {min($along, abs($x - $hub_x))}]
      set station_x [expr {$hub_x + ($x > $hub_x ? 1 : -1) * $across}]
      set station_y [expr {$hub_y + ($y > $hub_y ? 1 : -1) * ($along - $across)}]
      set name ${port}_chain_${chain}_$step
      set cell [expr {$step == 0 ? $::head_cell : $::repeater_cell}]
      set buffer [insert_buffer -load_pins [get_pins $load] -buffer_cell $cell \
        -location [inside_core $station_x $station_y] -buffer_name $name -net_name $name]
      set load [get_full_name [lindex [get_pins -of_objects $buffer -filter "direction == input"] 0]]
      incr repeaters
    }
    lappend heads [get_pins $load]
    incr chain
  }
  insert_buffer -load_pins $heads -buffer_cell $::repeater_cell -location [inside_core $hub_x $hub_y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port_buffer
  puts [format "scan_tree: %s drives %d loads through %d tile buffers and %d chains of %d repeaters" \
    $port $loads $buffers $chain $repeaters]
}

# the clock mux's kept cells stay as they are, but their test pins join the trees
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
build_tree scan_en
build_tree scan_mode
foreach inst $kept {
  $inst setDoNotTouch 1
}

# Repair would rebuild the trees for fanout alone, since it sees their nets as constant, so
# they are kept as built. The ECO's last repair frees them while it sees their slews.
proc scan_tree_objects {} {
  set objects {}
  foreach inst [$::block getInsts] {
    if {[regexp {^scan_(en|mode)_(tree|chain|port_buffer)} [$inst getName]]} {
      lappend objects $inst
    }
  }
  foreach net [$::block getNets] {
    if {[regexp {^scan_(en|mode)(_|$)} [$net getName]]} {
      lappend objects $net
    }
  }
  return $objects
}
foreach object [scan_tree_objects] {
  $object setDoNotTouch 1
}

# Timed in shift mode with the controls free, on the legal placement: the slowest edge on
# each tree and the latest arrival at a load, from the port's input delay on.
proc check_scan_trees {} {
  set ::clock_tree_built 0
  read_sdc $::env(SDC_SHIFT)
  unset_case_analysis [get_ports {scan_en scan_mode}]
  estimate_parasitics -placement
  set failed 0
  foreach port {scan_en scan_mode} {
    set worst_slew 0.0
    set worst_pin ""
    set latest 0.0
    set tree_nets [get_nets -quiet "${port}_*"]
    lappend tree_nets [get_nets $port]
    foreach net $tree_nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst_pin [get_full_name $pin]
        }
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      }
    }
    puts [format "scan_tree: %s in shift mode, slowest edge %.3f ns at %s, latest load %.3f ns" $port \
      $worst_slew $worst_pin $latest]
    if {$worst_slew > $::slew_goal} {
      puts "scan_tree: $port has an edge slower than $::slew_goal ns"
      set failed 1
    }
  }
  if {$failed} {
    error "scan_tree: a tree misses its slew goal"
  }
}
