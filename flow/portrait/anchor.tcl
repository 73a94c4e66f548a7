# BANK ANCHORS OF THE PORTRAIT DERIVATIVE
# Sourced after the flow's global placement, with the landscape's procedures
# (flow/anchor.tcl). Each bank's two SRAMs face one channel from below
# (buffer 0) and above (buffer 1), and the channel opens east into the strip.
# As in the landscape, the cells at the SRAM pins, the capture registers at
# their data-out pins and the SRAM and capture clock gates at the clock pins
# are held in the rows beside their SRAM, and the bank's other registers and
# gates are dealt over the channel's rows, in order of the first placement's
# x. They are fixed, global placement runs again around them, and they are
# freed once more for legalization and repair. The kernel's request
# registers and the scan's row-compare registers are left to the placer: the
# requests have a full cycle from their register to the channels (block
# specification, Portrait derivative).
proc anchor_column {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set srams [anchor_srams]
  set margin [expr {round(20.0 * $dbu)}]

  set anchor_cells {}
  set placed [dict create]
  anchor_pin_cells $srams
  anchor_named_cells

  foreach bank {0 1 2 3} {
    if {![info exists group(bank$bank)]} { error "anchor: bank $bank has no registers" }
    if {$toward($bank,0) < 0 || $toward($bank,1) > 0} {
      error "anchor: bank $bank's SRAMs do not face one channel"
    }
    set count [expr {int(($edge($bank,1) - $edge($bank,0)) / $row_height)}]
    set rows {}
    for {set j 0} {$j < $count} {incr j} { lappend rows [anchor_row_y $bank,0 $j $row_height] }
    set box [$sram($bank,0) getBBox]
    anchor_spread $group(bank$bank) [expr {[$box xMin] + $margin}] [expr {[$box xMax] - $margin}] $rows
  }

  foreach inst $anchor_cells { $inst setPlacementStatus FIRM }
  puts "anchor: [llength $anchor_cells] cells fixed: [dict size $placed] at SRAM pins, [join [lmap g [lsort [array names group]] {format "%s %d" $g [llength $group($g)]}] {, }]"
  anchor_place_again
  foreach inst $anchor_cells { $inst setPlacementStatus PLACED }
  estimate_parasitics -placement
}

anchor_column
