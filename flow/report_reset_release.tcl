source [file join [file dirname [info script]] corners.tcl]
read_db $::env(RESET_RELEASE_DB)
set ::clock_tree_built 1

# Each path exception is kept as it is read, so that all of them can be taken back before the
# release arrivals are measured: a false hold path would hide the earliest arrival of a raw reset.
set exceptions {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename $command sdc_$command
  proc $command {args} "lappend ::exceptions \$args; sdc_$command {*}\$args"
}
read_sdc $::env(SDC_MODE)

set out [open $::env(RESET_RELEASE_OUT) w]

# clocks and synchronizer lists
if {$::env(RESET_RELEASE_STEP) eq "clocks"} {
  foreach clock [all_clocks] {
    set sources {}
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
    puts $out [join [list clock [get_name $clock] [get_property $clock period] {*}$sources] \t]
  }
  foreach list {mux_sync link_sync ref_sync host_sync pixel_sync} {
    foreach pin [set ::$list] {
      puts $out [join [list crossing $list [get_full_name $pin]] \t]
    }
  }
  close $out
  exit
}

source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

proc find_pins {names} {
  set pins {}
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "reset release: no pin $name in the database"
    }
    lappend pins $pin
  }
  return $pins
}

proc find_source {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] == 1 && [get_full_name $port] eq $name} {
    return $port
  }
  set instance [sta::find_instance $name]
  if {$instance eq "NULL" || $instance eq ""} {
    error "reset release: no port or instance $name in the database"
  }
  return $instance
}

set requests {}
set input [open $::env(RESET_RELEASE_REQUESTS)]
while {[gets $input line] >= 0} {
  lappend requests [split $line \t]
}
close $input

# nets and clock arrivals at the registers
foreach request $requests {
  set fields [lassign $request kind]
  if {$kind eq "net"} {
    set pin [find_pins [lindex $fields 0]]
    puts $out [join [list net [lindex $fields 0] [get_full_name [get_nets -of_objects $pin]]] \t]
  } elseif {$kind eq "clock"} {
    lassign $fields edge name
    set pin [find_pins $name]
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    puts $out [join [list clock $name [join $clocks ,] \
      [get_property $pin arrival_min_$edge] [get_property $pin arrival_max_$edge]] \t]
  }
}

# recovery and removal of each port release as constrained
foreach request $requests {
  set fields [lassign $request kind edge source]
  if {$kind ne "timed"} {
    continue
  }
  set pins [find_pins $fields]
  foreach delay {max min} {
    set ends [find_timing_paths -from [find_source $source] -${edge}_to $pins -path_delay $delay \
      -group_path_count [llength $pins] -endpoint_path_count 1]
    foreach end $ends {
      set constraint other
      if {[$end is_check]} {
        set constraint check
      } elseif {[$end is_path_delay]} {
        set constraint path_delay
      } elseif {[$end is_unconstrained]} {
        set constraint unconstrained
      }
      set start_clock [get_property $end startpoint_clock]
      set end_clock [get_property $end endpoint_clock]
      puts $out [join [list timed $source [get_full_name [get_property $end endpoint]] $delay $constraint \
        [$end check_role] [expr {$start_clock eq "" ? "" : [get_name $start_clock]}] \
        [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]] \t]
    }
  }
}

# release arrivals, with every exception taken back
foreach exception $::exceptions {
  set points {}
  set keep 0
  foreach word $exception {
    if {$keep} {
      lappend points $word
      set keep 0
    } elseif {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}} {
      lappend points $word
      set keep 1
    }
  }
  unset_path_exceptions {*}$points
}

# A path end's arrival is moved to the launch edge that its check pairs with the capture clock, so
# the arrival is read at the path's last point. From a port it counts from the port itself: the
# input delay window is the same for every register that the release reaches.
proc path_arrival {end} {
  set points [get_property $end points]
  set arrival [get_property [lindex $points end] arrival]
  set start [get_property [lindex $points 0] pin]
  if {[get_property $start is_port]} {
    set arrival [expr {$arrival - [get_property [lindex $points 0] arrival]}]
  }
  return $arrival
}

foreach request $requests {
  set fields [lassign $request kind edge source]
  if {$kind ne "release"} {
    continue
  }
  set pins [find_pins $fields]
  foreach delay {min max} {
    set ends [find_timing_paths -from [find_source $source] -${edge}_to $pins -path_delay $delay \
      -unconstrained -group_path_count [llength $pins] -endpoint_path_count 1]
    foreach end $ends {
      puts $out [join [list release $source [get_full_name [get_property $end endpoint]] $delay \
        [path_arrival $end]] \t]
    }
  }
}

# The assertion of a reset reaches the clear flops' outputs through their reset-to-output arcs,
# which timing leaves out by default.
set sta_preset_clear_arcs_enabled 1

foreach request $requests {
  set fields [lassign $request kind edge port through]
  if {$kind ne "assertion"} {
    continue
  }
  set pins [find_pins $fields]
  foreach delay {min max} {
    set ends [find_timing_paths -from [get_ports $port] -through [find_pins $through] -${edge}_to $pins \
      -path_delay $delay -unconstrained -group_path_count [llength $pins] -endpoint_path_count 1]
    foreach end $ends {
      puts $out [join [list assertion $port $through [get_full_name [get_property $end endpoint]] $delay \
        [path_arrival $end]] \t]
    }
  }
}

puts $out "end"
close $out
