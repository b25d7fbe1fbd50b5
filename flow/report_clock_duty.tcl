source [file join [file dirname [info script]] corners.tcl]
read_db $::env(DUTY_DB)

# The word clock pins keep the SDC's driving cell, or take each edge that PIN_SLEW lists
# (one or more values in ns) in its place.
set pin_slews [expr {[info exists ::env(PIN_SLEW)] ? $::env(PIN_SLEW) : ""}]
if {[llength $pin_slews] > 0} {
  rename set_driving_cell set_driving_cell_kept
  proc set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ni {clk_hs clk_ls}} {
        lappend ports $port
      }
    }
    if {[llength $ports] > 0} {
      set_driving_cell_kept {*}[lrange $args 0 end-1] $ports
    }
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE)
source $::env(PLATFORM_DIR)/setRC.tcl

# routed wires where the database has them, else wires estimated from the placement
set root [get_pins -of_objects [get_cells u_clock_mux.u_root] -filter "direction == output"]
set block [ord::get_db_block]
set root_net [$block findNet [get_full_name [get_nets -of_objects $root]]]
if {[$root_net getWire] ne "NULL"} {
  set wires routed
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  set wires placed
  estimate_parasitics -placement
}

# Both edges pass the same cells, so the late derate would only scale their difference.
unset_timing_derate

set mode $::env(MODE)
set corner $::env(CORNERS)
set phase_limit $::env(PHASE_LIMIT)
set match_limit $::env(MATCH_LIMIT)
set source [dict get {full clk_hs fallback clk_ls} $mode]
set period [get_property [get_clocks $source] period]
set port [get_ports $source]

# arrivals at the mux output for the modelled driver or each listed edge
proc duty_row {label} {
  set rise [get_property $::root arrival_max_rise]
  set fall [expr {[get_property $::root arrival_max_fall] - $::period / 2.0}]
  if {$rise eq "" || $fall eq ""} {
    error "clock duty: no arrival of $::source at [get_full_name $::root]"
  }
  set high [expr {$::period / 2.0 + $fall - $rise}]
  return [list $label $rise $fall [expr {$fall - $rise}] $high [expr {$::period - $high}]]
}
set rows {}
if {[llength $pin_slews] == 0} {
  report_worst_slack -max
  lappend rows [duty_row "SDC driver"]
}
foreach slew $pin_slews {
  set_input_transition $slew $port
  report_worst_slack -max
  lappend rows [duty_row [format "%.2f ns" $slew]]
}

set shortest_high [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 4}]]
set shortest_low [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 5}]]
set mismatch [tcl::mathfunc::max {*}[lmap row $rows {expr {abs([lindex $row 3])}}]]
set verdict pass
if {$shortest_high < $phase_limit || $shortest_low < $phase_limit || $mismatch > $match_limit} {
  set verdict FAIL
}

set report [open $::env(REPORT) w]
puts $report [format "clk_link duty %s %s: high %.3f ns, low %.3f ns (limit %.2f), rise and fall %.3f ns apart (limit %.3f): %s" \
  $mode $corner $shortest_high $shortest_low $phase_limit $mismatch $match_limit $verdict]
puts $report [format "  %s to %s, period %.3f ns, %s wires" $source [get_full_name $root] $period $wires]
puts $report [format "  %-14s %8s %8s %9s %8s %8s" "pin edge" rise fall fall-rise high low]
foreach row $rows {
  puts $report [format "  %-14s %8.3f %8.3f %+9.3f %8.3f %8.3f" {*}$row]
}
close $report

if {$verdict ne "pass"} {
  exit 1
}
