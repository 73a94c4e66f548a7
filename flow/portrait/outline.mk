# The portrait derivative's outline: the second chip's slot, 1,373.40 um wide
# and 1,779.36 um tall, and a core of 2,819 sites of 0.48 um by 465 rows of
# 3.78 um, 1,353.12 x 1,757.70 um (block specification, Portrait derivative).
# The floorplan snaps the core's lower edge to the row grid (IFP-0028), which
# took a core from y = 10.08 um to 11.34 um and left 464 rows, so the core
# starts at 11.34 um, with margins of 11.34 um south and 10.32 um north.
# The synthesized areas are the frozen netlist's, as in flow/outline.mk;
# every build of the derivative takes this file as it stands.
export VTX_CELL_AREA = 489884.4
export VTX_SRAM_AREA = 770133.0
export CORE_AREA = 10.08 11.34 1363.20 1769.04
export DIE_AREA = 0 0 1373.40 1779.36
