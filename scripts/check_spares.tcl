# RESULTS
set check_name check_spares
source [file join [file dirname [info script]] check_results.tcl]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# INPUTS
# The placed database that created the spares is the plan, and the checked
# database must still hold every spare of it as it was made
foreach name {VTX_CHECK_DB VTX_SPARE_PLAN_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    item input_$name unset - 0
    finish
  }
}
# The landscape's plan, or the one that the flow variant names
set plan_file [expr {[info exists ::env(VTX_SPARE_PLAN)] ? $::env(VTX_SPARE_PLAN) : [file normalize [file join [file dirname [info script]] .. flow spare_plan.tcl]]}]
if {[catch {source $plan_file} message]} {
  item read_plan error - 0
  detail $message
  finish
}
set plan_problems {}
if {![info exists ::spare_mix] || [catch {dict size $::spare_mix}] || [dict size $::spare_mix] == 0} {
  lappend plan_problems "no ::spare_mix of master and count pairs"
} else {
  dict for {master count} $::spare_mix {
    if {![string is integer -strict $count] || $count <= 0} {
      lappend plan_problems "count $count of $master"
    }
  }
}
if {![info exists ::spare_reach_um] || ![string is double -strict $::spare_reach_um] || $::spare_reach_um <= 0} {
  lappend plan_problems "no ::spare_reach_um"
}
if {![info exists ::spare_high_pins] || [catch {dict size $::spare_high_pins}]} {
  lappend plan_problems "no ::spare_high_pins of master and pin pairs"
}
if {[llength $plan_problems]} {
  item read_plan unparsed - 0
  foreach problem $plan_problems { detail "$plan_file: $problem" }
  finish
}

foreach {role path} [list plan $::env(VTX_SPARE_PLAN_DB) checked $::env(VTX_CHECK_DB)] {
  if {![file isfile $path]} {
    item read_${role}_database missing - 0
    detail "no file $path"
    finish
  }
}
if {[catch {
  set plan_db [odb::dbDatabase_create]
  odb::read_db $plan_db $::env(VTX_SPARE_PLAN_DB)
  set plan_block [[$plan_db getChip] getBlock]
} message]} {
  item read_plan_database error - 0
  detail $message
  finish
}
if {[catch {read_db $::env(VTX_CHECK_DB)} message]} {
  item read_checked_database error - 0
  detail $message
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  item read_checked_database empty - 0
  finish
}
set dbu [$block getDbUnitsPerMicron]

# PLANNED SPARES
# Cells are spare_cNN_KIND_N and tie cells spare_cNN_tielo_N or spare_cNN_tiehi_N
set planned {}
set unnamed 0
foreach inst [$plan_block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_(c[0-9]+)_[a-z0-9]+_[0-9]+$} $name -> cluster]} {
    incr unnamed
    detail "$name follows no spare name"
    continue
  }
  set master [[$inst getMaster] getName]
  lappend planned $name
  set plan_master($name) $master
  set cluster_of($name) $cluster
  set is_tie($name) [regexp {^sg13g2_tie(hi|lo)$} $master]
}
set clusters [lsort -unique [lmap name $planned { set cluster_of($name) }]]
item plan_spares [llength $planned] ">0" [expr {[llength $planned] > 0 && $unnamed == 0}]
detail "[llength $clusters] clusters in $::env(VTX_SPARE_PLAN_DB)"
if {[llength $planned] == 0} {
  finish
}

# PRESENCE
set present {}
set missing 0
set changed 0
foreach name $planned {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr missing
    if {$missing <= 10} { detail "$name is missing" }
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne $plan_master($name)} {
    incr changed
    if {$changed <= 10} { detail "$name is $master, planned $plan_master($name)" }
    continue
  }
  set inst_of($name) $inst
  lappend present $name
}
item spares_present [llength $present]/[llength $planned] all [expr {$missing == 0 && $changed == 0}]

