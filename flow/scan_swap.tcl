# SCAN FLOPS
# Every flop becomes its scan twin here, before the power grid is built,
# because scan_replace fails on IHP once the grid exists.
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
  $enable connect $scan_enable
  incr flops
}

# Every register but the SRAMs must now have a scan input
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![[$inst getMaster] isBlock] && [$inst findITerm SCD] eq "NULL"} {
    error "register [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
puts "Scan flops: $flops, test enable from scan_en"
