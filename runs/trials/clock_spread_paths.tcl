# Clock spread trial (run record 29): runs make clock-check's script on a
# final database, then lists the earliest and latest sinks with their tree
# paths and the leaves by arrival. Run by runs/trials/clock_spread.sh.
source [file join [file dirname [info script]] clock_spread_load.tcl]
puts "=== DIAG"
# per-leaf net stats
set leafmax [dict create]; set leafmin [dict create]; set leafn [dict create]
foreach entry $sinks(clk) {
  set it [lindex $entry 0]
  set net [$it getNet]
  set a $arrival($it)
  set n [$net getName]
  if {![dict exists $leafmax $n] || $a > [dict get $leafmax $n]} { dict set leafmax $n $a }
  if {![dict exists $leafmin $n] || $a < [dict get $leafmin $n]} { dict set leafmin $n $a }
  dict incr leafn $n
}
set hist [dict create]
foreach entry $sinks(clk) { set a $arrival([lindex $entry 0]); dict incr hist [format %.2f [expr {floor($a*20)/20.0}]] }
foreach k [lsort -real [dict keys $hist]] { puts "hist $k [dict get $hist $k]" }
proc chain_report {it} {
  set net [$it getNet]
  set chain [clock_chain $net]
  foreach n $chain {
    set d $::driver_pin($n)
    if {$d eq ""} { puts "  port net [$n getName]"; continue }
    set inst [$d getInst]
    lassign [$inst getLocation] x y
    set pin [get_pins [pin_name $d]]
    set inpin ""
    foreach t [$inst getITerms] { if {[$t getNet] eq $::parent_net($n) && [$t getNet] ne "NULL" && ![$t isOutputSignal]} { set inpin [get_pins [pin_name $t]] } }
    set ai [get_property $inpin arrival_max_rise]
    set ao [get_property $pin arrival_max_rise]
    set fo 0; foreach t [$n getITerms] { if {[$t isInputSignal]} {incr fo} }
    set snet [get_nets -of_objects $pin]
    set wc [expr {[$snet wire_capacitance [sta::cmd_scene] max]*1e15}]
    set pc [expr {[$snet pin_capacitance [sta::cmd_scene] max]*1e15}]
    puts [format "  %-40s %-14s (%7.1f,%7.1f) in %.3f out %.3f fo %d wire %.1f fF pins %.1f fF" [$inst getName] [[$inst getMaster] getName] [expr {$x/1000.0}] [expr {$y/1000.0}] $ai $ao $fo $wc $pc]
  }
  set inst [$it getInst]; lassign [$inst getLocation] x y
  puts [format "  sink %s (%7.1f,%7.1f) arrival %.3f slew %s" [pin_name $it] [expr {$x/1000.0}] [expr {$y/1000.0}] $::arrival($it) [get_property $::register_pin($it) slew_max_rise]]
}
set sorted [lsort -real -index 1 [lmap e $sinks(clk) {list [lindex $e 0] $arrival([lindex $e 0])}]]
puts "=== EARLIEST 3"
foreach e [lrange $sorted 0 2] { chain_report [lindex $e 0] }
puts "=== LATEST 3"
foreach e [lrange $sorted end-2 end] { chain_report [lindex $e 0] }
puts "=== leaves by max arrival (top 15)"
set lv [lsort -real -decreasing -stride 2 -index 1 [dict get $leafmax]]
foreach {n a} [lrange $lv 0 29] { puts [format "  %-40s max %.3f min %.3f n %d" $n $a [dict get $leafmin $n] [dict get $leafn $n]] }
puts "=== leaves by min arrival (bottom 15)"
set lv [lsort -real -increasing -stride 2 -index 1 [dict get $leafmin]]
foreach {n a} [lrange $lv 0 29] { puts [format "  %-40s min %.3f max %.3f n %d" $n $a [dict get $leafmax $n] [dict get $leafn $n]] }
exit 0
