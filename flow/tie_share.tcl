# SHARED TIE CELLS
# The flow gives each tied pin its own tie cell, and every flop without a
# reset takes one on RESET_B. After global placement, pins of one tie kind
# are grouped, up to 8 a group (the Liberty fanout limit), each within 50 um
# of the group's first pin. The group's tie cell moves to the members' median,
# or to the first pin where the median is over 100 um from a member, and the
# freed cells are removed. An SRAM's tied pins share in the same way
# along its pin edge, but the kept tie cell stays where the bank anchors put
# it, at the middle member's pin. Ports keep their own tie cells.
proc share_tie_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {50 * $dbu}]
  set fanout 8
  set removed 0
  set groups 0
  set widest 0

  foreach {master pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    # Single-load tie nets by bucket of the reach
    array unset bucket
    array unset members
    array unset sram_pins
    set order {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} { lappend loads $iterm }
      }
      if {[llength $loads] != 1} continue
      set load [lindex $loads 0]
      if {[[[$load getInst] getMaster] isBlock]} {
        set box [$load getBBox]
        lappend sram_pins([[$load getInst] getName]) [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst $net $load]
        continue
      }
      lassign [[$load getInst] getLocation] x y
      set key [list [expr {$y / $reach}] [expr {$x / $reach}]]
      set name [$inst getName]
      set members($name) [list $inst $net $load $x $y]
      lappend bucket($key) $name
      lappend order [list {*}$key $x $name]
    }

    # Greedy groups, seeds in bucket order, nearest members first
    array unset taken
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $order]]] {
      lassign $entry row column seed_x seed
      if {[info exists taken($seed)]} continue
      set seed_y [lindex $members($seed) 4]
      set near {}
      for {set r [expr {$row - 1}]} {$r <= $row + 1} {incr r} {
        for {set c [expr {$column - 1}]} {$c <= $column + 1} {incr c} {
          if {![info exists bucket([list $r $c])]} continue
          foreach name $bucket([list $r $c]) {
            if {$name eq $seed || [info exists taken($name)]} continue
            lassign $members($name) - - - x y
            set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
            if {$distance <= $reach} { lappend near [list $distance $name] }
          }
        }
      }
      set group [list $seed]
      foreach pair [lrange [lsort -integer -index 0 $near] 0 [expr {$fanout - 2}]] {
        lappend group [lindex $pair 1]
      }
      foreach name $group { set taken($name) 1 }
      if {[llength $group] < 2} continue

      set xs {}
      set ys {}
      foreach name $group {
        lassign $members($name) - - - x y
        lappend xs $x
        lappend ys $y
      }
      set middle [expr {[llength $group] / 2}]
      set tie_x [lindex [lsort -integer $xs] $middle]
      set tie_y [lindex [lsort -integer $ys] $middle]
      foreach x $xs y $ys {
        if {abs($x - $tie_x) + abs($y - $tie_y) > 2 * $reach} {
          lassign $members($seed) - - - tie_x tie_y
          break
        }
      }

      lassign $members($seed) keep keep_net
      foreach name [lrange $group 1 end] {
        lassign $members($name) inst net load x y
        $load disconnect
        $load connect $keep_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
      foreach name $group {
        lassign $members($name) - - - x y
        set widest [expr {max($widest, abs($x - $tie_x) + abs($y - $tie_y))}]
      }
      $keep setLocation $tie_x $tie_y
      $keep setPlacementStatus PLACED
      incr groups
    }

    # SRAM pins in runs along the edge
    foreach sram [lsort [array names sram_pins]] {
      set run {}
      foreach pin_entry [concat [lsort -integer -index 0 $sram_pins($sram)] [list {}]] {
        if {[llength $run] > 0 && ([llength $pin_entry] == 0 || [llength $run] == $fanout
            || [lindex $pin_entry 0] - [lindex $run 0 0] > $reach)} {
          if {[llength $run] > 1} {
            lassign [lindex $run [expr {[llength $run] / 2}]] keep_x keep keep_net
            foreach member $run {
              lassign $member x inst net load
              set widest [expr {max($widest, abs($x - $keep_x))}]
              if {$inst eq $keep} continue
              $load disconnect
              $load connect $keep_net
              odb::dbInst_destroy $inst
              odb::dbNet_destroy $net
              incr removed
            }
            incr groups
          }
          set run {}
        }
        if {[llength $pin_entry] > 0} { lappend run $pin_entry }
      }
    }
  }
  puts [format "tie_share: %d tie cells removed, %d shared tie cells, farthest pin %.1f um from its tie cell" \
    $removed $groups [expr {double($widest) / $dbu}]]
}
share_tie_cells
