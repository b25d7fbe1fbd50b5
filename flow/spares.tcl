set block [ord::get_db_block]
set db [ord::get_db]

# cluster mix: master, function and count
set cluster_mix {
  sky130_fd_sc_hd__dfrtp_2 flop 2
  sky130_fd_sc_hd__nand2_2 nand2 2
  sky130_fd_sc_hd__nor2_2 nor2 2
  sky130_fd_sc_hd__inv_2 inv 2
  sky130_fd_sc_hd__mux2_2 mux2 1
  sky130_fd_sc_hd__xor2_2 xor2 1
  sky130_fd_sc_hd__a21o_2 andor 1
  sky130_fd_sc_hd__buf_4 buf 1
}
set cluster_size 0
foreach {master function count} $cluster_mix {
  incr cluster_size $count
}
set tie_master sky130_fd_sc_hd__conb_1

# regions by module
set region_of_module {
  g_lane\\\[0\\\] lane0
  g_lane\\\[1\\\] lane1
  g_lane\\\[2\\\] lane2
  g_lane\\\[3\\\] lane3
  u_decoder decoder
  u_deframer deframer
  u_regs regs
  u_pixel_fifo pixel_fifo
  u_clock_mux clock_mux
}

# logic cells, each seeded with the module in its name
set logic_count 0
set module [dict create]
set frontier {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(fill|decap|tapvpwrvgnd|diode)_} [$master getName]]} {
    continue
  }
  incr logic_count
  if {[regexp {^([^.]+)\.} [$inst getName] -> name]} {
    dict set module $inst $name
    lappend frontier $inst
  }
}
puts "spares: $logic_count logic cells without fill, decap, tap and antenna diodes"

# Gates carry no hierarchy in their names, so each one takes the module of the register
# whose fan-in cone reaches it first, searching all registers' cones in step. Scan, reset and
# clock pins are not followed, because their buffers span the die and would drag a region
# towards them.
set foreign_pins {SCD SCE RESET_B SET_B CLK GATE GATE_N}
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    set name [dict get $module $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK" ||
          [[$iterm getMTerm] getName] in $foreign_pins} {
        continue
      }
      foreach driver [$net getITerms] {
        set cell [$driver getInst]
        if {![$driver isOutputSignal] || [dict exists $module $cell] || [[$cell getMaster] isBlock] ||
            [[$cell getMaster] isSequential]} {
          continue
        }
        dict set module $cell $name
        lappend next $cell
      }
    }
  }
  set frontier $next
}

# cell centres of each region
set points [dict create]
dict for {inst name} $module {
  if {![dict exists $region_of_module $name]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend points [dict get $region_of_module $name] [list $x $y $inst]
}

# clusters shared out by cell count, at least one a region
set total_clusters [expr {max(1, round(0.01 * $logic_count / $cluster_size))}]
set region_cells 0
dict for {region list} $points {
  incr region_cells [llength $list]
}
set clusters [dict create]
set remainders {}
dict for {region list} $points {
  set share [expr {double($total_clusters) * [llength $list] / $region_cells}]
  dict set clusters $region [expr {max(1, int($share))}]
  lappend remainders [list $region [expr {$share - int($share)}]]
}
set given 0
dict for {region count} $clusters {
  incr given $count
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $total_clusters} {
    break
  }
  dict incr clusters [lindex $entry 0]
  incr given
}

# Split a region's cells in two along its longer side, in proportion to the clusters each
# half gets, down to one cluster a part. Each part's anchor is its cell nearest the part's
# median point, so a cluster never lands on a macro or in an empty channel, and a long
# buffer chain out of a small module does not pull it away.
proc cluster_anchors {points count} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  if {$count == 1} {
    set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
    set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
    set best {}
    set best_distance inf
    foreach point $points {
      set distance [expr {hypot([lindex $point 0] - $middle_x, [lindex $point 1] - $middle_y)}]
      if {$distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    return [list $best]
  }
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first / $count)}]
  return [concat [cluster_anchors [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [cluster_anchors [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# existing cells stay where they are
set placed {}
set before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
    $inst setPlacementStatus LOCKED
  }
  dict set before $inst [$inst getLocation]
}

# clusters: a tie low on every input, outputs open
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set dbu [$block getDbUnitsPerMicron]
set spares {}
dict for {region count} $clusters {
  set number 0
  foreach anchor [cluster_anchors [dict get $points $region] $count] {
    lassign $anchor anchor_x anchor_y anchor_inst
    set prefix spare_${region}_$number
    puts [format "spares: %s at (%.1f, %.1f) um beside %s" $prefix [expr {double($anchor_x) / $dbu}] \
      [expr {double($anchor_y) / $dbu}] [$anchor_inst getName]]
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
    [$tie findITerm LO] connect $tie_net
    set members [list $tie]
    foreach {master function copies} $cluster_mix {
      for {set k 0} {$k < $copies} {incr k} {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${function}_$k]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        lappend members $inst
      }
    }

    # three rows about the anchor; legalizing packs them closer
    set row_widths {0 0 0}
    foreach inst $members {
      set row [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
      set width [[$inst getMaster] getWidth]
      $inst setLocation [expr {$anchor_x - 12 * $dbu + [lindex $row_widths $row]}] \
        [expr {$anchor_y + ($row - 1) * $row_height}]
      $inst setPlacementStatus PLACED
      lset row_widths $row [expr {[lindex $row_widths $row] + $width}]
      set group [$anchor_inst getGroup]
      if {$group ne "NULL"} {
        $group addInst $inst
      }
      $inst setDoNotTouch 1
      lappend spares [list $inst $anchor_x $anchor_y]
    }
    $tie_net setDoNotTouch 1
    incr number
  }
  puts "spares: $region has [llength [dict get $points $region]] cells and $count clusters"
}

# conb_1 beside o21ai_0 or and3_1 breaks npc.2, so it keeps one site free on each side
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# no existing cell moved
set moved 0
dict for {inst location} $before {
  if {[$inst getLocation] ne $location} {
    puts "spares: [$inst getName] moved"
    incr moved
  }
}
if {$moved > 0} {
  error "spares: $moved existing cells moved"
}

set farthest 0.0
foreach spare $spares {
  lassign $spare inst anchor_x anchor_y
  lassign [$inst getLocation] x y
  set farthest [expr {max($farthest, abs($x - $anchor_x) + abs($y - $anchor_y))}]
}
puts [format "spares: %d clusters, %d cells with ties, farthest %.1f um from its anchor" \
  $given [llength $spares] [expr {$farthest / $dbu}]]

