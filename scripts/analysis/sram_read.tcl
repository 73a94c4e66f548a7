source [file join [file dirname [info script]] load_timing.tcl]
load_timing

# MACROS
set srams {}
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend srams [get_full_name [get_cells [$instance getName]]]
  }
}
if {$srams eq {}} {
  error "no SRAM macro in the database"
}
set srams [lsort -dictionary $srams]

proc report_text {args} {
  sta::redirect_string_begin
  {*}$args
  return [sta::redirect_string_end]
}

proc literal {text} {
  regsub -all {[].[$^()*+?{}|\\]} $text {\\&} text
  return $text
}

proc pick_line {lines pattern what sram} {
  foreach line $lines {
    if {[regexp -- $pattern $line]} {
      return $line
    }
  }
  error "report section missing for $sram: $what"
}

proc number {line what sram} {
  if {![regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)} $line -> delay time]} {
    error "unreadable line for $sram ($what): $line"
  }
  return [list $delay $time]
}

# WORST READ OF EACH SRAM
set rows {}
set report [open [file join $::analysis_out sram_read.rpt] w]
foreach sram $srams {
  set clock_pin [get_pins -quiet $sram/A_CLK]
  set outputs [get_pins -quiet $sram/A_DOUT*]
  if {$clock_pin eq {} || $outputs eq {}} {
    error "$sram has no A_CLK or A_DOUT pin"
  }
  set paths [find_timing_paths -path_delay max -from $clock_pin -through $outputs -group_path_count 1 -endpoint_path_count 1]
  if {$paths eq {}} {
    error "no timed path from $sram/A_CLK through A_DOUT"
  }
  set path [lindex $paths 0]
  set end_pin [get_property $path endpoint]
  set end [get_full_name $end_pin]
  set capture_clock [get_full_name [get_property $path endpoint_clock_pin]]
  set between [expr {[llength [get_property $path points]] - 2}]

  set text [report_text report_checks -path_delay max -from $clock_pin -through $outputs \
    -format full_clock_expanded -digits 3]
  puts $report $text
  set lines [split $text \n]
  set split [lsearch -regexp $lines {data arrival time}]
  if {$split < 0 || [string first "Endpoint: [get_full_name [get_cells -of_objects $end_pin]]" $text] < 0} {
    error "report section missing for $sram: the path to $end"
  }
  set launch [lrange $lines 0 $split]
  set capture [lrange $lines $split+1 end]

  set sram_line [pick_line $launch "\\s[literal $sram/A_CLK] \\(" "SRAM clock pin" $sram]
  set output_line [pick_line $launch "\\s[literal $sram/A_DOUT]\\\[\\d+\\\] \\(" "A_DOUT" $sram]
  set edge_line [pick_line $capture {clock clk \(rise edge\)} "capture edge" $sram]
  if {$::clock_tree_built} {
    set capture_line [pick_line $capture "\\s[literal $capture_clock] \\(" "capture clock pin" $sram]
  } else {
    set capture_line [pick_line $capture {clock network delay \(ideal\)} "ideal clock" $sram]
  }
  set pessimism_line [pick_line $capture {clock reconvergence pessimism} "clock reconvergence pessimism" $sram]
  set setup_line [pick_line $capture {library setup time} "library setup time" $sram]
  set slack_line [pick_line $capture {slack \((MET|VIOLATED)\)} "slack" $sram]

  set sram_arrival [lindex [number $sram_line "SRAM clock pin" $sram] 1]
  set data_out [lindex [number $output_line "A_DOUT" $sram] 0]
  set period [lindex [number $edge_line "capture edge" $sram] 1]
  set capture_arrival [expr {[lindex [number $capture_line "capture clock" $sram] 1] - $period}]
  set pessimism [lindex [number $pessimism_line "pessimism" $sram] 0]
  set setup [expr {-[lindex [number $setup_line "setup" $sram] 0]}]
  if {![regexp {^\s*(-?\d+\.\d+)\s+slack} $slack_line -> slack]} {
    error "unreadable slack line for $sram: $slack_line"
  }
  if {![regexp {([\^v]) \S+/(A_DOUT\[\d+\])} $output_line -> edge output]} {
    error "unreadable A_DOUT line for $sram: $output_line"
  }

  # Liberty delay of the same arc and edge, before the derate
  set arc [report_text report_dcalc -from $clock_pin -to [get_pins $sram/$output] -digits 3]
  set liberty ""
  set found 0
  foreach line [split $arc \n] {
    if {[string trim $line] eq "A_CLK ^ -> $output $edge"} {
      set found 1
    } elseif {$found && [regexp {^Delay = (\d+\.\d+)} $line -> liberty]} {
      break
    }
  }
  if {$liberty eq ""} {
    error "report section missing for $sram: Liberty delay of A_CLK to $output"
  }

  # The capture clock's offset is what the check sees: capture arrival less
  # the SRAM clock pin arrival, with the common path's pessimism given back.
  set offset [expr {$capture_arrival + $pessimism - $sram_arrival}]
  puts "$sram to $end"
  foreach line [list $sram_line $output_line $capture_line $pessimism_line $setup_line $slack_line] {
    puts "  [string trim $line]"
  }
  lappend rows [list $sram $end $sram_arrival $data_out $liberty $setup $capture_arrival $offset $slack [expr {$slack - $offset}] $between $capture_clock]
}
close $report

