# trial only, not part of the flow (runs/power_up.rst): sourced after trim_entry.tcl in
# flow/eco.tcl, in a build folder of its own
#
# The clock mux's side clears, next to the mux, on the routed layout ahead of the ECO round's
# repairs.
#
# Each side's clear (rst_link_n, or link_ctrl's clear of that side, outside scan mode) is one
# a21oi that resets the side's enable flop and its two synchronizers. Placement put both
# gates beside link_ctrl, 1.9 mm from the mux, at the far end of a buffer chain to the mux, so
# rst_link_n ran from its pin at the south edge, next to the mux, to link_ctrl and back
# through about 30 buffers: 2.8 ns at ff. The word clocks may run while the link is held in
# reset, and until the reset has reached the enables a gate latch passes whatever it holds:
# with SDF at ff, the first clk_ls edge after time zero reached every clk_link register as an
# unknown edge. Here each gate moves to the mux end of its chain, which now carries link_ctrl's
# clear to the gate's A1 over the same wires; the gate drives the resets directly; its reset
# input (an inverter of rst_link_n) is fed from the reset's first buffer at the pin; and its
# scan-mode input comes from the inverted scan_mode net that lies nearest. Buffers left
# without loads go.
#
# Every net whose pins change loses its wires here and is routed again with the ECO round's
# other nets.
set block [ord::get_db_block]

proc clears_fail {message} {
  error "trim_clears: $message"
}
proc clears_is_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]
}
proc clears_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc clears_signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}
proc clears_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# a buffer chain left without loads goes
proc clears_drop_dead {net} {
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set dead [[clears_driver $net] getInst]
    if {![clears_is_buffer $dead]} {
      clears_fail "[$net getName] is left driven by [$dead getName] alone"
    }
    set upstream [[lindex [clears_signal_iterms $dead in] 0] getNet]
    lappend ::clears_destroyed [$net getName]
    odb::dbInst_destroy $dead
    odb::dbNet_destroy $net
    set net $upstream
  }
  return $net
}
# the nets of a port's tree through buffers and inverters: {net inverted driver-inst-or-NULL}
proc clears_port_tree {net inverted driver} {
  set found [list [list $net $inverted $driver]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[clears_is_buffer $inst]} {
      set flip 0
    } elseif {[regexp {^sky130_fd_sc_hd__(clk)?inv_[0-9]+$} $master]} {
      set flip 1
    } else {
      continue
    }
    set out [[lindex [clears_signal_iterms $inst out] 0] getNet]
    lappend found {*}[clears_port_tree $out [expr {$inverted ^ $flip}] $inst]
  }
  return $found
}
# a new cell of the same master in an old one's place at x y, on the old one's nets
proc clears_replace {old name x y} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    clears_fail "$name exists already"
  }
  set new [odb::dbInst_create $block [$old getMaster] $name]
  set pins {}
  foreach iterm [$old getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $old
  foreach {pin net} $pins {
    [$new findITerm $pin] connect $net
  }
  $new setLocation $x $y
  $new setPlacementStatus PLACED
  return $new
}
proc clears_distance {inst x y} {
  lassign [clears_center $inst] cx cy
  return [expr {abs($cx - $x) + abs($cy - $y)}]
}

