source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $::env(RESULTS)/scan_stitch.odb
read_sdc $::env(SDC_MAIN)
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}

# conb_1 beside o21ai_0 or and3_1 breaks npc.2, so it keeps one site free on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# global placement from the stitched design, timed on the main mode
global_placement -timing_driven -density 0.55

# buffers at the ports, then slew, load and fanout; scan_en and scan_mode are held by case
# analysis in this mode but still need their trees
estimate_parasitics -placement
buffer_ports -inputs -outputs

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
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
repair_design -case_ports -slew_margin 20 -cap_margin 20

# new buffers that serve only far-corner cells join its fence, or legalizing would push them out
for {set pass 0} {$pass < 4} {incr pass} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set neighbours 0
    set inside 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst} {
          incr neighbours
          if {[$cell getGroup] ne $far_group} {
            set inside 0
          }
        }
      }
    }
    if {$inside && $neighbours > 0} {
      $far_group addInst $inst
      incr joined
    }
  }
  if {$joined == 0} {
    break
  }
}

detailed_placement
improve_placement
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
