read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# ss and ff, or one of them for a report (tt for the hand-off); the srams have a typical view only
set corners $::env(CORNERS)
set corner_lib(ss) $::env(LIB_SLOW)
set corner_lib(ff) $::env(LIB_FAST)
if {[info exists ::env(LIB_TYP)]} {
  set corner_lib(tt) $::env(LIB_TYP)
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $corner_lib($corner)
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
}
