# hand-off parasitics of the final layout for one extraction corner: maximum RC for ss,
# minimum for ff, nominal for tt, from the kit's rules, with the contact and via
# resistances of the kit's typical r+c parameters (mcon 9.3, via 4.5, via2 and via3 3.41,
# via4 0.38 ohm per cut). The layout comes in as DEF.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS)/final.def

set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF_OUT)
