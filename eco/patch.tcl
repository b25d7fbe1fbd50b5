read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(RESULTS)/reports
file mkdir $reports

# The patch is planned on the netlists: the release's and the new synthesis name their
# registers alike, and a point whose logic changed is found by comparing the two netlists' cones
# (eco/cones.py). This script carries the plan out on the database by name.
set start_netlist $::env(RESULTS)/start.v
write_verilog $start_netlist
set plan $::env(RESULTS)/plan.tcl
set libraries [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)]
exec python3 [file join [file dirname [info script]] cones.py] plan --old $::env(OLD_NETLIST) \
  --new $::env(ECO_NETLIST) --layout $start_netlist {*}[concat {*}[lmap lib $libraries {list --lib $lib}]] \
  --out $plan > $::env(RESULTS)/plan.log
puts [exec grep {^plan:} $::env(RESULTS)/plan.log]

source [file join [file dirname [info script]] .. flow domains.tcl]

# fillers out, since they hold every free site
set changes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend changes [list removed [$inst getName]]
  }
}
remove_fillers
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] \
    [[$inst getMaster] getName]]
}

set touched [dict create]
set lost_load {}
set created [dict create]
set named [dict create]
set old_places [dict create]
set peers [dict create]
set clock_pins {}
set scan_flops {}
set in_place [dict create]

proc signal_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  return $inst
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# a port's net, past the input buffer that the floorplan put behind it
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "patch: no port $name"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} {
      break
    }
    set output [lindex [lmap iterm [$inst getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      break
    }
    set net [$output getNet]
  }
  return $net
}

proc resolve {kind args} {
  switch $kind {
    port {
      return [port_net [lindex $args 0]]
    }
    pin {
      set net [[signal_iterm [find_inst [lindex $args 0]] [lindex $args 1]] getNet]
      if {$net eq "NULL"} {
        error "patch: [lindex $args 0]/[lindex $args 1] drives no net"
      }
      return $net
    }
    net {
      set net [$::block findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [lindex $args 0]]
      }
      return $net
    }
  }
  error "patch: unknown reference $kind"
}

