# Global route on M2 to M7, then repair on its parasitics

source flow/settings.tcl
set stage_input $::env(BACKEND_INPUT)
set ::clock_tree_built 1
source flow/corners.tcl
set build $::env(BACKEND_BUILD)
set stage_start [clock seconds]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
# With 0.25 on every layer, M2 took nearly all of the detailed router's 29,000 first
# violations while M5 to M7 stayed almost empty. Less of M2 and M3 moves a quarter
# of M2's wiring up, still without overflow.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-$max_routing_layer 0.2
set_wire_rc -clock -layer M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*}

pin_access
global_route -congestion_report_file $build/6_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "Before repair"
report_corner_slack

# Repair
# Wires on their real layers change setup and hold, so both are repaired again, and
# the changed nets are routed again incrementally.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
# Setup keeps 10 ps here, since the detailed route moves it by a few ps and a
# miss on the extracted wires costs a second route of the whole design.
repair_timing -setup -setup_margin 10 -repair_tns 100
# A repair after detailed routing costs a route of the whole design, so hold
# is repaired here with a margin for what each class of path loses between
# the global route's estimate and the extracted wires (flow/hold_classes.tcl),
# with the inputs launched 20 ps early as sign-off may launch them
# (flow/hold_inputs.tcl). The reports below keep that launch.
source flow/hold_inputs.tcl
source flow/hold_classes.tcl
launch_inputs_early 20
set classes [hold_classes]
# 8 ps is the hold uncertainty of constraints/block.sdc.
repair_timing -hold -hold_margin [apply_hold_margins $classes $hold_margins 8 20]
clear_hold_margins $classes 20
detailed_placement
global_route -end_incremental -congestion_report_file $build/6_grt_congestion_repair.rpt -verbose
check_placement -verbose

estimate_parasitics -global_routing
write_db $build/6_grt.odb
write_hold_classes [hold_classes] $build/6_grt_hold_classes.txt
puts "Global route: [expr {[clock seconds] - $stage_start}] s"

# Reports
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $build/6_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $build/6_grt_hold.rpt
report_checks -path_delay max -digits 1
report_corner_slack
report_design_area
