# The clk_link trunk runs from the mux root to one tap in each cluster of sinks, as a chain
# of clkinv_16 stations for each tap. Each station drives one segment of at most
# trunk_segment microns, and each chain inverts an even number of times, so that its tap
# has the polarity of clk_link. The tree builder then builds the leaf trees below the taps.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set station_cell sky130_fd_sc_hd__clkinv_16
set gate_driver sky130_fd_sc_hd__clkinv_16
set slower_heads {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4}
set trunk_segment 1400.0
set weak_head_reach 500.0
set taps_per_band {lane 3 channel 6 north 4}
set direct_heads 0
set hub_count 3
# The mux root is a nand2_4, which meets the 0.5 ns slew limit on three clkinv_8 hubs but not on
# three clkinv_16 (0.62 ns at ss).
set hub_cell sky130_fd_sc_hd__clkinv_8

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}
proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}
proc gated_net {inst} {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
    return NULL
  }
  return [[$inst findITerm GCLK] getNet]
}

# sram rows and the bands between them
set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]
set lower_row {}
set upper_row {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {[string match *u_block_buffer* [$inst getName]]} {
    lappend upper_row $entry
  } else {
    lappend lower_row $entry
  }
}
set lower_row [lsort -real -index 0 $lower_row]
set upper_row [lsort -real -index 0 $upper_row]
set lower_bottom [tcl::mathfunc::min {*}[lmap box $lower_row {lindex $box 1}]]
set lower_top [tcl::mathfunc::max {*}[lmap box $lower_row {lindex $box 3}]]
set upper_bottom [tcl::mathfunc::min {*}[lmap box $upper_row {lindex $box 1}]]
set upper_top [tcl::mathfunc::max {*}[lmap box $upper_row {lindex $box 3}]]
set band_range [dict create lane [list $core_lly $lower_bottom] channel [list $lower_top $upper_bottom] \
  north [list $upper_top $core_ury]]
proc band_of {y} {
  if {$y < ($::lower_bottom + $::lower_top) / 2.0} {
    return lane
  }
  if {$y < ($::upper_bottom + $::upper_top) / 2.0} {
    return channel
  }
  return north
}

# channels through each row, with the open end of the upper row as one more
proc row_gaps {row} {
  set gaps {}
  for {set index 1} {$index < [llength $row]} {incr index} {
    lappend gaps [expr {([lindex $row [expr {$index - 1}] 2] + [lindex $row $index 0]) / 2.0}]
  }
  return $gaps
}
set lower_gaps [row_gaps $lower_row]
set upper_gaps [row_gaps $upper_row]
if {[lindex $upper_row end 2] < $core_urx - 100.0} {
  lappend upper_gaps [expr {[lindex $upper_row end 2] + 40.0}]
}
proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

# every clock pin under the mux root, the registers behind each clock gate included
set root [$block findInst u_clock_mux.u_root]
set root_pin [$root findITerm Y]
set link_net [$root_pin getNet]
lassign [pin_xy $root_pin] root_x root_y
set points {}
foreach iterm [$link_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    error "clock trunk: [$inst getName] on clk_link is no register, gate or macro"
  }
  set gated [gated_net $inst]
  if {$gated eq "NULL"} {
    lappend points [list $iterm {*}[pin_xy $iterm] NULL]
    continue
  }
  foreach load [$gated getITerms] {
    if {[$load isInputSignal]} {
      lappend points [list $load {*}[pin_xy $load] $inst]
    }
  }
}

