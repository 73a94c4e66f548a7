# global_connect skips dont_touch cells, so their hold is lifted while the
# supplies are joined. Stages that add cells after the power grid (placement
# repair, scan stitching, the clock tree, timing repair) source this again.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held { $inst setDoNotTouch 1 }
