source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow checks.tcl]
source [file join [file dirname [info script]] .. flow fences.tcl]
read_db $::env(ECO_IN)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set reports $::env(RESULTS)/reports
set hold_margin $::env(HOLD_MARGIN)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}

# Timing on the routed wires, which the timer sees only through a SPEF file. The full mode
# takes over the corners' scenes, and the other modes get scenes of their own on the same
# wires. A mode's scenes must exist before its constraints are read, because the port
# budgets are set from the mean clock arrival, which a mode without a scene reads as zero.
set spef $::env(RESULTS)/repair.spef
proc extract {} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::spef
  read_spef $::spef
  read_spef -name routed $::spef
}
extract
set scenes {}
set sdc_dir $::env(SDC_DIR)
read_sdc -mode full $sdc_dir/$::env(DESIGN_TOP)_full.sdc
foreach corner $corners {
  lappend scenes [list full $corner $corner]
}
foreach mode {fallback shift} {
  set_mode $mode
  foreach corner $corners {
    set libraries [concat $corner_lib($corner) $::env(MACRO_LIBS)]
    define_scene ${mode}_$corner -mode $mode -liberty $libraries -spef routed
    lappend scenes [list $mode $corner ${mode}_$corner]
  }
  read_sdc -mode $mode $sdc_dir/$::env(DESIGN_TOP)_$mode.sdc
}
set_mode full

proc report_modes {label} {
  set out [open $::reports/eco_repair_timing.rpt a]
  foreach scene $::scenes {
    lassign $scene mode corner name
    set line [format "repair: %-6s %-8s %s setup wns %.3f ns, hold wns %.3f ns" $label $mode $corner \
      [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
    puts $line
    puts $out $line
  }
  close $out
}
file delete $reports/eco_repair_timing.rpt
report_modes before

# Repair keeps away from spare cells, which are dont_touch from their own step. Every cell
# but the patch's free ones is locked, so only new cells move.
remove_fillers
global_route -start_incremental
# Cells of the release keep their size and place, so repair works with buffers on their nets
# and on the new cells alone; the marks come off again after repair.
set patched [dict create]
set channel [open $reports/patch_changes.rpt]
foreach line [split [read $channel] "\n"] {
  set fields [split $line " "]
  if {[lindex $fields 1] eq "added"} {
    dict set patched [lindex $fields 0] 1
  }
}
close $channel
set start_masters [dict create]
set held {}
set locked {}
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED" && (![dict exists $patched [$inst getName]] || [$inst isDoNotTouch])} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  if {![$inst isDoNotTouch] && ![dict exists $patched [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
# Slew is held to 0.36 ns against the limit of 0.5 ns, because this extraction reads edges on
# long nets up to a third faster than sign-off's at ss, as in the release's own repair. Only
# nets that reach a new cell are repaired and counted, so the release's other wires stay as
# routed.
proc find_free_nets {} {
  set ::free_nets [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {![dict exists $::start_masters $name] || [dict exists $::patched $name]} {
        dict set ::free_nets [$net getName] 1
        break
      }
    }
  }
  puts "repair: [dict size $::free_nets] nets reach a new cell"
}
proc hold_other_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {([$net getSigType] eq "CLOCK" || ![dict exists $::free_nets [$net getName]]) && ![$net isDoNotTouch] &&
        ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend nets $net
    }
  }
  return $nets
}
proc free_nets_again {nets} {
  foreach net $nets {
    $net setDoNotTouch 0
  }
}
set_max_transition 0.36 [current_design]
find_free_nets
set other_nets [hold_other_nets]
repair_design -slew_margin 10 -cap_margin 10
free_nets_again $other_nets

# hclk, pclk and clk_ref keep their periods at the low rate, where their setup uncertainty is
# 0.22 ns larger than at full rate, so repair keeps that much in hand there as in the release
repair_timing -setup -setup_margin 0.22
repair_timing -hold -hold_margin $hold_margin
find_free_nets
set other_nets [hold_other_nets]
repair_design -slew_margin 10 -cap_margin 10
free_nets_again $other_nets
foreach inst $held {
  $inst setDoNotTouch 0
}
puts "repair: [join_far_corner] new cells joined the far-corner fence"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# the repaired nets routed again, and antennas mended on them
set locked {}
foreach inst [$block getInsts] {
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
detailed_route -output_drc $reports/eco_repair_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
  -verbose 1
global_connect
check_placement -verbose

# Slew and load on the extracted wires, with the release's cells and the clock nets held: what
# the global routes hid gets one more repair, and its nets are routed again.
proc limit_violations {} {
  set file $::reports/eco_repair_limits.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set channel [open $file]
  set count 0
  foreach line [split [read $channel] "\n"] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set pin [lindex $line 0]
    set net NULL
    if {[regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
      set inst [$::block findInst $inst_name]
      if {$inst ne "NULL"} {
        set net [[$inst findITerm $term_name] getNet]
      }
    } else {
      set net [$::block findNet $pin]
    }
    if {$net ne "NULL" && [dict exists $::free_nets [$net getName]]} {
      incr count
    }
  }
  close $channel
  return $count
}
find_free_nets
extract
set violations [limit_violations]
puts "repair: $violations slew, load and fanout violations on the extracted wires"
if {$violations > 0} {
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst isDoNotTouch]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  remove_fillers
  global_route -start_incremental
  set other_nets [hold_other_nets]
  repair_design -slew_margin 10 -cap_margin 10
  free_nets_again $other_nets
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_repair_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
    -verbose 1
  global_connect
  check_placement -verbose
  extract
  find_free_nets
  puts "repair: [limit_violations] slew, load and fanout violations after the second round"
}

# changes against the database this step started from
set added 0
set resized 0
set out [open $reports/repair_changes.rpt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    puts $out "$name added"
    incr added
  } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    puts $out "$name resized"
    incr resized
  }
}
close $out
puts "repair: $added cells added, $resized resized"

report_modes after
file delete $spef
set antennas [check_antennas -report_file $reports/eco_repair_antenna.rpt]
puts "repair: $antennas antenna violations"

write_db $::env(ECO_OUT)