# TAKEN SPARES
# A metal fix lists the spares that it took, one name and role a line: those
# must be used, and every other spare must still be as planned
set taken [dict create]
if {[info exists ::env(VTX_SPARES_TAKEN)] && $::env(VTX_SPARES_TAKEN) ne ""} {
  if {![file isfile $::env(VTX_SPARES_TAKEN)]} {
    item read_taken_list missing - 0
    detail "no file $::env(VTX_SPARES_TAKEN)"
    finish
  }
  set fh [open $::env(VTX_SPARES_TAKEN)]
  set unknown 0
  set unparsed 0
  foreach line [split [read $fh] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2} {
      incr unparsed
      detail "taken list: unparsed line '$line'"
      continue
    }
    lassign $line name role
    if {![info exists inst_of($name)]} {
      incr unknown
      detail "taken list: $name is no planned spare of this design"
      continue
    }
    dict set taken $name $role
  }
  close $fh
  item spares_taken_known [dict size $taken] none [expr {$unknown == 0 && $unparsed == 0 && [dict size $taken] > 0}]
}

set used 0
set unused 0
foreach name [dict keys $taken] {
  set inst $inst_of($name)
  set problem ""
  if {$is_tie($name)} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        set problem "still drives [[$iterm getNet] getName]"
      }
    }
  } else {
    set driving 0
    set fed 0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$mterm getIoType] eq "OUTPUT"} {
        set driving 1
      } elseif {![string match spare_c*_low_* [$net getName]] && ![string match spare_c*_high_* [$net getName]]} {
        set fed 1
      }
    }
    if {!$driving} { set problem "drives nothing" }
    if {!$fed} { set problem "takes no signal" }
  }
  if {$problem eq ""} {
    incr used
  } else {
    incr unused
    detail "$name, taken for [dict get $taken $name], $problem"
  }
}
if {[dict size $taken]} {
  item spares_taken_used $used/[dict size $taken] all [expr {$unused == 0}]
}

# INPUTS AND OUTPUTS
# A tie net is good when one tie cell of the pin's polarity drives it, it
# reaches no port and every other pin on it is a spare input, at most eight
proc tie_net_problem {net high} {
  set driver ""
  set drivers 0
  set loads 0
  set foreign ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
      set driver [[[$iterm getInst] getMaster] getName]
    } elseif {[$iterm isInputSignal] && [string match spare_* [[$iterm getInst] getName]]} {
      incr loads
    } else {
      set foreign "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set expected [expr {$high ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  if {$drivers != 1 || $driver ne $expected} {
    return "is driven by [expr {$drivers ? $driver : "nothing"}], not one $expected"
  }
  if {$foreign ne ""} {
    return "also reaches $foreign"
  }
  if {[llength [$net getBTerms]]} {
    return "reaches a port"
  }
  if {$loads > 8} {
    return "has $loads spare inputs"
  }
  return ""
}

set inputs 0
set bad_inputs 0
set outputs 0
set connected_outputs 0
set gates 0
set touchable 0
set tie_cells 0
foreach name $present {
  set inst $inst_of($name)
  if {$is_tie($name)} {
    incr tie_cells
    continue
  }
  if {[dict exists $taken $name]} {
    if {![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
      incr touchable
      detail "$name is not dont_touch"
    }
    continue
  }
  set master [$inst getMaster]
  set master_name [$master getName]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$mterm getName]
    if {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
      if {[$iterm getNet] ne "NULL"} {
        incr connected_outputs
        if {$connected_outputs <= 10} { detail "$name/$pin drives [[$iterm getNet] getName]" }
      }
      continue
    }
    incr inputs
    set high [expr {[dict exists $::spare_high_pins $master_name] && $pin in [dict get $::spare_high_pins $master_name]}]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set problem "is open"
    } else {
      if {![info exists net_problem($net,$high)]} {
        set net_problem($net,$high) [tie_net_problem $net $high]
      }
      set problem $net_problem($net,$high)
      if {$problem ne ""} { set problem "is on [$net getName], which $problem" }
    }
    if {$problem ne ""} {
      incr bad_inputs
      if {$bad_inputs <= 10} { detail "$name/$pin $problem" }
    }
  }
  if {![$master isSequential]} {
    incr gates
    if {![$inst isDoNotTouch]} {
      incr touchable
      if {$touchable <= 10} { detail "$name is not dont_touch" }
    }
  }
}
item spare_inputs_tied [expr {$inputs - $bad_inputs}]/$inputs all [expr {$inputs > 0 && $bad_inputs == 0}]
item spare_outputs_open [expr {$outputs - $connected_outputs}]/$outputs all [expr {$outputs > 0 && $connected_outputs == 0}]
item spare_gates_dont_touch [expr {$gates - $touchable}]/$gates all [expr {$gates > 0 && $touchable == 0}]

