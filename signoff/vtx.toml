include = "signoff/vtx.limits.toml"
design = "design.json"
patience = 4

[vars]
stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/vtx/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/vtx/base/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/vtx/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vtx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtx_shift.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the slave has no wait states and never answers ERROR"
