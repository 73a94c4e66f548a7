# CLOCK FANOUT
# Where a gated clock net's H-tree is too small for buffers at its branch
# points, the tree builder hangs all its 16 or 32 leaf buffers on the root
# buffer, over the cells' fanout limit of 8 (runs/08). Each clock driver with
# more than eight loads gets one more level: a buffer of its own kind for each
# group of up to eight loads, the groups split in halves by location.
global clock_fanout_limit
set clock_fanout_limit 8

proc clock_fanout_groups {loads limit} {
  if {[llength $loads] <= $limit} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_fanout_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [clock_fanout_groups [lrange $sorted $half end] $limit]]
}

proc clock_fanout_split {} {
  global clock_fanout_limit
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
          set box [[$iterm getInst] getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {$driver eq "" || [llength $loads] <= $clock_fanout_limit} continue
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      set master [[ord::get_db] findMaster sg13g2_buf_16]
    }
    set groups [clock_fanout_groups $loads $clock_fanout_limit]
    if {[llength $groups] > $clock_fanout_limit} {
      error "clock fanout: net [$net getName] needs [llength $groups] buffers"
    }
    set index 0
    foreach group $groups {
      set sx 0
      set sy 0
      set pins {}
      foreach load $group {
        lassign $load x y pin
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend pins [get_pins $pin]
      }
      set n [llength $group]
      set name "clkfan_${index}_[regsub -all {[^A-Za-z0-9_]+} [$net getName] _]"
      insert_buffer -buffer_cell [$master getName] -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [expr {$sx / $n / double($dbu)}] [expr {$sy / $n / double($dbu)}]] \
        -buffer_name $name -net_name $name
      set new_net [$block findNet $name]
      if {$new_net eq "NULL"} {
        foreach candidate [$block getNets] {
          if {[string match "${name}*" [$candidate getName]]} { set new_net $candidate }
        }
      }
      if {$new_net ne "NULL"} { $new_net setSigType CLOCK }
      incr index
      incr count
    }
    puts "clock fanout: [$net getName], [llength $loads] loads in [llength $groups] groups"
  }
  puts "clock fanout: $count buffers inserted"
}

clock_fanout_split