# CLUSTER MIX
set short_clusters 0
foreach cluster $clusters {
  set count [dict create]
  foreach name $present {
    if {$cluster_of($name) eq $cluster && !$is_tie($name)} {
      dict incr count $plan_master($name)
    }
  }
  set wrong {}
  dict for {master number} $::spare_mix {
    set found [expr {[dict exists $count $master] ? [dict get $count $master] : 0}]
    if {$found != $number} { lappend wrong "$found of $number $master" }
  }
  dict for {master found} $count {
    if {![dict exists $::spare_mix $master]} { lappend wrong "$found $master beyond the plan" }
  }
  if {[llength $wrong]} {
    incr short_clusters
    if {$short_clusters <= 10} { detail "spare_$cluster: [join $wrong {, }]" }
  }
}
item spare_cluster_mix [expr {[llength $clusters] - $short_clusters}]/[llength $clusters] all [expr {$short_clusters == 0}]

# CLUSTER CENTRES
# The mean of the centres of a cluster's cells, its tie cells among them
foreach name $present {
  set box [$inst_of($name) getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  lappend points($cluster_of($name)) [list $x $y]
  lappend boxes($cluster_of($name)) $box
}
set centres {}
set widest 0
set widest_cluster ""
foreach cluster $clusters {
  if {![info exists points($cluster)]} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points($cluster) {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $points($cluster)]
  lappend centres [list $cluster [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set left [tcl::mathfunc::min {*}[lmap box $boxes($cluster) { $box xMin }]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes($cluster) { $box xMax }]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes($cluster) { $box yMin }]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes($cluster) { $box yMax }]]
  set extent [expr {max($right - $left, $top - $bottom)}]
  if {$extent > $widest} {
    set widest $extent
    set widest_cluster [format "spare_%s, %.1f x %.1f um" $cluster [um [expr {$right - $left}]] [um [expr {$top - $bottom}]]]
  }
}

# REACH
# Registers are the sequential standard cells that are not spares, clock gates
# among them, as the flow counts them when it plans the clusters
set registers 0
set worst -1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match spare_* [$inst getName]]} continue
  incr registers
  if {[llength $centres] == 0} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest -1
  foreach centre $centres {
    lassign $centre cluster cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
      set nearest_cluster $cluster
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_register "[$inst getName], [format %.1f [um $nearest]] um from spare_$nearest_cluster"
  }
}
if {$registers == 0 || [llength $centres] == 0} {
  item spare_reach_um none [format <=%.1f $::spare_reach_um] 0
  detail "$registers registers, [llength $centres] cluster centres"
} else {
  item spare_reach_um [format %.1f [um $worst]] [format <=%.1f $::spare_reach_um] [expr {[um $worst] <= $::spare_reach_um}]
  detail "$registers registers, farthest $worst_register"
}

# FIGURES
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set type [$master getType]
  if {[string match ENDCAP* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
      || [regexp {fill|decap|tap} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
item spare_clusters [llength $clusters] none 1
item spare_cells [expr {[llength $present] - $tie_cells}] none 1
item spare_tie_cells $tie_cells none 1
item spare_area_um2 [format %.1f $spare_area] none 1
item spare_area_share_pct [format %.2f [expr {100.0 * $spare_area / $cell_area}]] none 1
detail [format "of %.1f um2 of standard cells" $cell_area]
item spare_cluster_extent_um [format %.1f [um $widest]] none 1
if {$widest_cluster ne ""} {
  detail "widest $widest_cluster"
}

finish
