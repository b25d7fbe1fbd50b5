set top $env(DESIGN_TOP)
set out $env(SYNTH_DIR)
file mkdir $out

set_thread_count $env(THREADS)

# libraries, standard cells first since they set the units
read_liberty $env(LIB_SLOW)
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
read_lef -library $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef -library $lef
}

# cells the layout must never get
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
}

# register bits stay one to one with the source, in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_flatten_separator .

read_rtl -top $top {*}$env(RTL_FILES)
link_design $top

# clock gates, clock muxes and other cells written into the source stay as they are
set kit_cells [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*"]
if {[llength $kit_cells] > 0} {
  set_dont_touch $kit_cells
}

if {[info exists env(SYNTH_SDC)] && $env(SYNTH_SDC) ne ""} {
  read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SYNTH_SDC)
}

synthesize -stages $out/stages
report_results
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
write_netlist -flat -paths $out/$top.v

# cells and area by module: a made-up cell (_123_) counts to the module of the nearest named
# cell that it feeds, since flat names keep paths only on registers and instances
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set area_of($name) [get_property $cell area]
  if {![string match _* $name]} {
    set owner($name) [lrange [split $name .] 0 end-1]
  }
}
foreach net [get_nets *] {
  set drivers {}
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      lappend drivers [get_full_name [$pin instance]]
    } else {
      lappend loads [get_full_name [$pin instance]]
    }
  }
  foreach driver $drivers {
    lappend feeds($driver) {*}$loads
  }
}
set changed 1
while {$changed} {
  set changed 0
  foreach name [array names area_of] {
    if {[info exists owner($name)] || ![info exists feeds($name)]} {
      continue
    }
    foreach load $feeds($name) {
      if {[info exists owner($load)]} {
        set owner($name) $owner($load)
        set changed 1
        break
      }
    }
  }
}

foreach name [array names area_of] {
  set path {}
  if {[info exists owner($name)]} {
    set path $owner($name)
  }
  for {set depth 0} {$depth <= [llength $path] && $depth <= 2} {incr depth} {
    set unit [join [concat $top [lrange $path 0 [expr {$depth - 1}]]] .]
    if {![info exists cells($unit)]} {
      set cells($unit) 0
      set areas($unit) 0.0
    }
    incr cells($unit)
    set areas($unit) [expr {$areas($unit) + $area_of($name)}]
  }
}
set report [open $out/cells_by_module.rpt w]
puts $report [format "%-44s %8s %12s" module cells area_um2]
foreach unit [lsort -dictionary [array names cells]] {
  puts $report [format "%-44s %8d %12.0f" $unit $cells($unit) $areas($unit)]
}
close $report
