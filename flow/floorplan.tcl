source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] domains.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
source [file join [file dirname [info script]] keep_clock_mux.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# outline frozen at RTL freeze, derived in the specification
set die_width 2850.62
set die_height 1781.60
set site_width 0.46
set row_height 2.72
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$die_width - $margin_x}]
set core_ury [expr {$die_height - $margin_y}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
puts [format "floorplan: die %.2f x %.2f um, cells %.0f um2 and macros %.0f um2 fill %.1f%% of the core" \
  $die_width $die_height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# routing tracks of the kit
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

set_routing_layers -signal met1-met4 -clock met3-met4

# sram instances by master and hierarchy
set deskew_srams {}
set buffer_srams {}
set history_srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sky130_sram_2kbyte_1rw1r_32x512_8 $master]} {
    lappend history_srams $inst
  } elseif {[string match sky130_sram_1kbyte_1rw1r_32x256_8 $master]} {
    if {[string match *u_deskew* [$inst getName]]} {
      lappend deskew_srams $inst
    } else {
      lappend buffer_srams $inst
    }
  } elseif {[[$inst getMaster] isBlock]} {
    error "floorplan: macro [$inst getName] ($master) has no place in the plan"
  }
}
if {[llength $deskew_srams] != 4 || [llength $buffer_srams] != 4 || [llength $history_srams] != 1} {
  error "floorplan: expected 4 deskew, 4 block-buffer and 1 history SRAM, found\
    [llength $deskew_srams], [llength $buffer_srams] and [llength $history_srams]"
}
proc by_name {insts} {
  set names {}
  foreach inst $insts {
    lappend names [$inst getName]
  }
  set sorted {}
  foreach name [lsort -dictionary $names] {
    lappend sorted [$::block findInst $name]
  }
  return $sorted
}
set deskew_srams [by_name $deskew_srams]
set buffer_srams [by_name $buffer_srams]

# the clock mux sits at the east end of the phy strip, beside clk_hs and clk_ls
set mux_left 500.0
set mux_right 620.0
set mux_x [expr {($mux_left + $mux_right) / 2.0}]
set mux_y $core_lly
set mux_region [odb::dbRegion_create $block clock_mux]
$mux_region setRegionType INCLUSIVE
odb::dbBox_create $mux_region [expr {round($mux_left * $dbu)}] [expr {round($core_lly * $dbu)}] \
  [expr {round($mux_right * $dbu)}] [expr {round(($core_lly + 60.0) * $dbu)}]
set mux_group [odb::dbGroup_create $mux_region clock_mux]
set mux_cells 0
foreach inst [$block getInsts] {
  if {[string match u_clock_mux.* [$inst getName]]} {
    $mux_group addInst $inst
    incr mux_cells
  }
}
if {$mux_cells == 0} {
  error "floorplan: no cells of u_clock_mux found"
}

