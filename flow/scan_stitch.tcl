source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] domains.tcl]
read_db $::env(RESULTS)/scan_swap.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# a first placement gives the flops their places
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -density 0.55

proc scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# flops by domain; falling-edge flops keep a domain of their own
set domains [dict create]
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set edge rise
  if {$clock eq "NULL"} {
    set clock [$inst findITerm CLK_N]
    set edge fall
  }
  set domain "[clock_root $clock]/$edge"
  dict lappend domains $domain $inst
  set flop_domain([$inst getName]) $domain
}

# the first stage of a synchroniser takes its data from another domain or from a port
proc first_stage {inst} {
  if {[regexp {(^|\.)stage\\?\[0\\?\]} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  lassign [driver_of $net] kind driver
  if {$kind eq ""} {
    return 0
  }
  if {$kind eq "port"} {
    return 1
  }
  set source [$driver getInst]
  if {[scan_flop $source]} {
    set source_domain $::flop_domain([$source getName])
  } elseif {[[$source getMaster] isBlock]} {
    set source_domain "[clock_root [$source findITerm clk0]]/rise"
  } else {
    return 0
  }
  return [expr {$source_domain ne $::flop_domain([$inst getName])}]
}

# chains share out by flop count, at least one to each domain
set chain_count 12
if {[dict size $domains] > $chain_count} {
  error "scan_stitch: [dict size $domains] clock domains for $chain_count chains"
}
set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
}
set shares [dict create]
set spare [expr {$chain_count - [dict size $domains]}]
set given 0
dict for {domain flops} $domains {
  set extra [expr {int(floor(double($spare) * [llength $flops] / $total))}]
  dict set shares $domain [expr {1 + $extra}]
  incr given [expr {1 + $extra}]
}
while {$given < $chain_count} {
  set best ""
  set best_load 0.0
  dict for {domain flops} $domains {
    set load [expr {double([llength $flops]) / [dict get $shares $domain]}]
    if {$load > $best_load} {
      set best $domain
      set best_load $load
    }
  }
  dict incr shares $best
  incr given
}

# flops in rows of 50 um from south to north, west to east and back, cut into equal chains
set band [expr {50 * $dbu}]
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $::band}]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend rows([lindex $item 0]) [lindex $item 3]
  }
  foreach row [lsort -integer [array names rows]] {
    set ordered [concat $ordered $rows($row)]
  }
  return $ordered
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# The scan output port leaves its tie cell for a gate that passes the chain's last flop
# only in scan mode, because some chains end on flops without a reset and the port must not
# follow them in functional mode.
set and_master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
set core [$block getCoreArea]
proc drive_port {name chain tail} {
  set bterm [$::block findBTerm $name]
  set gate [odb::dbInst_create $::block $::and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect [port_net scan_mode]
  [$gate findITerm B] connect $tail
  set net [odb::dbNet_create $::block "scan_out_gated_$chain"]
  [$gate findITerm X] connect $net
  set pin [$bterm getBBox]
  set master [$gate getMaster]
  set x [expr {max([$::core xMin], min([$::core xMax] - [$master getWidth], [$pin xMin]))}]
  set y [expr {max([$::core yMin], min([$::core yMax] - [$master getHeight], [$pin yMin]))}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    lassign [driver_of $old] kind driver
    if {$kind eq "pin" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set tie [$driver getInst]
      set busy 0
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && $iterm ne $driver && [$iterm getNet] ne "NULL"} {
          set busy 1
        }
      }
      if {!$busy && [string match sky130_fd_sc_hd__conb_* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

set report [open $::env(RESULTS)/scan_chains.rpt w]
set chain 0
foreach domain [lsort [dict keys $domains]] {
  set flops [serpentine [dict get $domains $domain]]
  set count [dict get $shares $domain]
  set length [expr {int(ceil(double([llength $flops]) / $count))}]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $flops [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    if {[llength $members] == 0} {
      error "scan_stitch: domain $domain has too few flops for $count chains"
    }

    # never end a chain on the first stage of a synchroniser
    set last [lindex $members end]
    if {[first_stage $last]} {
      for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $members $index]]} {
          set swap [lindex $members $index]
          set members [lreplace $members $index $index $last]
          set members [lreplace $members end end $swap]
          break
        }
      }
      if {[first_stage [lindex $members end]]} {
        error "scan_stitch: chain $chain of $domain has only synchroniser first stages"
      }
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $members {
      [$flop findITerm SCD] connect $previous
      set previous [net_of [$flop findITerm Q] "[$flop getName]_scan_q"]
    }
    drive_port "scan_out\[$chain\]" $chain $previous
    puts $report [format "chain %2d  %-28s %5d flops  %s .. %s" $chain $domain [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr chain
  }
}
close $report
if {$chain != $chain_count} {
  error "scan_stitch: $chain chains stitched, $chain_count wanted"
}

# every scan flop is on a chain
foreach inst [$block getInsts] {
  if {[scan_flop $inst] && [[$inst findITerm SCD] getNet] eq "NULL"} {
    error "scan_stitch: [$inst getName] is on no chain"
  }
}

# Port buffers for the chains' inputs and outputs, kept as built. The inputs are constant
# outside shift and the outputs follow a gate that scan_mode shuts, so placement's
# buffer_ports leaves both out.
set port_buffer sky130_fd_sc_hd__buf_2
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 5000, [$pin xMin])) / double($dbu)}]
  set y [expr {max([$core yMin], min([$core yMax] - 5000, [$pin yMin])) / double($dbu)}]
  set buffer [insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell $port_buffer \
    -location [list $x $y] -buffer_name scan_${direction}_buffer_$chain -net_name scan_${direction}_buffered_$chain]
  [$block findInst [get_full_name $buffer]] setDoNotTouch 1
}

global_connect
write_db $::env(RESULTS)/scan_stitch.odb