set dbu [$block getDbUnitsPerMicron]
set ::clears_destroyed {}
set touched {}
set moved {}
foreach side {hs ls} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match "u_clock_mux.enable_${side}\$*" [$inst getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != 1} {
    clears_fail "[llength $flops] enable flops for side $side"
  }
  set reset_pin [[lindex $flops 0] findITerm RESET_B]
  if {$reset_pin eq "NULL" || [$reset_pin getNet] eq "NULL"} {
    clears_fail "enable flop of side $side has no connected RESET_B"
  }

  # the clear gate: back from the enable flop's reset through buffers
  set net [$reset_pin getNet]
  while 1 {
    set driver [clears_driver $net]
    if {$driver eq "NULL"} {
      clears_fail "[$net getName] has no driving cell"
    }
    set gate [$driver getInst]
    if {![clears_is_buffer $gate]} {
      break
    }
    set net [[lindex [clears_signal_iterms $gate in] 0] getNet]
  }
  if {![string match {sky130_fd_sc_hd__a21oi_*} [[$gate getMaster] getName]]} {
    clears_fail "side $side's clear gate [$gate getName] is a [[$gate getMaster] getName], not an a21oi"
  }

  # forward from the gate: a chain of buffers, one load each, then the mux's flop resets
  set gate_net [[lindex [clears_signal_iterms $gate out] 0] getNet]
  set chain {}
  set net $gate_net
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      clears_fail "side $side's clear reaches a port"
    }
    if {[llength $loads] == 1 && [clears_is_buffer [[lindex $loads 0] getInst]]} {
      set buffer [[lindex $loads 0] getInst]
      lappend chain $buffer
      set net [[lindex [clears_signal_iterms $buffer out] 0] getNet]
      continue
    }
    break
  }
  set leaves $loads
  set leaf_net $net
  set sum_x 0
  set sum_y 0
  foreach leaf $leaves {
    set inst [$leaf getInst]
    if {![string match u_clock_mux.* [$inst getName]] || [[$leaf getMTerm] getName] ne "RESET_B"} {
      clears_fail "side $side's clear reaches [$inst getName]/[[$leaf getMTerm] getName]"
    }
    lassign [clears_center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {[llength $leaves] != 5 || [llength $chain] == 0} {
    clears_fail "side $side's clear reaches [llength $leaves] resets through [llength $chain] buffers"
  }
  set target_x [expr {$sum_x / [llength $leaves]}]
  set target_y [expr {$sum_y / [llength $leaves]}]

  # the chain carries link_ctrl's clear to the gate, and the gate drives the resets
  set clear_pin [$gate findITerm A1]
  set clear_net [$clear_pin getNet]
  set first_in [lindex [clears_signal_iterms [lindex $chain 0] in] 0]
  $clear_pin disconnect
  $first_in disconnect
  $first_in connect $clear_net
  foreach leaf $leaves {
    $leaf disconnect
    $leaf connect $gate_net
  }
  $clear_pin connect $leaf_net
  lappend touched [$gate_net getName] [$clear_net getName] [$leaf_net getName]

  # the reset input: an inverter of rst_link_n, fed from the reset's first buffer at the pin
  set reset_input [$gate findITerm B1]
  set inverter [[clears_driver [$reset_input getNet]] getInst]
  if {![regexp {^sky130_fd_sc_hd__(clk)?inv_[0-9]+$} [[$inverter getMaster] getName]] ||
      [llength [[$reset_input getNet] getITerms]] != 2} {
    clears_fail "side $side's B1 is not an inverter's output of its own"
  }
  set port_net [[$block findBTerm rst_link_n] getNet]
  set first {}
  foreach iterm [$port_net getITerms] {
    if {[clears_is_buffer [$iterm getInst]]} {
      lappend first [$iterm getInst]
    }
  }
  if {[llength $first] != 1} {
    clears_fail "rst_link_n drives [llength $first] buffers, not one"
  }
  set pin_net [[lindex [clears_signal_iterms [lindex $first 0] out] 0] getNet]
  set inverter_in [lindex [clears_signal_iterms $inverter in] 0]
  set old_net [$inverter_in getNet]
  $inverter_in disconnect
  $inverter_in connect $pin_net
  lappend touched [[$reset_input getNet] getName] [$pin_net getName] [[clears_drop_dead $old_net] getName]

  # the scan-mode input: the inverted scan_mode net whose driver lies nearest the mux
  set mode_pin [$gate findITerm A2]
  set old_net [$mode_pin getNet]
  set best ""
  foreach entry [clears_port_tree [[$block findBTerm scan_mode] getNet] 0 NULL] {
    lassign $entry net inverted driver
    if {!$inverted || $driver eq "NULL"} {
      continue
    }
    set distance [clears_distance $driver $target_x $target_y]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    clears_fail "no inverted scan_mode net found"
  }
  set mode_net [lindex $best 0]
  if {$mode_net ne $old_net} {
    $mode_pin disconnect
    $mode_pin connect $mode_net
    lappend touched [$mode_net getName] [[clears_drop_dead $old_net] getName]
  }

  # the gate and its inverter beside the flops, as new cells of the mux in their place, so
  # that every estimate of their nets starts from the new pins; legalizing finds their rows
  set gate_name [$gate getName]
  set inverter_name [$inverter getName]
  set gate [clears_replace $gate u_clock_mux.u_clear_$side $target_x $target_y]
  set inverter [clears_replace $inverter u_clock_mux.u_reset_n_$side [expr {$target_x + 4 * $dbu}] $target_y]
  foreach inst [list $gate $inverter] {
    foreach iterm [concat [clears_signal_iterms $inst in] [clears_signal_iterms $inst out]] {
      lappend touched [[$iterm getNet] getName]
    }
  }
  lappend moved "$gate_name as [$gate getName]" "$inverter_name as [$inverter getName]"
  puts [format "trim_clears: side %s gate %s and inverter %s to (%.1f, %.1f) um; %d buffers now carry %s;\
    scan mode from %s, %.0f um away" $side [$gate getName] [$inverter getName] \
    [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}] [llength $chain] \
    [$clear_net getName] [$mode_net getName] [expr {double([lindex $best 1]) / $dbu}]]
}

# every net whose pins changed is routed again
set names {}
foreach name [lsort -unique $touched] {
  if {$name ni $::clears_destroyed} {
    lappend names $name
  }
}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    clears_fail "net $name is gone"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "trim_clears: [llength $names] nets to route again; cells moved: [join $moved {, }]"
