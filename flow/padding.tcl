# conb_1 beside o21ai_0 or and3_1 breaks npc.2, so it keeps one site free on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The syndrome's XOR network, the logic in front of its sum registers, packed 490 mm of nets
# (half-perimeter) into some 0.09 mm2 of the decoder channel, where met1 to met4 offer about
# 5.3 um of track per um2 after the routing adjustments. Two free sites on each side of its
# cells spread it over about twice the area, where its wires need three quarters of the
# tracks.
set block [ord::get_db_block]
set syndrome_logic [dict create]
set work {}
foreach inst [$block getInsts] {
  if {[string match u_decoder.u_syndrome.sums* [$inst getName]]} {
    lappend work $inst
  }
}
if {[llength $work] == 0} {
  error "padding: no syndrome sum registers found"
}
while {[llength $work] > 0} {
  set inst [lindex $work end]
  set work [lrange $work 0 end-1]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set cell [$driver getInst]
      set master [$cell getMaster]
      if {![$driver isOutputSignal] || [$master isBlock] || [$master isSequential] ||
          [dict exists $syndrome_logic [$cell getName]]} {
        continue
      }
      dict set syndrome_logic [$cell getName] 1
      lappend work $cell
    }
  }
}
set_placement_padding -instances [get_cells [dict keys $syndrome_logic]] -left 2 -right 2
puts "padding: [dict size $syndrome_logic] cells of the syndrome logic padded"
