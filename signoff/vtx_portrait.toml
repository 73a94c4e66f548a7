include = ["signoff/vtx_portrait.limits.toml", "signoff/vtx_portrait.power.toml", "signoff/vtx.design.toml"]
design = "design.json"
patience = 4

[vars]
stage = "6_final"
variant = "eco"

# MODES
# The 140.28 MHz grade, as signoff/vtx.toml: core period and core-clock port
# budgets of the specification, read by both SDC files
[[mode]]
name = "func"
sdc = ["constraints/vtx_func.sdc"]
vars = { VTX_CLK_PERIOD = "7.128", VTX_TRACK_NS = "2.85", VTX_RES_READY_NS = "3.2", VTX_RESULT_NS = "3.55" }

[[mode]]
name = "shift"
sdc = ["constraints/vtx_shift.sdc"]
vars = { VTX_CLK_PERIOD = "7.128" }

# POWER OF THE WORKLOAD
# The landscape's at 140.28 MHz
[[goal]]
figure = "power_mw"
max = 32.0

# The netlist is the copy that the derivative's flow takes from the landscape
# build at its synthesis step, so this configuration reads its own build alone
# and judges the netlist that its layout was made from.
[files]
synth = "build/portrait/results/ihp-sg13g2/vtx/base/1_2_yosys.v"
odb = "build/portrait/results/ihp-sg13g2/vtx/$variant/$stage.odb"
gds = "build/portrait/results/ihp-sg13g2/vtx/$variant/6_final.gds"

# HAND-OFF VIEWS
# Committed copies of the derivative's abstract and timing views, built by
# make portrait-handoff
[[rebuilt]]
committed = "views/portrait/vtx.lef"
built = "build/handoff-portrait/vtx.lef"

[[rebuilt]]
committed = "views/portrait/vtx_*.lib"
built = "build/handoff-portrait/vtx_*.lib"
