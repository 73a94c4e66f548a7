# SCAN ENABLE TREE
# Timing-driven global placement buffers the scan_en net for fanout as it
# buffers any other, and left it a chain of up to 70 sg13g2_buf_1 stages
# along the net's Steiner tree: 28.141 ns at slow on the routed landscape
# against the 28 ns bound of the scan-enable check (design review H9). Setup
# repair does not see the net, since scan_en is static in both sign-off modes.
#
# After global placement, this takes away every buffer between the scan_en
# port and its loads and builds the tree again by location: the loads are cut
# into clusters of at most 8 by recursive halving of their bounding box, each
# cluster gets a buffer at its centre, and the buffers are clustered the same
# way, level by level, up to one root buffer on the port net. The depth is the
# fewest levels of fanout 8 that hold the loads (5 for about 6,450), whatever
# the netlist. Detailed placement legalizes the buffers with the rest, and the
# flow's constraints bound the net's delay for the later repairs
# (constraints/vtx_func.sdc).

# Buffer of each level, from the loads up; the last serves every level above
proc scan_enable_tree_master {level} {
  set names {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
  set name [lindex $names [expr {min($level, [llength $names]) - 1}]]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan_enable_tree: no master $name"
  }
  return $master
}

proc scan_enable_tree_is_buffer {inst} {
  set name [[$inst getMaster] getName]
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] == 0} { return 0 }
  set cell [lindex $cells 0]
  if {[get_property $cell is_inverter]} {
    error "scan_enable_tree: inverter [$inst getName] on the scan_en net"
  }
  return [get_property $cell is_buffer]
}

# Items are {x y iterm}. Returns clusters of at most 8 items, as few as the
# count allows, each cut from its neighbours along the longer side of the
# bounding box.
proc scan_enable_tree_cluster {items} {
  set count [llength $items]
  if {$count <= 8} {
    return [list $items]
  }
  set groups [expr {($count + 7) / 8}]
  set low_groups [expr {$groups / 2}]
  set low_count [expr {int(round(double($count) * $low_groups / $groups))}]
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  return [concat [scan_enable_tree_cluster [lrange $sorted 0 $low_count-1]] \
                 [scan_enable_tree_cluster [lrange $sorted $low_count end]]]
}

proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_enable_tree: no scan_en port net"
  }
  set port_net [$port getNet]

  # The present tree: its buffers, their nets and the loads below them
  set buffers {}
  set nets {}
  set loads {}
  set front [list $port_net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[scan_enable_tree_is_buffer $inst]} {
          lappend buffers $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
              lappend next [$output getNet]
            }
          }
        } else {
          lappend loads $iterm
        }
      }
    }
    set front $next
  }
  if {[llength $loads] == 0} {
    error "scan_enable_tree: scan_en reaches no load"
  }

  # Take it away
  set items {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend items [list $x $y $iterm]
    $iterm disconnect
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }

  # Build it again, from the loads up
  set level 0
  set counts {}
  while {1} {
    incr level
    set master [scan_enable_tree_master $level]
    set half_width [expr {[$master getWidth] / 2}]
    set half_height [expr {[$master getHeight] / 2}]
    set made {}
    set index 0
    foreach cluster [scan_enable_tree_cluster $items] {
      # A net named like an instance breaks the SPEF reader, which takes the
      # net's nodes (name:index) for pins of the instance and leaves the loads
      # unannotated
      set inst [odb::dbInst_create $block $master scan_en_tree_${level}_$index]
      set net [odb::dbNet_create $block scan_en_net_${level}_$index]
      [$inst findITerm X] connect $net
      set sum_x 0
      set sum_y 0
      foreach item $cluster {
        lassign $item x y iterm
        $iterm connect $net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $cluster]}]
      set y [expr {$sum_y / [llength $cluster]}]
      $inst setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]
      $inst setPlacementStatus PLACED
      lappend made [list $x $y [$inst findITerm A]]
      incr index
    }
    lappend counts "$index [$master getName]"
    if {[llength $made] == 1} {
      [lindex $made 0 2] connect $port_net
      break
    }
    set items $made
  }
  puts "scan_enable_tree: [llength $buffers] buffers taken from scan_en, [llength $loads] loads,\
    $level levels ([join $counts {, }])"
  return $level
}

scan_enable_tree
