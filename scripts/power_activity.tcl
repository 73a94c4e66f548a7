# Power of the workload by clock gate, SRAM port, clock-tree level and flop
# pin, read from a sign-off run's own inputs: its final database, slow-corner
# parasitics, port loads and the workload activity of its gate-level
# simulation. Run by 'make power-activity'; writes four tables to
# VTX_POWER_OUT and fails on any input it cannot read.
#
#   gates.csv  each clock gate: open share (GATE high), registers and tree
#              cells below it, and their power
#   srams.csv  each SRAM: share of time with MEN, REN and WEN high per port
#   tree.csv   clock tree by level and master: count, mean load, power split
#              into the cells' internal power and the switching power of the
#              nets that they drive, sink pins and wire apart
#   flops.csv  flops by master and gate: power of the clock pin and of data
foreach name {VTX_SIGNOFF_DIR VTX_POWER_OUT VTX_SLOW_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "power_activity: $name is not set"
    exit 1
  }
}
set so $::env(VTX_SIGNOFF_DIR)
set spef $so/parasitics/slow_1p08V_125C.spef
foreach file [list $::env(VTX_SLOW_LIB) $so/power/macro0.lib $so/layout/final.odb $spef \
                $so/power/ports.sdc $so/activity/activity.tcl] {
  if {![file readable $file]} {
    puts stderr "power_activity: cannot read $file"
    exit 1
  }
}
file mkdir $::env(VTX_POWER_OUT)

read_liberty $::env(VTX_SLOW_LIB)
read_liberty $so/power/macro0.lib
read_db $so/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $so/power/ports.sdc
namespace eval ::so {}
source $so/activity/activity.tcl
set scene [sta::cmd_scene]

proc activity {pin} {
  set value [get_property $pin activity]
  if {[lindex $value 2] ne "user"} {
    puts stderr "power_activity: [get_full_name $pin] has no workload activity"
    exit 1
  }
  return $value
}
proc mw {watts} { format %.4f [expr {$watts * 1e3}] }

# CLOCK NETWORK
# Walk from the clk and hclk ports through buffers, inverters and clock gates. Each
# cell gets its level (1 below the port) and the gate above it.
set clock_cells {}
array set level {}
array set gate_of {}
array set below {}
set sinks {}
set front [list [list [get_nets clk] 0 ""] [list [get_nets hclk] 0 ""]]
while {[llength $front]} {
  set next {}
  foreach item $front {
    lassign $item net depth gate
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      set cell [get_property $inst ref_name]
      set name [get_full_name $inst]
      if {[regexp {^sg13g2_(buf|inv)_} $cell] || $cell eq "sg13g2_slgcp_1"} {
        if {[info exists level($name)]} continue
        set level($name) [expr {$depth + 1}]
        set gate_of($name) $gate
        lappend clock_cells $inst
        set below_gate $gate
        if {$cell eq "sg13g2_slgcp_1"} { set below_gate $name }
        set out [get_pins -of_objects $inst -filter "direction == output"]
        lappend next [list [get_nets -of_objects $out] [expr {$depth + 1}] $below_gate]
      } else {
        lappend sinks [list $inst $pin $gate]
      }
    }
  }
  set front $next
}
puts "power_activity: clock network walked, [clock format [clock seconds]]"
if {[llength $clock_cells] == 0 || [llength $sinks] == 0} {
  puts stderr "power_activity: no clock network below the clock ports"
  exit 1
}

# FLOPS
# The clock pin's share of a flop's internal power: the same flop with its
# data, scan, reset and output pins held still, whose internal power is then
# that of its clock pin alone
set flops {}
foreach item $sinks {
  lassign $item inst pin gate
  if {[string match sg13g2_*df* [get_property $inst ref_name]]} { lappend flops [list $inst $gate] }
}
array set full {}
foreach item $flops {
  set inst [lindex $item 0]
  set full([get_full_name $inst]) [sta::instance_power $inst $scene]
}
foreach item $flops {
  set inst [lindex $item 0]
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} continue
    if {[$pin net] eq "NULL"} continue
    # The duty from the table: reading it back from the tool after a change
    # propagates the whole design's activity again, once a pin
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($key)]} {
      puts stderr "power_activity: [get_full_name $pin] has no workload activity"
      exit 1
    }
    sta::set_power_pin_activity $pin 0 [lindex $::so::activity($key) 1]
  }
}
puts "power_activity: flop data held, [clock format [clock seconds]]"
array set gate_flops {}
set out [open $::env(VTX_POWER_OUT)/flops.csv w]
puts $out "gate,master,flops,clock_pin_mw,data_mw,total_mw"
array set flop_sum {}
foreach item $flops {
  lassign $item inst gate
  set key "$gate,[get_property $inst ref_name]"
  set still [sta::instance_power $inst $scene]
  lassign $full([get_full_name $inst]) internal switching leakage total
  set clock_part [lindex $still 0]
  if {![info exists flop_sum($key)]} { set flop_sum($key) {0 0.0 0.0 0.0} }
  lassign $flop_sum($key) count c d t
  set flop_sum($key) [list [incr count] [expr {$c + $clock_part}] \
    [expr {$d + $total - $clock_part}] [expr {$t + $total}]]
  if {![info exists gate_flops($gate)]} { set gate_flops($gate) {0 0.0} }
  lassign $gate_flops($gate) n p
  set gate_flops($gate) [list [incr n] [expr {$p + $total}]]
}
foreach key [lsort [array names flop_sum]] {
  lassign $flop_sum($key) count c d t
  puts $out "$key,$count,[mw $c],[mw $d],[mw $t]"
}
close $out
# The full activity again for the rest
source $so/activity/activity.tcl

