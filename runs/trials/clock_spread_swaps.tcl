# Clock spread trial (run record 29): on a final database, swaps the early
# leaves, the late leaves or the early leaves' parents for other masters in
# the timer alone (extracted wires kept) and prints the spread after each,
# then restores them. Run by runs/trials/clock_spread.sh.
source [file join [file dirname [info script]] clock_spread_load.tcl]
puts "=== EXP"
proc cur {} {
  set mx -1; set mn 99; set mxp ""; set mnp ""
  foreach e $::sinks(clk) { set it [lindex $e 0]; set a [get_property $::register_pin($it) arrival_max_rise]
    if {$a > $mx} {set mx $a; set mxp [pin_name $it]}; if {$a < $mn} {set mn $a; set mnp [pin_name $it]} }
  return [format "max %.3f (%s) min %.3f (%s) spread %.3f" $mx $mxp $mn $mnp [expr {$mx-$mn}]]
}
puts "base [cur]"
# leaf drivers
set leafmax [dict create]; set leafmin [dict create]
foreach e $sinks(clk) { set it [lindex $e 0]; set a $arrival($it); set d $driver_pin([$it getNet])
  if {$d eq ""} continue
  set n [[$d getInst] getName]
  if {![dict exists $leafmax $n] || $a > [dict get $leafmax $n]} { dict set leafmax $n $a }
  if {![dict exists $leafmin $n] || $a < [dict get $leafmin $n]} { dict set leafmin $n $a }
}
set early {}; set late {}
dict for {n a} $leafmax { if {$a < $stats(clk,max) - 0.50} { lappend early $n } }
dict for {n a} $leafmin { if {$a > $stats(clk,min) + 0.50} { lappend late $n } }
puts "early leaves [llength $early]: [lmap n $early {string cat $n : [[[$block findInst $n] getMaster] getName]}]"
puts "late leaves [llength $late]"
set lm [dict create]; foreach n $late { dict incr lm [[[$block findInst $n] getMaster] getName] }; puts "late masters $lm"
proc swap {names master} {
  set old {}
  foreach n $names { set i [$::block findInst $n]; lappend old [list $n [[$i getMaster] getName]]
    if {![regexp {^sg13g2_(buf|inv|dly)} [[$i getMaster] getName]]} continue
    replace_cell [get_cells $n] [lindex [get_lib_cells */$master] 0] }
  return $old
}
proc restore {old} { foreach e $old { lassign $e n m; replace_cell [get_cells $n] [lindex [get_lib_cells */$m] 0] } }
foreach m {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
  set o [swap $early $m]; puts "early->$m [cur]"; restore $o
}
set o [swap $late sg13g2_buf_8]; puts "late->buf_8 [cur]"; restore $o
set o [swap $late sg13g2_buf_16]; puts "late->buf_16 [cur]"; restore $o
# parents of early leaves
set parents {}
foreach n $early { set i [$block findInst $n]; set net [[$i findITerm A] getNet]; set d $driver_pin($net); if {$d ne ""} { lappend parents [[$d getInst] getName] } }
set parents [lsort -unique $parents]
puts "parents: [lmap n $parents {string cat $n : [[[$block findInst $n] getMaster] getName]}]"
foreach m {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} { set o [swap $parents $m]; puts "parents->$m [cur]"; restore $o }
puts "back [cur]"
exit 0
