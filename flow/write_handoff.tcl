# hand-off constraints or timing model of the final layout, for one mode and one corner, in
# a session of its own: the mode's SDC is read after the tree, over the hand-off SPEF of the
# corner, as sign-off reads it. VIEW=sdc writes the constraints as the timer holds them,
# every budget and clock as a number, and the port budgets against the register clock pin
# that has the clock's mean arrival at this corner, so they need no file besides the
# netlist. VIEW=lib writes the Liberty model, from the SDC without its driving cells,
# because the model would count the driver into every arc and hide hold at the next level.
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(RESULTS)/final.odb
read_spef $::env(SPEF_IN)

set view $::env(VIEW)
if {$view eq "lib"} {
  rename set_driving_cell set_driving_cell_ignored
  proc set_driving_cell {args} {}
}
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE)

set corner $::env(CORNERS)
if {$view eq "sdc"} {
  write_sdc -digits 4 $::env(VIEW_OUT)
  # the clock latency at each reference pin, as numbers, for a reader of the port budgets
  set f [open $::env(VIEW_OUT) r]
  set text [read $f]
  close $f
  set references [dict create]
  foreach {all clock pin} [regexp -all -inline -- \
      {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $pin $clock
  }
  set f [open $::env(VIEW_OUT) a]
  puts $f "###############################################################################"
  puts $f "# Port budgets above count from the clock's arrival at a register clock pin, the one with"
  puts $f "# the clock's mean arrival at this corner. Clock latency at those pins, propagated through"
  puts $f "# the tree with the hand-off SPEF ($::env(MODE) mode, corner $corner), in ns:"
  dict for {pin clock} $references {
    set p [get_pins $pin]
    puts $f [format "#   %-8s early %.4f late %.4f  %s" $clock [get_property $p arrival_min_rise] \
      [get_property $p arrival_max_rise] $pin]
  }
  puts $f "#"
  if {$::env(RANGE_EDGE) ne ""} {
    puts $f "# Setup, hold, clk_link insertion and skew are met at this corner for word clock edges at"
    puts $f "# clk_hs and clk_ls from the modelled driving cell's up to a transition of $::env(RANGE_EDGE) ns at the"
    puts $f "# pin. The integration notes give the shortest clk_link phase over this range."
  } else {
    puts $f "# The block is closed for ranges of word clock edges at ss and ff alone; this corner lies"
    puts $f "# between them."
  }
  close $f
} else {
  write_timing_model -corner $corner -library_name [file rootname [file tail $::env(VIEW_OUT)]] \
    $::env(VIEW_OUT)
}
puts [format "handoff %s %s %s: setup wns %.3f ns, hold wns %.3f ns" $view $::env(MODE) $corner \
  [worst_slack -max] [worst_slack -min]]
