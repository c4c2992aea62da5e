# Detailed route of the nets that the timing repair changed

source flow/settings.tcl
set stage_input $::env(BACKEND_INPUT)
set ::clock_tree_built 1
source flow/corners.tcl
set build $::env(BACKEND_BUILD)
set stage_start [clock seconds]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# Guides only for the nets without wires
# In a new session the router takes every net that has a guide as its own to
# route. With the guides of all 106,000 nets it tore up the routed design and
# started from 1.2 million markers (run B4). Nets that keep their wires lose
# their guides here, so only the repaired nets are routed.
set kept 0
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr kept
  } else {
    incr open
  }
}
puts "Nets kept as routed: $kept, nets to route: $open"

detailed_route -output_drc $build/7_eco_drc.rpt -droute_end_iter 16 -verbose 1
puts "Detailed route after repair: [expr {[clock seconds] - $stage_start}] s"

write_db $build/7_eco.odb
