# Spares, scan chains, port buffers and legalization

source flow/settings.tcl
set stage_input 4_place_gpl.odb
source flow/load.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

source flow/spares.tcl
source flow/scan_stitch.tcl

# Electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20
global_connect

# Legalization
detailed_placement
check_placement -verbose

write_db $::env(FLOW_BUILD)/4_place.odb

# Reports
# Slow corner only, with the SDC's 5% derates and 30 ps setup uncertainty.
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
set die [$block getDieArea]
puts [format "Die: %.2f x %.2f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

