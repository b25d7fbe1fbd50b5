set block [ord::get_db_block]

set decaps {
  sky130_fd_sc_hd__decap_12
  sky130_fd_sc_hd__decap_8
  sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4
  sky130_fd_sc_hd__decap_3
}
set fills {
  sky130_fd_sc_hd__fill_8
  sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_1
}
# Padding serves the placement of logic. Decap, unlike fill, is a core cell to the padding
# check, so the padding comes off while the rows are filled and goes back after.
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
if {[info exists syndrome_logic]} {
  set_placement_padding -instances [get_cells [dict keys $syndrome_logic]] -left 0 -right 0
}

# At equal width the filler placer takes the master listed first, so the decaps lead or
# fill_8 and fill_4 would take their gaps.
filler_placement -prefix FILLER_ [concat $decaps $fills]
check_placement -verbose
source [file join [file dirname [info script]] padding.tcl]

global_connect
check_supplies

# count by size
set counts [dict create]
foreach master [concat $decaps $fills] {
  dict set counts $master 0
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $counts $master]} {
    dict incr counts $master
  }
}

proc file_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Capacitance is estimated from the gate area of each decap's two transistors in the kit's
# netlist, at the oxide capacitance of the kit's models in F/m2 (toxe 4.148 nm for nfet_01v8,
# 4.23 nm for pfet_01v8_hvt, relative permittivity 3.9), with both gates in inversion.
# Overlap and junction capacitance are left out, and the inversion layer's own depth makes
# the figure a few percent high.
proc decap_capacitance {spice master oxide_capacitance} {
  set start [string first ".subckt $master " $spice]
  set cell [string range $spice $start [string first ".ends" $spice $start]]
  set farad 0.0
  foreach {line device width length} [regexp -all -inline \
      {sky130_fd_pr__(\w+) w=([0-9.e+-]+)u l=([0-9.e+-]+)u} $cell] {
    set farad [expr {$farad + [dict get $oxide_capacitance $device] * $width * 1e-12 * $length * 1e-12}]
  }
  if {$start < 0 || $farad == 0.0} {
    error "fill: no transistors of $master in the kit's netlist"
  }
  return $farad
}
set kit [file dirname [file dirname $::env(LIB_SLOW)]]
set spice [file_text [file join $kit spice sky130_fd_sc_hd.spice]]
set oxide_capacitance {nfet_01v8 8.325e-3 pfet_01v8_hvt 8.164e-3}

# leakage from the cell_leakage_power of each Liberty, in its own unit
proc leakage {liberty master} {
  set start [string first "cell (\"$master\")" $liberty]
  if {$start < 0 || ![regexp -start $start {cell_leakage_power : ([0-9.e+-]+)} $liberty -> value]} {
    error "fill: no leakage of $master"
  }
  return $value
}
set slow [file_text $::env(LIB_SLOW)]
set typical [file_text $::env(LIB_TYP)]
regexp {leakage_power_unit : "([^"]+)"} $slow -> unit

set total_capacitance 0.0
set leakage_slow 0.0
set leakage_typical 0.0
foreach master $fills {
  puts [format "fill: %-26s %7d cells" $master [dict get $counts $master]]
}
foreach master $decaps {
  set count [dict get $counts $master]
  set capacitance [decap_capacitance $spice $master $oxide_capacitance]
  set total_capacitance [expr {$total_capacitance + $count * $capacitance}]
  set leakage_slow [expr {$leakage_slow + $count * [leakage $slow $master]}]
  set leakage_typical [expr {$leakage_typical + $count * [leakage $typical $master]}]
  puts [format "fill: %-26s %7d cells, %6.2f fF each" $master $count [expr {$capacitance * 1e15}]]
}
puts [format "fill: decap %.1f pF by gate area, leakage %.3g at ss and %.3g at tt (%s)" \
  [expr {$total_capacitance * 1e12}] $leakage_slow $leakage_typical $unit]
