# After global placement: bank anchors (which place once more), then the scan
# chains, stitched by the final locations, then the shared tie cells and the
# spare clusters, which stay off the chains, and last the scan_en tree, built
# again by location
source [file join $::env(VTX_FLOW) anchor.tcl]
if {[info exists ::env(VTX_ANCHOR)]} {
  source $::env(VTX_ANCHOR)
} else {
  anchor_banks
}
source [file join $::env(VTX_FLOW) scan_stitch.tcl]
source [file join $::env(VTX_FLOW) tie_share.tcl]
source [file join $::env(VTX_FLOW) spares.tcl]
source [file join $::env(VTX_FLOW) scan_enable_tree.tcl]
