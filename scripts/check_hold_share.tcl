# TARGETS
set max_share 8.0                           ;# percent of the standard-cell area

# RESULTS
set check_name check_hold_share
source [file join [file dirname [info script]] check_results.tcl]

# INPUTS
if {![info exists ::env(VTX_CHECK_DB)]} {
  item input_VTX_CHECK_DB unset - 0
  finish
}
if {[catch {read_db $::env(VTX_CHECK_DB)} message]} {
  item read_database error - 0
  detail $message
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  item read_database empty - 0
  finish
}
set dbu [$block getDbUnitsPerMicron]

# RTL DELAY CELLS
# Delay cells that the RTL instantiates stay out of the share. They are found
# by instance name, the last part of the flat name in the database.
set rtl_dir [file normalize [file join [file dirname [info script]] .. rtl]]
set rtl_files [glob -nocomplain -directory $rtl_dir *.sv]
if {[llength $rtl_files] == 0} {
  item rtl_sources none - 0
  detail "no RTL in $rtl_dir"
  finish
}
set rtl_delay_names {}
foreach file $rtl_files {
  set source [open $file]
  set text [read $source]
  close $source
  foreach {-> name} [regexp -all -inline {\msg13g2_dlygate\w*\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
    lappend rtl_delay_names $name
  }
}
set rtl_delay_names [lsort -unique $rtl_delay_names]

proc leaf_name {name} {
  regsub {\\?\[[0-9]+\\?\]$} [lindex [split [regsub -all {\\\.} $name {}] .] end] {} leaf
  return $leaf
}

# HOLD BUFFERS
# The resizer names its hold buffers holdN. A delay cell under any other name
# that the RTL does not instantiate, from a later repair for example, counts too.
set cell_area 0.0
set spare_area 0.0
set hold_count 0
set hold_area 0.0
set resizer_named 0
set delay_cells 0
set rtl_delay_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set type [$master getType]
  if {[string match ENDCAP* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
      || [regexp {fill|decap|tap} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]

  set name [$inst getName]
  if {[string match spare_* $name]} {
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  set delay [string match sg13g2_dlygate* [$master getName]]
  set from_rtl [expr {$delay && [leaf_name $name] in $rtl_delay_names}]
  if {$from_rtl} {
    incr rtl_delay_count
    continue
  }
  set hold [regexp {^hold[0-9]+$} $name]
  if {$hold || $delay} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    incr resizer_named $hold
    incr delay_cells $delay
  }
}
if {$cell_area <= 0} {
  item standard_cell_area_um2 0 ">0" 0
  finish
}
if {[llength $rtl_delay_names]} {
  item rtl_delay_cells $rtl_delay_count ">0" [expr {$rtl_delay_count > 0}]
  detail "RTL delay cell instances: [join $rtl_delay_names {, }]"
} else {
  item rtl_delay_cells 0 none 1
}

# Spare cells and their tie cells stay out of the area that the share is taken
# of, so that adding spares does not make room for more hold buffers
set working_area [expr {$cell_area - $spare_area}]
set share [expr {100.0 * $hold_area / $working_area}]

item hold_buffers $hold_count none 1
detail "$resizer_named named holdN, $delay_cells delay cells, $rtl_delay_count RTL delay cells left out"
item hold_buffer_area_um2 [format %.1f $hold_area] none 1
item standard_cell_area_um2 [format %.1f $cell_area] none 1
item spare_cell_area_um2 [format %.1f $spare_area] none 1
item hold_share_pct [format %.2f $share] [format <%.1f $max_share] [expr {$share < $max_share}]
detail [format "of %.1f um2 of standard cells without the spares" $working_area]

finish
