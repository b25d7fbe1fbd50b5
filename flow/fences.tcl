# new cells that serve only far-corner cells join its fence, or legalizing would push them out
proc join_far_corner {} {
  set block [ord::get_db_block]
  set far_group [$block findGroup far_corner]
  set total 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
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
