source [file join [file dirname [info script]] corners.tcl]
read_db $::env(RESULTS)/$::env(STAGE).odb
set ::clock_tree_built 1
# The clock pins' transition comes from the SDC's driving cell, or from PIN_SLEW, which
# replaces the driving cells to show the insertion at a slower edge from the PHY.
set pin_slew [expr {[info exists ::env(PIN_SLEW)] ? $::env(PIN_SLEW) : ""}]
if {$pin_slew ne ""} {
  rename set_driving_cell set_driving_cell_ignored
  proc set_driving_cell {args} {}
}
read_sdc $::env(SDC_MODE)
if {$pin_slew ne ""} {
  set_input_transition $pin_slew [get_ports {clk_hs clk_ls}]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# The timer sees extracted wires only once they pass through a SPEF file.
set stage $::env(STAGE)
if {$stage eq "cts"} {
  estimate_parasitics -placement
} else {
  set spef $::env(RESULTS)/reports/${stage}_insertion_$::env(MODE)_$::env(CORNERS).spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
}

set mode $::env(MODE)
set corner $::env(CORNERS)
set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit $::env(SKEW_LIMIT)

# The limits hold over the tree's sinks: register clock pins and both clock pins of every
# sram. A clock gate's CLK pin is a node inside the tree, so it is listed apart.
proc clock_gate {pin} {
  return [string match *sdlclkp* [get_property [get_property $pin instance] ref_name]]
}
set sinks [dict create]
set gate_pins [dict create]
foreach pin [concat [all_registers -clock clk_link -clock_pins] [get_pins *u_macro/clk*]] {
  if {[clock_gate $pin]} {
    dict set gate_pins [get_full_name $pin] $pin
  } else {
    dict set sinks [get_full_name $pin] $pin
  }
}
foreach cell [get_cells -filter "ref_name =~ *sdlclkp*" *] {
  set pin [get_pins -of_objects $cell -filter "name == CLK"]
  if {$pin ne "" && [get_property $pin arrival_max_rise] ne "" &&
      ![string match u_clock_mux.* [get_full_name $cell]]} {
    dict set gate_pins [get_full_name $pin] $pin
  }
}

# Arrivals count from the edge at the clk_hs or clk_ls pin, through the mux, with the late
# derate. Skew is the spread of those late arrivals.
proc arrival_rows {pins} {
  set rows {}
  dict for {name pin} $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      error "clock insertion: $name has no clk_link arrival"
    }
    lappend rows [list $late $early $name]
  }
  return [lsort -real -index 0 $rows]
}
set rows [arrival_rows $sinks]
set gate_rows [arrival_rows $gate_pins]
set first [lindex $rows 0]
set last [lindex $rows end]
set insertion [lindex $last 0]
set skew [expr {$insertion - [lindex $first 0]}]
set early_low [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
set mux_late [get_property [get_property [get_clocks clk_link] sources] arrival_max_rise]

# sinks under each trunk tap, free and behind a gate
set block [ord::get_db_block]
proc tap_sinks {net} {
  set found {}
  set queue [list [list $net 0]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net gated
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $::sinks $name]} {
        lappend found [list $name $gated]
        continue
      }
      if {[[$inst getMaster] isBlock] || ([[$inst getMaster] isSequential] &&
          ![string match *sdlclkp* [[$inst getMaster] getName]])} {
        continue
      }
      set behind [expr {$gated || [string match *sdlclkp* [[$inst getMaster] getName]]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $behind]
        }
      }
    }
  }
  return $found
}
proc spread {names} {
  set arrivals [lmap name $names {get_property [dict get $::sinks $name] arrival_max_rise}]
  if {[llength $arrivals] == 0} {
    return [list 0 - -]
  }
  return [list [llength $arrivals] [format %.3f [tcl::mathfunc::min {*}$arrivals]] \
    [format %.3f [tcl::mathfunc::max {*}$arrivals]]]
}
set tap_rows {}
foreach net [$block getNets] {
  if {![string match clk_link_tap_* [$net getName]]} {
    continue
  }
  set root ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set root [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
        arrival_max_rise]
    }
  }
  set free {}
  set gated {}
  foreach entry [tap_sinks $net] {
    lassign $entry name behind
    if {$behind} {
      lappend gated $name
    } else {
      lappend free $name
    }
  }
  lappend tap_rows [list [$net getName] $root {*}[spread $free] {*}[spread $gated]]
}

set verdict pass
if {$insertion > $insertion_limit || $skew > $skew_limit} {
  set verdict FAIL
}
set report [open $::env(REPORT) w]
puts $report [format "clk_link %s %s: insertion %.3f ns (limit %.2f), skew %.3f ns (limit %.2f), %d sinks: %s" \
  $mode $corner $insertion $insertion_limit $skew $skew_limit [llength $rows] $verdict]
puts $report [format "  mux output %.3f ns, earliest sink %.3f ns late and %.3f ns early" \
  $mux_late [lindex $first 0] $early_low]
set source_port [expr {$mode eq "fallback" ? "clk_ls" : "clk_hs"}]
puts $report [format "  transition at the %s pin %.3f ns" $source_port \
  [get_property [get_ports $source_port] slew_max_rise]]
if {[llength $gate_rows] > 0} {
  puts $report [format "  clock gate CLK pins (not sinks): %d from %.3f to %.3f ns" [llength $gate_rows] \
    [lindex $gate_rows 0 0] [lindex $gate_rows end 0]]
}
if {[llength $tap_rows] > 0} {
  puts $report "  taps: root, free sinks (count, first, last), gated sinks (count, first, last)"
  foreach row [lsort -index 0 -dictionary $tap_rows] {
    puts $report [format "    %-18s %6.3f  %4s %6s %6s  %4s %6s %6s" {*}$row]
  }
}
puts $report "  sram clock pins (late, early)"
foreach row $rows {
  if {[string match *u_macro/clk* [lindex $row 2]]} {
    puts $report [format "    %6.3f %6.3f  %s" {*}$row]
  }
}
puts $report "  latest sinks"
foreach row [lrange [lreverse $rows] 0 4] {
  puts $report [format "    %6.3f %6.3f  %s" {*}$row]
}
puts $report "  earliest sinks"
foreach row [lrange $rows 0 4] {
  puts $report [format "    %6.3f %6.3f  %s" {*}$row]
}
close $report

if {$verdict ne "pass"} {
  puts "clock insertion: clk_link misses its limits in $mode at $corner"
  exit 1
}
