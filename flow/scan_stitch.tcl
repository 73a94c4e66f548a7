# The flow sources hooks inside a procedure, and the procedures below share
# these names
global block dbu buffer_master first_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set tie_masters {sg13g2_tiehi sg13g2_tielo}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Driver of a net, seen through buffers
proc net_driver {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    if {![is_buffer [[$driver getInst] getMaster]]} { return $driver }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Each corner has its own Liberty view of a cell; the first one answers
proc is_buffer {master} {
  set cells [get_lib_cells -quiet */[$master getName]]
  return [expr {[llength $cells] > 0 && [get_property [lindex $cells 0] is_buffer]}]
}

proc new_buffer {name x y} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# DOMAINS
# Chains 0 to 6 take the clk flops and chain 7 the hclk flops
foreach clock {clk hclk} {
  set domain($clock) {}
  foreach cell [all_registers -edge_triggered -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] eq "NULL"} continue
    lappend domain($clock) $inst
    if {[info exists clock_of($inst)]} {
      error "[$inst getName] is clocked by both clk and hclk"
    }
    set clock_of($inst) $clock
  }
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![info exists clock_of($inst)]} {
    error "scan flop [$inst getName] is clocked by neither clk nor hclk"
  }
}

# SYNCHRONIZER FIRST STAGES
# A flop whose data comes from the other clock's flops, or from a tie cell
# as in the reset synchronizer, must not end a chain
foreach {inst clock} [array get clock_of] {
  set driver [net_driver [[$inst findITerm D] getNet]]
  if {$driver eq ""} continue
  set source [$driver getInst]
  if {[info exists clock_of($source)] && $clock_of($source) ne $clock} {
    set first_stage($inst) 1
  } elseif {[[$source getMaster] getName] in $tie_masters} {
    set first_stage($inst) 1
  }
}

# CHAIN ORDER
# Up the west half of the chain's strip and down the east half, in 20 um bands
# that alternate in direction, so that both ends lie at the south edge
proc chain_order {flops} {
  set band [expr {20 * $::dbu}]
  set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [center $inst] 0] $inst }]]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
    set keyed {}
    foreach item $part {
      lassign [center [lindex $item 1]] x y
      set row [expr {$y / $band}]
      set along [expr {($row % 2) ? -$x : $x}]
      lappend keyed [list [expr {$direction * $row}] $along [lindex $item 1]]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

proc clear_end {order index step} {
  if {![info exists ::first_stage([lindex $order $index])]} { return $order }
  for {set other [expr {$index + $step}]} {$other >= 0 && $other < [llength $order]} {incr other $step} {
    if {![info exists ::first_stage([lindex $order $other])]} {
      set moved [lindex $order $other]
      lset order $other [lindex $order $index]
      lset order $index $moved
      return $order
    }
  }
  error "chain holds only synchronizer first stages"
}

set clk_flops [lsort -integer -index 0 [lmap inst $domain(clk) { list [lindex [center $inst] 0] $inst }]]
set count [llength $clk_flops]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  set members($chain) [lmap item [lrange $clk_flops $first $last] { lindex $item 1 }]
}
set members(7) $domain(hclk)

# STITCHING
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set order [chain_order $members($chain)]
  if {[distance [lindex $order 0] $scan_in] + [distance [lindex $order end] $scan_out] >
      [distance [lindex $order end] $scan_in] + [distance [lindex $order 0] $scan_out]} {
    set order [lreverse $order]
  }
  set order [clear_end $order 0 1]
  set order [clear_end $order [expr {[llength $order] - 1}] -1]

  # Scan input through its own port buffer
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  lassign [center $scan_in] x y
  set buffer [new_buffer "scan_in_buffer_$chain" $x $y]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $previous

  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$q getNet]
  }

  # Scan output: the port's tie cell gives way to the chain's last flop
  set port_net [$scan_out getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "" && [[[$driver getInst] getMaster] getName] in $tie_masters} {
    set tie [$driver getInst]
    $driver disconnect
    lassign [center $scan_out] x y
    set buffer [new_buffer "scan_out_buffer_$chain" $x $y]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
  } elseif {$driver ne "" && [is_buffer [[$driver getInst] getMaster]]} {
    set input [[$driver getInst] findITerm A]
    set tie [[net_driver [$input getNet]] getInst]
    if {[[$tie getMaster] getName] ni $tie_masters} {
      error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    $input disconnect
    $input connect $previous
  } else {
    error "scan_out\[$chain\] has no tie cell to replace"
  }
  set tie_net NULL
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { set tie_net [$iterm getNet] }
  }
  if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
    odb::dbInst_destroy $tie
    if {$tie_net ne "NULL"} {
      odb::dbNet_destroy $tie_net
    }
  }

  set ends [list [lindex $order 0] [lindex $order end]]
  puts [format "Scan chain %d (%s): %d flops, from %s to %s" $chain [expr {$chain < 7 ? "clk" : "hclk"}] \
    [llength $order] [[lindex $ends 0] getName] [[lindex $ends 1] getName]]
}
puts "Synchronizer first stages kept off chain ends: [array size first_stage]"
