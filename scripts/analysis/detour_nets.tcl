# Analysis aid, not a check: counts the nets whose pins lie on both sides of an
# SRAM row with none in the spine, and the detour they need (twice the gap
# from the net's x span to the spine).
# usage: DB=file.odb openroad -exit -no_init scripts/analysis/detour_nets.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set rows {}
set sx0 1e12; set sx1 -1e12
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set b [$inst getBBox]
  lappend rows [list [$b yMin] [$b yMax]]
}
# spine: between west SRAM xMax and east SRAM xMin
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set b [$inst getBBox]
  if {[$b xMin] < 500000} { set sx0 [$b xMax] } else { set sx1 [$b xMin] }
}
set rows [lsort -unique $rows]
set bad 0; set extra 0
array set unit {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pts {}
  foreach it [$net getITerms] {
    set inst [$it getInst]
    if {[[$inst getMaster] isBlock]} { set b [$it getBBox] } else { set b [$inst getBBox] }
    lappend pts [list [expr {([$b xMin]+[$b xMax])/2}] [expr {([$b yMin]+[$b yMax])/2}]]
  }
  if {[llength $pts] < 2} continue
  set ys [lmap p $pts {lindex $p 1}]; set xs [lmap p $pts {lindex $p 0}]
  set lo [tcl::mathfunc::min {*}$ys]; set hi [tcl::mathfunc::max {*}$ys]
  set xl [tcl::mathfunc::min {*}$xs]; set xh [tcl::mathfunc::max {*}$xs]
  set crosses 0
  foreach r $rows { lassign $r a b; if {$lo < $a && $hi > $b} { set crosses 1 } }
  if {!$crosses} continue
  if {$xh >= $sx0 && $xl <= $sx1} continue
  incr bad
  set d [expr {$xh < $sx0 ? $sx0 - $xh : $xl - $sx1}]
  set extra [expr {$extra + 2*$d}]
  set n [$net getName]
  regexp {^([a-z_]+)} $n -> u
  incr unit($u)
}
puts "detour nets: $bad, extra length [expr {$extra/1000}] um"
foreach k [lsort [array names unit]] { if {$unit($k) > 3} { puts "  $k $unit($k)" } }
