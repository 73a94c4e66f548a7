# The outline frozen with the RTL at commit 2006306, first written by flow/outline.tcl from that netlist; every build takes it as it stands.
export VTX_CELL_AREA = 489884.4
export VTX_SRAM_AREA = 770133.0
export CORE_AREA = 10.08 10.08 1769.28 1363.32
export DIE_AREA = 0 0 1779.36 1373.40