puts "power_activity: flops done, [clock format [clock seconds]]"
# CLOCK GATES
set out [open $::env(VTX_POWER_OUT)/gates.csv w]
puts $out "gate,open_share,scan_enable_share,registers,tree_cells,register_mw,tree_mw,gate_mw"
array set tree_power {}
array set tree_count {}
foreach inst $clock_cells {
  set gate $gate_of([get_full_name $inst])
  if {[get_property $inst ref_name] eq "sg13g2_slgcp_1"} continue
  set power [lindex [sta::instance_power $inst $scene] 3]
  if {![info exists tree_power($gate)]} { set tree_power($gate) 0.0; set tree_count($gate) 0 }
  set tree_power($gate) [expr {$tree_power($gate) + $power}]
  incr tree_count($gate)
}
# Spare clock gates take their clock from a tie cell until an ECO uses them
set gates {}
foreach inst [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1"] {
  set name [get_full_name $inst]
  if {[info exists level($name)]} {
    lappend gates $inst
  } elseif {![string match spare_* $name]} {
    puts stderr "power_activity: clock gate $name is below neither clock port"
    exit 1
  }
}
set gate_names {}
foreach inst $gates { lappend gate_names [get_full_name $inst] }
foreach gate [concat [list ""] [lsort $gate_names]] {
  if {$gate eq ""} {
    set open 1.0
    set scan 0.0
    set gate_power 0.0
    set label "(no gate)"
  } else {
    set inst [get_cells $gate]
    set open [lindex [activity [get_pins $gate/GATE]] 1]
    set scan [lindex [activity [get_pins $gate/SCE]] 1]
    set gate_power [lindex [sta::instance_power $inst $scene] 3]
    set label $gate
  }
  lassign [expr {[info exists gate_flops($gate)] ? $gate_flops($gate) : {0 0.0}}] registers register_power
  set cells [expr {[info exists tree_count($gate)] ? $tree_count($gate) : 0}]
  set tree [expr {[info exists tree_power($gate)] ? $tree_power($gate) : 0.0}]
  puts $out "$label,[format %.4f $open],[format %.4f $scan],$registers,$cells,[mw $register_power],[mw $tree],[mw $gate_power]"
}
close $out

# SRAMS
set out [open $::env(VTX_POWER_OUT)/srams.csv w]
puts $out "sram,A_MEN,A_REN,A_WEN,B_MEN,B_REN,B_WEN,internal_mw,total_mw"
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $inst]
  set row [list $name]
  foreach pin {A_MEN A_REN A_WEN B_MEN B_REN B_WEN} {
    lappend row [format %.4f [lindex [activity [get_pins $name/$pin]] 1]]
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  lappend row [mw $internal] [mw $total]
  puts $out [join $row ,]
}
close $out

# CLOCK TREE BY LEVEL AND MASTER
# A net's switching power is split between sink pins and wire by their
# capacitance, which is how the switching power is computed
array set by_level {}
foreach inst $clock_cells {
  set name [get_full_name $inst]
  set key "$level($name),[get_property $inst ref_name]"
  set out_pin [get_pins -of_objects $inst -filter "direction == output"]
  set net [get_nets -of_objects $out_pin]
  set pins [$net pin_capacitance $scene max]
  set wire [$net wire_capacitance $scene max]
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  set share [expr {$pins + $wire > 0 ? $pins / ($pins + $wire) : 0.0}]
  if {![info exists by_level($key)]} { set by_level($key) {0 0.0 0.0 0.0 0.0 0.0} }
  lassign $by_level($key) count load i sp sw l
  set by_level($key) [list [incr count] [expr {$load + $pins + $wire}] [expr {$i + $internal}] \
    [expr {$sp + $switching * $share}] [expr {$sw + $switching * (1 - $share)}] [expr {$l + $leakage}]]
}
set out [open $::env(VTX_POWER_OUT)/tree.csv w]
puts $out "level,master,cells,mean_load_ff,internal_mw,switching_sink_pins_mw,switching_wire_mw,leakage_mw"
foreach key [lsort -dictionary [array names by_level]] {
  lassign $by_level($key) count load i sp sw l
  puts $out "$key,$count,[format %.1f [expr {$load / $count * 1e15}]],[mw $i],[mw $sp],[mw $sw],[mw $l]"
}
close $out
puts "power_activity: [llength $clock_cells] clock cells, [llength $sinks] clock sinks, [llength $flops] flops, [llength $gates] gates"
