source [file join [file dirname [info script]] corners.tcl]
read_db $::env(RESULTS)/$::env(STAGE).odb
set ::clock_tree_built 1

# PIN_SLEW replaces the SDC's driving cell of clk_hs and clk_ls by that transition, to time
# the block at the slow end of a corner's edge range. The other ports keep their drivers, so
# that only the clock edge differs from the sign-off setting.
set pin_slew [expr {[info exists ::env(PIN_SLEW)] ? $::env(PIN_SLEW) : ""}]
if {$pin_slew ne ""} {
  rename set_driving_cell set_driving_cell_sdc
  proc set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ni {clk_hs clk_ls}} {
        lappend ports $port
      }
    }
    if {[llength $ports] > 0} {
      set_driving_cell_sdc {*}[lrange $args 0 end-1] $ports
    }
  }
}
read_sdc $::env(SDC_MODE)
if {$pin_slew ne ""} {
  set_input_transition $pin_slew [get_ports {clk_hs clk_ls}]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# placed stages by estimate, routed ones extracted; the timer sees extracted wires only
# once they pass through a SPEF file
set stage $::env(STAGE)
set name [expr {[info exists ::env(REPORT_NAME)] ? $::env(REPORT_NAME) : "${stage}_timing_$::env(MODE)_$::env(CORNERS)"}]
if {$stage eq "cts"} {
  set wires "wires estimated from placement"
  estimate_parasitics -placement
} else {
  set wires "wires extracted"
  set spef $::env(RESULTS)/reports/$name.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
}

set mode $::env(MODE)
set corner $::env(CORNERS)
set report $::env(RESULTS)/reports/$name.rpt
set out [open $report w]
puts $out [format "%s %s %s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" \
  $stage $mode $corner [worst_slack -max] [total_negative_slack -max] \
  [worst_slack -min] [total_negative_slack -min]]
if {$pin_slew eq ""} {
  puts $out "propagated clocks, $wires"
} else {
  puts $out "propagated clocks, $wires, $pin_slew ns transition at clk_hs and clk_ls"
}
close $out

tee -file $report -append -quiet {report_clock_skew}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 10 -format end}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 10 -format end}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 3}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
