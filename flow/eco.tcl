source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] fences.tcl]
read_db $::env(RESULTS)/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_MAIN)
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}
source [file join [file dirname [info script]] padding.tcl]
set reports $::env(RESULTS)/reports
set hold_margin $::env(HOLD_MARGIN)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# timing on the routed wires, which the timer sees only through a SPEF file
set spef $::env(RESULTS)/eco_routed.spef
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
report_worst_slack -max
report_worst_slack -min
report_tns

# Repairs on the routed design: only new and resized cells move, and only the nets that
# they touch are routed again.
remove_fillers
global_route -start_incremental
source [file join [file dirname [info script]] trim_entry.tcl]
repair_design -slew_margin 10 -cap_margin 10

# hclk, pclk and clk_ref keep their periods at the low rate, where their setup uncertainty
# is 0.22 ns larger than in the full mode timed here, so repair keeps that much in hand
repair_timing -setup -setup_margin 0.22
repair_timing -hold -hold_margin $hold_margin

# hold cells on long nets can leave slow edges behind them
repair_design -slew_margin 10 -cap_margin 10
puts "eco: [join_far_corner] new cells joined the far-corner fence"
detailed_placement
global_route -end_incremental

# long nets routed again can break antenna rules anew
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
detailed_placement
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
  -verbose 1
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement -verbose
check_supplies

extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef

# Limits on the extracted wires, with every input that the constraints hold by case analysis
# free, so that the nets behind them (the scan trees, the scan inputs, the idle side of the
# clock mux) count as sign-off counts them. What is left gets one more repair on these wires,
# and its nets are routed again. This extraction read edges on long nets up to a third faster
# than sign-off's at ss (0.418 against 0.559 ns, 0.420 against 0.513 ns), so they are held to
# 0.36 ns here.
proc limit_violations {} {
  set file $::reports/eco_limits.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set channel [open $file]
  set count 0
  foreach line [split [read $channel] "\n"] {
    if {[string match *VIOLATED* $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

# The SRAMs block met1 to met4, so a net from above an SRAM to below it routes round it, and
# the buffers that repair puts on the straight line land on the SRAM and are legalized to its
# ends. At the history SRAM, which reaches the core's east edge, such a net ran 2 mm round
# its west end and read 1.035 ns at sign-off. A net over the limit whose driver and loads
# lie on opposite sides of an SRAM, within its width, gets a buffer beside each corner on the
# side that its route takes, and repair then buffers the straight runs between them.
proc buffer_round_macros {nets} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set gap [ord::microns_to_dbu 20]
  set inserted 0
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach macro $macros {
      set inside 1
      set above 0
      set below 0
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {$x < [$macro xMin] || $x > [$macro xMax]} {
          set inside 0
        }
        if {$y > [$macro yMax]} {
          incr above
        } elseif {$y < [$macro yMin]} {
          incr below
        }
      }
      if {!$inside || $driver_x < [$macro xMin] || $driver_x > [$macro xMax]} {
        continue
      }
      if {$driver_y > [$macro yMax] && $below == [llength $loads]} {
        set corners [list [expr {[$macro yMax] + $gap / 4}] [expr {[$macro yMin] - $gap / 4}]]
      } elseif {$driver_y < [$macro yMin] && $above == [llength $loads]} {
        set corners [list [expr {[$macro yMin] - $gap / 4}] [expr {[$macro yMax] + $gap / 4}]]
      } else {
        continue
      }
      set route [$wire getBBox]
      if {[$route xMin] < [$macro xMin]} {
        set x [expr {[$macro xMin] - $gap}]
      } elseif {[$route xMax] > [$macro xMax]} {
        set x [expr {[$macro xMax] + $gap}]
      } else {
        continue
      }

      # the first buffer takes every load from the driver, the second every load from the first
      set target [get_nets [$net getName]]
      foreach y $corners {
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $target \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name macro_corner -net_name macro_corner]
        set target [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
        incr inserted
      }
      break
    }
  }
  return $inserted
}

# Each round can leave new edges over the limit on nets that it routed again, so up to three
# rounds run while any is left, and a round that changes no count ends them.
proc limit_rounds {pass} {
  global reports rules spef
  set_max_transition 0.36 [current_design]
  set violations [limit_violations]
  puts "eco: $pass, $violations slew, load and fanout violations on the extracted wires"
  set rounds 0
  set previous_violations -1
  set block [ord::get_db_block]
  while {$violations > 0 && $rounds < 3 && $violations != $previous_violations} {
    incr rounds
    set previous_violations $violations
    foreach inst [$block getInsts] {
      if {[regexp {^scan_(en|mode)_(tree|chain|port_buffer)} [$inst getName]]} {
        $inst setDoNotTouch 0
      }
    }
    foreach net [$block getNets] {
      if {[regexp {^scan_(en|mode)(_|$)} [$net getName]]} {
        $net setDoNotTouch 0
      }
    }
    remove_fillers
    global_route -start_incremental
    set crossing {}
    foreach line [split [read [set channel [open $reports/eco_limits.rpt]]] "\n"] {
      if {[string match *VIOLATED* $line]} {
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin ne ""} {
          set net [get_nets -quiet -of_objects $pin]
          if {$net ne ""} {
            lappend crossing [$block findNet [get_full_name $net]]
          }
        }
      }
    }
    close $channel
    puts "eco: round $rounds, [buffer_round_macros $crossing] buffers beside SRAM corners"
    repair_design -slew_margin 10 -cap_margin 10

    # Repair left weak gates on short nets too slow (an o21ai_0 read 0.515 ns at sign-off), so
    # the driver of every net still over the limit goes up a size, clock cells and kept cells
    # apart.
    limit_violations
    set channel [open $reports/eco_limits.rpt]
    set resized {}
    foreach line [split [read $channel] "\n"] {
      if {![string match *VIOLATED* $line]} {
        continue
      }
      set net [get_nets -quiet -of_objects [get_pins -quiet [lindex $line 0]]]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$net eq "" || [llength $driver] != 1} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || [string match *clk* $master] || [$inst getName] in $resized ||
          ![regexp {^(sky130_fd_sc_hd__\w+)_([0-9]+)$} $master -> base size]} {
        continue
      }
      foreach larger {2 4 8} {
        if {$larger > $size && [[ord::get_db] findMaster ${base}_$larger] ne "NULL"} {
          replace_cell [get_cells [$inst getName]] ${base}_$larger
          lappend resized [$inst getName]
          break
        }
      }
    }
    close $channel
    puts "eco: round $rounds, [llength $resized] drivers of nets still over the limit sized up"
    puts "eco: [join_far_corner] new cells joined the far-corner fence"
    detailed_placement
    global_route -end_incremental
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_placement
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
      -verbose 1
    filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
    global_connect
    check_placement -verbose
    check_supplies
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
    set violations [limit_violations]
    puts "eco: $pass, $violations slew, load and fanout violations after the last repair"
  }
}

