source [file join [file dirname [info script]] views.tcl]
read_db $::env(RESULTS)/place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# signals on met1 to met4, with the lower layers kept freer for pin access
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.1

# a trial global route of the placed design; the database is not written back
set reports $::env(RESULTS)/reports
log_begin $reports/congestion.log
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion_map.rpt
log_end

set channel [open $reports/congestion.log]
set text [read $channel]
close $channel
set report [open $reports/congestion.rpt w]
puts $report "trial global route of the placed design, signals on met1 to met4"
set table 0
foreach line [split $text \n] {
  if {[string match *GRT-0096* $line]} {
    set table 1
  }
  if {$table || [regexp {GRT-9011|GRT-9012|GRT-0018} $line]} {
    puts $report $line
  }
  if {$table && [string match Total* $line]} {
    set table 0
  }
}
close $report
