# SPARE CELLS
# Clusters of unused cells for metal-only fixes, created after global
# placement and legalized with the rest. The plan is in flow/spare_plan.tcl,
# or in the one that the flow variant names.
source [expr {[info exists ::env(VTX_SPARE_PLAN)] ? $::env(VTX_SPARE_PLAN) : [file join $::env(VTX_FLOW) spare_plan.tcl]}]

# CLUSTER CENTRES
# Farthest-point centres until every register is within the planned reach,
# then medians of each centre's registers where that keeps the reach. A
# centre stands on a register, so it lies in a row.
proc median_point {points} {
  set xs [lsort -integer [lmap p $points {lindex $p 0}]]
  set ys [lsort -integer [lmap p $points {lindex $p 1}]]
  set middle [expr {[llength $points] / 2}]
  set mx [lindex $xs $middle]
  set my [lindex $ys $middle]
  set point [lindex $points 0]
  set best -1
  foreach p $points {
    set distance [expr {abs([lindex $p 0] - $mx) + abs([lindex $p 1] - $my)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set point $p
    }
  }
  return $point
}

proc farthest_centres {points count} {
  set first [median_point $points]
  set centres [list $first]
  set nearest {}
  foreach p $points {
    lappend nearest [expr {abs([lindex $p 0] - [lindex $first 0]) + abs([lindex $p 1] - [lindex $first 1])}]
  }
  while {[llength $centres] < $count} {
    set far 0
    set index 0
    set i 0
    foreach distance $nearest {
      if {$distance > $far} {
        set far $distance
        set index $i
      }
      incr i
    }
    set next [lindex $points $index]
    lappend centres $next
    set updated {}
    foreach p $points distance $nearest {
      set d [expr {abs([lindex $p 0] - [lindex $next 0]) + abs([lindex $p 1] - [lindex $next 1])}]
      lappend updated [expr {min($d, $distance)}]
    }
    set nearest $updated
  }
  return $centres
}

proc assign {points centres} {
  array set group {}
  set worst 0
  foreach p $points {
    set best -1
    set index 0
    set i 0
    foreach c $centres {
      set d [expr {abs([lindex $p 0] - [lindex $c 0]) + abs([lindex $p 1] - [lindex $c 1])}]
      if {$best < 0 || $d < $best} {
        set best $d
        set index $i
      }
      incr i
    }
    lappend group($index) $p
    set worst [expr {max($worst, $best)}]
  }
  set members {}
  for {set i 0} {$i < [llength $centres]} {incr i} {
    lappend members [expr {[info exists group($i)] ? $group($i) : [list [lindex $centres $i]]}]
  }
  return [list $worst $members]
}

proc median_centres {members} {
  set centres {}
  foreach group $members {
    lappend centres [median_point $group]
  }
  return $centres
}

proc cover {points count reach} {
  while 1 {
    set centres [farthest_centres $points $count]
    lassign [assign $points $centres] worst members
    if {$worst <= $reach} break
    incr count
  }
  for {set round 0} {$round < 10} {incr round} {
    set moved [median_centres $members]
    lassign [assign $points $moved] moved_worst moved_members
    if {$moved_worst > $reach || $moved eq $centres} break
    set centres $moved
    set members $moved_members
  }
  return $centres
}

proc nearest {point centres} {
  set best -1
  foreach c $centres {
    set d [expr {abs([lindex $point 0] - [lindex $c 0]) + abs([lindex $point 1] - [lindex $c 1])}]
    if {$best < 0 || $d < $best} { set best $d }
  }
  return $best
}

# Hook scripts share one procedure's variables, so the plan runs in its own
proc place_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::spare_plan_reach_um * $dbu)}]

  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      error "spares: [$inst getName] is already in the design"
    }
  }

  # REGISTERS AND CELLS BY UNIT
  # A register's unit is in its name. A logic cell takes the unit that holds
  # most registers in its 50 um bin, or in the nearest bin that has any.
  set bin [expr {50 * $dbu}]
  array set registers {}
  array set bin_count {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    lappend cells [list $x $y]
    if {![$master isSequential]} continue
    set unit top
    foreach {name pattern} $::spare_units {
      if {[regexp $pattern [$inst getName]]} {
        set unit $name
        break
      }
    }
    lappend registers($unit) [list $x $y]
    set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
    if {![info exists bin_count($key)]} { set bin_count($key) [dict create] }
    dict incr bin_count($key) $unit
  }

  array set bin_unit {}
  foreach key [array names bin_count] {
    set best ""
    foreach {unit count} $bin_count($key) {
      if {$best eq "" || $count > [dict get $bin_count($key) $best]} { set best $unit }
    }
    set bin_unit($key) $best
  }

  array set unit_cells {}
  foreach unit [array names registers] { set unit_cells($unit) 0 }
  foreach cell $cells {
    lassign $cell x y
    set column [expr {$x / $bin}]
    set row [expr {$y / $bin}]
    set unit ""
    for {set ring 0} {$ring <= 6 && $unit eq ""} {incr ring} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring && $unit eq ""} {incr i} {
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
          if {[info exists bin_unit([list $i $j])]} {
            set unit $bin_unit([list $i $j])
            break
          }
        }
      }
    }
    if {$unit eq ""} { set unit top }
    incr unit_cells($unit)
  }

  # Every register within the reach first, each centre taking the unit that
  # holds most of its registers; then units with fewer clusters than their
  # share of cells get more, each on the register farthest from any centre
  set everything {}
  array set unit_at {}
  foreach unit [lsort [array names registers]] {
    foreach p $registers($unit) {
      lappend everything $p
      set unit_at($p) $unit
    }
  }
  set centres [cover $everything 1 $reach]
  lassign [assign $everything $centres] worst members
  array set clusters_of {}
  foreach unit [array names registers] { set clusters_of($unit) {} }
  foreach centre $centres group $members {
    set votes [dict create]
    foreach p $group { dict incr votes $unit_at($p) }
    set best ""
    foreach unit [lsort [dict keys $votes]] {
      if {$best eq "" || [dict get $votes $unit] > [dict get $votes $best]} { set best $unit }
    }
    lappend clusters_of($best) $centre
  }
  set covered [llength $centres]
  set total_cells [llength $cells]
  foreach unit [lsort [array names registers]] {
    set share [expr {round(double($covered) * $unit_cells($unit) / $total_cells)}]
    while {[llength $clusters_of($unit)] < $share} {
      set far -1
      foreach p $registers($unit) {
        set d [nearest $p $centres]
        if {$d > $far} {
          set far $d
          set next $p
        }
      }
      lappend clusters_of($unit) $next
      lappend centres $next
    }
  }

  # CLUSTERS
  # Cells in four rows about the centre, every input tied by the shared tie
  # rule (at most 8 pins a tie cell, all within the cluster), outputs open
  set kinds {}
  foreach {master number} $::spare_mix {
    for {set i 0} {$i < $number} {incr i} { lappend kinds $master }
  }
  set cluster 0
  set created 0
  set ties 0
  set area 0
  set table {}
  foreach unit [lsort [array names registers]] {
    foreach centre $clusters_of($unit) {
      lassign $centre cx cy
      set prefix [format spare_c%02d $cluster]
      set placed {}
      set low {}
      set high {}
      array unset serial
      foreach master_name $kinds {
        set master [$db findMaster $master_name]
        regsub {^sg13g2_} $master_name {} kind
        regsub {_\d+$} $kind {} kind
        set number [expr {[info exists serial($kind)] ? $serial($kind) : 0}]
        set serial($kind) [expr {$number + 1}]
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
        lappend placed $inst
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
          set iterm [$inst findITerm [$mterm getName]]
          if {[dict exists $::spare_high_pins $master_name] && [dict get $::spare_high_pins $master_name] eq [$mterm getName]} {
            lappend high $iterm
          } else {
            lappend low $iterm
          }
        }
      }
      # Nets and instances share one name space in a Verilog netlist, so a tie
      # net is named by its level and not after its cell
      foreach {tie_master pin level pins} [list sg13g2_tielo L_LO low $low sg13g2_tiehi L_HI high $high] {
        regsub {^sg13g2_} $tie_master {} kind
        set number 0
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
          set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_${kind}_$number]
          set net [odb::dbNet_create $block ${prefix}_${level}_$number]
          [$tie findITerm $pin] connect $net
          foreach iterm [lrange $pins $first [expr {$first + 7}]] { $iterm connect $net }
          lappend placed $tie
          incr number
          incr ties
        }
      }

      set width 0
      foreach inst $placed { incr width [[$inst getMaster] getWidth] }

      set row_width [expr {$width / 4 + 2000}]
      set height [[[lindex $placed 0] getMaster] getHeight]
      set x [expr {$cx - $row_width / 2}]
      set row 0
      foreach inst $placed {
        set w [[$inst getMaster] getWidth]
        if {$x + $w > $cx + $row_width / 2} {
          incr row
          set x [expr {$cx - $row_width / 2}]
        }
        $inst setLocation $x [expr {$cy + ($row - 2) * $height}]
        $inst setPlacementStatus PLACED
        incr x $w
        set area [expr {$area + double($w) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
      }
      incr created [llength $placed]
      lappend table [format "%-10s %s at %.1f %.1f" $unit $prefix [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
      incr cluster
    }
  }

  # Gates are held against repair; flops and clock gates stay free, since the
  # tree builder stops on a dont_touch register (ODB-0370)
  source [file join $::env(VTX_FLOW) connect.tcl]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] && ![$master isSequential]} { $inst setDoNotTouch 1 }
  }

  puts "Spare clusters by unit (unit, register count, cells, clusters):"
  foreach unit [lsort [array names registers]] {
    puts [format "  %-10s %6d %7d %3d" $unit [llength $registers($unit)] $unit_cells($unit) [llength $clusters_of($unit)]]
  }
  foreach line $table { puts "  $line" }
  puts [format "Spares: %d clusters, %d cells of which %d tie cells, %.0f um2" $cluster $created $ties $area]
}
place_spares
