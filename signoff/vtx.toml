include = ["signoff/vtx.limits.toml", "signoff/vtx.power.toml", "signoff/vtx.design.toml"]
design = "design.json"
patience = 4

[vars]
stage = "6_final"
variant = "eco"

# MODES
# The 140.28 MHz grade: core period and core-clock port budgets of the
# specification, read by both SDC files
[[mode]]
name = "func"
sdc = ["constraints/vtx_func.sdc"]
vars = { VTX_CLK_PERIOD = "7.128", VTX_TRACK_NS = "2.85", VTX_RES_READY_NS = "3.2", VTX_RESULT_NS = "3.55" }

[[mode]]
name = "shift"
sdc = ["constraints/vtx_shift.sdc"]
vars = { VTX_CLK_PERIOD = "7.128" }

# POWER OF THE WORKLOAD AT THIS GRADE
# the specification's
[[goal]]
figure = "power_mw"
max = 32.0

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
