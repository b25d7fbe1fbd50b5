source [file join [file dirname [info script]] corners.tcl]
read_db $::env(RESULTS)/$::env(STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(STAGE) eq "cts"} {
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

set mode $::env(MODE)
set corner $::env(CORNERS)
set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit $::env(SKEW_LIMIT)

# every register and gate on clk_link, and both clock pins of every sram
set sinks [all_registers -clock clk_link -clock_pins]
lappend sinks {*}[get_pins *u_macro/clk*]
foreach cell [get_cells *u_gate.u_cell] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin name] eq "CLK"} {
      lappend sinks $pin
    }
  }
}
set seen [dict create]
foreach pin $sinks {
  dict set seen [get_full_name $pin] $pin
}

# Arrivals count from the edge at the clk_hs or clk_ls pin, through the mux, with the late
# derate. Skew is the spread of those late arrivals over every sink.
set rows {}
dict for {name pin} $seen {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    error "clock insertion: $name has no clk_link arrival"
  }
  lappend rows [list $late $early $name]
}
set rows [lsort -real -index 0 $rows]
set first [lindex $rows 0]
set last [lindex $rows end]
set insertion [lindex $last 0]
set skew [expr {$insertion - [lindex $first 0]}]
set early_low [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]

set mux_pin [get_pins u_clock_mux.u_root/X]
set mux_late [get_property $mux_pin arrival_max_rise]

set verdict pass
if {$insertion > $insertion_limit || $skew > $skew_limit} {
  set verdict FAIL
}
set report [open $::env(REPORT) w]
puts $report [format "clk_link %s %s: insertion %.3f ns (limit %.2f), skew %.3f ns (limit %.2f), %d sinks: %s" \
  $mode $corner $insertion $insertion_limit $skew $skew_limit [llength $rows] $verdict]
puts $report [format "  mux output %.3f ns, earliest sink %.3f ns late and %.3f ns early" \
  $mux_late [lindex $first 0] $early_low]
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
