source [file join [file dirname [info script]] .. .. flow views.tcl]
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(RESULTS)/reports
file mkdir $reports

# the plan: the changed point of the new synthesis, the net of its cone that takes the new
# term and the decode that the term reads (eco/metal/plan.py)
set start_netlist $::env(RESULTS)/start.v
write_verilog $start_netlist
set plan $::env(RESULTS)/plan.tcl
set libraries [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)]
exec python3 [file join [file dirname [info script]] plan.py] --old $::env(OLD_NETLIST) \
  --new $::env(ECO_NETLIST) --layout $start_netlist {*}[concat {*}[lmap lib $libraries {list --lib $lib}]] \
  --decode-bits $::env(DECODE_BITS) --answer $::env(ANSWER_REGISTER) --out $plan > $::env(RESULTS)/plan.log
puts [exec grep {^plan:} $::env(RESULTS)/plan.log]
source $plan

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "patch: no net $name"
  }
  return $net
}

proc find_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "patch: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: $inst_name has no pin $pin"
  }
  return $iterm
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set or_net [find_net $metal_net]
set decode_net [find_net $metal_decode]
set load_iterms [lmap load $metal_loads {find_iterm {*}$load}]

# the cells that the term joins: the drivers of both nets and the loads that move
set joined [list [[$or_net getFirstOutput] getInst] [[$decode_net getFirstOutput] getInst]]
foreach iterm $load_iterms {
  lappend joined [$iterm getInst]
}
set sum_x 0
set sum_y 0
foreach inst $joined {
  lassign [center $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set middle_x [expr {$sum_x / [llength $joined]}]
set middle_y [expr {$sum_y / [llength $joined]}]

# Spares: an and-or or a mux2, as the plan asks, whose inputs are all on its cluster's tie low
# and whose output is open, from the register bank's clusters first, nearest to the joined cells
set choices {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp "^(spare_(\\w+?)_\\d+)_${metal_cell}_\\d+\$" $name -> prefix region]} {
    continue
  }
  set tie_low [$block findNet ${prefix}_tie_low]
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_low} {
      set free 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {!$free} {
    continue
  }
  lassign [center $inst] x y
  set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
  lappend choices [list [expr {$region ne "regs"}] $distance $inst $prefix]
}
if {$choices eq {}} {
  error "patch: no free $metal_cell spare"
}
lassign [lindex [lsort -index 0 -integer [lsort -index 1 -real $choices]] 0] other_region distance spare prefix
set tie [$block findInst ${prefix}_tie]
set tie_low [find_net ${prefix}_tie_low]
puts [format "patch: spare %s at %.1f um from the middle of the joined cells, tie %s" [$spare getName] \
  [expr {double($distance) / $dbu}] [$tie getName]]

# The edit: X = decode & constant | net for the and-or; for the mux, the net, or the constant
# while the decode selects the new word. The constant stays on a tie cell, so that a later
# revision can change it by metal alone.
if {$metal_cell eq "andor"} {
  set select_pin A1
  set net_pin B1
  set constant_pin A2
} elseif {$metal_decode_low} {
  set select_pin S
  set net_pin A1
  set constant_pin A0
} else {
  set select_pin S
  set net_pin A0
  set constant_pin A1
}
$spare setDoNotTouch 0
$tie_low setDoNotTouch 0
$tie setDoNotTouch 0
set changed [list $tie_low $decode_net $or_net]
foreach pin [list $select_pin $net_pin] {
  [$spare findITerm $pin] disconnect
}
if {$metal_constant} {
  [$spare findITerm $constant_pin] disconnect
  set high_net [odb::dbNet_create $block ${prefix}_tie_high]
  [$tie findITerm HI] connect $high_net
  [$spare findITerm $constant_pin] connect $high_net
  lappend changed $high_net
}
set term_net [odb::dbNet_create $block [$spare getName]_out]
[$spare findITerm $select_pin] connect $decode_net
[$spare findITerm $net_pin] connect $or_net
foreach iterm $load_iterms {
  set inst [$iterm getInst]
  set marked [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $term_net
  $inst setDoNotTouch $marked
}
[$spare findITerm X] connect $term_net
lappend changed $term_net
$spare setDoNotTouch 1
$tie setDoNotTouch 1
$tie_low setDoNotTouch 1

# Every net whose pins changed loses its wiring and is routed again; no other net is touched.
set listing [open $::env(RESULTS)/patch_nets.txt w]
foreach net $changed {
  set marked [$net isDoNotTouch]
  $net setDoNotTouch 0
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setDoNotTouch $marked
  puts $listing [$net getName]
  set pins [llength [$net getITerms]]
  puts "patch: net [$net getName] with $pins pins to route"
}
close $listing

# the spare and its loads, for the record and the spare check
set channel [open $reports/spares_used.txt w]
puts $channel [$spare getName]
close $channel
set channel [open $reports/spare_roles.txt w]
if {$metal_cell eq "andor"} {
  puts $channel "[$spare getName]: ORs the ID address decode $metal_decode, ANDed with the tie's constant, into $metal_net"
} else {
  puts $channel "[$spare getName]: passes $metal_net, or the constant while $metal_decode decodes the ID address"
}
if {$metal_constant} {
  puts $channel "[$tie getName]: HI gives the constant 1 of the changed bit; LO still ties the free spares"
}
close $channel

# distances from the spare
set channel [open $reports/spare_use.txt w]
lassign [$spare getLocation] spare_x spare_y
puts $channel [format "spare %s %s at (%.2f, %.2f) um, tie %s" [$spare getName] [[$spare getMaster] getName] \
  [expr {double($spare_x) / $dbu}] [expr {double($spare_y) / $dbu}] [$tie getName]]
foreach iterm [concat [$decode_net getFirstOutput] [$or_net getFirstOutput] $load_iterms] {
  set inst [$iterm getInst]
  lassign [center $inst] x y
  lassign [center $spare] sx sy
  puts $channel [format "  %s/%s at %.1f um" [$inst getName] [[$iterm getMTerm] getName] \
    [expr {double(abs($x - $sx) + abs($y - $sy)) / $dbu}]]
}
close $channel

write_db $::env(ECO_OUT)
