# signoff, and the flow once the tree is built, set this to 1 before reading
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
set constraints [file dirname [info script]]

# every register shifts on scan_clk
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.60 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test clock and shift path on
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The word clocks have no clock in shift, where scan_en holds both gate latches' inputs at 1
# and the scan select passes scan_clk, so the latches' clock pins are held low for timing.
set_case_analysis 0 [get_pins {u_clock_mux.u_latch_hs/GATE_N u_clock_mux.u_latch_ls/GATE_N}]

# Held open so, each latch passes its input of 1 to the other side's synchroniser. The timer
# carries no constant through a latch, so its output is held at 1 as well.
set_case_analysis 1 [get_pins {u_clock_mux.u_latch_hs/Q u_clock_mux.u_latch_ls/Q}]

# environment
set control_driver sky130_fd_sc_hd__buf_2
source $constraints/environment.sdc

# ports
source /opt/signoff/sdc.tcl
source $constraints/ports_shift.sdc
