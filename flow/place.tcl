source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] fences.tcl]
read_db $::env(RESULTS)/scan_stitch.odb
read_sdc $::env(SDC_MAIN)
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}

source [file join [file dirname [info script]] padding.tcl]
set block [ord::get_db_block]

# Global placement from the stitched design, timed on the main mode. Its own repair would
# buffer scan_en and scan_mode for fanout alone, so their nets are kept whole until their
# trees are built on the new places.
set test_nets [list [[$block findBTerm scan_en] getNet] [[$block findBTerm scan_mode] getNet]]
foreach net $test_nets {
  $net setDoNotTouch 1
}
global_placement -timing_driven -density 0.55
foreach net $test_nets {
  $net setDoNotTouch 0
}

# trees for scan_en and scan_mode on these places
source [file join [file dirname [info script]] scan_tree.tcl]

# Placement pulls the scan port buffers towards their chains, which left a scan_out buffer
# driving 1.7 mm of wire to its pin, so they go back beside their pins and stay there.
set core [$block getCoreArea]
set scan_port_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^scan_(in|out)_buffer_} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]] > 0} {
      set pin [[lindex [$net getBTerms] 0] getBBox]
    }
  }
  $inst setLocation [expr {max([$core xMin], min([$core xMax] - 5000, [$pin xMin]))}] [$core yMin]
  lappend scan_port_buffers $inst
}

# buffers at the ports, then slew, load and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Clock inputs get no port buffer there. hclk, pclk and clk_ref cross 0.4 to 0.5 mm to their
# scan muxes, and repair leaves clock nets alone, so with antenna diodes added the hclk wire
# read 0.513 ns at its mux at sign-off. Each gets a clkbuf_8 beside its pin.
foreach port {hclk pclk clk_ref} {
  set pin [[$block findBTerm $port] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 10000, [$pin xMin])) / 1000.0}]
  set y [expr {max([$core yMin], min([$core yMax] - 5000, [$pin yMin])) / 1000.0}]
  set buffer [insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
    -location [list $x $y] -buffer_name ${port}_port_buffer -net_name ${port}_buffered]
  [$block findInst [get_full_name $buffer]] setDoNotTouch 1
}

# An input that enters inside the far-corner fence keeps its port buffer there, even where
# it also feeds cells outside, or legalizing moves the buffer out and leaves the port to
# drive the whole way (pix_rst_n).
set block [ord::get_db_block]
set far_group [$block findGroup far_corner]
set far_boxes [[$far_group getRegion] getBoundaries]
set edge [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set inside 0
  foreach box $far_boxes {
    if {$x >= [$box xMin] - $edge && $x <= [$box xMax] + $edge && $y >= [$box yMin] - $edge &&
        $y <= [$box yMax] + $edge} {
      set inside 1
    }
  }
  if {$inside && [llength [[$bterm getNet] getITerms]] == 1} {
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    if {[$buffer getGroup] eq "NULL"} {
      $far_group addInst $buffer
    }
  }
}
# The ID tie cells stay as the source has them, one load on each, so that a later revision
# can change an ID bit by moving one contact. The fan-out repair would replace each of them by
# a new cell beside its load.
set id_ties {}
foreach inst [$block getInsts] {
  if {[string match u_regs.g_id_tie*.u_tie [$inst getName]]} {
    lappend id_ties $inst
  }
}
if {[llength $id_ties] != 16} {
  error "place: [llength $id_ties] of 16 ID tie cells found"
}
proc tie_nets {inst} {
  set nets {}
  foreach output {HI LO} {
    set net [[$inst findITerm $output] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}
foreach inst $id_ties {
  $inst setDoNotTouch 1
  foreach net [tie_nets $inst] {
    $net setDoNotTouch 1
  }
}
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
foreach inst $id_ties {
  set loads 0
  foreach net [tie_nets $inst] {
    incr loads [expr {[llength [$net getITerms]] - 1}]
  }
  if {[$block findInst [$inst getName]] eq "NULL" || $loads != 1} {
    error "place: ID tie [$inst getName] has $loads loads"
  }
}
puts "place: [llength $id_ties] ID tie cells kept, one load each"
repair_design -slew_margin 20 -cap_margin 20

puts "place: [join_far_corner] new cells joined the far-corner fence"
detailed_placement
improve_placement
foreach inst $scan_port_buffers {
  $inst setPlacementStatus LOCKED
}

# spare clusters, each with its own tie, beside the logic of each module
source [file join [file dirname [info script]] spares.tcl]
check_placement -verbose
check_macros

global_connect
check_supplies
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(RESULTS)/place.odb
write_def $::env(RESULTS)/place.def
write_verilog $::env(RESULTS)/place.v
check_scan_trees
