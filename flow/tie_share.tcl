# SHARED TIE CELLS
# The flow gives each tied pin its own tie cell (flops without a reset take one
# on RESET_B). After global placement, pins of one tie kind within a 30 um
# square share one tie cell, up to the fanout limit of 8, placed at their
# centre; the freed cells are removed. Pins of macros and ports keep theirs.
# The flow sources hooks inside a procedure, so this one keeps its names local
proc share_tie_cells {} {
  set tie_block [ord::get_db_block]
  set tie_dbu [$tie_block getDbUnitsPerMicron]
  set tie_square [expr {30 * $tie_dbu}]
  set tie_fanout 8
  set tie_removed 0
  set tie_groups 0

  foreach {tie_master tie_pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    array unset tie_bucket
    foreach inst [$tie_block getInsts] {
      if {[[$inst getMaster] getName] ne $tie_master} continue
      set net [[$inst findITerm $tie_pin] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} { lappend loads $iterm }
      }
      if {[llength $loads] != 1} continue
      set load [lindex $loads 0]
      if {[[[$load getInst] getMaster] isBlock]} continue
      lassign [[$load getInst] getLocation] x y
      lappend tie_bucket([expr {$x / $tie_square}],[expr {$y / $tie_square}]) [list $inst $net $load $x $y]
    }

    foreach key [lsort [array names tie_bucket]] {
      set tie_members $tie_bucket($key)
      for {set first 0} {$first < [llength $tie_members]} {incr first $tie_fanout} {
        set tie_group [lrange $tie_members $first [expr {$first + $tie_fanout - 1}]]
        if {[llength $tie_group] < 2} continue
        lassign [lindex $tie_group 0] keep keep_net
        set sum_x 0
        set sum_y 0
        foreach tie_member $tie_group {
          lassign $tie_member inst net load x y
          incr sum_x $x
          incr sum_y $y
          if {$inst eq $keep} continue
          $load disconnect
          $load connect $keep_net
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          incr tie_removed
        }
        $keep setLocation [expr {$sum_x / [llength $tie_group]}] [expr {$sum_y / [llength $tie_group]}]
        $keep setPlacementStatus PLACED
        incr tie_groups
      }
    }
  }
  puts "tie_share: $tie_removed tie cells removed, $tie_groups shared tie cells"
}
share_tie_cells
