source [file join [file dirname [info script]] corners.tcl]
read_db $::env(RESET_WIDTH_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The clear arcs carry the assertion on through the register that it clears, so that its fall can
# be found as a point of a path through the reset pin. The constraints take the raw resets out of
# hold timing, which leaves no earliest arrival for the release, so the port is put back here.
set sta_preset_clear_arcs_enabled 1
set port_name $::env(RESET_PORT)
set port [get_ports $port_name]
unset_path_exceptions -hold -from $port

# reset pins behind logic gates alone, where the release is not blocked by scan_mode or scan_en
set nets [list [get_nets -of_objects $port]]
set seen [dict create]
set reset_pins {}
set data_pins 0
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      if {[get_property $pin name] in {RESET_B SET_B}} {
        lappend reset_pins $pin
      } else {
        incr data_pins
      }
      continue
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {$next eq "" || [dict exists $seen [get_full_name $next]]} {
        continue
      }
      dict set seen [get_full_name $next] 1
      if {[llength [find_timing_paths -rise_from $port -through $output -path_delay min -unconstrained]] > 0} {
        lappend nets $next
      }
    }
  }
}
if {[llength $reset_pins] == 0} {
  error "reset width: no reset pin reached from $port_name"
}

# each pin's latest assertion, earliest release and own minimum pulse, with the delays taken from
# the port so that the environment's driver does not count
proc port_delay {path pin} {
  set start ""
  foreach point [get_property $path points] {
    if {$start eq ""} {
      set start [get_property $point arrival]
    }
    if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
      return [expr {[get_property $point arrival] - $start}]
    }
  }
  error "reset width: [get_full_name $pin] not on its own path"
}

proc path_registers {path pin} {
  set count 0
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[get_full_name $point_pin] eq [get_full_name $pin]} {
      return $count
    }
    if {![get_property $point_pin is_port] &&
        [get_property [get_lib_cells -of_objects [get_cells -of_objects $point_pin]] is_sequential]} {
      incr count
    }
  }
  return $count
}

set rows {}
set worst ""
foreach pin $reset_pins {
  set name [get_full_name $pin]
  set falls [find_timing_paths -fall_from $port -fall_through $pin -path_delay max -unconstrained]
  set rises [find_timing_paths -rise_from $port -rise_to $pin -path_delay min -unconstrained]
  if {[llength $falls] == 0 || [llength $rises] == 0} {
    error "reset width: [llength $falls] assertion and [llength $rises] release paths to $name"
  }

  # a pin that ends a path group and also lies on a path through it has a path in each group
  set assertion ""
  foreach path $falls {
    if {[path_registers $path $pin] != 0} {
      error "reset width: the latest assertion at $name passes a register"
    }
    set delay [port_delay $path $pin]
    if {$assertion eq "" || $delay > $assertion} {
      set assertion $delay
      set fall $path
    }
  }
  set release ""
  foreach path $rises {
    set delay [port_delay $path $pin]
    if {$release eq "" || $delay < $release} {
      set release $delay
      set rise $path
    }
  }

  set width_edges [get_timing_edges -from $pin -to $pin]
  if {[llength $width_edges] != 1} {
    error "reset width: $name has [llength $width_edges] pulse width checks"
  }
  set edge [lindex $width_edges 0]
  set pulse [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
  set needed [expr {$pulse + $assertion - $release}]
  lappend rows [list $name $pulse $assertion $release $needed]
  if {$worst eq "" || $needed > [lindex $worst 4]} {
    set worst [list $name $pulse $assertion $release $needed $fall $rise]
  }
}

set report [open $::env(REPORT) w]
puts $report [format "reset width: %s at %s needs %.3f ns at the port, for %s (pulse %.3f ns, assertion %.3f ns, release %.3f ns)" \
  $port_name $::env(CORNERS) [lindex $worst 4] [lindex $worst 0] {*}[lrange $worst 1 3]]
puts $report ""
puts $report "  Reset pins reached through logic gates alone: [llength $rows]. Register data inputs reached, left out: $data_pins."
puts $report "  Pulse is the pin's own minimum width, assertion the latest fall and release the earliest rise"
puts $report "  from the port, and needed the width at the port (ns)."
puts $report ""
puts $report [format "  %-56s %7s %9s %9s %8s" pin pulse assertion release needed]
foreach row [lsort -real -decreasing -index 4 $rows] {
  puts $report [format "  %-56s %7.3f %9.3f %9.3f %8.3f" {*}$row]
}

# the worst pin's two paths, pin by pin
foreach path [lrange $worst 5 6] title {"latest assertion" "earliest release"} {
  puts $report ""
  puts $report "  $title at [lindex $worst 0]"
  puts $report [format "  %-56s %-30s %9s" pin cell arrival]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell ""
    if {![get_property $pin is_port]} {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
    }
    puts $report [format "  %-56s %-30s %9.3f" [get_full_name $pin] $cell [get_property $point arrival]]
    if {[get_full_name $pin] eq [lindex $worst 0]} {
      break
    }
  }
}
close $report
