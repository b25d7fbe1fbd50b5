# read-back of the hand-off views in a fresh timer session: the kit's Liberty for one corner,
# the logical netlist, the corner's SPEF and the mode's SDC for that corner, and nothing else
# of the project. Writes one line with the worst setup and hold slack. The SPEF's antenna
# diode pins have no instance in the logical netlist, and are reported as missing there.
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design milbank_rx
read_spef $::env(READBACK_SPEF)
read_sdc $::env(READBACK_SDC)

set out [open $::env(READBACK_REPORT) w]
puts $out [format "readback %s %s: setup %.4f ns, hold %.4f ns" $::env(READBACK_MODE) \
  $::env(READBACK_CORNER) [worst_slack -max] [worst_slack -min]]
close $out
