# Clock spread trial (run record 29): the early-leaf rule of flow/eco_clock.tcl
# in the timer alone on a final database (leaves whose sinks all arrive more
# than 0.50 ns before the latest take sg13g2_dlygate4sd1_1 up to 13 fF), then
# writes the swapped copy for make clock-check's script. Run by
# runs/trials/clock_spread.sh.
source [file join [file dirname [info script]] clock_spread_load.tcl]
source [file join $::env(VTX_ROOT_DIR) flow clock_size.tcl]
puts "=== EXP2"
proc leafload {inst} { return [clock_size_load $inst] }
set target 0.50
set limit 0.013
for {set pass 1} {$pass <= 4} {incr pass} {
  set mx -1; set mn 99
  set lmax [dict create]
  foreach pin [all_registers -edge_triggered -clock clk -clock_pins] {
    set a [get_property $pin arrival_max_rise]
    if {$a > $mx} {set mx $a}; if {$a < $mn} {set mn $a; set mnp [get_full_name $pin]}
    set it [sta::sta_to_db_pin $pin]; set net [$it getNet]
    set drv ""; foreach t [$net getITerms] { if {[$t isOutputSignal]} { set drv [$t getInst] } }
    if {$drv eq ""} continue
    set n [$drv getName]
    if {![dict exists $lmax $n] || $a > [dict get $lmax $n]} { dict set lmax $n $a }
  }
  puts [format "pass %d max %.3f min %.3f (%s) spread %.3f" $pass $mx $mn $mnp [expr {$mx-$mn}]]
  if {$mx - $mn <= $target} break
  set swapped 0; set skipped 0
  dict for {n a} $lmax {
    if {$a >= $mx - $target} continue
    set inst [$block findInst $n]
    if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]] || ![clock_size_leaf $inst]} { incr skipped; puts "  skip $n [[$inst getMaster] getName]"; continue }
    set load [leafload $inst]
    if {$load > $limit} { incr skipped; puts [format "  skip %s load %.4f latest %.3f" $n $load $a]; continue }
    replace_cell [get_cells $n] [lindex [get_lib_cells */sg13g2_dlygate4sd1_1] 0]
    incr swapped
  }
  puts "  swapped $swapped skipped $skipped"
  if {$swapped == 0} break
}
foreach pin [all_registers -edge_triggered -clock clk -clock_pins] { set s [get_property $pin slew_max_rise]; if {$s > 0.1} { puts "slew over 0.1 [get_full_name $pin] $s" } }
write_db $::env(VTX_SWAPPED_DB)
exit 0
