source [file join [file dirname [info script]] load_timing.tcl]
load_timing

# SETTINGS
set slack_limit 0.0
if {[info exists ::env(VTX_SLACK_LIMIT)]} {
  set slack_limit $::env(VTX_SLACK_LIMIT)
}
set chain_limit 4
if {[info exists ::env(VTX_CHAIN_LIMIT)]} {
  set chain_limit $::env(VTX_CHAIN_LIMIT)
}
set families {stall_gate stall_sram stall_other sram_read kernel_mask kernel_request track row_data scan_rows repair_chain port other}

# STALL NET
set stall_drivers {}
foreach pin [stall_gates] {
  dict set stall_drivers [get_full_name $pin] 1
}
set stall_starts {}
foreach flop $::stall_flops {
  dict set stall_starts [get_full_name $flop] 1
}

# ENDPOINTS
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -slack_max $slack_limit] {
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
    dict set worst $end [list $slack $path]
  }
}
if {[dict size $worst] == 0} {
  error "no endpoint has setup slack below $slack_limit ns (worst slack [format %.3f [time_ns [sta::worst_slack_cmd max]]] ns), so there is nothing to sort; raise VTX_SLACK_LIMIT"
}

proc register_group {name} {
  regsub {\$_.*$} $name {} name
  regsub -all {\[\d+\]} $name {[*]} name
  return $name
}

# CLASSIFICATION
# A path takes the first family whose rule it meets, in the order of the
# list above, so a stall path into a touched-row gate is a stall path. Every
# path from res_ready is a stall path, because synthesis folds the stall into
# some enables of its own and those paths miss the stall gate. From the
# res_valid flop only the paths through the stall gate are.
set rows {}
foreach {end entry} $worst {
  lassign $entry slack path
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set start_unit [unit_of $start_pin]
  set end_unit [unit_of $end_pin]
  set start_instance [expr {$start_unit eq "port" ? $start : [get_full_name [get_cells -of_objects $start_pin]]}]
  set end_instance [expr {$end_unit eq "port" ? $end : [get_full_name [get_cells -of_objects $end_pin]]}]

  set stalled 0
  set run 0
  set longest 0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[dict exists $stall_drivers $name]} {
      set stalled 1
    }
    if {[get_property $pin is_port]} continue
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {$instance eq $previous} continue
    set previous $instance
    if {[regexp {^rebuffer\d+$} $instance]} {
      incr run
      set longest [expr {max($longest, $run)}]
    } else {
      set run 0
    }
  }

  set unit $end_unit
  if {$start eq "res_ready" || ($stalled && [dict exists $stall_starts $start_instance])} {
    if {[is_gate_enable $end_pin]} {
      set family stall_gate
    } elseif {[is_sram_enable $end_pin]} {
      set family stall_sram
    } else {
      set family stall_other
    }
  } elseif {[is_memory_pin $start_pin]} {
    set family sram_read
  } elseif {$start_unit eq "u_kernel" && [regexp {^u_scan\.g_(touched\[\d+\]\.rows|buffer_gate\[\d+\]\.touched_gate)} $end_instance]} {
    set family kernel_mask
  } elseif {$start_unit eq "u_kernel" && [string match g_bank* $end_unit]} {
    set family kernel_request
  } elseif {[string match g_bank* $start_unit] && $end_unit eq "u_scan"} {
    set family row_data
    set unit "$start_unit -> u_scan"
  } elseif {$start_unit eq "u_input" && $end_unit ne "port"} {
    set family track
    set unit "u_input -> $end_unit"
  } elseif {$start_unit eq "u_scan" && $end_unit in {u_scan u_peak_list}} {
    set family scan_rows
  } elseif {$longest > $chain_limit} {
    set family repair_chain
  } elseif {$start_unit eq "port" || $end_unit eq "port"} {
    set family port
    set unit [expr {$start_unit eq "port" ? $end_unit : $start_unit}]
  } else {
    set family other
    set unit "$start_unit -> $end_unit"
  }
  lappend rows [list $end $family $unit $slack $start [$path check_role] $longest \
    [register_group $start_instance] [register_group $end_instance]]
}

# CROSS-CHECK WITH THE TIMER
# Every endpoint below zero must be here once, so the sum of their slacks is
# the timer's total negative slack.
set total 0.0
foreach row $rows {
  set total [expr {$total + min(0.0, [lindex $row 3])}]
}
set timer_total [time_ns [sta::total_negative_slack_cmd max]]
if {$slack_limit >= 0 && abs($total - $timer_total) > 0.001} {
  error "endpoints sorted sum to [format %.3f $total] ns of negative slack, the timer's total is [format %.3f $timer_total] ns"
}

# TABLES
set summary {}
set by_group {}
foreach row $rows {
  lassign $row end family unit slack start check longest start_group end_group
  foreach {table key} [list summary [list $family $unit] by_group [list $family "$start_group -> $end_group"]] {
    if {[dict exists [set $table] $key]} {
      lassign [dict get [set $table] $key] count least negative chained
    } else {
      lassign {0 1e9 0.0 0} count least negative chained
    }
    dict set $table $key [list [incr count] [expr {min($least, $slack)}] [expr {$negative + min(0.0, $slack)}] \
      [expr {$chained + ($longest > $chain_limit)}]]
  }
}

proc table_lines {table families heading} {
  set width [string length $heading]
  foreach key [dict keys $table] {
    set width [expr {max($width, [string length [lindex $key 1]])}]
  }
  set lines [list [format "%-13s %-*s %6s %10s %10s %8s" family $width $heading count "worst ns" "TNS ns" chained]]
  foreach family $families {
    set keys [lsort [lmap key [dict keys $table] { if {[lindex $key 0] ne $family} continue; set key }]]
    foreach key $keys {
      lassign [dict get $table $key] count least negative chained
      lappend lines [format "%-13s %-*s %6d %10.3f %10.3f %8d" $family $width [lindex $key 1] $count $least $negative $chained]
    }
  }
  return $lines
}

set lines [list "endpoints with setup slack below $slack_limit ns at the slow corner, one path each: [llength $rows]" \
  "worst slack [format %.3f [time_ns [sta::worst_slack_cmd max]]] ns, total negative slack [format %.3f $timer_total] ns" \
  "precedence: [join $families {, }]" \
  "chained: paths through more than $chain_limit rebuffer cells in a row" ""]
lappend lines {*}[table_lines $summary $families unit] "" {*}[table_lines $by_group $families "start group -> end group"]
set text [open [file join $::analysis_out families.txt] w]
foreach line $lines {
  puts $line
  puts $text $line
}
close $text

set tsv [open [file join $::analysis_out families.tsv] w]
puts $tsv [join {endpoint family unit slack startpoint check rebuffers_in_row} \t]
foreach row [lsort -real -index 3 $rows] {
  lassign $row end family unit slack start check longest
  puts $tsv [join [list $end $family $unit [format %.3f $slack] $start $check $longest] \t]
}
close $tsv
puts "written: [file join $::analysis_out families.txt], [file join $::analysis_out families.tsv]"
