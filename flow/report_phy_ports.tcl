source [file join [file dirname [info script]] corners.tcl]
read_db $::env(PORTS_DB)

# Worst setup and hold slack of the PHY ports against their budgets, for one rate mode and
# corner, with the SDC's driving cell on the word clock pins or the edge that PIN_SLEW gives.
set pin_slew [expr {[info exists ::env(PIN_SLEW)] ? $::env(PIN_SLEW) : ""}]
if {$pin_slew ne ""} {
  rename set_driving_cell set_driving_cell_kept
  proc set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ni {clk_hs clk_ls}} {
        lappend ports $port
      }
    }
    if {[llength $ports] > 0} {
      set_driving_cell_kept {*}[lrange $args 0 end-1] $ports
    }
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
if {$pin_slew ne ""} {
  set_input_transition $pin_slew [get_ports {clk_hs clk_ls}]
}

set lanes [get_ports {phy_rx_data[*] phy_rx_early[*] phy_rx_late[*]}]
set codes [get_ports {phy_pi_code[*] phy_freq_word[*]}]
if {[llength $lanes] != 136 || [llength $codes] != 44} {
  error "phy ports: [llength $lanes] lane inputs and [llength $codes] code outputs, not 136 and 44"
}
proc worst {direction ports delay} {
  set paths [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1]
  if {[llength $paths] != 1} {
    error "phy ports: no timed path $direction the [llength $ports] ports ($delay)"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set rows [list \
  [list "lane inputs, setup" {*}[worst from $lanes max]] \
  [list "lane inputs, hold" {*}[worst from $lanes min]] \
  [list "codes out, setup" {*}[worst to $codes max]] \
  [list "codes out, hold" {*}[worst to $codes min]]]

set edge [expr {$pin_slew eq "" ? "modelled driver" : "$pin_slew ns edge"}]
set verdict pass
foreach row $rows {
  if {[lindex $row 1] < 0} {
    set verdict FAIL
  }
}
set report [open $::env(REPORT) w]
puts $report "phy ports $::env(MODE) $::env(CORNERS), $edge: $verdict"
foreach row $rows {
  puts $report [format "  %-20s %+8.3f ns  %s" {*}$row]
}
close $report
if {$verdict ne "pass"} {
  exit 1
}