# Kept clock and scan cells and nets are dont_touch, which also refuses a change by name, so
# the mark is lifted for the edit and set again after it.
proc attach {inst pin net} {
  set iterm [signal_iterm $inst $pin]
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  set marked [lmap object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {$object setDoNotTouch 0; set object} else continue
  }]
  if {$old ne "NULL"} {
    touch $old
    lappend ::lost_load [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

# splice a removed scan flop out of its chain
proc leave_chain {inst} {
  set scan_in [$inst findITerm SCD]
  set output [$inst findITerm Q]
  if {$scan_in eq "NULL" || $output eq "NULL" || [$scan_in getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    return
  }
  set chain_net [$scan_in getNet]
  foreach iterm [[$output getNet] getITerms] {
    set next [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_out* [$next getName]]} {
      touch [$iterm getNet]
      $iterm disconnect
      $iterm connect $chain_net
      touch $chain_net
    }
  }
}

proc eco_named {names} {
  foreach name $names {
    dict set ::named $name 1
  }
}

proc eco_remove {name} {
  set inst [find_inst $name]
  $inst setDoNotTouch 0
  leave_chain $inst
  dict set ::old_places $name [list {*}[$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    touch $net
    lappend ::lost_load [$net getName]
    set marked [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $marked
  }
  lappend ::changes [list removed $name]
  odb::dbInst_destroy $inst
}

# new flops are made as their scan twins, as the release's flops were
proc eco_create {name master} {
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master -> flop] &&
      [$::db findMaster sky130_fd_sc_hd__s$flop] ne "NULL"} {
    set master sky130_fd_sc_hd__s$flop
    lappend ::scan_flops $name
  }
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "patch: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  dict set ::created $name 1
  lappend ::changes [list added $name]
  if {[dict exists $::old_places $name]} {
    lassign [dict get $::old_places $name] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set ::in_place $name 1
  }

  # kit cells that the source names keep their size, as synthesis kept them
  if {![string match eco* $name] && [string first {$_} $name] < 0} {
    $inst setDoNotTouch 1
  }
}

proc eco_drive {name pin net_name} {
  attach [find_inst $name] $pin [resolve net $net_name]
}

proc eco_connect {name pin args} {
  attach [find_inst $name] $pin [resolve {*}$args]
}

proc eco_disconnect {name pin} {
  set iterm [signal_iterm [find_inst $name] $pin]
  touch [$iterm getNet]
  lappend ::lost_load [[$iterm getNet] getName]
  $iterm disconnect
}

proc eco_port {name args} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  touch $old
  lappend ::lost_load [$old getName]
  $bterm disconnect
  set net [resolve {*}$args]
  $bterm connect $net
  touch $net
}

proc eco_peers {id list} {
  dict set ::peers $id $list
}

proc eco_clock {name pin id args} {
  lappend ::clock_pins [list $name $pin $id $args]
}

source $plan

# old logic that now drives nothing, repair buffers and antenna diodes included
proc removable {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && [$master getType] eq "CORE" &&
    ![dict exists $::created [$inst getName]] && ![dict exists $::named [$inst getName]]}]
}
set swept 0
set work $lost_load
while {[llength $work] > 0} {
  set name [lindex $work end]
  set work [lrange $work 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set loads 0
  set drivers {}
  set diodes {}
  foreach iterm [$net getITerms] {
    set type [[[$iterm getInst] getMaster] getType]
    if {$type eq "CORE_ANTENNACELL"} {
      lappend diodes [$iterm getInst]
    } elseif {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach inst [concat $drivers $diodes] {
    if {[lsearch -exact $diodes $inst] < 0 && ![removable $inst]} {
      continue
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && ![$input isSpecial]} {
        touch $input
        lappend work [$input getName]
        $input setDoNotTouch 0
        $iterm disconnect
      }
    }
    lappend changes [list removed [$inst getName]]
    odb::dbInst_destroy $inst
    incr swept
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}
puts "patch: $swept cells of old logic swept"

# new cells go where their connections are, cells that only meet other new cells last
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set unplaced [lmap name [dict keys $created] {
  set inst [find_inst $name]
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {set inst} else continue
}]
set core [$block getCoreArea]

# a new cell that only feeds a cell put in an old cell's place starts beside it, as the
# latch of a source gate does
foreach inst $unplaced {
  set targets {}
  set other_loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] eq $inst} {
        continue
      }
      if {[dict exists $in_place [[$load getInst] getName]]} {
        lappend targets [$load getInst]
      } else {
        incr other_loads
      }
    }
  }
  if {[llength $targets] > 0 && $other_loads == 0} {
    $inst setLocation {*}[lrange [[lindex $targets 0] getLocation] 0 1]
    $inst setPlacementStatus PLACED
  }
}
# The low-rate latch also feeds the other side's synchronizer, but starts beside its and2 all
# the same: its clock pin then hangs no long wire on clk_ls, which took 23 ps off the fallback
# insertion in a trial on this layout. Moving the full-rate latch as well shifted the full-rate
# duty at ss from 28 to 31 ps, over the 30 ps limit, so that one is placed by its connections.
set latch [find_inst u_clock_mux.u_latch_ls]
if {[$latch getPlacementStatus] in {NONE UNPLACED}} {
  $latch setLocation {*}[lrange [[find_inst u_clock_mux.u_gate_ls] getLocation] 0 1]
  $latch setPlacementStatus PLACED
}
set unplaced [lmap inst $unplaced {if {[$inst getPlacementStatus] eq "PLACED"} continue else {set inst}}]
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || [$cell getPlacementStatus] in {NONE UNPLACED}} {
          continue
        }
        lassign [pin_point $other] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if {[llength $xs] == 0 && $pass < 19} {
      lappend waiting $inst
      continue
    }
    if {[llength $xs] == 0} {
      set xs [list [expr {([$core xMin] + [$core xMax]) / 2}]]
      set ys [list [expr {([$core yMin] + [$core yMax]) / 2}]]
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}

