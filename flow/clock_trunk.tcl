# CLOCK TRUNK
# Buffers placed from the clk pin along the south band to the spine and up the
# spine to the middle of the middle band. The tree builder then works below
# the trunk, and below every clock gate, and on nothing else.
set trunk_buffer sg13g2_buf_16
# The trunk routes on Metal4 and Metal5 at double width (flow/clock_routing.tcl),
# so one buffer beside the pin drives it to the tap. On the lower metals four
# buffers 495 um apart took 0.78 ns to the tap, where six 297 um apart took
# 0.90 ns.
set trunk_spacing 1500                      ;# um

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "clock trunk: no clk port"
}

# BANDS AND SPINE FROM THE SRAMS
# The spine runs between the west and east SRAM columns, or, with one column
# (the portrait derivative), 10 um beyond its inner edge and its keep-out.
# The trunk ends in the middle of the band between banks 1 and 2.
set west {}
set east {}
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]} {
    lappend west [$box xMax]
  } else {
    lappend east [$box xMin]
  }
  lappend rows [list [$box yMin] [$box yMax]]
  if {![regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> bank]} {
    error "clock trunk: SRAM [$inst getName] has no bank in its name"
  }
  lappend bank_rows($bank) [$box yMin] [$box yMax]
}
if {[llength $west] == 0} {
  error "clock trunk: no SRAM column to find the spine"
}
set rows [lsort -unique -integer -index 0 $rows]
if {[llength $east] > 0} {
  set spine_x [expr {([tcl::mathfunc::max {*}$west] + [tcl::mathfunc::min {*}$east]) / 2.0 / $dbu}]
} else {
  set spine_x [expr {[tcl::mathfunc::max {*}$west] / $dbu + 15.0}]
}
set south_y [expr {([$core yMin] + [lindex $rows 0 0]) / 2.0 / $dbu}]
if {![info exists bank_rows(1)] || ![info exists bank_rows(2)]} {
  error "clock trunk: no SRAMs of banks 1 and 2 to find the middle band"
}
set middle_low [tcl::mathfunc::max {*}$bank_rows(1)]
set middle_high [tcl::mathfunc::min {*}$bank_rows(2)]
set middle_y [expr {($middle_low + $middle_high) / 2.0 / $dbu}]

# BUFFER LOCATIONS
# One buffer beside the pin, then equal steps of at most the spacing along
# the band and the spine, the last step ending at the tap. The tree builder
# moves the tap's buffer to the root of its tree whatever its location, to
# (908, 688) from a trial location in the south band (runs/17).
set pin_box [$port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set corners [list [list $pin_x $south_y] [list $spine_x $south_y] [list $spine_x $middle_y]]
set legs {}
set length 0.0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
  set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  lappend legs [list $from $to $leg]
  set length [expr {$length + $leg}]
}
set steps [expr {int(ceil($length / $trunk_spacing))}]
set locations [list [lindex $corners 0]]
for {set step 1} {$step <= $steps} {incr step} {
  set distance [expr {$length * $step / $steps}]
  foreach leg $legs {
    lassign $leg from to leg_length
    if {$distance <= $leg_length + 1e-6} {
      set fraction [expr {$leg_length > 0 ? $distance / $leg_length : 0.0}]
      lappend locations [list \
        [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
        [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]]
      break
    }
    set distance [expr {$distance - $leg_length}]
  }
}

# TRUNK
# Each buffer goes between the last trunk buffer and all its loads. The tool
# may add a number to the names given, so the new net is found from a load
# that it keeps. insert_buffer marks its cells as timing repair's, and the
# tree builder skips a net driven by such a cell (CTS-0105), so the trunk
# buffers are marked as netlist cells.
set net [$port getNet]
set load ""
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} { set load $iterm }
}
if {$load eq ""} {
  error "clock trunk: clk has no loads"
}
set index 0
foreach location $locations {
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $trunk_buffer \
    -location $location -buffer_name clock_trunk_$index -net_name clock_trunk_$index
  set net [$load getNet]
  $net setSigType CLOCK
  set buffer [[$net getFirstOutput] getInst]
  $buffer setSourceType NETLIST
  puts [format "clock trunk: %s at %.1f %.1f um" [$buffer getName] {*}$location]
  incr index
}
puts "clock trunk: [llength $locations] buffers over [format %.0f $length] um, tap net [$net getName]"

# HCLK PORT BUFFER
# The hclk port feeds the register file's two hclk gates, the gate of its
# registers and the always-open gate of its synchronizers. A port meets a
# buffer before any other cell, so one buffer goes beside the pin and drives
# both gates. It is built as the trunk's buffer and sized to its load once
# the tree is built (flow/post_cts.tcl).
set hclk_port [$block findBTerm hclk]
if {$hclk_port eq "NULL" || [$hclk_port getNet] eq "NULL"} {
  error "clock trunk: no hclk port"
}
set hclk_net [$hclk_port getNet]
set hclk_loads [$hclk_net getITerms]
if {[llength $hclk_loads] == 0} {
  error "clock trunk: hclk has no loads"
}
set hclk_load [lindex $hclk_loads 0]
set pin_box [$hclk_port getBBox]
set hclk_location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
  [expr {min([$pin_box yMax], [$core yMax] - 10 * $dbu) / $dbu}]]
if {[$pin_box yMin] < ([$core yMin] + [$core yMax]) / 2} {
  error "clock trunk: the hclk buffer's location assumes a pin on the north edge"
}
insert_buffer -net [get_nets [$hclk_net getName]] -buffer_cell $trunk_buffer \
  -location $hclk_location -buffer_name clock_hclk_port -net_name clock_hclk_port
set hclk_net [$hclk_load getNet]
$hclk_net setSigType CLOCK
set hclk_buffer [[$hclk_net getFirstOutput] getInst]
$hclk_buffer setSourceType NETLIST
set ::clock_port_buffers [list [$hclk_buffer getName]]
puts [format "clock trunk: %s at %.1f %.1f um drives %d hclk loads" [$hclk_buffer getName] {*}$hclk_location \
  [llength [lsearch -all -inline -not [lmap iterm [$hclk_net getITerms] {$iterm isInputSignal}] 0]]]

# NETS FOR THE TREE BUILDER
# The tap net, and the output net of every clock gate on either clock
set nets [list [$net getName]]
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  lappend nets [[$output getNet] getName]
}
# One braced word, so that the escaped brackets in the names reach the tree
# builder as they stand in the database
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $nets { }]}"
puts "clock trunk: tree builder on [llength $nets] nets"
