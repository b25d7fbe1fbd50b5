source [file join [file dirname [info script]] corners.tcl]
read_db $::env(RESULTS)/final.odb

# The view carries no driving cell at the ports, because the timing model would count it
# into every arc and hide hold at the next level.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_MAIN)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set corner $::env(CORNERS)
write_timing_model -corner $corner -library_name $::env(DESIGN_TOP)_$corner \
  $::env(RESULTS)/handoff/$::env(DESIGN_TOP)_$corner.lib