# cluster centres along one band, by k-means on x
proc centres {xs count} {
  set xs [lsort -real $xs]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $xs [expr {int((2 * $index + 1) * [llength $xs] / (2 * $count))}]]
  }
  for {set round 0} {$round < 30} {incr round} {
    set sums [lrepeat $count 0.0]
    set counts [lrepeat $count 0]
    foreach x $xs {
      set best [nearest_index $centres $x]
      lset sums $best [expr {[lindex $sums $best] + $x}]
      lset counts $best [expr {[lindex $counts $best] + 1}]
    }
    set centres [lmap sum $sums members $counts {expr {$members > 0 ? $sum / $members : 0.0}}]
  }
  return $centres
}
proc nearest_index {values target} {
  set best 0
  for {set index 1} {$index < [llength $values]} {incr index} {
    if {abs($target - [lindex $values $index]) < abs($target - [lindex $values $best])} {
      set best $index
    }
  }
  return $best
}

# each point joins the nearest cluster of its band
set tap_points [dict create]
dict for {band count} $taps_per_band {
  set xs {}
  foreach point $points {
    if {[band_of [lindex $point 2]] eq $band} {
      lappend xs [lindex $point 1]
    }
  }
  set band_centres($band) [centres $xs $count]
  for {set index 0} {$index < $count} {incr index} {
    dict set tap_points ${band}_$index {}
  }
}
foreach point $points {
  set band [band_of [lindex $point 2]]
  dict lappend tap_points ${band}_[nearest_index $band_centres($band) [lindex $point 1]] $point
}

# A clock gate is copied for each compact group of at most gate_group of its registers
# under one tap, and each copy stands at the middle of its group, so that no gated branch
# spans more than a small part of its tap's region.
set gate_group 40
proc split_group {members} {
  if {[llength $members] <= $::gate_group} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set axis 1
  if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]} {
    set axis 2
  }
  set sorted [lsort -real -index $axis $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] [split_group [lrange $sorted $half end]]]
}
set gate_groups [dict create]
dict for {name members} $tap_points {
  foreach point $members {
    set gate [lindex $point 3]
    if {$gate ne "NULL"} {
      dict lappend gate_groups [$gate getName] [list $name [lindex $point 0] [lindex $point 1] [lindex $point 2]]
    }
  }
}
set gate_taps [dict create]
set gate_registers [dict create]
set gate_copies 0
dict for {gate_name loads} $gate_groups {
  set gate [$block findInst $gate_name]
  set by_tap [dict create]
  foreach load $loads {
    dict lappend by_tap [lindex $load 0] [lrange $load 1 3]
  }
  set first 1
  set copy 0
  dict for {name members} $by_tap {
    foreach group [split_group $members] {
      if {$first} {
        set inst $gate
        set net [[$gate findITerm GCLK] getNet]
        set first 0
      } else {
        set inst [odb::dbInst_create $block [$gate getMaster] ${gate_name}_copy$copy]
        incr copy
        incr gate_copies
        # a copy's test enable joins its gate's leaf of the kept scan_en tree
        foreach iterm [$gate getITerms] {
          set input [$iterm getNet]
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && $input ne "NULL"} {
            set kept [$input isDoNotTouch]
            $input setDoNotTouch 0
            [$inst findITerm [[$iterm getMTerm] getName]] connect $input
            $input setDoNotTouch $kept
          }
        }
        set net [clock_net [$inst getName]_gclk]
        [$inst findITerm GCLK] connect $net
      }
      foreach member $group {
        [lindex $member 0] disconnect
        [lindex $member 0] connect $net
      }
      dict set gate_registers [$inst getName] [lmap member $group {lindex $member 0}]
      set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / [llength $group]}]
      $inst setLocation [dbu $x] [dbu $y]
      $inst setPlacementStatus PLACED
      dict lappend gate_taps $name [$inst findITerm CLK]
    }
  }
}
puts "clock trunk: [dict size $gate_groups] clock gates, $gate_copies copies added"