# An input of a new cell that reads a port or an old register moves to the copy of that
# signal, past the release's buffers, that is driven nearest to it: the buffer trees of resets
# and scan_en set the arrival that removal and hold checks count on. New buffers are not
# followed, or a new buffer could come to read its own output.
proc buffer_copies {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]] ||
          [dict exists $::created [$inst getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [lsearch -exact $found [$output getNet]] < 0} {
          lappend found [$output getNet]
        }
      }
    }
  }
  return $found
}
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_point $iterm]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}
set rehomed 0
foreach name [dict keys $created] {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || $pin in {CLK CLK_N GATE GATE_N SCD SCE}} {
      continue
    }
    lassign [driver_of $net] kind driver
    if {$kind eq "pin" && [dict exists $created [[$driver getInst] getName]]} {
      continue
    }
    if {![info exists copies([$net getName])]} {
      set copies([$net getName]) [buffer_copies $net]
    }
    lassign [pin_point $iterm] x y
    set best $net
    set best_distance -1
    foreach copy $copies([$net getName]) {
      lassign [driver_point $copy] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      attach $inst $pin $best
      incr rehomed
    }
  }
}
puts "patch: $rehomed inputs of new cells moved to a nearer buffered copy of their signal"

# New registers join the clock tree at the leaf of the nearest register on the same clock and
# move beside that register, so that the leaf gains no long wire. A leaf takes at most two
# new registers, because each adds to the latest arrival under it.
set joined 0
set leaf_loads [dict create]
foreach entry $clock_pins {
  lassign $entry name pin id reference
  set inst [find_inst $name]
  lassign [pin_point [signal_iterm $inst $pin]] x y
  set candidates {}
  foreach {peer peer_pin} [dict get $peers $id] {
    set other [$block findInst $peer]
    if {$other eq "NULL"} {
      continue
    }
    set iterm [$other findITerm $peer_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [pin_point $iterm] px py
    lappend candidates [list [expr {abs($px - $x) + abs($py - $y)}] $other $iterm]
  }
  set best ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance other iterm
    set leaf [[$iterm getNet] getName]
    if {![dict exists $leaf_loads $leaf] || [dict get $leaf_loads $leaf] < 2} {
      set best $iterm
      break
    }
  }
  if {$best eq ""} {
    attach $inst $pin [resolve {*}$reference]
    continue
  }
  dict incr leaf_loads [[$best getNet] getName]
  attach $inst $pin [$best getNet]
  if {![dict exists $in_place $name]} {
    $inst setLocation {*}[lrange [[$best getInst] getLocation] 0 1]
  }
  incr joined
}
puts "patch: [llength $clock_pins] clock pins of new registers, $joined of them on a leaf of the tree"

# New flops go at the end of the chain of their clock whose last flop lies nearest, ahead of
# its scan output gate, in a nearest-neighbour order that never ends on the first stage of a
# synchronizer.
proc last_flop {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind ne "pin"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      return $inst
    }
    set inputs [lmap iterm [$inst getITerms] {if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {set iterm} else continue}]
    if {[llength $inputs] != 1} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}
