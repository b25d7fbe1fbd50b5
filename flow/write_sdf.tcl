source [file join [file dirname [info script]] corners.tcl]
read_db $::env(SDF_DB)

# Case analysis would leave the idle side of the clock mux and the scan select without
# delays, and the simulation that reads this file switches between them.
rename set_case_analysis set_case_analysis_ignored
proc set_case_analysis {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_MAIN)
source $::env(PLATFORM_DIR)/setRC.tcl

# routed wires, handed to the timer
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set corner $::env(CORNERS)
write_sdf -corner $corner -compute_unused_arcs -digits 4 $::env(SDF_FILE)
