source [file join [file dirname [info script]] corners.tcl]
read_db $::env(POWER_UP_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The assertion of a reset reaches the mux latches through the reset-to-output arcs of the
# enable flops and of link_ctrl's latch-clear flops, which timing leaves out by default.
set sta_preset_clear_arcs_enabled 1

set latches [get_cells -filter "ref_name == sky130_fd_sc_hd__dlrtn_1" u_clock_mux.*]
if {[llength $latches] != 2} {
  error "power-up: [llength $latches] gate latches in u_clock_mux, not 2"
}
set resets [get_ports {rst_link_n rst_ref_n}]

# latest assertion at each latch input
set rows {}
set latest ""
foreach latch $latches {
  foreach pin_name {D RESET_B} {
    set pin [get_pins [get_full_name $latch]/$pin_name]
    set paths [find_timing_paths -fall_from $resets -to $pin -path_delay max -unconstrained -group_path_count 1]
    if {[llength $paths] != 1} {
      error "power-up: no path from the reset ports to [get_full_name $pin]"
    }
    set path [lindex $paths 0]
    set arrival [get_property $path arrival]
    lappend rows [list [get_full_name $pin] [get_full_name [get_property $path startpoint]] $arrival]
    if {$latest eq "" || $arrival > [lindex $latest 2]} {
      set latest [list [get_full_name $pin] [get_full_name [get_property $path startpoint]] $arrival]
    }
  }
}

set start $::env(WORD_CLOCK_START)
set margin [expr {$start - [lindex $latest 2]}]
set verdict [expr {$margin >= $::env(POWER_UP_MARGIN) ? "pass" : "FAIL"}]
set report [open $::env(REPORT) w]
puts $report [format "power-up: latest reset assertion at the mux latches %.3f ns at %s, word clocks start at %.1f ns, margin %.3f ns (at least %.1f): %s" \
  [lindex $latest 2] $::env(CORNERS) $start $margin $::env(POWER_UP_MARGIN) $verdict]
puts $report ""
foreach row $rows {
  puts $report [format "  %-34s from %-11s %7.3f ns" {*}$row]
}
puts $report ""

# the latest path, pin by pin
set path [lindex [find_timing_paths -fall_from [get_ports [lindex $latest 1]] -to [get_pins [lindex $latest 0]] \
  -path_delay max -unconstrained -group_path_count 1] 0]
puts $report [format "  %-50s %-30s %9s" pin cell "arrival"]
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set cell ""
  if {[get_property $pin is_port] == 0} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
  }
  puts $report [format "  %-50s %-30s %9.3f" [get_full_name $pin] $cell [get_property $point arrival]]
}
close $report
if {$verdict ne "pass"} {
  exit 1
}
