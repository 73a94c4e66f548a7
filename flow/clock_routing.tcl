# CLOCK ROUTING
# Global route keeps every clock net that drives no register on the clock
# layers (flow/route_layers.tcl). The trunk's nets and the net below the tree
# builder's root also get double width and spacing there. The rest keep the
# default rule: with it on all 46 nets above the gates, global route spent a
# round of 30 iterations on each net whose rule it dropped where the channel
# mouths overflow (runs/17).
set clock_layers $::env(VTX_CLOCK_LAYERS)
set_routing_layers -clock [join $clock_layers -]
create_ndr -name clock_double -width "[join $clock_layers :] *2" -spacing "[join $clock_layers :] *2"

# Nets from the clk pin through the trunk buffers to the tap, and one more
set block [ord::get_db_block]
set net [[$block findBTerm clk] getNet]
set count 0
while {$net ne "NULL"} {
  assign_ndr -ndr clock_double -net [$net getName]
  incr count
  set next "NULL"
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clock_trunk_* [$inst getName]] || [string match clkbuf_0_* [$inst getName]]} {
      set next [[$inst findITerm X] getNet]
    }
  }
  set net $next
}
puts "clock routing: $count trunk nets at double width and spacing on $clock_layers"
