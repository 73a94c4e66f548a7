include = ["signoff/vtx_160.limits.toml", "signoff/vtx.power.toml", "signoff/vtx.design.toml"]
design = "design_160.json"
patience = 4

[vars]
stage = "6_final"
variant = "eco"

# MODES
# The 160.32 MHz grade: core period and core-clock port budgets of the
# grade, 7/8 of the 140.28 MHz ones rounded up to 10 ps, read by both SDC files
[[mode]]
name = "func"
sdc = ["constraints/vtx_func.sdc"]
vars = { VTX_CLK_PERIOD = "6.237", VTX_TRACK_NS = "2.50", VTX_RES_READY_NS = "2.80", VTX_RESULT_NS = "3.11" }

[[mode]]
name = "shift"
sdc = ["constraints/vtx_shift.sdc"]
vars = { VTX_CLK_PERIOD = "6.237" }

# POWER OF THE WORKLOAD AT THIS GRADE
# 32.0 mW scaled by 8/7
[[goal]]
figure = "power_mw"
max = 36.6

[files]
synth = "build/flow/results/ihp-sg13g2/vtx/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/vtx/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/vtx/$variant/6_final.gds"

# HAND-OFF VIEWS
# Committed copies of the abstract and the timing views, built by make handoff
[[rebuilt]]
committed = "views/vtx.lef"
built = "build/handoff/vtx.lef"

[[rebuilt]]
committed = "views/vtx_*.lib"
built = "build/handoff/vtx_*.lib"
