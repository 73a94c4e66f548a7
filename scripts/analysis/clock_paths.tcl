# Stage by stage clock paths of the earliest and latest clk sinks, at the slow
# corner with sign-off's RC scale (flow/layer_rc.tcl). Placement parasitics,
# or global-route ones after routing the database again when VTX_ROUTE is 1.
# Run through tests/checks/run_check.sh with RUN_SCRIPT pointing here.
set root [file normalize [file join [file dirname [info script]] .. ..]]

# LOAD
source [file join $root scripts load_slow.tcl]
vtx_load_slow $::env(VTX_CHECK_DB)
source [file join $root flow layer_rc.tcl]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

if {[info exists ::env(VTX_ROUTE)] && $::env(VTX_ROUTE)} {
  source $::env(FASTROUTE_TCL)
  source [file join $root flow route_layers.tcl]
  pin_access
  global_route -allow_congestion -congestion_iterations 30
  estimate_parasitics -global_routing
  puts "parasitics: global route"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement"
}

# PATHS
proc arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} { return 0 }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
  }
  return ""
}

proc show_path {pin} {
  set load [sta::sta_to_db_pin $pin]
  set stages {}
  while {1} {
    set net [$load getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set stages [linsert $stages 0 [list $driver $net $load]]
    set load [clock_input [$driver getInst]]
    if {$load eq ""} break
  }
  puts [format "%s at %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  puts [format "  %-48s %-15s %6s %6s %6s %8s" instance cell cell wire um arrival]
  foreach stage $stages {
    lassign $stage driver net load
    set inst [$driver getInst]
    set in [arrival [clock_input $inst]]
    set out [arrival $driver]
    set end [arrival $load]
    lassign [$inst getLocation] x y
    puts [format "  %-48s %-15s %6.3f %6.3f %6.0f %8.3f  at %.0f %.0f" [$inst getName] [[$inst getMaster] getName] \
      [expr {$out - $in}] [expr {$end - $out}] [span $net] $end [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
  }
}

set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
  lappend sinks [list $pin [get_property $pin arrival_max_rise]]
}
set sinks [lsort -real -index 1 $sinks]
show_path [lindex $sinks 0 0]
show_path [lindex $sinks end 0]
exit 0
