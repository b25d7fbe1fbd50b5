# driver of a net as {pin iterm} or {port bterm}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}

# root of the functional clock path at a clock pin: a port, or the gate that joins two clocks
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$iterm eq "NULL"} {
      return unclocked
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return unclocked
    }
    lassign [driver_of $net] kind driver
    if {$kind eq ""} {
      return unclocked
    }
    if {$kind eq "port"} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs [[$input getMTerm] getName]
      }
    }
    if {[llength $inputs] == 1} {
      set next [lindex $inputs 0]
    } elseif {[lsearch -exact $inputs CLK] >= 0} {
      set next CLK
    } elseif {[lsearch -exact $inputs A0] >= 0} {
      set next A0
    } else {
      return [$inst getName]
    }
    set iterm [$inst findITerm $next]
  }
  error "clock path of [[$iterm getInst] getName] does not end"
}

# clock pin of a register, clock gate or macro, or NULL for logic
proc clock_pin {inst} {
  if {![[$inst getMaster] isSequential]} {
    return NULL
  }
  foreach name {CLK CLK_N clk0} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# module path of a cell: its own for named cells, else that of the first named cell that it feeds
proc module_of {inst} {
  set name [string map [list "\\" ""] [$inst getName]]
  if {[info exists ::module_memo($name)]} {
    return $::module_memo($name)
  }
  set ::module_memo($name) {}
  if {![string match _* $name] && [string first . $name] > 0} {
    set ::module_memo($name) [lrange [split $name .] 0 end-1]
    return $::module_memo($name)
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set module [module_of [$load getInst]]
        if {$module ne ""} {
          set ::module_memo($name) $module
          return $module
        }
      }
    }
  }
  return {}
}
