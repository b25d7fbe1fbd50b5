source [file join [file dirname [info script]] .. flow domains.tcl]
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

set passed 0
set failed 0
proc verdict {name faults} {
  if {[llength $faults] == 0} {
    puts "pass  $name"
    incr ::passed
  } else {
    puts "FAIL  $name: [llength $faults] faults, such as [lrange $faults 0 2]"
    incr ::failed
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# outline and utilization: a 1.6:1 die, cells, taps and macros over the core from 45 % at the
# floorplan to at most 60 % once scan flops and repair buffers are in
set faults {}
if {abs($die_width / $die_height - 1.6) > 0.01} {
  lappend faults "aspect [format %.3f [expr {$die_width / $die_height}]]"
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}]
if {$utilization < 0.45 || $utilization > 0.60} {
  lappend faults "utilization [format %.3f $utilization]"
}
verdict "outline [format %.0f $die_width] x [format %.0f $die_height] um,\
  utilization [format %.1f [expr {100 * $utilization}]] %" $faults

# macros: placed and locked, on the grid, inside the core, apart, top edge 0.8 um over a 6.9 um line
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} {
    lappend faults "$name not fixed"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend faults "$name off the grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name outside the core"
  }
  set offset [expr {fmod([microns [$box yMax]] - 0.8, 6.9)}]
  if {$offset > 0.01 && $offset < 6.89} {
    lappend faults "$name top edge off the 6.9 um grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
        [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
if {[llength $macros] != 9} {
  lappend faults "[llength $macros] macros"
}
verdict "macros, [llength $macros] placed" $faults

# orientation: R0 west of the clock mux, mirrored about the y axis east of it
set mux_box [lindex [[$block findRegion clock_mux] getBoundaries] 0]
set mux_x [expr {([$mux_box xMin] + [$mux_box xMax]) / 2}]
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set wanted [expr {([$box xMin] + [$box xMax]) / 2 > $mux_x ? "MY" : "R0"}]
  if {[$inst getOrient] ne $wanted} {
    lappend faults "[$inst getName] [$inst getOrient]"
  }
}
verdict "sram orientation" $faults

# keep-outs: no cell in a sram halo, soft blockages in the channels, the far-corner fence
set halo [expr {round(10.0 * $dbu) - 1}]
set faults {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend faults "[$inst getName] in the halo of [$macro getName]"
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft < 7} {
  lappend faults "$soft soft blockages in the sram channels"
}
if {[$block findRegion far_corner] eq "NULL"} {
  lappend faults "no far-corner fence"
}
verdict "keep-outs" $faults

# pins by interface and edge, on signal layers only
set faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    lappend faults "$name unplaced"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layer [[$box getTechLayer] getName]
  if {[lsearch -exact {met1 met2 met3 met4} $layer] < 0} {
    lappend faults "$name on $layer"
  }
  set edge [expr {[$box yMin] == [$die yMin] ? "south" : ([$box yMax] == [$die yMax] ? "north" :
    ([$box xMax] == [$die xMax] ? "east" : ([$box xMin] == [$die xMin] ? "west" : "inside")))}]
  switch -glob $name {
    clk_hs - clk_ls {
      set ok [expr {$edge eq "south" && $x >= 500.0 && $x <= 600.0}]
    }
    phy_* - rst_link_n - scan_clk {
      set ok [expr {$edge eq "south" && $x <= 600.0}]
    }
    scan_* {
      set ok [expr {$edge eq "south" && $x >= 600.0 && $x <= 700.0}]
    }
    hclk - ahb_* - irq - clk_ref - rst_ref_n {
      set ok [expr {$edge eq "north"}]
    }
    pclk - pix_* {
      set ok [expr {$edge eq "east"}]
    }
    default {
      set ok 0
    }
  }
  if {!$ok} {
    lappend faults "$name at [format %.0f $x] [format %.0f $y] ($edge)"
  }
}
verdict "pin sides" $faults

# routing layers of the flow
set faults {}
set tech [ord::get_db_tech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$lowest ne "met1" || $highest ne "met4"} {
  lappend faults "signals on $lowest to $highest"
}
verdict "routing layers met1 to met4" $faults

# scan chains: scan_in[n] to scan_out[n] through scan data pins and buffers, one domain each,
# no chain ending on the first stage of a synchroniser, every scan flop on exactly one chain
proc scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}
proc single_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}
proc next_on_chain {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD" && [scan_flop $inst]} {
      lappend found [list flop $inst]
    } elseif {[$iterm isInputSignal] && ![scan_flop $inst]
              && ([single_input $inst] || [string match scan_out_gate_* [$inst getName]])} {
      # buffers, and the gate that opens scan_out in scan mode
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[next_on_chain [$out getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  return $found
}
set faults {}
set on_chain 0
for {set chain 0} {$chain < 12} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set domains {}
  set last ""
  for {set length 0} {$length < 100000} {incr length} {
    set next [next_on_chain $net]
    set flops [lsearch -all -inline -index 0 $next flop]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $flops] == 1} {
      set last [lindex $flops 0 1]
      if {[info exists seen([$last getName])]} {
        lappend faults "[$last getName] on two chains"
        break
      }
      set seen([$last getName]) $chain
      lappend domains [clock_root [$last findITerm CLK]]
      set net [[$last findITerm Q] getNet]
      if {$net eq "NULL"} {
        lappend faults "chain $chain broken at [$last getName]"
        break
      }
    } elseif {[llength $flops] == 0 && [llength $ports] > 0} {
      set names [lmap port $ports {[lindex $port 1] getName}]
      if {[lsearch -exact $names "scan_out\[$chain\]"] < 0} {
        lappend faults "chain $chain ends on $names"
      }
      break
    } else {
      lappend faults "chain $chain forks or ends after $length flops"
      break
    }
  }
  incr on_chain $length
  if {[llength [lsort -unique $domains]] != 1} {
    lappend faults "chain $chain spans [lsort -unique $domains]"
  }
  if {$last ne "" && [regexp {(^|\.)stage\\?\[0\\?\]} [$last getName]]} {
    lappend faults "chain $chain ends on synchroniser stage [$last getName]"
  }
  puts [format "      chain %2d  %5d flops  %s" $chain $length [lindex $domains 0]]
}
set flops 0
foreach inst [$block getInsts] {
  if {[scan_flop $inst]} {
    incr flops
    if {![info exists seen([$inst getName])]} {
      lappend faults "[$inst getName] on no chain"
    }
  }
  # spare flops stay off the chains with their inputs tied, which the spare check holds
  if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend faults "[$inst getName] is no scan flop"
  }
}
verdict "scan chains, $on_chain of $flops flops on 12 chains" $faults

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
