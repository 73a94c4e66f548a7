source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::vtx_corner_spef $::env(RESULTS_DIR)/6_final.spef
set ::vtx_corner_report $::env(REPORTS_DIR)/6_status_corners.rpt
source [file join $::env(VTX_FLOW) final_corners.tcl]
set block [ord::get_db_block]
set fh [open $::env(VTX_STATUS_REPORT) w]

# NEW AND MOVED PATHS
# Every path into and out of the taken spare flops, and into the read-data
# registers whose input moved, per corner
set taken {}
set source [open $::env(VTX_STATUS_SPARES)]
foreach line [split [read $source] "\n"] {
  if {[llength $line] == 2} { lappend taken $line }
}
close $source
set flops {}
foreach entry $taken {
  lassign $entry name role
  set inst [$block findInst $name]
  if {[string match "sg13g2_sdfrbpq*" [[$inst getMaster] getName]]} { lappend flops [list $name $role] }
}
set moved {}
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.hrdata\\?\[[0-2]\\?\]} [$inst getName]]} { lappend moved [$inst getName] }
}
puts $fh "# Worst slack, ns, of the paths through the fix (eco/status_report.tcl)"
puts $fh [format "%-34s %-8s %-6s %9s %9s" point role corner setup hold]
set worst_setup 1e9
set worst_hold 1e9
proc status_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} { return "" }
  return [get_property [lindex $paths 0] slack]
}
foreach corner [get_scenes] {
  set points {}
  foreach entry $flops {
    lassign $entry name role
    lappend points [list "$name/D" $role -to [get_pins $name/D]]
    lappend points [list "$name/Q" $role -from [get_pins $name/CLK]]
  }
  foreach name $moved {
    lappend points [list "$name/D" read_data -to [get_pins [string map {\\ ""} $name]/D]]
  }
  foreach point $points {
    lassign $point label role way pins
    set setup [status_slack -scenes $corner -path_delay max $way $pins]
    set hold [status_slack -scenes $corner -path_delay min $way $pins]
    if {$setup eq "" || $hold eq ""} {
      error "status report: no timed path at $label in $corner"
    }
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    puts $fh [format "%-34s %-8s %-6s %9.3f %9.3f" $label $role $corner $setup $hold]
  }
}
puts $fh [format "worst new-path slack: setup %.3f ns, hold %.3f ns" $worst_setup $worst_hold]

# REWIRED NETS
# Slew, capacitance and fanout against the library's limits at each corner
set nets {}
set source [open $::env(VTX_STATUS_NETS)]
foreach name [split [read $source] "\n"] {
  if {$name ne "" && [$block findNet $name] ne "NULL"} { lappend nets $name }
}
close $source
puts $fh "\n# [llength $nets] rewired nets"
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violators [sta::redirect_string_end]
set violating [dict create]
foreach line [split $violators "\n"] {
  if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} { dict set violating $pin 1 }
}
set misses 0
foreach name $nets {
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    if {[dict exists $violating [get_full_name $pin]]} {
      puts $fh "VIOLATED $name at [get_full_name $pin]"
      incr misses
    }
  }
}
puts $fh "rewired nets over a slew, capacitance or fanout limit: $misses"
puts $fh "\n# Whole design\n$violators"
close $fh
puts "status report: $::env(VTX_STATUS_REPORT) written"

# The new paths must meet setup and the hold goal, and the rewired nets every limit
set hold_goal 0.020
if {$worst_setup < 0 || $worst_hold < $hold_goal || $misses > 0} {
  error [format "status report: new paths at setup %.3f ns, hold %.3f ns (goal %.3f), %d rewired nets over a limit" \
    $worst_setup $worst_hold $hold_goal $misses]
}
