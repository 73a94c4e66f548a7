# PIN TABLE
# The landscape's table, or the one that the flow variant names
set table_file [expr {[info exists ::env(VTX_PIN_TABLE)] ? $::env(VTX_PIN_TABLE) : [file join [file dirname [info script]] pin_table.tcl]}]
set table [dict create]
set channel [open $table_file]
set number 0
foreach line [split [read $channel] \n] {
  incr number
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[catch {llength $line} count] || $count != 6} {
    error "$table_file:$number: expected port, layer, centre and size, found '$line'"
  }
  lassign $line name layer x y width height
  if {[dict exists $table $name]} {
    error "$table_file:$number: port $name has a second row"
  }
  dict set table $name [list $layer $x $y $width $height]
}
close $channel

# PORTS AGAINST THE TABLE
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}
set faults {}
foreach name [lsort -dictionary $ports] {
  if {![dict exists $table $name]} { lappend faults "port $name has no row" }
}
foreach name [lsort -dictionary [dict keys $table]] {
  if {$name ni $ports} { lappend faults "row $name names no port" }
}
if {[llength $faults]} {
  error "$table_file: [join $faults {, }]"
}

# PLACEMENT
# Every signal pin goes exactly where the release 1.1 abstract has it, because
# the chip is routed to those pins. place_pin leaves each pin FIRM, and the
# place_pins of the io placement stage then has no pin left to place.
dict for {name row} $table {
  lassign $row layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
