# WIRE RC BY CORNER
# Sign-off extracts with the flow's rules and scales the capacitance to 1.12 at
# slow (max RC) and 0.88 at fast (min RC), resistance unscaled. From the clock
# tree on the flow does the same to the platform's values, read at run time.
# Placement keeps the nominal values, because the scaled ones took its second
# global placement to 11,859 overflow (runs/11).
namespace eval ::vtx_rc {
  variable scale [dict create slow 1.12 fast 0.88]
}

proc ::vtx_rc::corner_scale {corner} {
  variable scale
  if {![dict exists $scale $corner]} {
    error "vtx_rc: no capacitance scale for corner '$corner'"
  }
  return [dict get $scale $corner]
}

proc ::vtx_rc::apply {file} {
  set fh [open $file]
  set text [read $fh]
  close $fh
  set applied 0
  foreach corner [get_scenes] {
    set k [corner_scale $corner]
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} continue
      set cmd [lindex $line 0]
      if {$cmd ni {set_layer_rc set_wire_rc}} {
        error "vtx_rc: unexpected line in $file: $line"
      }
      set words [lrange $line 1 end]
      set out {}
      for {set i 0} {$i < [llength $words]} {incr i} {
        set w [lindex $words $i]
        lappend out $w
        if {$w in {-capacitance -h_capacitance -v_capacitance}} {
          incr i
          lappend out [expr {[lindex $words $i] * $k}]
        }
      }
      $cmd {*}$out -corner $corner
      incr applied
    }
  }
  if {$applied == 0} {
    error "vtx_rc: no RC lines applied from $file"
  }
  puts "vtx_rc: $applied RC settings applied, capacitance scaled by corner ($::vtx_rc::scale)"
}

::vtx_rc::apply [file join $::env(PLATFORM_DIR) setRC.tcl]

# CLOCK WIRES
# Where the clock tree routes on its own layers (flow/clock_routing.tcl),
# clock wires are estimated with those layers' values, already scaled above
if {[info exists ::env(VTX_CLOCK_LAYERS)] && $::env(VTX_CLOCK_LAYERS) ne ""} {
  foreach corner [get_scenes] {
    set_wire_rc -clock -layers $::env(VTX_CLOCK_LAYERS) -corner $corner
  }
  puts "vtx_rc: clock wires as $::env(VTX_CLOCK_LAYERS)"
}

# ROUTED PARASITICS
proc ::vtx_rc::extract_and_read {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  ::vtx_rc::read_scaled $spef
}

proc ::vtx_rc::read_scaled {spef} {
  foreach corner [get_scenes] {
    set k [corner_scale $corner]
    set fh [open $spef]
    set text [read $fh]
    close $fh
    set n [regsub -line {^\*C_UNIT\s+1(\.0*)?\s+PF\s*$} $text "*C_UNIT $k PF" text]
    if {$n != 1} {
      error "vtx_rc: $spef has no '*C_UNIT 1 PF' line to scale"
    }
    set scaled "[file rootname $spef].$corner.spef"
    set fh [open $scaled w]
    puts -nonewline $fh $text
    close $fh
    read_spef -corner $corner $scaled
    puts "vtx_rc: $scaled read for corner $corner (C_UNIT $k PF)"
  }
}