# each macro gets the orientation, R0 or MY, that brings its farther clock pin nearer the mux
proc clock_reach {inst x y orient} {
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set reach 0.0
  foreach name {clk0 clk1} {
    set box [[lindex [[$master findMTerm $name] getMPins] 0] getBBox]
    set pin_x [expr {[microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
    set pin_y [expr {[microns [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
    if {$orient eq "MY"} {
      set pin_x [expr {$width - $pin_x}]
    }
    set distance [expr {abs($x + $pin_x - $::mux_x) + abs($y + $pin_y - $::mux_y)}]
    set reach [expr {max($reach, $distance)}]
  }
  return $reach
}

proc place_sram {inst x y} {
  set x [expr {round($x * 200.0) / 200.0}]
  set y [expr {round($y * 200.0) / 200.0}]
  set orient R0
  if {[clock_reach $inst $x $y MY] < [clock_reach $inst $x $y R0]} {
    set orient MY
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  puts [format "floorplan: %s at %.3f %.3f %s, farthest clock pin %.0f um from the mux" \
    [$inst getName] $x $y $orient [clock_reach $inst $x $y $orient]]
}

# sram top edges sit 0.8 um above a multiple of 6.9 um, which the router handles cleanly
proc row_bottom {lowest height} {
  set top [expr {ceil(($lowest + $height - 0.8) / 6.9) * 6.9 + 0.8}]
  return [expr {$top - $height}]
}

# Lane band, deskew row, decoder channel, buffer row and north band. The three bands share
# the height that the two rows leave in proportion to the logic that each holds: lanes and
# deskew below, syndrome and solvers in the channel, the rest of the decoder, the deframer,
# the fifo and the registers in the north band.
set halo 10.0
set column_gap 60.0
set sram_width [microns [[[lindex $deskew_srams 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $deskew_srams 0] getMaster] getHeight]]
foreach band {lane channel north} {
  set band_area($band) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set module [join [module_of $inst] .]
  if {[regexp {^(g_lane\[|u_deskew|u_clock_mux)} $module]} {
    set band lane
  } elseif {[regexp {^u_decoder\.(u_syndrome|g_solver)} $module]} {
    set band channel
  } else {
    set band north
  }
  set band_area($band) [expr {$band_area($band) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set free_height [expr {$core_ury - $core_lly - 2.0 * ($sram_height + 2.0 * $halo)}]
set total_area [expr {$band_area(lane) + $band_area(channel) + $band_area(north)}]
set lane_band [expr {max(120.0, $free_height * $band_area(lane) / $total_area)}]
set decoder_channel [expr {($free_height - $lane_band) * $band_area(channel) / \
  ($band_area(channel) + $band_area(north))}]
puts [format "floorplan: lane band %.0f um, decoder channel %.0f um for %.0f, %.0f and %.0f um2 of cells" \
  $lane_band $decoder_channel $band_area(lane) $band_area(channel) $band_area(north)]
set deskew_y [row_bottom [expr {$core_lly + $lane_band + $halo}] $sram_height]
set buffer_y [row_bottom [expr {$deskew_y + $sram_height + $decoder_channel + 2.0 * $halo}] $sram_height]

# Lane n, deskew sram n and buffer sram n share column n. Every wire from the solvers to
# the north band crosses the buffer row through its channels, which overflowed at 60 um,
# so that row's channels are twice as wide and its columns step east.
set buffer_gap [expr {2.0 * $column_gap}]
for {set lane 0} {$lane < 4} {incr lane} {
  set x [expr {$core_llx + $lane * ($sram_width + $column_gap)}]
  place_sram [lindex $deskew_srams $lane] $x $deskew_y
  set x [expr {$core_llx + $lane * ($sram_width + $buffer_gap)}]
  place_sram [lindex $buffer_srams $lane] $x $buffer_y
}

# history sram east of the deskew row
set history [lindex $history_srams 0]
set history_width [microns [[$history getMaster] getWidth]]
set history_height [microns [[$history getMaster] getHeight]]
set history_x [expr {$core_llx + 4 * ($sram_width + $column_gap)}]

# too narrow a strip east of it would get no taps, so the macro then goes flush with the core edge
if {$core_urx - $history_x - $history_width < 40.0} {
  set history_x [expr {$core_urx - $history_width}]
}
if {$history_x - ($core_llx + 4 * $sram_width + 3 * $column_gap) < 30.0} {
  error "floorplan: no channel left between the deskew row and the history SRAM"
}
set history_y [row_bottom $deskew_y $history_height]
place_sram $history $history_x $history_y

# every macro legal, with room left for the north band
check_macros
set north_band 200.0
foreach inst [concat $deskew_srams $buffer_srams $history_srams] {
  if {[microns [[$inst getBBox] yMax]] > $core_ury - $north_band} {
    error "floorplan: [$inst getName] leaves no room for the north band"
  }
}

# soft blockages over the channels between neighbouring srams keep logic out of their mouths
proc block_channel {left right} {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set x1 [microns [$left_box xMax]]
  set x2 [microns [$right_box xMin]]
  set y1 [microns [expr {max([$left_box yMin], [$right_box yMin])}]]
  set y2 [microns [expr {min([$left_box yMax], [$right_box yMax])}]]
  create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}
for {set lane 0} {$lane < 3} {incr lane} {
  block_channel [lindex $deskew_srams $lane] [lindex $deskew_srams [expr {$lane + 1}]]
  block_channel [lindex $buffer_srams $lane] [lindex $buffer_srams [expr {$lane + 1}]]
}
block_channel [lindex $deskew_srams 3] $history

# domain of each register and macro, then of logic by the registers that it feeds
set far_domains {hclk pclk clk_ref}
foreach inst [$block getInsts] {
  set pin [clock_pin $inst]
  if {$pin ne "NULL"} {
    set domain_of([$inst getName]) [clock_root $pin]
  }
}
proc fed_domains {inst} {
  set name [$inst getName]
  if {[info exists ::domain_of($name)]} {
    return [list $::domain_of($name)]
  }
  if {[info exists ::fed($name)]} {
    return $::fed($name)
  }
  set ::fed($name) {}
  set domains {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend domains {*}[fed_domains [$load getInst]]
      }
    }
    if {[llength [[$iterm getNet] getBTerms]] > 0} {
      lappend domains port
    }
  }
  set ::fed($name) [lsort -unique $domains]
  return $::fed($name)
}
proc far_cell {inst} {
  set domains [fed_domains $inst]
  if {[llength $domains] == 0 || [string match u_clock_mux.* [$inst getName]] ||
      [[$inst getMaster] isSequential]} {
    return 0
  }
  foreach domain $domains {
    if {[lsearch -exact $::far_domains $domain] < 0} {
      return 0
    }
  }
  return 1
}

# The far corner lies beyond the clk_link reach from the mux region, so a fence keeps the
# hclk, pclk and clk_ref logic there and every other cell out of it. Their registers stay
# free, because a layout that fenced them as well had 0.1 ns more clk_link insertion at ss
# (3.657 against 3.558 ns).
set reach 2950.0
set far_line [expr {$mux_left + $core_lly + $reach}]
set step 20.0
set far_region [odb::dbRegion_create $block far_corner]
$far_region setRegionType EXCLUSIVE
set macros [concat $deskew_srams $buffer_srams $history_srams]
for {set x $core_llx} {$x < $core_urx} {set x [expr {$x + $step}]} {
  set x_end [expr {min($x + $step, $core_urx)}]
  set y_low [expr {max($far_line - $x, $core_lly)}]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[microns [$box xMin]] - $halo < $x_end && [microns [$box xMax]] + $halo > $x &&
        [microns [$box yMax]] + $halo > $y_low} {
      set y_low [expr {[microns [$box yMax]] + $halo}]
    }
  }
  set y_low [expr {$core_lly + ceil(($y_low - $core_lly) / $row_height) * $row_height}]
  if {$y_low < $core_ury} {
    odb::dbBox_create $far_region [expr {round($x * $dbu)}] [expr {round($y_low * $dbu)}] \
      [expr {round($x_end * $dbu)}] [expr {round($core_ury * $dbu)}]
  }
}
set far_group [odb::dbGroup_create $far_region far_corner]
set far_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL" && [far_cell $inst]} {
    $far_group addInst $inst
    incr far_cells
  }
}
puts "floorplan: $far_cells hclk, pclk and clk_ref logic cells fenced into the far corner"

# rows cut around each sram with a halo, taps in what remains
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $halo -halo_width_y $halo

# pins by interface and edge
proc port_names {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
set phy_clocks [port_names {clk_hs clk_ls}]
set phy_ports [port_names {rst_link_n phy_* scan_clk}]
set test_ports [port_names {scan_mode scan_en scan_in* scan_out*}]
set north_ports [port_names {hclk ahb_* irq clk_ref rst_ref_n}]
set pixel_ports [port_names {pclk pix_*}]

set placed [concat $phy_clocks $phy_ports $test_ports $north_ports $pixel_ports]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "floorplan: port [$bterm getName] belongs to no interface"
  }
}

set pixel_low [expr {[microns [[$history getBBox] yMax]] + 20.0}]
set_io_pin_constraint -pin_names $phy_clocks -region bottom:560-600
set_io_pin_constraint -pin_names $phy_ports -region bottom:0-555
set_io_pin_constraint -pin_names $test_ports -region bottom:605-700
set_io_pin_constraint -pin_names $north_ports -region top:[expr {$die_width / 2.0}]-[expr {$die_width - 20.0}]
set_io_pin_constraint -pin_names $pixel_ports -region right:$pixel_low-[expr {$die_height - 20.0}]
place_pins -hor_layers met3 -ver_layers met2

# Release 2.0 replaces release 1.2 in the chip, so every signal pin then takes release 1.2's
# layer and rectangle, which release_1.2_pins.tcl lists (generated from that release's DEF).
source [file join [file dirname [info script]] release_1.2_pins.tcl]
set tech [ord::get_db_tech]
if {$kept_pins_units != $dbu} {
  error "floorplan: the kept pins are in $kept_pins_units units a um, the design in $dbu"
}
set kept 0
foreach {name layer x1 y1 x2 y2} $kept_pins {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "floorplan: kept pin $name is no port of the design"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
  incr kept
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$kept != $signal_ports} {
  error "floorplan: $kept pins kept of $signal_ports signal ports"
}
puts "floorplan: $kept pins placed as in release 1.2"

write_db $::env(RESULTS)/floorplan.odb
