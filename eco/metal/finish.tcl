source [file join [file dirname [info script]] .. .. flow views.tcl]
source [file join [file dirname [info script]] .. .. flow checks.tcl]
read_db $::env(ECO_IN)

check_placement
check_macros
check_supplies

write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v
