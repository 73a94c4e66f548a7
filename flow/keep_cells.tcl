# The delay cells on the SRAM pins come from the RTL. remove_buffers would
# take them for ABC's buffers, so mark them dont_touch first.
set delay_cells [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_dlygate*"]
if {[llength $delay_cells]} {
  set_dont_touch $delay_cells
}
puts "Delay cells kept: [llength $delay_cells]"
