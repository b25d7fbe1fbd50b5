source [file join [file dirname [info script]] views.tcl]
read_db $::env(RESULTS)/place.odb
read_sdc $::env(SDC_MAIN)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set limit 3000.0

# the mux output is where clk_link is created
set source [lindex [get_property [get_clocks clk_link] sources] 0]
set root [$block findITerm [get_full_name $source]]
lassign [$root getAvgXY] found root_x root_y
if {!$found} {
  error "clock distance: no place for [get_full_name $source]"
}

# every register clock pin on clk_link, and both clock pins of every sram
set sinks {}
foreach pin [all_registers -clock clk_link -clock_pins] {
  lappend sinks [string map [list "\\" ""] [get_full_name $pin]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {clk0 clk1} {
      lappend sinks [string map [list "\\" ""] "[$inst getName]/$name"]
    }
  }
}

set rows {}
foreach name [lsort -unique $sinks] {
  lassign [[$block findITerm $name] getAvgXY] found x y
  set distance [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]
  lappend rows [list $distance $name]
}
set rows [lsort -real -decreasing -index 0 $rows]

set report [open $::env(RESULTS)/reports/clock_distance.rpt w]
set farthest [lindex $rows 0 0]
puts $report [format "clk_link sinks from %s at (%.1f, %.1f) um: %d, farthest %.0f um, limit %.0f um" \
  [get_full_name $source] [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] \
  [llength $rows] $farthest $limit]
puts $report "\nsram clock pins"
foreach row $rows {
  if {[regexp {/clk[01]$} [lindex $row 1]]} {
    puts $report [format "%8.0f  %s" {*}$row]
  }
}
puts $report "\nsinks over the limit by module"
foreach row $rows {
  if {[lindex $row 0] > $limit} {
    set module [join [lrange [split [lindex $row 1] .] 0 end-1] .]
    dict incr over $module
  }
}
if {[info exists over]} {
  dict for {module count} $over {
    puts $report [format "%8d  %s" $count $module]
  }
}
puts $report "\nfarthest register clock pins"
foreach row [lrange $rows 0 19] {
  puts $report [format "%8.0f  %s" {*}$row]
}
close $report

if {$farthest > $limit} {
  error "clock distance: a clk_link sink lies [format %.0f $farthest] um from the mux, over $limit um"
}
