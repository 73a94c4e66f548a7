source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco_in.odb 5_0_eco_in.sdc
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(FASTROUTE_TCL)
source [file join $::env(VTX_FLOW) route_layers.tcl]
set block [ord::get_db_block]

# PARASITICS
# Fill cells go before the estimate: removing them after it stopped the next
# repair_design with EST-0104 once they had been joined to the supplies
remove_fillers

# Nets that the repair creates or changes get the placement estimate, every
# other net keeps its extracted wires from the SPEF read over it
estimate_parasitics -placement

# extract_parasitics rewrites every wire of the database that it runs on as an
# ordered tree and drops the router's patch rectangles. The detailed router
# then misreads the kept wires (DRT-1010 at the off-grid SRAM and port pins,
# 440,000 violations with those nets removed), and a database written after it
# has lost its patches. So each extraction runs in a session of its own on a
# written copy, and this session only reads the SPEF.
set extract_script [file join $::env(OBJECTS_DIR) 5_4_eco_extract.tcl]
set fh [open $extract_script w]
puts $fh {source $::env(SCRIPTS_DIR)/load.tcl}
puts $fh {load_design $::env(VTX_ECO_DB).odb 5_0_eco_in.sdc}
puts $fh {::vtx_rc::extract_and_read $::env(RESULTS_DIR)/$::env(VTX_ECO_DB).spef}
close $fh

# Clock sinks over their slew, and their repair
source [file join $::env(VTX_FLOW) eco_clock.tcl]
# Open segments that the router leaves in a wire
source [file join $::env(VTX_FLOW) route_opens.tcl]

# A round is clean only with this much hold left at fast. The repair judges
# the clock nets that it has just edited on the placement estimate, which put
# the memory and capture gates of banks 2 and 3 0.15 ns early behind the copy
# of their clock driver. A round that ended at +7.5 ps then passed as clean,
# and no round repaired on the routed clock (runs/21).
set ::eco_hold_target 0.025

proc eco_measure {round name} {
  # Placement estimates under the SPEF, as in the first round. Left on global
  # route estimates, the next round's repair_design stopped with RSZ-0074 on
  # a net whose guides predated the last round's edits.
  estimate_parasitics -placement

  set ::env(VTX_ECO_DB) $name
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $::extract_script \
    >& $::env(LOG_DIR)/5_4_eco_extract_$round.log

  # Functional mode, extracted wires per corner
  set ::vtx_corner_spef $::env(RESULTS_DIR)/$name.spef
  set ::vtx_corner_report $::env(REPORTS_DIR)/5_4_eco_$round.rpt
  source [file join $::env(VTX_FLOW) final_corners.tcl]
  set result [dict create \
    setup [sta::worst_slack -scene slow -max] \
    setup_tns [sta::total_negative_slack -scene slow -max] \
    hold [sta::worst_slack -scene fast -min] \
    hold_tns [sta::total_negative_slack -scene fast -min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count] \
    clock_slew [llength [eco_clock_sinks_over]]]

  dict set result partial [vtx_partial_nets]

  # Test inputs free, which covers the shift paths
  unset_case_analysis [get_ports {scan_en test_mode}]
  dict set result hold_free [sta::worst_slack -min]
  set_case_analysis 0 [get_ports {scan_en test_mode}]

  puts "eco: round $round, [llength [dict get $result partial]] nets partly annotated [join [dict get $result partial] { }]"
  puts [format "eco: round %d, setup at slow WNS %.3f TNS %.3f, hold at fast WNS %.3f TNS %.3f, hold with scan free %.3f, slew %d, capacitance %d, fanout %d, clock pins over %.2f ns %d" \
    $round {*}[lmap key {setup setup_tns hold hold_tns hold_free slew capacitance fanout} {dict get $result $key}] \
    $::eco_clock_slew [dict get $result clock_slew]]
  dict set result slack [expr {min([dict get $result setup], [dict get $result hold] - $::eco_hold_target,
    [dict get $result hold_free] - $::eco_hold_target)}]
  dict set result electrical [expr {[dict get $result slew] + [dict get $result capacitance] + [dict get $result fanout] \
    + [dict get $result clock_slew]}]
  return $result
}

# Input pins still over their slew limit get a buffer at the pin. An SRAM
# address pin behind an o21ai_1 kept 0.65 ns against its 0.60 ns limit through
# two rounds of repair_design, because the slew comes from the gate's input.
proc eco_buffer_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [get_property $pin direction] ne "input"} continue
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list $x $y] \
      -buffer_name eco_slew_ -net_name eco_slew_net_
    incr count
  }
  puts "eco: $count input pins over their slew limit buffered"
}

# The better round misses setup, or hold by its target, then has fewer slew,
# capacitance and fanout violations, then more slack; slack within 5 ps counts
# as equal
proc eco_better {a b} {
  set miss_a [expr {min(0.0, [dict get $a slack])}]
  set miss_b [expr {min(0.0, [dict get $b slack])}]
  if {abs($miss_a - $miss_b) >= 0.005} {
    return [expr {$miss_a > $miss_b}]
  }
  if {[dict get $a electrical] != [dict get $b electrical]} {
    return [expr {[dict get $a electrical] < [dict get $b electrical]}]
  }
  return [expr {[dict get $a slack] >= [dict get $b slack] + 0.005}]
}

