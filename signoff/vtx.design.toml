# MODES
# Each configuration names the modes with its speed grade's variables
# (signoff/vtx.toml, signoff/vtx_160.toml, signoff/vtx_portrait.toml)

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_request", "u_regs.config_acknowledge", "u_regs.status_request", "u_regs.status_acknowledge"]
reason = "four-phase handshake levels, each through a two-flop vtx_sync in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_held_peak_threshold", "u_regs.config_held_merge_distance", "u_regs.config_held_split_width", "u_regs.config_held_vertex_threshold"]
reason = "held configuration, stable while config_request is high; the core loads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_held_overflow", "u_regs.status_held_saturated", "u_regs.status_held_core_reset", "u_regs.status_held_empty"]
reason = "held status, loaded only at a launch, which waits until the synchronized acknowledge has fallen after the AHB side took the previous message at the synchronized fall of status_request; after rst_n the first launch also waits 15 core cycles, longer than the AHB side takes to acknowledge and take a message that the reset cut"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the two flops of vtx_reset_sync"

[[allow]]
what = "constant_output"
names = ["hrdata[19]", "hrdata[21]", "hrdata[23]", "hrdata[24]", "hrdata[27]", "hrdata[29]", "hrdata[31]"]
reason = "bits 18 to 31 of every register read as zero except ID 0x56545802, whose zero bits there are constant"

[[allow]]
what = "constant_output"
names = ["res_z0[0]"]
reason = "res_z0 is a bin centre, four times the bin plus two in z0 units, so its bit 0 is always zero (block specification, Output)"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "a zero-wait-state slave needs only htrans[1]; no writable field lies above bit 17"

# RELEASE 2.0 GOALS, BOTH GRADES
# Cell area with the spare clusters in, hold margin and the clock tree's
# limits; each configuration adds the power of its grade
[[goal]]
figure = "cell_area_um2"
max = 760000

[[goal]]
figure = "hold_slack_ns"
min = 0.020

[[goal]]
figure = "clock_latency_ns"
max = 2.7

[[goal]]
figure = "clock_skew_ns"
max = 0.6


# PLANTED FAULTS
# One-line faults of the RTL, each planted in a copy of the project, where
# the bench run or the own test named must fail
[[fault]]
patch = "tests/faults/scan_shift_ahead.patch"
fails = "bench:run/test=latency"

[[fault]]
patch = "tests/faults/regs_config_load.patch"
command = "make core-reset"
says = "CORE-RESET FAIL"
