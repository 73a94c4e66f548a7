u_output.empty_toggle
u_regs.empty_toggle_copy
u_regs.empty_pending
u_regs.status_held_empty
u_regs.empty
u_regs.hrdata[0]
u_regs.hrdata[1]
u_regs.hrdata[2]
u_regs.status_request
u_regs.core_reset_pending
u_regs.overflow_pending
u_regs.saturated_pending
u_regs.status_held_overflow
u_regs.status_held_saturated
u_regs.status_held_core_reset
u_regs.overflow
u_regs.saturated
u_regs.u_clk_gate.u_gate/GATE