proc eco_inst_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt

# BEFORE THE ECO
set start [clock seconds]
set results(0) [eco_measure 0 5_0_eco_in]
# A routed database with an open segment can't pass through: its nets are
# routed again in the first round
set opens_in [vtx_open_segments $block]
puts "eco: round 0, [llength $opens_in] nets with an open segment [join $opens_in { }]"
dict set results(0) drc [expr {[llength $opens_in] + [llength [dict get $results(0) partial]]}]
set reroute [concat $opens_in [dict get $results(0) partial]]
set best 0

# ROUNDS
# Rounds go on until one is clean, and the best one without routing or
# antenna violations is kept. A round that is worse than the one before does
# not end the ECO, since the next round repairs on the extracted wires of the
# nets that it added (a fanout repair on the stall net, sized on the
# placement estimate, missed setup by 64 ps once routed).
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  set round_start [clock seconds]
  remove_fillers
  set before_inst [dict create]
  foreach inst [$block getInsts] {
    dict set before_inst [$inst getName] [eco_inst_state $inst]
  }
  set before_net [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before_net [$net getName] [eco_net_pins $net]
  }

  # Repair
  # The margins cover only the reroute of the touched nets, since every other
  # net is judged on its extracted wires
  global_route -start_incremental
  eco_buffer_clock_sinks
  eco_balance_clock_leaves
  repair_design -slew_margin 5 -cap_margin 5 -match_cell_footprint
  # Buffer removal deletes a net inside the incremental route. A round that
  # had removed one buffer stopped with signal 11 in the reroute.
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -match_cell_footprint -skip_buffer_removal
  # Hold is repaired with the test inputs free, as in the flow, so that the
  # shift paths are repaired too
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  eco_buffer_slew_pins

  # Legalize new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_inst $name] && [lindex [dict get $before_inst $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Touched nets
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $before_net $name] || [dict get $before_net $name] ne [eco_net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        if {![dict exists $before_inst $inst_name] || [dict get $before_inst $inst_name] ne [eco_inst_state $inst]} {
          set changed 1
          break
        }
      }
    }
    if {$changed || $name in $reroute} {
      lappend touched $name
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  set fh [open $::env(REPORTS_DIR)/5_4_eco_nets_$round.txt w]
  puts $fh [join $touched "\n"]
  close $fh
  puts "eco: round $round, [llength $touched] nets rerouted, [expr {[dict size $before_net] - [llength $touched]}] kept"

  # Route
  file delete $drc_report
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
  # Global route ends this session's incremental runs with some congestion,
  # which the detailed router clears, so the diode reroute is allowed it too
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas -allow_congestion
    detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
    incr antenna_rounds
  }
  set opens [vtx_reroute_open_segments $block $route_args $drc_report]
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas_$round.log]
  set drc 0
  if {[file exists $drc_report]} {
    set fh [open $drc_report]
    set drc [regexp -all -line {^violation type} [read $fh]]
    close $fh
  }
  # An open segment counts as a routing violation
  incr drc [llength $opens]
  if {![design_is_routed]} {
    error "eco: round $round left unrouted nets"
  }

  # Supplies and fill
  source [file join $::env(VTX_FLOW) connect.tcl]
  filler_placement $::env(FILL_CELLS)
  check_placement

  write_db $::env(RESULTS_DIR)/5_4_eco_$round.odb
  set results($round) [eco_measure $round 5_4_eco_$round]
  # A net that extraction leaves in pieces counts as a routing violation, and
  # the next round routes it again
  set reroute [dict get $results($round) partial]
  dict set results($round) drc [expr {$drc + [llength $reroute]}]
  puts [format "eco: round %d, %d routing violations, %d antenna nets, %d antenna rounds, %d s" \
    $round $drc $antennas $antenna_rounds [expr {[clock seconds] - $round_start}]]

  if {[dict get $results($round) drc] == 0 && $antennas == 0 && [eco_better $results($round) $results($best)]} {
    set best $round
  }
  set clean [expr {[dict get $results($round) slack] >= 0 && [dict get $results($round) electrical] == 0
    && [llength $reroute] == 0}]
  if {$drc > 0 || $clean} break
}

# OUTPUT
# With no better round the routed database passes through unchanged
set kept [expr {$best == 0 ? "5_0_eco_in" : "5_4_eco_$best"}]
if {[dict get $results($best) drc] > 0} {
  error "eco: the kept database ($kept) has [dict get $results($best) drc] nets with an open segment or partly annotated"
}
puts "eco: round $best kept ($kept), [expr {[clock seconds] - $start}] s in all"
file copy -force $::env(RESULTS_DIR)/$kept.odb $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_0_eco_in.sdc $::env(RESULTS_DIR)/5_route.sdc
file copy -force $::env(REPORTS_DIR)/5_4_eco_$best.rpt $::env(REPORTS_DIR)/5_4_eco.rpt
