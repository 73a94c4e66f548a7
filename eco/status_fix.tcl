source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_status_in.odb 6_0_status_in.sdc
source $::env(FASTROUTE_TCL)
source [file join $::env(VTX_FLOW) route_layers.tcl]
source [file join $::env(VTX_FLOW) route_opens.tcl]
source $::env(VTX_ECO_PLAN)
set block [ord::get_db_block]

# SPARES
# Free spares by kind, and the centre of each cluster
proc status_location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc status_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc status_centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set spares [dict create]
set cluster_points [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_c(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster kind]} continue
  dict lappend cluster_points $cluster [status_location $inst]
  if {$kind in {tielo tiehi}} continue
  dict lappend spares $kind $inst
}
set cluster_centre [dict create]
dict for {cluster points} $cluster_points {
  dict set cluster_centre $cluster [status_centre $points]
}
set taken [dict create]

proc status_register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp "^$pattern\$" [string map {\\ ""} [$inst getName]]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "status fix: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

# The database keeps a bus bit's brackets escaped
proc status_instance {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  error "status fix: instance $name not found"
}

proc status_nearest_clusters {point count} {
  set ranked {}
  dict for {cluster centre} $::cluster_centre {
    lappend ranked [list $cluster [status_distance $point $centre]]
  }
  return [lmap entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$count - 1}]] {lindex $entry 0}]
}

# Clusters of the two units: the register unit's two nearest the status
# registers, the output unit's one nearest its result registers
set regs_points {}
foreach pattern {{u_regs\.overflow_pending\$.*} {u_regs\.status_held_overflow\$.*} {u_regs\.overflow\$.*}
                 {u_regs\.hrdata\[0\]\$.*} {u_regs\.hrdata\[2\]\$.*}} {
  lappend regs_points [status_location [status_register $pattern]]
}
set output_points {}
foreach pattern {{u_output\.res_valid\$.*} {u_output\.count\[0\]\$.*} {u_output\.count\[5\]\$.*}} {
  lappend output_points [status_location [status_register $pattern]]
}
set unit_clusters [dict create \
  regs [status_nearest_clusters [status_centre $regs_points] 2] \
  output [status_nearest_clusters [status_centre $output_points] 1]]
puts "status fix: register unit clusters [dict get $unit_clusters regs], output unit cluster [dict get $unit_clusters output]"

proc status_take {kind unit point role {allowed ""}} {
  set best ""
  foreach inst [dict get $::spares $kind] {
    regexp {^spare_c(\d+)_} [$inst getName] -> cluster
    if {$unit ne "any" && $cluster ni [dict get $::unit_clusters $unit]} continue
    if {[dict exists $::taken [$inst getName]]} continue
    if {$allowed ne "" && ![{*}$allowed $inst]} continue
    set distance [status_distance $point [status_location $inst]]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "status fix: no free $kind spare in the $unit clusters for $role"
  }
  dict set ::taken [$best getName] $role
  puts [format "status fix: %-14s %-26s %s at %.1f %.1f, %.1f um from its pins" $role [$best getName] \
    [[$best getMaster] getName] {*}[status_location $best] $best_distance]
  return $best
}

# EDITS
# Every touched net loses its wires and is routed again
set touched [dict create]

proc status_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  dict set ::touched [$net getName] 1
  return $net
}

proc status_connect {inst pin name} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [status_net $name]
}

# A tie net of the spare's own cluster
proc status_tie {inst level} {
  regexp {^spare_c(\d+)_} [$inst getName] -> cluster
  foreach net [$::block getNets] {
    if {[string match "spare_c${cluster}_${level}_*" [$net getName]]} {
      return [$net getName]
    }
  }
  error "status fix: cluster $cluster has no $level tie net"
}

proc status_pin_points {names} {
  set points {}
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend points [status_location [$iterm getInst]] }
    }
  }
  return $points
}

# A leaf of the named gated clock with room for one more sink, nearest the flop
proc status_leaf {clock point} {
  set best ""
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![string match "clknet_*_leaf_$clock" $name]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks [status_location [$iterm getInst]] }
    }
    if {[llength $sinks] == 0 || [llength $sinks] >= 8} continue
    set distance [status_distance $point [status_centre $sinks]]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "status fix: no leaf of $clock with room for a sink"
  }
  return $best
}

proc status_output_pin {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} { return [$mterm getName] }
  }
  error "status fix: [$inst getName] has no output pin"
}

# The incremental global route follows every edit from here on
global_route -start_incremental

# Loads that move come first, so that the new gates can take the nets they leave
foreach move $::eco_moves {
  lassign $move kind what name
  if {$kind eq "NET"} {
    set net [$block findNet $what]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        status_connect $inst $pin $name
        puts "status fix: [$inst getName]/$pin moves from $what to $name"
      }
    }
  } else {
    regexp {^(.*)/([A-Z_0-9]+)$} $what -> inst_name pin
    set inst [status_instance $inst_name]
    status_connect $inst $pin $name
    puts "status fix: $what moves to $name"
  }
}

