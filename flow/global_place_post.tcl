# After global placement: bank anchors (which place once more), then the scan
# chains, stitched by the final locations
source [file join $::env(VTX_FLOW) anchor.tcl]
source [file join $::env(VTX_FLOW) scan_stitch.tcl]
if {[env_var_equals VTX_TIE_SHARE 1]} {
  source [file join $::env(VTX_FLOW) tie_share.tcl]
}
