# BANK FENCES
# A bank's pipeline joins the kernel in the middle band to SRAM pins in its
# channel. Left free, the placer puts it under the SRAM row, where no vertical
# track crosses, so each pair of banks is fenced into its channel.
set block [ord::get_db_block]
set core [$block getCoreArea]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> bank
  set box [$inst getBBox]
  set row_ly($bank) [$box yMin]
  set row_uy($bank) [$box yMax]
}

proc fence {name ly uy members} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$core xMin] $ly [$core xMax] $uy
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set inst_name [$inst getName]
    foreach pattern $members {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "Fence $name: $count instances, y [expr {$ly / 1000.0}] to [expr {$uy / 1000.0}] um"
}

fence channel_a $row_uy(0) $row_ly(1) {{g_bank\[0\].u_bank/*} {g_bank\[1\].u_bank/*} {g_bank\\\[0\\\].u_bank*} {g_bank\\\[1\\\].u_bank*}}
fence channel_b $row_uy(2) $row_ly(3) {{g_bank\[2\].u_bank/*} {g_bank\[3\].u_bank/*} {g_bank\\\[2\\\].u_bank*} {g_bank\\\[3\\\].u_bank*}}
