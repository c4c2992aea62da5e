# Hold slack at FF by class on a database, on the global route's estimate or on a SPEF
#   BACKEND_INPUT=6_grt.odb HOLD_OUT=grt.txt [HOLD_SPEF=7_eco_before.spef] NUM_CORES=4 \
#     openroad -exit -no_init -threads 4 scripts/hold_classes.tcl
# Without HOLD_SPEF the session routes the database globally as flow/global_route.tcl
# sets it up, without repair. The inputs launch 20 ps early, as in the repair stages.

source flow/settings.tcl
set stage_input $::env(BACKEND_INPUT)
set ::clock_tree_built 1
source flow/corners.tcl

if {[info exists ::env(HOLD_SPEF)]} {
  if {![file readable $::env(HOLD_SPEF)]} { error "hold_classes: no SPEF at $::env(HOLD_SPEF)" }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(HOLD_SPEF)
  }
} else {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  set_global_routing_layer_adjustment M4-$max_routing_layer 0.2
  set_wire_rc -clock -layer M6
  pin_access
  global_route
  estimate_parasitics -global_routing
}

source flow/hold_inputs.tcl
source flow/hold_classes.tcl
launch_inputs_early 20
report_corner_slack
write_hold_classes [hold_classes] $::env(HOLD_OUT)
