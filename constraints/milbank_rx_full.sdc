# signoff, and the flow once the tree is built, set this to 1 before reading
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
set constraints [file dirname [info script]]

# clocks
set link_master clk_hs
source $constraints/clocks.sdc
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test logic off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# outside shift the scan inputs are held low. Each reaches only the scan data pin of its
# chain's first flop, which would otherwise be an endpoint without a clocked arrival.
set_case_analysis 0 [get_ports {scan_in[*]}]

# the low-rate side's gate stays shut at full rate, so clk_ls stops there and only
# clk_hs reaches clk_link.
set_case_analysis 0 [get_pins u_clock_mux.u_gate_ls/X]

# environment
set control_driver sky130_fd_sc_hd__buf_4
source $constraints/environment.sdc

# ports
source /opt/signoff/sdc.tcl
source $constraints/ports_phy.sdc
source $constraints/ports_ahb.sdc
source $constraints/ports_pixel.sdc
source $constraints/ports_reset.sdc

source $constraints/crossings.sdc
