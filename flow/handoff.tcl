set out $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLISTS
# The logical netlist leaves out the cells without a function (fill, decap,
# taps, antenna diodes), and the physical one keeps every cell and its supply
# pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
puts "handoff: cells left out of the logical netlist: $physical"
write_verilog -remove_cells $physical $out/vtx.v
write_verilog -include_pwr_gnd $out/vtx.physical.v

# ABSTRACT
# The tool covers every layer that the block uses with one obstruction over
# the whole die, its pins included. Each layer's obstruction is cut back from
# every pin on it by that layer's spacing, so that the chip reaches the signal
# pins at the edges and drops its TopMetal2 vias onto the supply straps.
write_abstract_lef -bloat_occupied_layers $out/vtx.lef.tool

set die [$block getDieArea]
set holes [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set gap [$layer getSpacing]
      dict lappend holes [$layer getName] [odb::newSetFromRect \
        [expr {max([$box xMin] - $gap, [$die xMin])}] [expr {max([$box yMin] - $gap, [$die yMin])}] \
        [expr {min([$box xMax] + $gap, [$die xMax])}] [expr {min([$box yMax] + $gap, [$die yMax])}]]
    }
  }
}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

set fh [open $out/vtx.lef.tool]
set text [read $fh]
close $fh
set obstruction_start [string first "\n  OBS\n" $text]
set obstruction_end [string first "\n  END\nEND vtx" $text]
if {$obstruction_start < 0 || $obstruction_end < 0} {
  error "handoff: no obstruction section in the tool's abstract"
}
set obstructed [regexp -all -inline {LAYER (\S+) ;} [string range $text $obstruction_start $obstruction_end]]
set obstruction "\n  OBS"
foreach {match layer} $obstructed {
  set free [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {[dict exists $holes $layer]} {
    set free [odb::subtractSet $free [odb::orSets [dict get $holes $layer]]]
  }
  append obstruction "\n    LAYER $layer ;"
  foreach rect [odb::getRectangles $free] {
    append obstruction "\n      RECT [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]] ;"
  }
}
if {"TopMetal2" in $obstructed} {
  error "handoff: the abstract obstructs TopMetal2, which is the chip's"
}

# ANTENNA FIGURES
# The cell figures are read from the LEF files that the flow loaded, because
# the odb calls that return them fill a list argument that Tcl cannot pass.
# A cell pin with figures on several layers counts with its largest, which
# already covers every gate behind it.
set cell_gate_areas [dict create]
set cell_diff_areas [dict create]
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  set fh [open $lef]
  set master ""
  set pin ""
  while {[gets $fh line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set model OXIDE1
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {[regexp {^\s*ANTENNAMODEL\s+(\S+)\s*;} $line -> model]} {
      continue
    } elseif {[regexp {^\s*ANTENNAGATEAREA\s+(\S+)} $line -> area] && $model eq "OXIDE1"} {
      dict lappend cell_gate_areas $master/$pin $area
    } elseif {[regexp {^\s*ANTENNADIFFAREA\s+(\S+)} $line -> area]} {
      dict lappend cell_diff_areas $master/$pin $area
    }
  }
  close $fh
}

# Each signal port gets the gate and diffusion area of the cell pins on its
# net, on the layer of its own shape. An input that reaches no gate (an unused
# bit) is given a gate area of 0, so that every input states one.
proc lef_area {value} {
  return [regsub {\.?0+$} [format %.5f $value] {}]
}

set antenna [dict create]
set gate_pins {}
set diff_pins {}
foreach bterm [$block getBTerms] {
  set direction [$bterm getIoType]
  if {[$bterm getSigType] in {POWER GROUND} || $direction ni {INPUT OUTPUT}} {
    continue
  }
  set gate_area 0.0
  set diff_area 0.0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      set key [[$mterm getMaster] getName]/[$mterm getName]
      if {[$mterm hasDefaultAntennaModel] != [dict exists $cell_gate_areas $key]} {
        error "handoff: the database and the cell LEF disagree on the gate area of $key"
      }
      if {[dict exists $cell_gate_areas $key]} {
        set gate_area [expr {$gate_area + max([join [dict get $cell_gate_areas $key] ,])}]
      }
      if {[dict exists $cell_diff_areas $key]} {
        set diff_area [expr {$diff_area + max([join [dict get $cell_diff_areas $key] ,])}]
      }
    }
  }
  if {$direction eq "OUTPUT" && $diff_area == 0} {
    error "handoff: output [$bterm getName] has no driver inside the block"
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set lines {}
  foreach layer [lsort -unique $layers] {
    if {$diff_area > 0} {
      lappend lines "    ANTENNADIFFAREA [lef_area $diff_area] LAYER $layer ;"
    }
  }
  if {$direction eq "INPUT" || $gate_area > 0} {
    lappend lines "    ANTENNAMODEL OXIDE1 ;"
    foreach layer [lsort -unique $layers] {
      lappend lines "      ANTENNAGATEAREA [lef_area $gate_area] LAYER $layer ;"
    }
    lappend gate_pins [$bterm getName]
  }
  if {$diff_area > 0} {
    lappend diff_pins [$bterm getName]
  }
  dict set antenna [$bterm getName] $lines
}