set test_inputs [concat [get_ports {scan_en scan_mode scan_in[*]}] [get_pins u_clock_mux.u_gate_ls/X]]
unset_case_analysis $test_inputs
limit_rounds "full constraints"

# The limit rounds buffer long nets after the first setup repair, and on one layout their
# buffers took 1.2 ns from a lane's integral path, so setup is repaired again on their wires.
set_case_analysis 0 $test_inputs
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $hold_margin

# shift mode holds on its own arrivals, as at the tree; its constraints replace the full
# ones from here on
read_sdc -mode shift $::env(SDC_SHIFT)
repair_timing -hold -hold_margin $hold_margin
remove_fillers
global_route -start_incremental
puts "eco: [join_far_corner] new cells joined the far-corner fence"
detailed_placement
global_route -end_incremental
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
detailed_placement
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
  -verbose 1
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement -verbose
check_supplies
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef

# the repairs above come after the first limit rounds, so the limits are checked again
set latch_pins [get_pins {u_clock_mux.u_latch_hs/GATE_N u_clock_mux.u_latch_ls/GATE_N}]
set latch_outputs [get_pins {u_clock_mux.u_latch_hs/Q u_clock_mux.u_latch_ls/Q}]
unset_case_analysis [concat [get_ports {scan_en scan_mode}] $latch_pins $latch_outputs]
limit_rounds "shift constraints"
file delete $spef
set_case_analysis 0 $latch_pins
set_case_analysis 1 $latch_outputs
set_case_analysis 1 [get_ports {scan_en scan_mode}]
puts "eco: shift mode"
report_worst_slack -max
report_worst_slack -min
report_tns
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
puts "eco: $antennas antenna violations"

# decap and fill in the rows' gaps, once no cell moves any more
remove_fillers
source [file join [file dirname [info script]] fill.tcl]

write_db $::env(RESULTS)/eco.odb
write_def $::env(RESULTS)/eco.def
