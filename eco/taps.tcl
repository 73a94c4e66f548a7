source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_taps_in.odb 6_0_taps_in.sdc
source $::env(FASTROUTE_TCL)
source [file join $::env(VTX_FLOW) route_layers.tcl]
set block [ord::get_db_block]
# Nets whose pins change are routed again, all others keep their wires
global_route -start_incremental
set prefix eco_taps_
set max_loads 8

# TAP TABLES
# The old table is the frozen RTL's generated package and the new one the
# patched copy's. Only class 3 (keys 96 to 127) may differ.
proc taps_read {path} {
  set fh [open $path]
  set text [read $fh]
  close $fh
  set table [dict create]
  foreach {- key value} [regexp -all -inline {7'd(\d+): value = 8'd(\d+);} $text] {
    dict set table $key $value
  }
  if {[dict size $table] != 112} {
    error "taps: $path gives [dict size $table] taps, not 112"
  }
  return $table
}
set old_taps [taps_read $::env(VTX_TAPS_OLD)]
set new_taps [taps_read $::env(VTX_TAPS_NEW)]
dict for {key value} $old_taps {
  if {$key < 96 && [dict get $new_taps $key] != $value} {
    error "taps: tap $key of classes 0 to 2 differs in the new table"
  }
}

# Bit b of tap k in class 3 over the offsets 0 to 3
proc taps_column {table k b} {
  set column {}
  for {set offset 0} {$offset < 4} {incr offset} {
    lappend column [expr {([dict get $table [expr {96 + 8 * $offset + $k}]] >> $b) & 1}]
  }
  return $column
}

# DATABASE LOOKUP
# Bus bits are escaped in the database's names
proc find_flop {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first $escaped [$inst getName]] == 0 && [$inst findITerm D] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "taps: [llength $found] flip-flops named $name*"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach pin {Q X Y} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "taps: [$inst getName] has no output"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# NEW CELLS
set new_insts {}
set new_nets {}
proc new_net {name} {
  set net [odb::dbNet_create $::block ${::prefix}net_$name]
  lappend ::new_nets $net
  return $net
}

# A cell at the centre of its loads; detailed placement moves it to free sites
proc new_cell {master name inputs output loads} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $::prefix$name]
  lappend ::new_insts $inst
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set x 0
  set y 0
  foreach load $loads {
    lassign [inst_centre [$load getInst]] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $inst setPlacementStatus PLACED
  return [$inst findITerm $output]
}

