# Trial of the ECO's clock-slew repair (flow/eco_clock.tcl) on a database
# with a tree, at the slow corner with sign-off's RC scale and placement
# parasitics. VTX_ECO_CLOCK_SLEW lowers the slew bar so that sinks are found.
# Each sink that the repair moves must keep its depth (cells from the clock
# port), and its slew must fall below the bar; otherwise the trial fails.
# Run through tests/checks/run_check.sh with RUN_SCRIPT pointing here.
set root [file normalize [file join [file dirname [info script]] .. ..]]

# LOAD
source [file join $root scripts load_slow.tcl]
vtx_load_slow $::env(VTX_CHECK_DB)
source [file join $root flow layer_rc.tcl]
estimate_parasitics -placement

# VTX_ECO_CLOCK_TCL may name another copy of the repair, to see the trial fail
if {[info exists ::env(VTX_ECO_CLOCK_TCL)]} {
  source $::env(VTX_ECO_CLOCK_TCL)
} else {
  source [file join $root flow eco_clock.tcl]
}
set ::eco_clock_slew $::env(VTX_ECO_CLOCK_SLEW)

# Cells between the clock port and a pin
proc clock_depth {iterm} {
  set depth 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    incr depth
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      error "no clock input on [$inst getName] ([[$inst getMaster] getName])"
    }
    set net [$input getNet]
  }
  return $depth
}

set over [eco_clock_sinks_over]
if {[llength $over] == 0} {
  error "no clock sink over $::eco_clock_slew ns: nothing to try"
}
set before [dict create]
foreach pin $over {
  set iterm [sta::sta_to_db_pin $pin]
  dict set before [get_full_name $pin] [list $iterm [clock_depth $iterm] [get_property $pin slew_max_rise]]
}
eco_buffer_clock_sinks
estimate_parasitics -placement

set failed 0
dict for {name entry} $before {
  lassign $entry iterm depth slew
  set pin [sta::find_pin $name]
  set depth_after [clock_depth $iterm]
  set slew_after [get_property $pin slew_max_rise]
  set ok [expr {$depth_after == $depth && $slew_after <= $::eco_clock_slew}]
  if {!$ok} {
    incr failed
  }
  puts [format "%s %s depth %d -> %d, slew %.3f -> %.3f ns" \
    [expr {$ok ? "PASS" : "FAIL"}] $name $depth $depth_after $slew $slew_after]
}
puts "eco clock copy: [dict size $before] sinks over $::eco_clock_slew ns, $failed failed"
if {$failed} {
  exit 1
}
