# RESULTS
set check_name check_utilization
source [file join [file dirname [info script]] check_results.tcl]

# INPUTS
if {![info exists ::env(VTX_CHECK_DB)]} {
  item input_VTX_CHECK_DB unset - 0
  finish
}
if {[info exists ::env(VTX_CHECK_OUTLINE)]} {
  set outline_file $::env(VTX_CHECK_OUTLINE)
} else {
  set outline_file [file normalize [file join [file dirname [info script]] .. flow outline.mk]]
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
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0} {
  item read_database no_core_area - 0
  finish
}

# AREAS
# Fill, decap, tap, end cap and antenna cells carry no logic and are left out
set cells 0
set cell_area 0.0
set srams 0
set sram_area 0.0
set physical 0
set physical_area 0.0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set type [$master getType]
  if {[$master isBlock]} {
    incr srams
    set sram_area [expr {$sram_area + $area}]
  } elseif {[string match ENDCAP* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
            || [regexp {fill|decap|tap} [$master getName]]} {
    incr physical
    set physical_area [expr {$physical_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      incr spares
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $sram_area) / $core_area}]

item standard_cell_area_um2 [format %.1f $cell_area] none 1
item sram_area_um2 [format %.1f $sram_area] none 1
item core_area_um2 [format %.1f $core_area] none 1
item utilization_pct [format %.2f $utilization] none 1
item instances [expr {$cells + $srams}] none 1
# Release 2.0 goal for both speed grades: standard cells other than spares and
# their tie cells at most 38,500. Spares and their ties are counted beside it.
set working [expr {$cells - $spares}]
item standard_cells $working 38500 [expr {$working <= 38500}]
detail "$spares spare and spare tie cells besides, $cells standard cells in all"
item spare_cells $spares none 1
item srams $srams none 1
item physical_only_cells $physical none 1
detail [format "physical-only area %.1f um2" $physical_area]

# STARTING UTILIZATION
# The synthesized areas that set the outline, over the core of this database
set synthesized [dict create]
if {[catch {
  set outline [open $outline_file]
  while {[gets $outline line] >= 0} {
    if {[regexp {^\s*export\s+(VTX_CELL_AREA|VTX_SRAM_AREA)\s*=\s*([0-9.eE+-]+)\s*$} $line -> name value]} {
      dict set synthesized $name $value
    }
  }
  close $outline
} message]} {
  detail $message
}
if {[dict exists $synthesized VTX_CELL_AREA] && [dict exists $synthesized VTX_SRAM_AREA]} {
  set starting [expr {100.0 * ([dict get $synthesized VTX_CELL_AREA] + [dict get $synthesized VTX_SRAM_AREA]) / $core_area}]
  item starting_utilization_pct [format %.2f $starting] none 1
  detail [format "synthesized cell area %.1f um2, this database %+.1f%%" [dict get $synthesized VTX_CELL_AREA] \
    [expr {100.0 * ($cell_area / [dict get $synthesized VTX_CELL_AREA] - 1)}]]
} else {
  item starting_utilization_pct missing none 0
  detail "VTX_CELL_AREA or VTX_SRAM_AREA missing from $outline_file"
}

finish
