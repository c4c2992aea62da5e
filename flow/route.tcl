# Detailed route

source flow/settings.tcl
set stage_input $::env(BACKEND_INPUT)
set ::clock_tree_built 1
source flow/corners.tcl
set build $::env(BACKEND_BUILD)
set stage_start [clock seconds]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# Antennas
# The kit's technology LEF has no antenna rules, so there is nothing to repair.
check_antennas

# The passes after the 10th took ten times as long for markers that did not move,
# so the router stops at 16 and any remainder is left to a repair stage.
detailed_route -output_drc $build/7_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 16 -verbose 1
puts "Detailed route: [expr {[clock seconds] - $stage_start}] s"

write_db $build/7_route.odb
