# Slew and timing repair on the routed database, with extracted parasitics, and
# global route of the nets it changed

source flow/settings.tcl
set stage_input $::env(BACKEND_INPUT)
set ::clock_tree_built 1
source flow/corners.tcl
set build $::env(BACKEND_BUILD)
set stage_start [clock seconds]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-$max_routing_layer 0.2
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Parasitics, from flow/eco_extract.tcl
# Each corner reads the SPEF for itself; read once, the fast corner's hold is off.
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_eco_before.spef
}
puts "Before repair"
report_corner_slack

# Decision
# A repair adds and resizes cells, and its nets then need a route of the whole
# design (flow/eco_reroute.tcl, 104 min in run B10). It runs only when the
# extracted wires leave something to repair: setup or hold below zero at SS or
# FF with the inputs launched 20 ps early for hold (flow/hold_inputs.tcl), or a
# pin over the limits' 320 ps at SS that the slew stage's SLVT swap
# (flow/slew_swap.tcl, tried here and undone) would leave over it.
source flow/hold_inputs.tcl
source flow/hold_classes.tcl
source flow/slew_swap.tcl
launch_inputs_early 20
write_hold_classes [hold_classes] $build/7_eco_hold_classes.txt
set setup_ws [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
set hold_ws [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], \
  [sta::worst_slack_scene [sta::find_scene fast] min]) * 1e12}]
set_max_transition 300 [current_design]
set trial [swap_drivers_to_slvt [slew_violators $build/7_eco_slew_target.rpt]]
set_max_transition 320 [current_design]
set over {}
foreach entry [slew_violators $build/7_eco_slew_trial.rpt] {
  if {[lindex $entry 1] > 320} { lappend over $entry }
}
foreach swap $trial {
  lassign $swap inst master
  $inst swapMaster $master
}
puts [format "Decision: setup %.1f ps, hold %.1f ps (inputs 20 ps early), %d pins over 320 ps after a trial swap of %d drivers (undone)" \
  $setup_ws $hold_ws [llength $over] [llength $trial]]
if {$setup_ws >= 0 && $hold_ws >= 0 && [llength $over] == 0} {
  puts "ECO DECISION: no repair; the database is written as it came and keeps its route"
  write_db $build/7_eco_grt.odb
  exit
}
puts "ECO DECISION: repair"

# Repair
# Cells that exist now stay where they are; only new and resized cells move.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
# Extracted wires give more slew than the global route's estimate did (462 pins
# over the 320 ps limit at SS), so slew and capacitance are repaired first.
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -repair_tns 100 -skip_pin_swap
# Hold buffers only for hold. As repeaters on routed wires in run B7 they drove
# 20 fF at 462 ps of slew and cost 244 ps on a subpel lane path.
unset_dont_use {HB*}
# The whole design is routed again after this repair (flow/eco_reroute.tcl),
# so the wires that sign-off extracts are not the ones read here: 10 ps of
# hold margin leaves room for that.
repair_timing -hold -hold_margin 10
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
puts "Repair changed [llength $changed] cells"

# Nets whose pins changed lose their wires and are routed again.
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "Nets to route again: $rerouted"
global_route -end_incremental -congestion_report_file $build/7_eco_congestion.rpt
check_placement -verbose

write_db $build/7_eco_grt.odb
puts "Timing repair: [expr {[clock seconds] - $stage_start}] s"
