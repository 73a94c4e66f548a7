source [file join [file dirname [info script]] load_timing.tcl]
load_timing

# STALL NET
set stall_drivers {}
foreach pin [stall_gates] {
  dict set stall_drivers [get_full_name $pin] 1
  puts "stall gate: [get_full_name $pin] ([get_property [get_cells -of_objects $pin] ref_name])"
}
foreach flop $::stall_flops {
  puts "res_valid flop: [get_full_name $flop]"
}

# ENDPOINTS
# Every endpoint of res_ready, and every endpoint that the res_valid flop
# reaches through the stall gate, with the worst path of each. The timer
# frees a search's paths at the next search, so each is read at once.
proc read_paths {paths} {
  global stall_drivers worst
  foreach path $paths {
    set end_pin [get_property $path endpoint]
    set end [get_full_name $end_pin]
    set slack [get_property $path slack]
    if {[dict exists $worst $end] && [lindex [dict get $worst $end] 3] <= $slack} continue
    set start [get_full_name [get_property $path startpoint]]
    set unit [unit_of $end_pin]

    set stalled 0
    foreach point [get_property $path points] {
      if {[dict exists $stall_drivers [get_full_name [get_property $point pin]]]} {
        set stalled 1
      }
    }

    if {[get_property $end_pin is_port]} {
      set class port
    } elseif {[is_gate_enable $end_pin]} {
      set class gate
    } elseif {[is_sram_enable $end_pin]} {
      set class sram
    } elseif {[is_register [get_cells -of_objects $end_pin]]} {
      set class register
    } else {
      error "endpoint $end of the stall is no clock gate, SRAM enable, register or port"
    }

    # Capture clock arrival at the endpoint, counted from its own edge; zero
    # with ideal clocks
    if {[$path target_clk] eq "NULL"} {
      set clock_arrival ""
    } else {
      set clock_arrival [time_ns [$path target_clk_delay]]
    }
    set data_arrival [time_ns [$path data_arrival_time]]
    set setup [time_ns [$path margin]]
    dict set worst $end [list $end $class $unit $slack $clock_arrival $data_arrival $setup $start $stalled]
  }
}

set worst {}
set ready_paths [find_timing_paths -path_delay max -from [get_ports res_ready] -group_path_count 100000000 -endpoint_path_count 1]
if {$ready_paths eq {}} {
  error "no timed path from res_ready"
}
read_paths $ready_paths
set valid_paths [find_timing_paths -path_delay max -from $::stall_flops -through [dict keys $stall_drivers] \
  -group_path_count 100000000 -endpoint_path_count 1]
if {$valid_paths eq {}} {
  error "no timed path from the res_valid flop through the stall gate"
}
read_paths $valid_paths

# WORST RES_READY PATH
# Its input delay counts from the clock arrival at the register nearest the
# mean, which the line of the external delay gives back.
sta::redirect_string_begin
report_checks -path_delay max -from [get_ports res_ready] -format full_clock_expanded -digits 3
set path_text [sta::redirect_string_end]
set report [open [file join $::analysis_out stall.rpt] w]
puts $report $path_text
close $report
if {![regexp -line {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v] input external delay} $path_text -> budget external]} {
  error "report section missing: input external delay of res_ready"
}
set reference [expr {$external - $budget}]
set rows [dict values $worst]

# TABLE
# One row for each class and unit, and one for the whole class
set summary {}
foreach row $rows {
  lassign $row end class unit slack clock_arrival data_arrival setup start stalled
  foreach key [list [list $class all] [list $class $unit]] {
    if {![dict exists $summary $key]} {
      dict set summary $key [list 0 0 1e9 {} {} {} {} 1e9 0]
    }
    lassign [dict get $summary $key] count failing least worst_end worst_clock worst_data worst_setup earliest bypass
    incr count
    if {$slack < 0} {
      incr failing
    }
    if {$slack < $least} {
      lassign [list $slack $end $clock_arrival $data_arrival $setup] least worst_end worst_clock worst_data worst_setup
    }
    if {$clock_arrival ne ""} {
      set earliest [expr {min($earliest, $clock_arrival)}]
    }
    if {!$stalled} {
      incr bypass
    }
    dict set summary $key [list $count $failing $least $worst_end $worst_clock $worst_data $worst_setup $earliest $bypass]
  }
}

proc show {value} {
  if {$value eq "" || $value == 1e9} {
    return "-"
  }
  return [format %.3f $value]
}

set lines [list "endpoints of res_ready and of the stall net: [llength $rows]" \
  "res_ready budget $::env(VTX_RES_READY_NS) ns counts from a clock arrival of [format %.3f $reference] ns" ""]
lappend lines [format "%-8s %-18s %5s %7s %7s %7s %7s %6s %8s %7s  %s" \
  class unit count failing "worst" clock data setup earliest bypass "worst endpoint"]
lappend lines [format "%-8s %-18s %5s %7s %7s %7s %7s %6s %8s %7s" "" "" "" "" ns ns ns ns ns ""]
foreach class {gate sram register port} {
  foreach key [lsort [lmap key [dict keys $summary] { if {[lindex $key 0] ne $class} continue; set key }]] {
    lassign [dict get $summary $key] count failing least worst_end worst_clock worst_data worst_setup earliest bypass
    lappend lines [format "%-8s %-18s %5d %7d %7s %7s %7s %6s %8s %7d  %s" $class [lindex $key 1] $count $failing \
      [show $least] [show $worst_clock] [show $worst_data] [show $worst_setup] [show $earliest] $bypass $worst_end]
  }
}
lappend lines "" "worst, clock, data and setup: the worst endpoint's slack, capture clock arrival (early), data arrival and setup" \
  "earliest: the earliest capture clock arrival of the row" \
  "bypass: endpoints whose worst path misses the stall gate, where synthesis folded the stall into their own logic"

set text [open [file join $::analysis_out stall.txt] w]
foreach line $lines {
  puts $line
  puts $text $line
}
close $text

set tsv [open [file join $::analysis_out stall.tsv] w]
puts $tsv [join {endpoint class unit slack clock_arrival data_arrival setup startpoint through_stall} \t]
foreach row [lsort -real -index 3 $rows] {
  lassign $row end class unit slack clock_arrival data_arrival setup start stalled
  puts $tsv [join [list $end $class $unit [format %.3f $slack] [show $clock_arrival] [format %.3f $data_arrival] \
    [format %.3f $setup] $start $stalled] \t]
}
close $tsv

puts "written: [file join $::analysis_out stall.txt], [file join $::analysis_out stall.tsv], [file join $::analysis_out stall.rpt]"
