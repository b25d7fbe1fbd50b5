# netlist of a stage for eqcheck, without the scan outputs that the source ties low
read_db $::env(EQ_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQ_DIR)/in/netlist.v