# Flops
# A spare flop keeps its scan enable and scan input tied low, off the chains
set flop_point [dict create]
# The reset nets of the neighbour's reset tree: from its net back through
# buffers to the tree's root, then every buffered net below that root
proc status_reset_tree {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  set tree {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend tree $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $tree
}

# The net of that tree with room for one more load, nearest the flop by its driver
proc status_reset_net {neighbour_net point} {
  set best ""
  foreach net [status_reset_tree $neighbour_net] {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads >= 8 || $driver eq ""} continue
    set distance [status_distance $point [status_location $driver]]
    if {$best eq "" || $distance < $best_distance} {
      set best [$net getName]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "status fix: no net of [$neighbour_net getName]'s reset tree has room for a load"
  }
  return $best
}

# A spare flop that takes a reset must leave its cluster's high tie another
# load: a tie cell with nothing connected counts as a removed cell
proc status_keeps_tie {inst} {
  regexp {^spare_c(\d+)_} [$inst getName] -> cluster
  set net [[$inst findITerm RESET_B] getNet]
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [$inst getName]} {
      incr others
    }
  }
  return [expr {$others > 0}]
}

foreach flop $::eco_flops {
  lassign $flop role q_net d_net clock neighbour unit
  set neighbour_inst [status_instance $neighbour]
  set point [status_location $neighbour_inst]
  set reset [[$neighbour_inst findITerm RESET_B] getNet]
  set tied 0
  foreach iterm [$reset getITerms] {
    if {[$iterm isOutputSignal] && [string match "sg13g2_tiehi*" [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
  }
  if {$tied} {
    set inst [status_take sdfrbpq $unit $point $role]
    # No reset, as the neighbour: the flop stays on its own high tie
    set reset_name [[[$inst findITerm RESET_B] getNet] getName]
  } else {
    if {[catch {set inst [status_take sdfrbpq $unit $point $role status_keeps_tie]}]} {
      set inst [status_take sdfrbpq any $point $role status_keeps_tie]
    }
    set reset_name [status_reset_net $reset [status_location $inst]]
  }
  dict set flop_point $role [status_location $inst]
  set leaf [status_leaf $clock [status_location $inst]]
  status_connect $inst CLK $leaf
  if {$reset_name ne [[[$inst findITerm RESET_B] getNet] getName]} {
    status_connect $inst RESET_B $reset_name
  }
  status_connect $inst D $d_net
  status_connect $inst Q $q_net
  puts "status fix: $role flop [$inst getName] Q $q_net, clock $leaf, reset $reset_name"
}

# Gates
foreach gate $::eco_gates {
  lassign $gate kind role pins output
  set unit [expr {$role in {toggle zero} ? "output" : "regs"}]
  set names [lmap {pin name} $pins {set name}]
  set points [status_pin_points $names]
  if {[llength $points] == 0} {
    set points [list [status_centre [expr {$unit eq "output" ? $output_points : $regs_points}]]]
  }
  set inst [status_take $kind $unit [status_centre $points] $role]
  $inst setDoNotTouch 0
  foreach {pin name} $pins {
    if {$name eq "LOW"} {
      set current [[$inst findITerm $pin] getNet]
      if {$current ne "NULL" && [string match "spare_c*_low_*" [$current getName]]} continue
      set name [status_tie $inst low]
    }
    status_connect $inst $pin $name
  }
  status_connect $inst [status_output_pin $inst] $output
  $inst setDoNotTouch 1
}

# TOGGLE PATH
# Spare buffers of the clusters on the way carry the toggle to the register
# unit, each within the reach of the spares' plan
set reach 300.0
set source [dict get $flop_point toggle]
set target [dict get $flop_point copy]
set net_name status_empty_toggle
set stage 0
while {[status_distance $source $target] > $reach} {
  set best ""
  foreach inst [dict get $spares buf] {
    if {[dict exists $taken [$inst getName]]} continue
    set point [status_location $inst]
    set step [status_distance $source $point]
    set left [status_distance $point $target]
    if {$step > $reach || $left >= [status_distance $source $target] - 0.5 * $step} continue
    set cost [expr {$step + $left}]
    if {$best eq "" || $cost < $best_cost || ($cost == $best_cost && $left < $best_left)} {
      set best $inst
      set best_cost $cost
      set best_left $left
    }
  }
  if {$best eq ""} {
    error "status fix: no spare buffer within $reach um on the toggle path"
  }
  incr stage
  dict set taken [$best getName] "toggle_path_$stage"
  puts [format "status fix: toggle path %d %s at %.1f %.1f, %.1f um from the last stage" $stage [$best getName] \
    {*}[status_location $best] [status_distance $source [status_location $best]]]
  $best setDoNotTouch 0
  status_connect $best A $net_name
  set net_name eco_empty_toggle_$stage
  status_connect $best [status_output_pin $best] $net_name
  $best setDoNotTouch 1
  set source [status_location $best]
}
set placeholder [$block findNet TOGGLE_AT_REGS]
foreach iterm [$placeholder getITerms] {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect [status_net $net_name]
  $inst setDoNotTouch $kept
}
dict unset touched TOGGLE_AT_REGS
odb::dbNet_destroy $placeholder

# A tie net may not lose its last load, since a tie cell with nothing
# connected counts as a removed cell: such a net takes back one spare input
# from another tie net of its cluster and level that keeps a load
proc status_tie_loads {net} {
  return [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}
foreach name [lsort [dict keys $touched]] {
  if {![regexp {^spare_c(\d+)_(low|high)_\d+$} $name -> cluster level]} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [status_tie_loads $net]] > 0} continue
  set moved ""
  foreach other [$block getNets] {
    if {$moved ne "" || ![string match "spare_c${cluster}_${level}_*" [$other getName]] || $other eq $net} continue
    set loads [status_tie_loads $other]
    if {[llength $loads] < 2} continue
    set iterm [lindex $loads end]
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    status_connect $inst [[$iterm getMTerm] getName] $name
    $inst setDoNotTouch $kept
    set moved "[$inst getName]/[[$iterm getMTerm] getName] from [$other getName]"
  }
  if {$moved eq ""} {
    error "status fix: $name keeps only its driver, and no tie net of its cluster has a load to spare"
  }
  puts "status fix: $name keeps a load, $moved"
}

# Taken spares, for the spare check
set fh [open $::env(RESULTS_DIR)/status_spares.txt w]
dict for {name role} $taken {
  puts $fh "$name $role"
}
close $fh
puts "status fix: [dict size $taken] spares taken"
set fh [open $::env(RESULTS_DIR)/status_nets.txt w]
puts $fh [join [lsort [dict keys $touched]] "\n"]
close $fh

# ROUTE
# Only the touched nets lose their wires; every cell and fill cell stays
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "status fix: [dict size $touched] nets to be routed: [join [lsort [dict keys $touched]] { }]"
global_route -end_incremental -allow_congestion

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/5_5_status_drc.rpt

# Rounds: route, open segments, antennas, then extraction in a session of its
# own; nets that it leaves partly annotated lose their wires for the next round
set extract_script [file join $::env(OBJECTS_DIR) 5_5_status_extract.tcl]
set fh [open $extract_script w]
puts $fh {source $::env(SCRIPTS_DIR)/load.tcl}
puts $fh {load_design 5_5_status.odb 6_0_status_in.sdc}
puts $fh {::vtx_rc::extract_and_read $::env(RESULTS_DIR)/5_5_status.spef}
close $fh

for {set round 1} {$round <= 3} {incr round} {
  file delete $drc_report
  detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas -allow_congestion
    detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
    incr antenna_rounds
  }
  set opens [vtx_reroute_open_segments $block $route_args $drc_report]
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_5_status_antennas.log]
  set violations 0
  if {[file exists $drc_report]} {
    set fh [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $fh]]
    close $fh
  }
  if {![design_is_routed]} {
    set unrouted {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      lappend unrouted "[$net getName] ([llength [$net getITerms]] pins)"
    }
    error "status fix: round $round left unrouted nets: [join $unrouted {, }]"
  }
  write_db $::env(RESULTS_DIR)/5_5_status.odb
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $extract_script \
    >& $::env(LOG_DIR)/5_5_status_extract_$round.log
  ::vtx_rc::read_scaled $::env(RESULTS_DIR)/5_5_status.spef
  set partial [vtx_partial_nets]
  puts "status fix: round $round, $violations routing violations, [llength $opens] open segments,\
    $antennas antenna nets, $antenna_rounds antenna rounds, [llength $partial] nets partly annotated $partial"
  if {$violations > 0 || [llength $opens] > 0 || $antennas > 0} {
    error "status fix: round $round ends with routing, open-segment or antenna violations"
  }
  if {[llength $partial] == 0} break
  foreach name $partial {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
}
if {[llength $partial] > 0} {
  error "status fix: [llength $partial] nets still partly annotated after three rounds"
}

# OUTPUT
# As the flow's routed database, for its final report and GDS
file copy -force $::env(RESULTS_DIR)/5_5_status.odb $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/6_0_status_in.sdc $::env(RESULTS_DIR)/5_route.sdc
puts "status fix: written $::env(RESULTS_DIR)/5_route.odb"