# NOMINAL CLOCK OFFSET
# The same two clock pins with the derates removed, so the offset is that of
# the tree itself; none before the tree
unset_timing_derate
set nominal {}
foreach row $rows {
  if {$::clock_tree_built} {
    set sram_time [get_property [get_pins [lindex $row 0]/A_CLK] arrival_max_rise]
    set capture_time [get_property [get_pins [lindex $row end]] arrival_max_rise]
    lappend nominal [lreplace $row end end [format %.3f [expr {$capture_time - $sram_time}]]]
  } else {
    lappend nominal [lreplace $row end end -]
  }
}
set rows $nominal

# TABLE
set lines [list [format "%-44s %-40s %7s %7s %7s %6s %7s %7s %7s %7s %5s %7s" \
  SRAM "capture flop" "clock" "to DOUT" "Liberty" setup capture offset slack "at 0" pins nominal]]
lappend lines [format "%-44s %-40s %7s %7s %7s %6s %7s %7s %7s %7s %5s %7s" \
  "" "" "ns" "ns" "ns" "ns" "ns" "ns" "ns" "ns" "" "ns"]
foreach row $rows {
  lappend lines [format "%-44s %-40s %7.3f %7.3f %7.3f %6.3f %7.3f %7.3f %7.3f %7.3f %5d %7s" {*}$row]
}
set worst [lindex [lsort -real -index 8 $rows] 0]
lappend lines "" "worst: [lindex $worst 0] to [lindex $worst 1], slack [format %.3f [lindex $worst 8]] ns, offset [format %.3f [lindex $worst 7]] ns"
lappend lines "clock: SRAM clock pin arrival (late)" \
  "to DOUT: clock to A_DOUT as timed, derate included" \
  "Liberty: the same arc and edge without derate" \
  "capture: capture clock arrival at the flop (early)" \
  "offset: capture less SRAM clock, with the common path's pessimism given back" \
  "at 0: slack less offset, the slack with the capture clock at the SRAM clock" \
  "pins: path points between A_DOUT and the capture pin" \
  "nominal: capture less SRAM clock arrival without derates"
set text [open [file join $::analysis_out sram_read.txt] w]
puts ""
foreach line $lines {
  puts $line
  puts $text $line
}
close $text
puts "written: [file join $::analysis_out sram_read.txt], [file join $::analysis_out sram_read.rpt]"
