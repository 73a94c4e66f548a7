proc report_port_timing {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  # One line per port and check: port, direction, check, figure and slack
  set lines {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction ni {input output}} continue
    set checks [expr {$direction eq "input" ? {setup max hold min} : {max max min min}}]
    foreach {check min_max} $checks {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -to $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
      }
      set worst ""
      foreach end $ends {
        if {[$end is_unconstrained]} continue
        if {$worst eq "" || [$end slack] < [$worst slack]} {
          set worst $end
        }
      }
      if {$worst eq ""} {
        lappend lines [list $name $direction $check none none]
        continue
      }

      # An input's figure is its setup or hold time at the clock port, from
      # the data delay, the register's own check and the capture clock's
      # delay. An output's is its clock to output time. Uncertainty counts
      # only in the slack.
      set arrival [sta::time_sta_ui [$worst data_arrival_time]]
      if {$direction eq "input"} {
        set start [sta::time_sta_ui [[[$worst path] start_path] arrival]]
        set data [expr {$arrival - $start}]
        set margin [sta::time_sta_ui [$worst margin]]
        set clock [sta::time_sta_ui [$worst target_clk_delay]]
        set figure [expr {$check eq "setup" ? $data + $margin - $clock : $clock + $margin - $data}]
      } else {
        set figure $arrival
      }
      lappend lines [list $name $direction $check [format %.4f $figure] [format %.4f [sta::time_sta_ui [$worst slack]]]]
    }
  }

  set fh [open $file w]
  foreach line [lsort -dictionary -index 0 $lines] {
    puts $fh [join $line " "]
  }
  close $fh
  puts "view_timing: [llength $lines] port checks written to $file"
}
