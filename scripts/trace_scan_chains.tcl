read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(SCAN_NETLIST)
link_design $::env(DESIGN_TOP)

set block [ord::get_db_block]

# verilog name of a net
proc verilog_name {net} {
  set name [string map {\\[ [ \\] ]} [$net getName]]
  if {[llength [$net getBTerms]] > 0 || [regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

# next chain stop after a net: the scan pin of a flop or a scan output, through buffers,
# inverters and the scan output gates, with the number of inversions on the way
proc next_stops {net inversions depth} {
  if {$depth > 64} {
    error "trace: buffer path from [$net getName] is deeper than 64"
  }
  set stops {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend stops [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend stops [list flop $inst $inversions]
    } elseif {[regexp {__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|bufbuf)_\d+$} $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend stops {*}[next_stops $output $inversions [expr {$depth + 1}]]
    } elseif {[regexp {__and2_\d+$} $master]} {
      # the scan output gate, open in scan mode
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend stops {*}[next_stops $output $inversions [expr {$depth + 1}]]
    } elseif {[regexp {__(inv|clkinv|bufinv|clkinvlp)_\d+$} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend stops {*}[next_stops $output [expr {$inversions + 1}] [expr {$depth + 1}]]
    }
  }
  return $stops
}

# every chain from its scan input to its scan output
set chains [expr {$::env(SCAN_CHAINS)}]
set lengths {}
set inverted {}
set reset_nets [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "trace: scan_in\[$chain\] is missing or open"
  }
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set first ""
  set end ""
  while {$end eq ""} {
    set stops [next_stops $net $inversions 0]
    if {[llength $stops] != 1} {
      error "trace: chain $chain splits or stops after [$net getName] ([llength $stops] scan loads)"
    }
    lassign [lindex $stops 0] kind object inversions
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        error "trace: chain $chain ends at [$object getName]"
      }
      set end [$object getName]
      continue
    }
    if {[incr length] > 100000} {
      error "trace: chain $chain loops"
    }
    if {$first eq ""} {
      set first [$object getName]
    }
    foreach pin {RESET_B SET_B} {
      set iterm [$object findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set reset_nets [verilog_name [$iterm getNet]] 1
      }
    }
    set output [$object findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      error "trace: chain $chain stops at [$object getName], whose Q is open"
    }
    set net [$output getNet]
  }
  puts [format "trace: chain %2d  %5d flops  %s inverted, from %s" $chain $length \
    [expr {$inversions % 2 ? "" : "not"}] $first]
  lappend lengths $length
  lappend inverted [expr {$inversions % 2}]
}

# every scan flop lies on a chain
set traced [tcl::mathop::+ {*}$lengths]
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr flops
  }
}
if {$traced != $flops} {
  error "trace: $traced flops on chains, $flops scan flops in the netlist"
}
if {[dict size $reset_nets] == 0} {
  error "trace: no chain flop has an asynchronous reset"
}

# chains and reset pins for the testbench
set out [open $::env(CHAIN_FILE) w]
puts $out "localparam int CHAINS = $chains;"
puts $out "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $out "localparam bit CHAIN_INVERTED \[CHAINS\] = '{[join $inverted {, }]};"
puts $out "localparam int RESET_NETS = [dict size $reset_nets];"
set pins {}
set names {}
foreach name [lsort [dict keys $reset_nets]] {
  lappend pins "dut.$name"
  lappend names "\"[string map {\\ \\\\} [string trim $name]]\""
}
puts $out "wire \[RESET_NETS-1:0\] reset_pins = {[join $pins {, }]};"
puts $out "localparam string RESET_NAMES \[RESET_NETS\] = '{[join $names {, }]};"
close $out
puts "trace: $chains chains, $traced flops, [dict size $reset_nets] reset nets"
