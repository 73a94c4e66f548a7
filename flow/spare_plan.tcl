# SPARE CELL PLAN
# One cluster's cells by master, and the largest distance from any register
# to the centre of its nearest cluster (block specification, Spare cells)
set ::spare_mix {
  sg13g2_mux2_1     3
  sg13g2_nand2_1    2
  sg13g2_nor2_1     2
  sg13g2_inv_1      2
  sg13g2_xor2_1     2
  sg13g2_buf_2      2
  sg13g2_a21oi_1    1
  sg13g2_o21ai_1    1
  sg13g2_sdfrbpq_1  2
  sg13g2_slgcp_1    1
}
# The reach is derived for the 160.32 MHz grade: a tenth of 6.237 ns is
# 0.624 ns, and a nand2_1 fix on a 200 um detour costs about 0.67 ns at the
# slow corner, so the reach falls from release 1.4's 200 um to 180 um
set ::spare_reach_um 180.0

# Clusters are planned 30 um inside the reach, for legalization and their own extent
set ::spare_plan_reach_um 150.0

# Pins tied high, by master; every other input is tied low
set ::spare_high_pins {sg13g2_sdfrbpq_1 RESET_B}

# Units by register name
set ::spare_units {
  bank       {^g_bank\\\[\d\\\]\.u_bank\.}
  input      {^u_input\.}
  kernel     {^u_kernel\.}
  scan       {^u_scan\.}
  peak_list  {^u_peak_list\.}
  merge      {^u_merge\.}
  output     {^u_output\.}
  regs       {^u_regs\.}
}
