source [file join [file dirname [info script]] .. flow checks.tcl]
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set reports $::env(RESULTS)/reports

# the release's layers and adjustments
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.1

# nets whose pins changed in the patch, and every net that has pins but no wires yet, such as
# the ties of spare cells
set listed [dict create]
set channel [open $reports/patch_nets.txt]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set listed $name 1
}
close $channel
set reroute {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  if {[dict exists $listed [$net getName]] || [$net getWire] eq "NULL"} {
    lappend reroute $net
  }
}

# Each net is taken off and put back on one of its pins inside the incremental session, so
# that the router sees it as edited; the database alone does not tell it which nets changed.
global_route -start_incremental
foreach net $reroute {
  set marked [$net isDoNotTouch]
  $net setDoNotTouch 0
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    set inst [$iterm getInst]
    set inst_marked [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $inst_marked
  }
  $net setDoNotTouch $marked
}
global_route -end_incremental -congestion_report_file $reports/eco_route_congestion.rpt
puts "route: [llength $reroute] nets routed again"

# diodes on the new global routes, legalized with every other cell locked
proc place_diodes {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
place_diodes
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
  -verbose 1

# rerouted long nets can break antenna rules again
set antennas [check_antennas -report_file $reports/eco_route_antenna.rpt]
if {$antennas > 0} {
  place_diodes
  detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
    -verbose 1
  set antennas [check_antennas -report_file $reports/eco_route_antenna.rpt]
}
global_connect
puts "route: $antennas antenna violations"

write_db $::env(ECO_OUT)
