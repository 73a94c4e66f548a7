include = ["signoff/vtx.limits.toml", "signoff/vtx.power.toml", "signoff/vtx.design.toml"]
name = "vtx-status"
design = "build/eco/src/design.json"
patience = 4

[vars]
variant = "eco_status"

[files]
synth = "build/eco/flow/results/ihp-sg13g2/vtx/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/vtx/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/vtx/$variant/6_final.gds"

# CROSSINGS
# The EMPTY held flag is a spare flop; its output net carries the RTL name
[[crossing]]
scheme = "qualified"
from = ["u_regs.status_held_empty"]
reason = "held status, stable while status_request is high; the AHB side takes it only after the synchronized request"
