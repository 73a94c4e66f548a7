include = ["signoff/vtx.limits.toml", "signoff/vtx.power.toml", "signoff/vtx.design.toml"]
design = "design.json"
patience = 4

[vars]
stage = "6_final"
variant = "eco"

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
