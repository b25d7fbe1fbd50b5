source [file join [file dirname [info script]] views.tcl]
read_db $::env(RESULTS)/place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(MODE)
set report $::env(RESULTS)/reports/timing_$mode.rpt
set out [open $report w]
puts $out "mode $mode, placed design, ideal clocks, wires estimated from placement"

# every constraint must match something
set sdc_log $::env(RESULTS)/reports/sdc_$mode.log
log_begin $sdc_log
read_sdc $::env(SDC_MODE)
log_end
set channel [open $sdc_log]
set sdc_messages [read $channel]
close $channel
set unmatched [regexp -all -line {^.*(not found|does nothing|matches nothing).*$} $sdc_messages]
foreach line [split $sdc_messages \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    puts $out "sdc: $line"
  }
}

estimate_parasitics -placement

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
puts $out [format "setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns (ss)" $wns $tns $hold]
close $out

# gaps in the constraints
check_setup -verbose >> $report
tee -variable endpoints -quiet {check_setup -unconstrained_endpoints}
set unconstrained 0
regexp {There are ([0-9]+) unconstrained endpoints} $endpoints -> unconstrained

tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 10 -format end}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

if {$unmatched > 0 || $unconstrained > 0} {
  error "timing ($mode): $unmatched constraints match nothing, $unconstrained endpoints are unconstrained"
}
