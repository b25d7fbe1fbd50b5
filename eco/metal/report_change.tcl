source [file join [file dirname [info script]] .. .. flow corners.tcl]
read_db $::env(CHANGE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(CHANGE_REPORT).spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
file delete $spef

# the changed point's worst setup and hold paths, and the slew at the pins of the changed nets
set point [get_pins $::env(CHANGE_POINT)]
set out [open $::env(CHANGE_REPORT) w]
puts $out [format "%s %s %s: setup slack %.3f ns, hold slack %.3f ns at %s" $::env(CHANGE_NAME) $::env(MODE) \
  $::env(CORNERS) [get_property $point slack_max] [get_property $point slack_min] $::env(CHANGE_POINT)]

# the changed path: through the pin that the new term reaches, which both layouts have
source $::env(CHANGE_PLAN)
set through [get_pins [join [lindex $metal_loads 0] /]]
set setup_through [get_property [lindex [find_timing_paths -path_delay max -through $through] 0] slack]
set hold_through [get_property [lindex [find_timing_paths -path_delay min -through $through] 0] slack]
puts $out [format "  through %s: setup slack %.3f ns, hold slack %.3f ns" [get_full_name $through] \
  $setup_through $hold_through]
set worst 0.0
set limit $::env(SLEW_LIMIT)
if {[info exists ::env(CHANGE_NETS)] && [file exists $::env(CHANGE_NETS)]} {
  set channel [open $::env(CHANGE_NETS)]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  foreach name $names {
    set net_worst 0.0
    set net_pin ""
    foreach pin [get_pins -of_objects [get_nets $name]] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew >= $net_worst} {
        set net_worst $slew
        set net_pin [get_full_name $pin]
      }
    }
    set worst [expr {max($worst, $net_worst)}]
    puts $out [format "  slew %.3f ns on %s, at %s" $net_worst $name $net_pin]
  }
  puts $out [format "  worst slew on the changed nets %.3f ns (limit %.2f)" $worst $limit]
}
close $out
foreach delay {max min} {
  tee -file $::env(CHANGE_REPORT) -append -quiet [list report_checks -path_delay $delay -through $through \
    -to $point -fields {slew cap} -digits 3]
}
if {$worst > $limit} {
  puts "change: a changed net's slew is $worst ns, over the limit of $limit ns"
  exit 1
}
