include = ["signoff/vtx.limits.toml", "signoff/vtx.power.toml", "signoff/vtx.design.toml"]
name = "vtx-eco_taps"
design = "build/eco/design.json"
patience = 4

[vars]
stage = "6_final"
variant = "eco_taps"

# The patched copy's RTL, synthesized again, and the ECO's layout
[files]
synth = "build/eco/flow/results/ihp-sg13g2/vtx/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/vtx/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/vtx/$variant/6_final.gds"

# FROZEN DESIGN
# The ECO starts from the release 1.0 database as make rebuilds it
[frozen]
start = "build/flow/results/ihp-sg13g2/vtx/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ECO TARGETS
# At most 1% of the design's cells added, none moved, at most 1,000 nets
# routed again
[[goal]]
figure = "cells_added"
max = 430

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/eco_taps/vtx.lef"
built = "build/handoff-eco_taps/vtx.lef"

[[rebuilt]]
committed = "views/eco_taps/vtx_*.lib"
built = "build/handoff-eco_taps/vtx_*.lib"