# taps at the middle of their clusters, inside their bands; a tap's sinks are its free
# clock pins and the gates that serve it, and all its registers are kept for the report
set taps {}
dict for {name members} $tap_points {
  set band [lindex [split $name _] 0]
  lassign [dict get $band_range $band] low high
  set x [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 2}]] / [llength $members]}]
  set y [expr {min(max($y, $low + 20.0), $high - 20.0)}]
  set sinks {}
  foreach point $members {
    if {[lindex $point 3] eq "NULL"} {
      lappend sinks [lindex $point 0]
    }
  }
  set gated {}
  set free {}
  foreach point $members {
    if {[lindex $point 3] ne "NULL"} {
      lappend gated [lindex $point 0]
    } else {
      lappend free [lindex $point 0]
    }
  }
  set gates {}
  if {[dict exists $gate_taps $name]} {
    set gates [dict get $gate_taps $name]
  }
  lappend taps [dict create name $name band $band x $x y $y weight [llength $members] sinks $sinks \
    gates $gates registers [lmap point $members {lindex $point 0}] \
    gated $gated free $free]
}

# A macro clock pin far from its tap gets a tap of its own beside it.
set macro_reach 800.0
set own_taps {}
set cluster_taps {}
foreach tap $taps {
  set kept {}
  foreach sink [dict get $tap sinks] {
    lassign [pin_xy $sink] x y
    if {![[[$sink getInst] getMaster] isBlock] ||
        abs($x - [dict get $tap x]) + abs($y - [dict get $tap y]) <= $macro_reach} {
      lappend kept $sink
      continue
    }
    set band [band_of $y]
    lassign [dict get $band_range $band] low high
    set y [expr {min(max($y, $low + 20.0), $high - 20.0)}]
    set x [expr {min(max($x, $core_llx + 20.0), $core_urx - 20.0)}]
    lappend own_taps [dict create name macro_[llength $own_taps] band $band x $x y $y weight 1 \
      sinks [list $sink] gates {} registers [list $sink] gated {} free [list $sink]]
  }
  foreach kind {registers free} {
    set registers {}
    foreach register [dict get $tap $kind] {
      if {![[[$register getInst] getMaster] isBlock] || [lsearch -exact $kept $register] >= 0} {
        lappend registers $register
      }
    }
    dict set tap $kind $registers
  }
  dict set tap sinks $kept
  lappend cluster_taps $tap
}
set taps [concat $cluster_taps $own_taps]

# hub above the mux, from where every chain starts
set hub_x $root_x
set hub_y [expr {$root_y + 40.0}]

