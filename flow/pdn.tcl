source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $::env(RESULTS)/floorplan.odb

# one supply, cell rails and sram rings alike
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# met1 rails, met4 straps up to the sram halos, met5 straps across the die ending in the block pins
set strap_width 3.2
set strap_pitch 180.0
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch -offset 45.0
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $strap_pitch -offset 45.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# met5 straps join the met4 ring of each sram
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_*} \
  -halo {10.0 10.0 10.0 10.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

check_supplies

write_db $::env(RESULTS)/pdn.odb
