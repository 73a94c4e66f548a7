set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set corner_name $::env(HANDOFF_CORNER_NAME)

# The block's LEF and Liberty views alone, with the standard cells for the
# input drivers that the constraints name
read_lef [file join $::env(PLATFORM_DIR) lef sg13g2_tech.lef]
read_lef $out/vtx.lef
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {[string match *sg13g2_stdcell* $lib]} {
    read_liberty -corner $corner $lib
  }
}
read_liberty -corner $corner $out/vtx_$corner_name.lib

# WRAPPER
# A top with the block's ports, each wired straight to the view's pin of the
# same name, so that the block's constraints read unchanged
set fh [open $out/vtx.v]
set header {}
foreach line [split [read $fh] "\n"] {
  if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
    lappend header [list $direction $range $name]
  }
  if {[regexp {^\s*wire\s} $line]} break
}
close $fh
set wrapper $out/timing/vtx_view_top.v
set fh [open $wrapper w]
puts $fh "module vtx_view_top ([join [lmap port $header {lindex $port 2}] {, }]);"
foreach port $header {
  lassign $port direction range name
  puts $fh "  $direction $range $name;"
}
puts $fh "  vtx u_vtx ([join [lmap port $header {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $fh "endmodule"
close $fh
read_verilog $wrapper
link_design vtx_view_top

read_sdc $out/vtx_func_model.$corner_name.sdc

source [file join $::env(VTX_ROOT) scripts view_timing_report.tcl]
report_port_timing $out/timing/view_ocv.$corner_name.txt

# The view holds no derates, so it is held to the block's timing without them
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_port_timing $out/timing/view.$corner_name.txt