# path of a chain: along the lane band, up the nearest channel through each sram row, and
# along the tap's band
proc chain_path {tap} {
  set x [dict get $tap x]
  set y [dict get $tap y]
  set path [list [list $::hub_x $::hub_y]]
  switch [dict get $tap band] {
    lane {
      lappend path [list $x $::hub_y]
    }
    channel {
      set lower [nearest $::lower_gaps $x]
      lappend path [list $lower $::hub_y] [list $lower $y]
    }
    north {
      set upper [nearest $::upper_gaps $x]
      set lower [nearest $::lower_gaps $upper]
      set middle [expr {($::lower_top + $::upper_bottom) / 2.0}]
      lappend path [list $lower $::hub_y] [list $lower $middle] [list $upper $middle] [list $upper $y]
    }
  }
  lappend path [list $x $y]
  return $path
}
proc path_length {path} {
  set length 0.0
  for {set index 1} {$index < [llength $path]} {incr index} {
    lassign [lindex $path [expr {$index - 1}]] x1 y1
    lassign [lindex $path $index] x2 y2
    set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return $length
}
proc point_at {path distance} {
  for {set index 1} {$index < [llength $path]} {incr index} {
    lassign [lindex $path [expr {$index - 1}]] x1 y1
    lassign [lindex $path $index] x2 y2
    set step [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance <= $step || $index == [llength $path] - 1} {
      set share [expr {$step > 0 ? min(1.0, $distance / $step) : 0.0}]
      return [list [expr {$x1 + ($x2 - $x1) * $share}] [expr {$y1 + ($y2 - $y1) * $share}]]
    }
    set distance [expr {$distance - $step}]
  }
}

# a station is one inverter, or a chain of them, placed from x leftwards
proc station {name x y input output masters} {
  set cells {}
  set count [llength $masters]
  for {set index 0} {$index < $count} {incr index} {
    set master [[ord::get_db] findMaster [lindex $masters $index]]
    set inst [odb::dbInst_create $::block $master ${name}_$index]
    set x [expr {$x - [microns [$master getWidth]]}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    if {$index == $count - 1} {
      set net $output
    } else {
      set net [clock_net ${name}_${index}_out]
    }
    [$inst findITerm A] connect $input
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    set input $net
    lappend cells $inst
  }
  return $cells
}

# Chain of one tap: a head at the hub, then stations evenly along its path, the last at
# the tap, so many that the hub, head and stations invert an even number of times. A near
# tap is slowed by the trunk itself: a smaller head, then two more stations.
proc build_chain {tap slowdown} {
  set name [dict get $tap name]
  set path [chain_path $tap]
  set length [path_length $path]
  set inversions [expr {[dict get $tap hub] eq $::link_net ? 1 : 2}]
  set count [expr {max(1, int(ceil($length / $::trunk_segment)))}]
  set count [expr {$count + ($count + $inversions) % 2}]
  set steps [llength $::slower_heads]
  # A slower head drives a whole segment too. On a chain whose segments are longer than
  # weak_head_reach it left 0.8 ns edges and came out the latest tap after routing, so such a
  # chain is slowed by pairs of stations alone.
  if {$length / $count > $::weak_head_reach} {
    set count [expr {$count + 2 * int(ceil(double($slowdown) / $steps))}]
    set head $::station_cell
  } else {
    set count [expr {$count + 2 * ($slowdown / $steps)}]
    set head [lindex $::slower_heads [expr {$slowdown % $steps}]]
  }
  set input [clock_net clk_link_trunk_${name}_0]
  set cells [station clk_link_trunk_${name}_0 $::hub_x $::hub_y [dict get $tap hub] $input [list $head]]
  for {set index 1} {$index <= $count} {incr index} {
    lassign [point_at $path [expr {$length * $index / $count}]] x y
    if {$index == $count} {
      set output [dict get $tap net]
    } else {
      set output [clock_net clk_link_trunk_${name}_$index]
    }
    lappend cells {*}[station clk_link_trunk_${name}_$index $x $y $input $output [list $::station_cell]]
    # the tap's clock gates get a driver of their own beside the tap's
    if {$index == $count && [dict get $tap gate_net] ne "NULL"} {
      lappend cells {*}[station clk_link_trunk_${name}_gates [expr {$x + 15.0}] $y $input \
        [dict get $tap gate_net] [list $::gate_driver]]
    }
    set input $output
  }
  return [list $length $count $head $cells]
}
proc remove_chain {cells} {
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [string match clk_link_trunk_* [[$iterm getNet] getName]]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach net [lsort -unique $nets] {
    odb::dbNet_destroy $net
  }
}

# The root drives the hub inverters and the heads of the farthest chains that need an odd
# number of stations anyway; the hubs drive the heads of the others, which count one
# inversion more.
foreach iterm [$link_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}
set hubs {}
for {set index 0} {$index < $hub_count} {incr index} {
  set net [clock_net clk_link_hub_$index]
  station clk_link_hub_$index [expr {$hub_x + 15.0 * $index}] [expr {$hub_y - 10.0}] $link_net $net \
    [list $hub_cell]
  lappend hubs $net
}

# sinks move to their taps
set chains [dict create]
set order [lsort -real -decreasing -index 1 [lmap tap $taps {list [dict get $tap name] [path_length [chain_path $tap]]}]]
set direct 0
set hub_index 0
foreach entry $order {
  lassign $entry name length
  set index [lsearch -exact [lmap tap $taps {dict get $tap name}] $name]
  set tap [lindex $taps $index]
  set net [clock_net clk_link_tap_$name]
  dict set tap net $net
  if {$direct < $direct_heads && [dict get $tap weight] > 1 && int(ceil($length / $trunk_segment)) % 2 == 1} {
    dict set tap hub $link_net
    incr direct
  } else {
    dict set tap hub [lindex $hubs [expr {$hub_index % $hub_count}]]
    incr hub_index
  }
  foreach sink [dict get $tap sinks] {
    $sink disconnect
    $sink connect $net
  }
  dict set tap slowdown 0
  dict set tap gate_net NULL
  if {[llength [dict get $tap gates]] > 0} {
    dict set tap gate_net [clock_net clk_link_tap_${name}_gates]
    foreach gate [dict get $tap gates] {
      $gate disconnect
      $gate connect [dict get $tap gate_net]
    }
  }
  lset taps $index $tap
  dict set chains $name [build_chain $tap 0]
}
proc report_chains {} {
  foreach tap $::taps {
    set name [dict get $tap name]
    lassign [dict get $::chains $name] length count head
    puts [format "clock trunk: tap %-9s at (%6.0f, %6.0f), %5.0f sinks, %5.0f um, %d stations, head %s" \
      $name [dict get $tap x] [dict get $tap y] [dict get $tap weight] $length $count [string range $head 16 end]]
  }
}
report_chains

# Earliest and latest late arrival under each tap, of all its registers and of those behind
# its clock gates, with the latest register
proc tap_arrivals {} {
  set pins [dict create]
  foreach pin [concat [all_registers -clock clk_link -clock_pins] [get_pins *u_macro/clk*]] {
    dict set pins [get_full_name $pin] $pin
  }
  set result [dict create]
  foreach tap $::taps {
    set rows {}
    foreach kind {registers gated free} {
      set arrivals {}
      foreach load [dict get $tap $kind] {
        set name [string map {\\ ""} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {[dict exists $pins $name]} {
          lappend arrivals [list [get_property [dict get $pins $name] arrival_max_rise] $name]
        }
      }
      set arrivals [lsort -real -index 0 $arrivals]
      if {[llength $arrivals] == 0} {
        lappend rows 0 - - -
      } else {
        lappend rows [llength $arrivals] [lindex $arrivals 0 0] [lindex $arrivals end 0] [lindex $arrivals end 1]
      }
    }
    dict set result [dict get $tap name] $rows
  }
  return $result
}

# A gate on its tap's gate net is reached about as early as the tap itself, which suits a
# gate with a deep tree behind it. One whose registers follow its clock pin by less than
# gate_fast moves to the tap net, where the leaf tree balances it with the free registers.
set gate_fast 0.6
proc move_fast_gates {} {
  estimate_parasitics -placement
  set moved 0
  foreach tap $::taps {
    set tap_net [dict get $tap net]
    foreach gate [dict get $tap gates] {
      set inst [$gate getInst]
      set name [string map {\\ ""} [$inst getName]]
      set clock [get_property [get_pins $name/CLK] arrival_max_rise]
      set latest $clock
      foreach register [dict get $::gate_registers [$inst getName]] {
        set pin [get_pins [string map {\\ ""} "[[$register getInst] getName]/[[$register getMTerm] getName]"]]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      }
      if {$latest - $clock < $::gate_fast} {
        $gate disconnect
        $gate connect $tap_net
        incr moved
      }
    }
  }
  puts "clock trunk: $moved fast clock gates moved to their tap nets"
}

# Near taps are slowed by their own chains until their latest register comes as close to
# the latest of all as the steps allow. Each tap's slowdown is found by bisection, all
# taps in one round, and every round rebuilds their chains and times them again.
set slowest_chain 24
set balance_tolerance 0.05
set tap_slew_limit 0.45
proc balance_taps {rounds} {
  estimate_parasitics -placement
  set arrivals [tap_arrivals]
  set target [tcl::mathfunc::max {*}[lmap {name row} $arrivals {lindex $row 2}]]
  set range [dict create]
  foreach tap $::taps {
    set name [dict get $tap name]
    if {[lindex [dict get $arrivals $name] 2] > $target - $::balance_tolerance} {
      dict set range $name {0 0}
    } else {
      dict set range $name [list 0 $::slowest_chain]
    }
  }
  for {set round 0} {$round <= $rounds} {incr round} {
    foreach tap $::taps {
      set name [dict get $tap name]
      lassign [dict get $range $name] low high
      set slowdown [expr {$round == $rounds ? $low : ($low + $high + 1) / 2}]
      if {$slowdown == [dict get $tap slowdown]} {
        continue
      }
      remove_chain [lindex [dict get $::chains $name] 3]
      dict set tap slowdown $slowdown
      dict set ::chains $name [build_chain $tap $slowdown]
      lset ::taps [lsearch -exact [lmap entry $::taps {dict get $entry name}] $name] $tap
    }
    estimate_parasitics -placement
    set arrivals [tap_arrivals]

    # Slower heads load the hubs less, so the taps that are not slowed come earlier with
    # every round, and the target follows the latest of them.
    set target [tcl::mathfunc::max {*}[lmap tap $::taps {expr {[dict get $tap slowdown] == 0 ?
      [lindex [dict get $arrivals [dict get $tap name]] 2] : 0.0}}]]
    foreach tap $::taps {
      set name [dict get $tap name]
      lassign [dict get $range $name] low high
      if {[lindex [dict get $arrivals $name] 2] > $target} {
        set high [expr {[dict get $tap slowdown] - 1}]
      } else {
        set low [dict get $tap slowdown]
      }
      dict set range $name [list $low [expr {max($low, $high)}]]
    }
    set latest [tcl::mathfunc::max {*}[lmap {name row} $arrivals {lindex $row 2}]]
    set earliest [tcl::mathfunc::min {*}[lmap {name row} $arrivals {lindex $row 1}]]
    puts [format "clock trunk: balance round %d, registers from %.3f to %.3f ns, target %.3f ns" $round \
      $earliest $latest $target]
  }

  # a chain that ends up past the latest by more than the tolerance goes one step back
  for {set round 0} {$round < 2} {incr round} {
    set changed 0
    foreach tap $::taps {
      set name [dict get $tap name]
      set slowdown [dict get $tap slowdown]
      if {$slowdown == 0 || [lindex [dict get $arrivals $name] 2] <= $target + $::balance_tolerance} {
        continue
      }
      remove_chain [lindex [dict get $::chains $name] 3]
      dict set tap slowdown [incr slowdown -1]
      dict set ::chains $name [build_chain $tap $slowdown]
      lset ::taps [lsearch -exact [lmap entry $::taps {dict get $entry name}] $name] $tap
      incr changed
    }
    if {$changed == 0} {
      break
    }
    estimate_parasitics -placement
    set arrivals [tap_arrivals]
    puts "clock trunk: $changed late chains one step back"
  }

  # Where a tap's gated registers come last, a smaller tap driver holds back its free ones,
  # as far as the tap's latest register stays where it was. Its edges must also keep inside
  # tap_slew_limit by this estimate: a tap net whose clkinv_8 read 0.476 ns here read 0.503 ns
  # at sign-off, over the 0.5 ns limit.
  set before $arrivals
  foreach master [lrange $::slower_heads 1 end] {
    foreach tap $::taps {
      set name [dict get $tap name]
      lassign [dict get $before $name] all first last latest gated gated_first gated_last
      if {$gated == 0 || [dict exists $::tap_drivers $name]} {
        continue
      }
      set driver [tap_driver $tap]
      dict set ::tap_trial $name [list $driver [[$driver getMaster] getName]]
      $driver swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    set arrivals [tap_arrivals]
    dict for {name trial} $::tap_trial {
      lassign $trial driver previous
      lassign [dict get $before $name] all first last
      lassign [dict get $arrivals $name] trial_all trial_first trial_last
      set slew 0.0
      foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$driver getName]/Y]]] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      if {$trial_last > $last + $::balance_tolerance / 2.0 || $trial_first <= $first ||
          $slew > $::tap_slew_limit} {
        $driver swapMaster [[ord::get_db] findMaster $previous]
        dict set ::tap_drivers $name $previous
      }
    }
    set ::tap_trial [dict create]
  }
  estimate_parasitics -placement
}
set tap_drivers [dict create]
set tap_trial [dict create]
proc tap_driver {tap} {
  foreach iterm [[dict get $tap net] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

# one line a tap: place, chain, and the late arrivals at its driver and its registers
proc write_tap_report {file} {
  set arrivals [tap_arrivals]
  set report [open $file w]
  puts $report [format "%-10s %6s %6s %6s %5s %-9s %6s  %5s %6s %6s  %5s %6s %6s" tap x y trunk chain head \
    driver count first last gated first last]
  foreach tap $::taps {
    set name [dict get $tap name]
    lassign [dict get $::chains $name] length count head
    set driver [get_pins -of_objects [get_nets [[dict get $tap net] getName]] -filter "direction == output"]
    lassign [dict get $arrivals $name] all first last latest gated gated_first gated_last
    puts $report [format "%-10s %6.0f %6.0f %6.0f %5d %-9s %6.3f  %5d %6.3f %6.3f  %5s %6s %6s" $name \
      [dict get $tap x] [dict get $tap y] $length $count [string range $head 16 end] \
      [get_property $driver arrival_max_rise] $all $first $last $gated \
      [expr {$gated > 0 ? [format %.3f $gated_first] : "-"}] [expr {$gated > 0 ? [format %.3f $gated_last] : "-"}]]
  }
  close $report
}

# In shift mode scan_clk reaches the hclk, pclk and clk_ref scan muxes over the buffers that
# placement put on it, so those domains would clock long after clk_link and their ports
# would need hold cells. The buffers give way to a trunk of stations like clk_link's.
proc scan_clock_trunk {} {
  set muxes {}
  foreach inst [$::block getInsts] {
    if {[string match *_mux.u_cell [$inst getName]] && ![string match u_clock_mux.* [$inst getName]]} {
      lappend muxes [$inst findITerm A1]
    }
  }
  set net [[lindex $muxes 0] getNet]
  set removed {}
  set inversions 0
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || ([llength $removed] > 0 && $loads > 1) ||
        ![regexp {__(buf|inv|clkbuf|clkinv)_} [[$driver getMaster] getName]]} {
      break
    }
    lappend removed $driver
    if {[string match *inv* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  set source $net
  foreach mux $muxes {
    $mux disconnect
  }
  foreach inst $removed {
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  set xs [lmap mux $muxes {lindex [pin_xy $mux] 0}]
  set ys [lmap mux $muxes {lindex [pin_xy $mux] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set path [chain_path [dict create band [band_of $y] x $x y $y]]
  set length [path_length $path]
  set count [expr {max(1, int(ceil($length / $::trunk_segment)))}]
  set count [expr {$count + ($count + $inversions) % 2}]
  set input $source
  for {set index 1} {$index <= $count} {incr index} {
    lassign [point_at $path [expr {$length * $index / $count}]] x y
    set output [clock_net scan_clk_trunk_$index]
    station scan_clk_trunk_$index $x $y $input $output [list $::station_cell]
    set input $output
  }
  foreach mux $muxes {
    $mux connect $input
  }
  puts [format "clock trunk: scan_clk to %d scan muxes over %.0f um, %d stations for %d cells" \
    [llength $muxes] $length $count [llength $removed]]
}
