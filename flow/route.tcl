source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] fences.tcl]
read_db $::env(RESULTS)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_MAIN)
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}
source [file join [file dirname [info script]] padding.tcl]
set reports $::env(RESULTS)/reports
set hold_margin $::env(HOLD_MARGIN)

# signals on met1 to met4, with the lower layers kept freer for pin access; the grid
# owns met5
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.1

# global route, stopping on overflow
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# timing on the global routes, then the touched nets routed again
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20

# hclk, pclk and clk_ref keep their periods at the low rate, where their setup uncertainty
# is 0.22 ns larger than in the full mode timed here, so repair keeps that much in hand
repair_timing -setup -setup_margin 0.22
repair_timing -hold -hold_margin $hold_margin
puts "route: [join_far_corner] new cells joined the far-corner fence"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# antennas on the global routes
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
detailed_placement
check_placement -verbose

# detailed route, then the rows filled
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
  -verbose 1
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement -verbose
check_supplies

set antennas [check_antennas -report_file $reports/route_antenna.rpt]
puts "route: $antennas antenna violations"

write_db $::env(RESULTS)/route.odb
write_def $::env(RESULTS)/route.def
