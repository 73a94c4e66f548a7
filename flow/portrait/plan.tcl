# PLAN OF THE PORTRAIT DERIVATIVE
# The second chip's slot, 1,373.40 um wide and 1,779.36 um tall (block
# specification, Portrait derivative). The landscape's plan gives the SRAM,
# its keep-out and the names; this file gives the column of SRAMs.
source [file join [file dirname [file dirname [file normalize [info script]]]] plan.tcl]

# OUTLINE
# The core fills the slot on the site and row grid: 2,819 sites by 465 rows
# from (10.08, 10.08), 53% of it taken by the synthesized cells and SRAMs
set ::plan(utilization) 0.53
set ::plan(aspect) [expr {1.0 / 1.3}]

# THE COLUMN FROM SOUTH TO NORTH
# Two SRAMs side by side need 1,405.7 um, more than the core is wide, so the
# eight stand in one column flush with the west core edge. Each bank's buffer
# 0 (MX, pins up) and buffer 1 (R0, pins down) face one channel; the banks of
# a pair stand back to back, apart by their two keep-outs; the track port's
# gap lies between banks 1 and 2, and the rest of the core is the north band.
set ::plan(south) 60.0
set ::plan(channel) 100.0
set ::plan(gap) 80.0
set ::plan(back) [expr {2 * $::plan(keepout)}]
set ::plan(min_north) 60.0
set ::plan(bank_reach) 400.0               ;# um of a channel's east end for its bank's registers and gates
set ::plan(kernel_width) 220.0             ;# um of the strip at the gap's mouth for the kernel's and input unit's registers
set ::plan(kernel_height) 160.0
set ::plan(flag_reach) 120.0               ;# um from the east core edge for the register file's stall flags

# Bank, buffer, lower left corner (um) and orientation of each SRAM, each
# lower edge snapped to the standard-cell rows
proc plan_places {core_lx core_ly core_ux core_uy sram_width sram_height row_height site_width} {
  set places {}
  set y $::plan(south)
  foreach bank {0 1 2 3} {
    foreach buffer {0 1} orientation {MX R0} {
      set snapped [expr {$core_ly + round($y / $row_height) * $row_height}]
      lappend places [list $bank $buffer $core_lx $snapped $orientation]
      set y [expr {$snapped - $core_ly + $sram_height + ($buffer == 0 ? $::plan(channel) : ($bank == 1 ? $::plan(gap) : $::plan(back)))}]
    }
  }
  set north [expr {$core_uy - $snapped - $sram_height}]
  if {$north < $::plan(min_north)} {
    error [format "a core %.1f um high leaves a north band of %.1f um" [expr {$core_uy - $core_ly}] $north]
  }
  return $places
}