set chains {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_out_gate_([0-9]+)$} [$inst getName] -> chain]} {
    set last [last_flop [[$inst findITerm B] getNet]]
    if {$last eq "NULL"} {
      error "patch: chain $chain has no last flop"
    }
    lappend chains [list $chain $inst $last [clock_root [$last findITerm CLK]]]
  }
}
set groups [dict create]
foreach name $scan_flops {
  set inst [find_inst $name]
  dict lappend groups [clock_root [$inst findITerm CLK]] $inst
}
set appended {}
dict for {root flops} $groups {
  set xs [lmap inst $flops {lindex [$inst getLocation] 0}]
  set ys [lmap inst $flops {lindex [$inst getLocation] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best ""
  foreach entry $chains {
    lassign $entry chain gate last chain_root
    if {$chain_root ne $root} {
      continue
    }
    lassign [$last getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "patch: no chain for the new flops on $root"
  }
  lassign $best chain gate last

  set order {}
  lassign [$last getLocation] px py
  set left $flops
  while {[llength $left] > 0} {
    set nearest [lindex $left 0]
    set nearest_distance -1
    foreach inst $left {
      lassign [$inst getLocation] fx fy
      set distance [expr {abs($fx - $px) + abs($fy - $py)}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
      }
    }
    lappend order $nearest
    set left [lsearch -all -inline -not -exact $left $nearest]
    lassign [$nearest getLocation] px py
  }
  if {[regexp {stage\\?\[0\\?\]} [[lindex $order end] getName]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      if {![regexp {stage\\?\[0\\?\]} [[lindex $order $index] getName]]} {
        set swap [lindex $order $index]
        set order [lreplace $order $index $index [lindex $order end]]
        set order [lreplace $order end end $swap]
        break
      }
    }
  }

  set previous [[$gate findITerm B] getNet]
  set enable [[$last findITerm SCE] getNet]
  foreach inst $order {
    attach $inst SCD $previous
    attach $inst SCE $enable
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "eco_[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $previous
    }
  }
  attach $gate B $previous
  lappend appended "chain $chain +[llength $order]"
}
puts "patch: [llength $scan_flops] new flops on the chains ([join $appended {, }])"

# new cells of the far corner join its fence, as in the release's own repairs
source [file join [file dirname [info script]] .. flow fences.tcl]
puts "patch: [join_far_corner] new cells joined the far-corner fence"

# Synthesis sized the new cones for their slack, and its weakest cells (drive 0) left edges of
# up to 1.2 ns on the routed wires around link_ctrl, which repair on the routes cannot reach
# once the cells are fixed. Each new gate of drive 0 takes the same function at drive 1.
set upsized 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match eco_* [$inst getName]] && [regsub {_0$} $master_name _1 larger]} {
    set larger_master [[ord::get_db] findMaster $larger]
    if {$larger_master ne "NULL" && [$inst swapMaster $larger_master]} {
      incr upsized
    }
  }
}
puts "patch: $upsized new gates of drive 0 set to drive 1"

# The new gates go in beside the logic that they join, where the release's wires already run.
# Packed at the legalizer's density they overflowed the routes around link_ctrl, whose wires
# then ran up to four times the distance between their pins with edges of up to 0.9 ns. Two
# free sites on each side spread them out.
set_placement_padding -instances [get_cells eco_*] -left 2 -right 2

# every unchanged cell locked, and every cell put in an old cell's place, so that legalizing
# moves only the other new cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {(![dict exists $created $name] || [dict exists $in_place $name]) && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -instances [get_cells eco_*] -left 0 -right 0
check_placement -verbose
global_connect

# counts, and every cell that differs from the start
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $created $name] || ![dict exists $start_places $name]} {
    continue
  }
  lassign [dict get $start_places $name] x y orient master
  if {[lrange [$inst getLocation] 0 1] ne [list $x $y] || [$inst getOrient] ne $orient} {
    lappend changes [list moved $name]
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend changes [list resized $name]
    incr resized
  }
}
set counts [dict create]
foreach change $changes {
  dict incr counts [lindex $change 0]
}
set out [open $reports/patch_changes.rpt w]
foreach change $changes {
  puts $out "[lindex $change 1] [lindex $change 0]"
}
close $out
set out [open $reports/patch_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $out $name
  }
}
close $out
puts "patch: [dict size $created] cells added, [dict get $counts removed] removed (fillers included),\
  $resized resized, $moved moved, [dict size $touched] nets whose pins changed"

# no input of a new cell left open
set open 0
foreach name [dict keys $created] {
  foreach iterm [[find_inst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      puts "patch: $name/[[$iterm getMTerm] getName] is open"
      incr open
    }
  }
}
if {$open > 0 || $moved > 0} {
  error "patch: $open open inputs, $moved unchanged cells moved"
}

write_db $::env(ECO_OUT)
