# OPEN SEGMENTS IN ROUTED WIRES
# The detailed router once wrote a wire segment of one point: on the clock
# trunk's net below its last buffer, the Metal4 segment from the Metal5 via
# down to the via stack on the depth buffer's pin came out as
# "NEW Metal4 ( 1167360 712740 200 )", with no end point. The net was open
# there and each via landing broke Metal4's minimum area, while the router
# and the ECO reported no violation and the net counted as routed (runs/22).
# A path of one point that no via or rectangle follows draws nothing but the
# point's extension, so it is taken as an open segment.
proc vtx_open_segments {block} {
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    # Points of the current path; -1 once a via or rectangle has ended it
    set points -1
    set open 0
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE
          || $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
          || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        if {$points == 1} { set open 1 }
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        set points 0
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        if {$points >= 0} { incr points }
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA
                || $op == $odb::dbWireDecoder_RECT} {
        set points -1
      }
    }
    if {$open} { lappend found [$net getName] }
  }
  return $found
}

# Nets with an open segment lose their wires and are routed again from their
# guides, up to three times. Returns the nets still open.
proc vtx_reroute_open_segments {block route_args drc_report} {
  set opens [vtx_open_segments $block]
  for {set attempt 1} {[llength $opens] > 0 && $attempt <= 3} {incr attempt} {
    puts "route opens: attempt $attempt, [llength $opens] nets with an open segment: [join $opens { }]"
    foreach name $opens {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
    set opens [vtx_open_segments $block]
  }
  puts "route opens: [llength $opens] nets with an open segment"
  return $opens
}

# NETS THAT EXTRACTION LEAVES IN PIECES
# A spare tie net came out of extraction in two pieces, the tie cell and a
# buffer apart from six loads, while the router reported no violation. Its
# wire joins them by a via that lands inside a Metal3 segment, not at one of
# its ends. Sign-off's parasitics check fails such a net, so the nets that the
# timer finds partly annotated are routed again like open segments.
proc vtx_partial_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set nets {}
  set partial 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set partial 1
    } elseif {[regexp {^Found } $line]} {
      set partial 0
    } elseif {$partial && [regexp {^ (\S+)$} $line -> name]} {
      set driver [get_pins -quiet $name]
      if {[llength $driver] == 0} { set driver [get_ports -quiet $name] }
      if {[llength $driver] == 0} { error "route opens: driver $name not found" }
      lappend nets [get_full_name [get_nets -of_objects $driver]]
    }
  }
  return [lsort -unique $nets]
}
