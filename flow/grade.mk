# SPEED GRADE OF THE BUILD
# One database serves both grades (block specification, Speed grades), so it is
# built at the tighter one, 160.32 MHz. The SDC files read the core period and
# the core-clock port budgets from these variables; each sign-off
# configuration gives its own grade's values as its modes' variables. A value
# left in the shell does not change the build; the hand-off gives the other
# grade's on make's command line (flow/handoff.mk).
export VTX_CLK_PERIOD := 6.237
export VTX_TRACK_NS := 2.50
export VTX_RES_READY_NS := 2.80
export VTX_RESULT_NS := 3.11
