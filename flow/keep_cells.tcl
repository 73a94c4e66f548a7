# Delay cells instantiated in the RTL would be taken for ABC's buffers by
# remove_buffers, so they are marked dont_touch first. ABC maps some logic to
# delay cells too (two sg13g2_dlygate4sd2_1 in the 2.0 netlist), and those stay
# free, because timing repair at placement failed on a dont_touch load
# (RSZ-3006). ABC's cells are the ones with generated names.
set delay_cells {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_dlygate*"] {
  if {![string match {_*_} [get_name $cell]]} {
    lappend delay_cells $cell
  }
}
if {[llength $delay_cells]} {
  set_dont_touch $delay_cells
}
puts "Delay cells kept: [llength $delay_cells]"
