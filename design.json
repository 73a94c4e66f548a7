{
 "top": "vtx",
 "files": [
  "rtl/vtx_taps_pkg.sv",
  "rtl/vtx.sv",
  "rtl/vtx_bank.sv",
  "rtl/vtx_clock_gate.sv",
  "rtl/vtx_input.sv",
  "rtl/vtx_kernel.sv",
  "rtl/vtx_merge.sv",
  "rtl/vtx_merge_pass.sv",
  "rtl/vtx_output.sv",
  "rtl/vtx_peak_list.sv",
  "rtl/vtx_regs.sv",
  "rtl/vtx_reset_sync.sv",
  "rtl/vtx_scan.sv",
  "rtl/vtx_sram.sv",
  "rtl/vtx_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.128,
   "target_ns": 7.128
  },
  {
   "port": "hclk",
   "period_ns": 12.5,
   "target_ns": 12.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "vtx_tb",
  "files": [
   "tb/vtx_ahb_master.sv",
   "tb/vtx_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=stalls +seed=1",
   "+test=resets",
   "+test=registers",
   "+test=edges",
   "+test=latency",
   "+test=fast",
   "+test=random +seed=3",
   "+test=status"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/vtx_model.py",
 "macros": [
  "RM_IHPSG13_2P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/vtx_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
