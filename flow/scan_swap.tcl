source [file join [file dirname [info script]] views.tcl]
read_db $::env(RESULTS)/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: port scan_en has no net"
}

# Every flip-flop becomes its scan twin (dfrtp_1 to sdfrtp_1, edfxtp_1 to sedfxtp_1) under the
# same name and in the same placement group, so that the mux's synchronizers stay in the
# clock mux region.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master -> flop]} {
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s$flop]
  if {$scan_master eq "NULL"} {
    error "scan_swap: $master has no scan twin"
  }

  set name [$inst getName]
  set twin [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_enable
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $twin rename $name
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  incr swapped
}
puts "scan_swap: $swapped flip-flops swapped"

# no plain flip-flop may be left over
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
    error "scan_swap: [$inst getName] is still a plain flip-flop"
  }
}

global_connect
write_db $::env(RESULTS)/scan_swap.odb
