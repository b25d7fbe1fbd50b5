source [file join [file dirname [info script]] .. .. flow views.tcl]
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set reports $::env(RESULTS)/reports

# nets to route, as the patch wrote them
set channel [open $::env(RESULTS)/patch_nets.txt]
set routed [split [string trim [read $channel]] "\n"]
close $channel
set listed [dict create]
foreach name $routed {
  dict set listed $name 1
}

# The router rips up and moves any regular wire near a new one, so every other net is held as a
# special net for the route: its wires and vias are copied shape by shape into special wiring,
# and its own wire is detached and put back afterwards. Only the listed nets are then regular,
# and only they are routed.
set held {}
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $listed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
        [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
        [$shape yMax] NONE
    }
    incr shapes
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire]
}
puts "route: [llength $held] nets held as special wiring ($shapes shapes), [llength $routed] nets to route"

# the release's layers and adjustments
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.1
global_route -congestion_report_file $reports/route_congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

# No cell may be added, so an antenna fault on a new net would be mended by a layer change in
# its route, never by a diode; the step stops on any fault.
set channel [open $reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route: $violations routing violations"
set antennas [check_antennas -report_file $reports/route_antenna.rpt]
puts "route: $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
  error "route: the changed nets are not clean"
}

# the held nets' own wiring back
foreach entry $held {
  lassign $entry net wire
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
}
write_db $::env(ECO_OUT)
