source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set sram [[ord::get_db] findMaster $::plan(sram)]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
foreach {bank y orientation} [plan_rows $core_ly $core_uy $sram_height $row_height] {
  set row_y($bank) $y
}

# Port names by interface
set interface [dict create track {} result {} ahb {} clock {} test {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -glob -- $name {
    trk_*   { dict lappend interface track $name }
    res_*   { dict lappend interface result $name }
    h*      { dict lappend interface ahb $name }
    clk - rst_n { dict lappend interface clock $name }
    scan_* - test_mode { dict lappend interface test $name }
    default { error "port $name belongs to no interface" }
  }
}

# TRACK INPUT AND RESULT
# Both sit in the middle band, between the rows of banks 1 and 2
set middle_ly [expr {$row_y(1) + $sram_height + 20.0}]
set middle_uy [expr {$row_y(2) - 20.0}]
set_io_pin_constraint -pin_names [dict get $interface track] -region left:$middle_ly-$middle_uy
set_io_pin_constraint -pin_names [dict get $interface result] -region right:$middle_ly-$middle_uy

# AHB-LITE
# North edge over the spine, where the register block sits in the north band
set spine_lx [expr {$core_lx + $sram_width + 20.0}]
set spine_ux [expr {$core_ux - $sram_width - 20.0}]
set_io_pin_constraint -pin_names [dict get $interface ahb] -region top:$spine_lx-$spine_ux

# CLOCK AND RESET
# Southwest corner, beside the chip's jitter cleaner
set_io_pin_constraint -pin_names [dict get $interface clock] -region bottom:$core_lx-[expr {$core_lx + 40.0}]

# TEST
# Each chain's pair of pins is fixed on the south edge below the strip that the
# chain covers, so stitching by location keeps the chain ends short. Chain 7 (hclk)
# sits beside the middle strip.
set width [expr {$core_ux - $core_lx}]
for {set chain 0} {$chain < 8} {incr chain} {
  if {$chain < 7} {
    set x [expr {$core_lx + ($chain + 0.5) * $width / 7.0}]
  } else {
    set x [expr {$core_lx + 0.5 * $width + 30.0}]
  }
  set x [expr {round($x / 0.48) * 0.48}]
  place_pin -pin_name "scan_in\[$chain\]" -layer Metal2 -location [list $x 0.0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer Metal2 -location [list [expr {$x + 4.8}] 0.0] -force_to_die_boundary
}
set_io_pin_constraint -pin_names {scan_en test_mode} -region bottom:[expr {$core_lx + 40.0}]-[expr {$core_lx + 160.0}]
