source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $::env(RESULTS)/eco.odb

check_placement
check_macros
global_connect
check_supplies

# sign-off extracts the wires itself, so no parasitics are written
write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v
