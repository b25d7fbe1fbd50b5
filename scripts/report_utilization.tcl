read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(UTILIZATION_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc square_mm {width height} {
  return [expr {double($width) * double($height) / $::dbu / $::dbu / 1.0e6}]
}

# core as the rows of the floorplan define it
set core [$block getCoreArea]
set core_area [square_mm [$core dx] [$core dy]]
if {$core_area <= 0.0} {
  error "utilization: no core area in $::env(UTILIZATION_DEF)"
}

# instances by kind; fill and decap are left out, since they only close gaps
foreach kind {cells taps macros fill} {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob -- [$master getType] {
    BLOCK* { set kind macros }
    CORE_WELLTAP { set kind taps }
    CORE_SPACER { set kind fill }
    default { set kind cells }
  }
  if {[string match *__decap_* [$master getName]]} {
    set kind fill
  }
  if {![$inst isPlaced]} {
    error "utilization: [$inst getName] is not placed"
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [square_mm [$master getWidth] [$master getHeight]]}]
}
set used [expr {$area(cells) + $area(taps) + $area(macros)}]
set utilization [expr {$used / $core_area}]

set start $::env(UTILIZATION_START)
set limit $::env(UTILIZATION_LIMIT)
set plan_cells $::env(PLAN_CELL_AREA)
set plan_macros $::env(PLAN_MACRO_AREA)
set plan_core [expr {($plan_cells + $plan_macros) / $start}]

set lines {}
lappend lines [format "core %.1f x %.1f um, %.3f mm2 (plan %.2f mm2)" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area $plan_core]
lappend lines ""
lappend lines [format "%-18s %9s %10s %8s %10s" kind instances "area mm2" "of core" "plan mm2"]
lappend lines [format "%-18s %9d %10.3f %7.1f%% %10.3f" "standard cells" $count(cells) $area(cells) \
  [expr {100.0 * $area(cells) / $core_area}] $plan_cells]
lappend lines [format "%-18s %9d %10.3f %7.1f%% %10s" taps $count(taps) $area(taps) \
  [expr {100.0 * $area(taps) / $core_area}] ""]
lappend lines [format "%-18s %9d %10.3f %7.1f%% %10.3f" macros $count(macros) $area(macros) \
  [expr {100.0 * $area(macros) / $core_area}] $plan_macros]
lappend lines [format "%-18s %9d %10.3f %7.1f%% %10.3f" total \
  [expr {$count(cells) + $count(taps) + $count(macros)}] $used [expr {100.0 * $utilization}] \
  [expr {$plan_cells + $plan_macros}]]
lappend lines [format "%-18s %9d %10.3f %7.1f%% %10s" "fill and decap" $count(fill) $area(fill) \
  [expr {100.0 * $area(fill) / $core_area}] ""]
lappend lines ""
set verdict [expr {$utilization >= $start && $utilization <= $limit ? "pass" : "FAIL"}]
lappend lines [format "utilization %.1f%%, against %.0f%% at the start and at most %.0f%%: %s" \
  [expr {100.0 * $utilization}] [expr {100.0 * $start}] [expr {100.0 * $limit}] $verdict]
set out [open $::env(UTILIZATION_REPORT) w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
if {$verdict ne "pass"} {
  error "utilization: [format %.1f [expr {100.0 * $utilization}]] % lies outside the range"
}