# One net for each group of at most max_loads input pins, each driven by its
# own copy of a cell. make_driver returns the output pin of a new copy, placed
# at its loads.
proc drive_loads {name loads make_driver} {
  if {[llength $loads] == 0} {
    return
  }
  set count [expr {([llength $loads] + $::max_loads - 1) / $::max_loads}]
  set per_group [expr {([llength $loads] + $count - 1) / $count}]
  for {set group 0} {$group < $count} {incr group} {
    set group_loads [lrange $loads [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
    set net [new_net ${name}_$group]
    set driver [{*}$make_driver ${name}_$group $group_loads]
    $driver connect $net
    foreach load $group_loads {
      $load connect $net
    }
  }
}

# PATCH
# Each register bit whose class-3 column changes takes its new column while
# the class is 3, and its old input otherwise. A column of 0 or 1 needs only a
# gate, any other a multiplexer whose other input is the column as a function
# of the offset.
set class_flops [list [find_flop {u_kernel.k1_class[0]}] [find_flop {u_kernel.k1_class[1]}]]
set offset_flops [list [find_flop {u_kernel.k1_z0[0]}] [find_flop {u_kernel.k1_z0[1]}]]

# Offset functions: column (offsets 0 to 3) to cell and pins, o0 and o1 being
# the offset's bits 0 and 1
set offset_cells [dict create \
  {1 0 1 0} {sg13g2_inv_1 {A o0} Y} \
  {1 1 0 0} {sg13g2_inv_1 {A o1} Y} \
  {0 0 0 1} {sg13g2_and2_1 {A o0 B o1} X} \
  {0 1 1 1} {sg13g2_or2_1 {A o0 B o1} X} \
  {0 1 1 0} {sg13g2_xor2_1 {A o0 B o1} X} \
  {1 0 0 1} {sg13g2_xnor2_1 {A o0 B o1} Y} \
  {1 1 1 0} {sg13g2_nand2_1 {A o0 B o1} Y} \
  {1 0 0 0} {sg13g2_nor2_1 {A o0 B o1} Y} \
  {0 1 0 0} {sg13g2_nor2b_1 {A o1 B_N o0} Y} \
  {0 0 1 0} {sg13g2_nor2b_1 {A o0 B_N o1} Y} \
  {1 1 0 1} {sg13g2_nand2b_1 {A_N o0 B o1} Y} \
  {1 0 1 1} {sg13g2_nand2b_1 {A_N o1 B o0} Y}]

set touched {}
set select_loads {}
set column_loads [dict create]
set offset_loads [dict create o0 {} o1 {}]
set patched 0
for {set k 0} {$k < 7} {incr k} {
  for {set b 0} {$b < 8} {incr b} {
    set old_column [taps_column $old_taps $k $b]
    set new_column [taps_column $new_taps $k $b]
    if {$old_column eq $new_column} continue
    set bit [expr {8 * $k + $b}]
    set flop [find_flop "u_kernel.k2_tap\[$bit\]"]
    set d_iterm [$flop findITerm D]
    set old_net [$d_iterm getNet]
    lappend touched $old_net
    $d_iterm disconnect
    set d_net [new_net d_$bit]
    $d_iterm connect $d_net
    switch -- $new_column {
      {0 0 0 0} {
        set out [new_cell sg13g2_nor2b_1 bit_$bit [list B_N $old_net] Y [list $d_iterm]]
        lappend select_loads [[$out getInst] findITerm A]
      }
      {1 1 1 1} {
        set out [new_cell sg13g2_or2_1 bit_$bit [list A $old_net] X [list $d_iterm]]
        lappend select_loads [[$out getInst] findITerm B]
      }
      default {
        set out [new_cell sg13g2_mux2_1 bit_$bit [list A0 $old_net] X [list $d_iterm]]
        lappend select_loads [[$out getInst] findITerm S]
        set column_pin [[$out getInst] findITerm A1]
        switch -- $new_column {
          {0 1 0 1} { dict lappend offset_loads o0 $column_pin }
          {0 0 1 1} { dict lappend offset_loads o1 $column_pin }
          default { dict lappend column_loads $new_column $column_pin }
        }
      }
    }
    $out connect $d_net
    incr patched
  }
}

# Class 3 select
proc make_select {name loads} {
  set out [new_cell sg13g2_and2_1 $name {} X $loads]
  lappend ::class_loads(0) [[$out getInst] findITerm A]
  lappend ::class_loads(1) [[$out getInst] findITerm B]
  return $out
}
set class_loads(0) {}
set class_loads(1) {}
drive_loads select $select_loads make_select

# Offset columns
proc make_column {cell name loads} {
  lassign $cell master pins output
  set out [new_cell $master $name {} $output $loads]
  foreach {pin bit} $pins {
    dict lappend ::offset_loads $bit [[$out getInst] findITerm $pin]
  }
  return $out
}
dict for {column loads} $column_loads {
  drive_loads column_[join $column ""] $loads [list make_column [dict get $offset_cells $column]]
}

# Source buffers
# Each group of new loads gets its own buffer on the class or offset
# register's output. Where the register would then drive more than max_loads,
# one buffer takes over one of its loads and drives the group buffers.
proc make_buffer {name loads} {
  return [new_cell sg13g2_buf_2 $name [list A $::source_net] X $loads]
}
foreach {name flop loads} [list \
    class_0 [lindex $class_flops 0] $class_loads(0) \
    class_1 [lindex $class_flops 1] $class_loads(1) \
    offset_0 [lindex $offset_flops 0] [dict get $offset_loads o0] \
    offset_1 [lindex $offset_flops 1] [dict get $offset_loads o1]] {
  set source_net [output_net $flop]
  lappend touched $source_net
  set existing {}
  foreach iterm [$source_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend existing $iterm
    }
  }
  set groups [expr {([llength $loads] + $max_loads - 1) / $max_loads}]
  if {[llength $existing] + $groups > $max_loads} {
    set moved [lindex $existing 0]
    $moved disconnect
    set root_net [new_net ${name}_root]
    [new_cell sg13g2_buf_2 ${name}_root [list A $source_net] X [list $moved]] connect $root_net
    $moved connect $root_net
    set source_net $root_net
  }
  drive_loads $name $loads make_buffer
}
foreach net [lsort -unique [concat $touched $new_nets]] {
  set count 0
  foreach iterm [$net getITerms] {
    incr count [$iterm isInputSignal]
  }
  if {$count > $max_loads} {
    error "taps: [$net getName] drives $count inputs"
  }
}
puts "taps: $patched register bits patched, [llength $new_insts] cells and [llength $new_nets] nets added"

# PLACEMENT
# Fill cells are taken out and every other cell is locked, so that only the
# new cells and the router's diodes move
set fill_masters $::env(FILL_CELLS)
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
set locked {}
set kept [dict create]
foreach inst [$block getInsts] {
  if {$inst ni $new_insts} {
    dict set kept [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement

# ROUTING
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/6_0_taps_drc.rpt
file delete $drc_report
global_route -end_incremental
detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
  incr antenna_rounds
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_taps_antennas.log]
set drc 0
if {[file exists $drc_report]} {
  set fh [open $drc_report]
  set drc [regexp -all -line {^violation type} [read $fh]]
  close $fh
}
if {![design_is_routed]} {
  error "taps: unrouted nets"
}
if {$drc > 0 || $antennas > 0} {
  error "taps: $drc routing violations, $antennas antenna nets"
}

# FILL
# Fill cells that no new cell overlaps go back in their own places and with
# their own names
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set added {}
set added_boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $kept [$inst getName]]} {
    lappend added $inst
    set box [$inst getBBox]
    lappend added_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc overlaps {box others} {
  lassign $box x_min y_min x_max y_max
  foreach other $others {
    lassign $other other_x_min other_y_min other_x_max other_y_max
    if {$x_min < $other_x_max && $other_x_min < $x_max && $y_min < $other_y_max && $other_y_min < $y_max} {
      return 1
    }
  }
  return 0
}
set fill_one [[ord::get_db] findMaster sg13g2_fill_1]
set site_width [$fill_one getWidth]
set removed_fill {}
set new_fill 0
foreach cell $fill {
  lassign $cell name master location orient status
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  set box [$inst getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![overlaps $bounds $added_boxes]} {
    $inst setPlacementStatus $status
    continue
  }
  # A replaced fill cell leaves one-site fill in each site that no new cell takes
  odb::dbInst_destroy $inst
  lappend removed_fill $name
  lassign $bounds x_min y_min x_max y_max
  for {set x $x_min} {$x < $x_max} {incr x $site_width} {
    if {[overlaps [list $x $y_min [expr {$x + $site_width}] $y_max] $added_boxes]} continue
    set site_fill [odb::dbInst_create $block $fill_one ${prefix}fill_$new_fill]
    $site_fill setOrient $orient
    $site_fill setLocation $x $y_min
    $site_fill setPlacementStatus $status
    incr new_fill
  }
}
source [file join $::env(VTX_FLOW) connect.tcl]
check_placement -verbose
puts "taps: [llength $removed_fill] fill cells replaced, $new_fill one-site fill cells added"

# OUTPUT
set fh [open $::env(REPORTS_DIR)/6_0_taps_changes.txt w]
puts $fh "# cells added"
foreach inst $added {
  puts $fh "[$inst getName] [[$inst getMaster] getName]"
}
puts $fh "# fill cells replaced"
puts $fh [join $removed_fill "\n"]
puts $fh "# nets routed again"
foreach net [lsort -unique [concat $touched $new_nets]] {
  puts $fh [$net getName]
}
close $fh
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/6_0_taps_in.sdc $::env(RESULTS_DIR)/5_route.sdc
puts "taps: $drc routing violations, $antennas antenna nets after $antenna_rounds antenna rounds"
