source [file join [file dirname [info script]] corners.tcl]
read_db $::env(RESULTS)/$::env(STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE)
source $::env(PLATFORM_DIR)/setRC.tcl

# placed stages by estimate, routed ones extracted; the timer sees extracted wires only
# once they pass through a SPEF file
set stage $::env(STAGE)
if {$stage eq "cts"} {
  set wires "wires estimated from placement"
  estimate_parasitics -placement
} else {
  set wires "wires extracted"
  set spef $::env(RESULTS)/reports/${stage}_timing_$::env(MODE)_$::env(CORNERS).spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
}

set mode $::env(MODE)
set corner $::env(CORNERS)
set report $::env(RESULTS)/reports/${stage}_timing_${mode}_$corner.rpt
set out [open $report w]
puts $out [format "%s %s %s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" \
  $stage $mode $corner [worst_slack -max] [total_negative_slack -max] \
  [worst_slack -min] [total_negative_slack -min]]
puts $out "propagated clocks, $wires"
close $out

tee -file $report -append -quiet {report_clock_skew}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 10 -format end}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 10 -format end}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 3}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
