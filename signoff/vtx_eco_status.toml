include = ["signoff/vtx.limits.toml", "signoff/vtx.power.toml", "signoff/vtx.design.toml"]
name = "vtx-status"
design = "build/eco/src/design.json"
patience = 4

[vars]
variant = "eco_status"

# RELEASE 1.5
# The patched copy synthesized again, and the fix made with spares on release
# 1.4's routed database in a flow variant of its own (make eco-status)
[files]
synth = "build/eco/flow/results/ihp-sg13g2/vtx/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/vtx/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/vtx/$variant/6_final.gds"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/release_1.5/vtx.lef"
built = "build/handoff-eco/vtx.lef"

[[rebuilt]]
committed = "views/release_1.5/vtx_*.lib"
built = "build/handoff-eco/vtx_*.lib"

# METAL-ONLY CHANGE
# Every cell, its place and orientation, and the fill stay as release 1.4 has
# them; only wires, vias and connections change
[frozen]
start = "build/flow/results/ihp-sg13g2/vtx/eco/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
except = ["spare_c08_sdfrbpq_1", "spare_c31_sdfrbpq_1", "spare_c48_sdfrbpq_1", "spare_c49_sdfrbpq_0", "spare_c49_sdfrbpq_1"]
reason = "the five spare flops that hold EMPTY's toggle, copy, pending, held and sticky flags join leaves of their gated clocks as new sinks; the tree's cells and places are unchanged"

# CROSSINGS
# The held EMPTY flag is a spare flop, whose output net carries the RTL name
[[crossing]]
scheme = "qualified"
from = ["u_regs.status_held_empty"]
reason = "held status, loaded only at a launch, which waits until the synchronized acknowledge has fallen after the AHB side took the previous message at the synchronized fall of status_request"

# GOALS OF THE FIX
# No cell added, removed, resized or moved, and at most 1% of release 1.4's
# 36,644 nets routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 366
