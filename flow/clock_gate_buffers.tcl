# GATE BUFFERS
# A clock gate (sg13g2_slgcp_1) is a weak driver: its delay grew from 0.21 to
# 0.35 ns as the wire to the tree builder's first buffer below it grew from 4
# to 86 um (runs/17). That buffer is moved beside its gate, so that it drives
# the longer wire in the gate's place. Detailed placement legalizes it later.
set block [ord::get_db_block]
set moved 0
foreach gate [$block getInsts] {
  set output [$gate findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
  set box [$gate getBBox]
  $buffer setOrient [$gate getOrient]
  $buffer setLocation [$box xMax] [$box yMin]
  incr moved
}
puts "clock gate buffers: $moved buffers moved beside their gates"
