# BANK ANCHORS OF THE PORTRAIT DERIVATIVE
# Sourced after the flow's global placement, with the landscape's procedures
# (flow/anchor.tcl). Each bank's two SRAMs face one channel from below
# (buffer 0) and above (buffer 1), and the channel opens east into the strip.
# As in the landscape, the cells at the SRAM pins, the capture registers at
# their data-out pins and the SRAM and capture clock gates at the clock pins
# are held in the rows beside their SRAM. The bank's other registers and
# gates are dealt over the rows of the channel's east end, in order of the
# first placement's x: dealt over the whole channel, the stall missed a bank 2
# gate by 0.122 ns, and a register-file flag behind the banks' flags by
# 0.249 ns, after the first ECO round. They are fixed, global placement runs
# again around them, and they are freed once more for legalization and
# repair. The scan's row-compare registers are left to the placer.
source $::env(VTX_PLAN)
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
    anchor_spread $group(bank$bank) [expr {max([$box xMin] + $margin, [$box xMax] - round($::plan(bank_reach) * $dbu))}] \
      [expr {[$box xMax] - $margin}] $rows
  }

  # KERNEL AND INPUT UNIT AT THE GAP'S MOUTH
  # Left free, the kernel's pipeline spread over the gap and the channels of
  # banks 1 and 2, and its adders crossed the SRAMs between them. Its
  # registers, the requests with them, and the input unit's are dealt over
  # the strip's rows at the gap's east mouth, so that a request has its full
  # cycle from the register to its channel. The input unit stays off the
  # track pins because the next trk_ready is computed from res_ready in the
  # same cycle, and from the east pin to the west edge that path missed by
  # 1.547 ns at placement; the track port's wires cross the gap instead.
  set keepout [expr {round($::plan(keepout) * $dbu)}]
  set column_ux [expr {[[$sram(0,0) getBBox] xMax] + $keepout}]
  set gap_cy [expr {([[$sram(1,1) getBBox] yMax] + [[$sram(2,0) getBBox] yMin]) / 2}]
  set kernel_half [expr {round($::plan(kernel_height) / 2 * $dbu)}]
  set kernel {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_(kernel|input)\.} $name]} {
      lappend kernel [list [lindex [$inst getLocation] 0] $inst]
    }
  }
  anchor_spread $kernel [expr {$column_ux + $margin}] [expr {$column_ux + round($::plan(kernel_width) * $dbu)}] \
    [anchor_rows [expr {$gap_cy - $kernel_half}] [expr {$gap_cy + $kernel_half}] $row_height [$core yMin]]

  # STALL FLAGS AT THE RESULT PORT
  # The stall reaches the register file at the D pins of two flags, which
  # the placer put under the AHB pins, 1,200 um from res_ready: -0.481 ns at
  # placement. They sit by the result port, and their outputs have a cycle
  # to the north end.
  set pin [[$block findBTerm res_ready] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set flags {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_regs\.(overflow|saturated)_pending} [$inst getName]]} {
      lappend flags [list [lindex [$inst getLocation] 0] $inst]
    }
  }
  if {[llength $flags] != 2} { error "anchor: found [llength $flags] stall flags in the register file, expected 2" }
  anchor_spread $flags [expr {[$core xMax] - round($::plan(flag_reach) * $dbu)}] [expr {[$core xMax] - $margin}] \
    [anchor_rows [expr {$pin_y - $row_height}] [expr {$pin_y + $row_height}] $row_height [$core yMin]]

  foreach inst $anchor_cells { $inst setPlacementStatus FIRM }
  puts "anchor: [llength $kernel] kernel and input unit cells at the track gap's mouth, [llength $flags] stall flags at the result port"
  puts "anchor: [llength $anchor_cells] cells fixed: [dict size $placed] at SRAM pins, [join [lmap g [lsort [array names group]] {format "%s %d" $g [llength $group($g)]}] {, }]"

  # KEEP-OUT OF THE TRACK GAP FOR THE SECOND PLACEMENT
  # The first placement filled the gap with kernel logic, whose requests to
  # banks 1 and 2 then crossed the SRAMs beside the gap, where no vertical
  # track runs: 1,109 overflows at global route. The gap holds the track
  # port's wires alone.
  set gap [odb::dbBlockage_create $block [$core xMin] [[$sram(1,1) getBBox] yMax] $column_ux [[$sram(2,0) getBBox] yMin]]
  anchor_place_again
  odb::dbBlockage_destroy $gap

  # DETOURS INTO THE STRIP
  # A net with pins in two bands of the column, split by an SRAM, and none in
  # the strip must go round through the strip, so the cells of its band with
  # fewest movable cells go to the strip's west edge at the same height, and
  # the detour shows at repair. The strip stands for the landscape's spine.
  set spine_lx $column_ux
  set spine_ux [$core xMax]
  set row_bounds [lsort -integer [lmap key $srams {
    set box [$sram($key) getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
  }]]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set moved [anchor_cross_spine]
    puts "anchor: pass $pass moved $moved cells with nets round an SRAM into the strip"
    if {$moved == 0} break
  }
  foreach inst $anchor_cells { $inst setPlacementStatus PLACED }
  estimate_parasitics -placement
}

anchor_column