# The figures go ahead of each pin's first PORT, where the cell LEF has them
set head {}
set pin ""
foreach line [split [string range $text 0 [expr {$obstruction_start - 1}]] "\n"] {
  regexp {^  PIN (\S+)$} $line -> pin
  if {$line eq "    PORT" && [dict exists $antenna $pin]} {
    lappend head {*}[dict get $antenna $pin]
    dict unset antenna $pin
  }
  lappend head $line
}
if {[dict size $antenna] > 0} {
  error "handoff: no PORT in the tool's abstract for [dict keys $antenna]"
}
puts "handoff: antenna figures written, gate area on [llength $gate_pins] pins, diffusion area on [llength $diff_pins] pins"

set fh [open $out/vtx.lef w]
puts $fh "# generated by make handoff (flow/handoff.tcl) from the final routed database"
puts -nonewline $fh [join $head "\n"]
puts -nonewline $fh $obstruction
puts -nonewline $fh [string range $text $obstruction_end end]
close $fh
file delete $out/vtx.lef.tool

# READ BACK
# Every port of the block must come back as a pin of the macro on the same
# layer and box, with the supply straps on TopMetal1
set readback [odb::dbDatabase_create]
odb::read_lef $readback [file join $::env(PLATFORM_DIR) lef sg13g2_tech.lef]
odb::read_lef $readback $out/vtx.lef
set macro [$readback findMaster vtx]
if {$macro eq "NULL"} {
  error "handoff: vtx.lef has no macro vtx"
}
if {[$macro getWidth] != [$die dx] || [$macro getHeight] != [$die dy]} {
  error "handoff: vtx.lef is [$macro getWidth] x [$macro getHeight], the die [$die dx] x [$die dy]"
}
set mismatches 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$macro findMTerm $name]
  if {$mterm eq "NULL"} {
    puts "handoff: port $name has no pin in vtx.lef"
    incr mismatches
    continue
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort $expected] ne [lsort $found]} {
    puts "handoff: pin $name differs between the database and vtx.lef"
    incr mismatches
  }
  if {$name in $gate_pins && ![$mterm hasDefaultAntennaModel]} {
    puts "handoff: pin $name has no gate area after reading vtx.lef back"
    incr mismatches
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $found {
      if {[lindex $box 0] ne "TopMetal1"} {
        puts "handoff: supply pin $name has a shape on [lindex $box 0]"
        incr mismatches
      }
    }
  }
}
if {[llength [$macro getMTerms]] != [llength [$block getBTerms]]} {
  puts "handoff: vtx.lef has [llength [$macro getMTerms]] pins, the block [llength [$block getBTerms]] ports"
  incr mismatches
}
foreach box [$macro getObstructions] {
  if {[[$box getTechLayer] getName] eq "TopMetal2"} {
    puts "handoff: vtx.lef obstructs TopMetal2"
    incr mismatches
  }
}
if {$mismatches > 0} {
  error "handoff: vtx.lef does not read back as the block ($mismatches faults)"
}
puts "handoff: vtx.lef read back, [llength [$macro getMTerms]] pins, [llength [$macro getObstructions]] obstruction boxes"

# PARASITICS
# One extraction with the flow's rules, then a copy per corner with the
# capacitance scaled as sign-off does (flow/layer_rc.tcl)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
source [file join $::env(VTX_FLOW) layer_rc.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/vtx.spef
::vtx_rc::read_scaled $out/vtx.spef
