# Trim of the clock mux entry on the routed layout, ahead of the ECO round's repairs.
#
# The nor2 combine rises through two p-channel transistors in series, so clk_link falls later
# than it rises. On the nor2's B input the switching transistor lies next to the output, and
# clk_link's falling edge comes 35 to 40 ps sooner than on A, at ss. Full rate binds the
# duty (a 6.3 ns phase in a 12.698 ns period), so clk_hs's gate takes input B and clk_ls's
# takes A. On A, the low rate's rise and fall part by some 45 ps at ss with the modelled
# driver; a clkbuf_2 port buffer on clk_ls, whose rising edge is the slower one, brings them
# back within 30 ps, for 46 ps more insertion at the low rate. Measured by STA on the routed
# layout of commit ea3bda4 at ss and ff with the modelled driver and at each corner's
# slowest edge (runs/clock_trials.rst, trial 14).
#
# Both nets into the combine and both nets of the resized port buffer lose their wires
# here and are routed again with the ECO round's other nets.
set block [ord::get_db_block]
set combine [$block findInst u_clock_mux.u_combine]
set port_ls [$block findInst u_clock_mux.u_port_ls]
if {$combine eq "NULL" || $port_ls eq "NULL"} {
  error "trim_entry: clock mux combine or low-rate port buffer not found"
}
set pin_a [$combine findITerm A]
set pin_b [$combine findITerm B]
set net_a [$pin_a getNet]
set net_b [$pin_b getNet]
set gate_hs [get_full_name [get_nets -of_objects [get_pins u_clock_mux.u_gate_hs/X]]]
set gate_ls [get_full_name [get_nets -of_objects [get_pins u_clock_mux.u_gate_ls/X]]]
if {[$net_a getName] ne $gate_hs || [$net_b getName] ne $gate_ls} {
  error "trim_entry: combine inputs are A=[$net_a getName] B=[$net_b getName], not A=$gate_hs B=$gate_ls"
}
set touched [list $net_a $net_b]
foreach iterm [$port_ls getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend touched $net
  }
}

set kept {}
foreach object [concat [list $combine $port_ls] $touched] {
  if {[$object isDoNotTouch]} {
    lappend kept $object
    $object setDoNotTouch 0
  }
}
$pin_a disconnect
$pin_b disconnect
$pin_a connect $net_b
$pin_b connect $net_a
replace_cell [get_cells u_clock_mux.u_port_ls] sky130_fd_sc_hd__clkbuf_2
foreach object $kept {
  $object setDoNotTouch 1
}

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "trim_entry: combine A=[[$pin_a getNet] getName] B=[[$pin_b getNet] getName],\
  u_clock_mux.u_port_ls [[$port_ls getMaster] getName], [llength $touched] nets to route again"
