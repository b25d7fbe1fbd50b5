# hand-off netlists and LEF abstract of the final layout
read_db $::env(RESULTS)/final.odb
set block [ord::get_db_block]
set out $::env(HANDOFF)/$::env(DESIGN_TOP)

# the netlist with every cell and its supply connections, and the logical one without the
# physical-only cells: well taps, fill and antenna diodes
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {__(tapvpwrvgnd|fill|decap|diode)_[0-9]+$} $master]} {
    lappend physical_only $master
  }
}
puts "physical-only cells left out of the logical netlist: $physical_only"
write_verilog -include_pwr_gnd ${out}_physical.v
write_verilog -remove_cells $physical_only ${out}.v

# supply pins only where the chip's ring joins the grid: the met5 shapes at the west and east
# ends of each strap, at which the IR check is fed. The grid's pins also run the whole length
# of each strap; those shapes are dropped in this session only, the layout keeps them.
set kept 0
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set ends {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getDX] <= [$box getDY]} {
        lappend ends [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  foreach end $ends {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$end
    $bpin setPlacementStatus FIRM
    incr kept
  }
}
if {$kept != 40} {
  error "expected 40 supply pin shapes at the strap ends (20 straps, two ends), found $kept"
}
write_abstract_lef -bloat_occupied_layers ${out}.lef
