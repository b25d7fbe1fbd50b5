# New cells that serve only far-corner cells join its fence, or legalizing would push them
# out. So does a new cell that repair put inside the fence, whatever it serves. Pushed out,
# such cells pile up along the fence's edge, and the next repair strings the detour with
# more buffers: in one trial pix_rst_n reached its reset synchronizer through about 50 of
# them and missed recovery by 2.25 ns.
proc inside_far_corner {inst boxes} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach fence $boxes {
    if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
      return 1
    }
  }
  return 0
}
proc join_far_corner {} {
  set block [ord::get_db_block]
  set far_group [$block findGroup far_corner]
  set boxes [[$far_group getRegion] getBoundaries]
  set total 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      if {[inside_far_corner $inst $boxes]} {
        $far_group addInst $inst
        incr joined
        continue
      }
      set neighbours 0
      set inside 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell ne $inst} {
            incr neighbours
            if {[$cell getGroup] ne $far_group} {
              set inside 0
            }
          }
        }
      }
      if {$inside && $neighbours > 0} {
        $far_group addInst $inst
        incr joined
      }
    }
    incr total $joined
    if {$joined == 0} {
      break
    }
  }
  return $total
}
