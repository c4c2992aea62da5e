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
# Inputs launch at the register nearest the mean clock arrival, and sign-off
# picks that register in a session of one corner: at FF in run B8 it came
# 16 ps before the flow's, so scan_in[0] missed hold by 2.6 ps at sign-off with
# +13 ps here. For hold repair the inputs launch 20 ps early; setup keeps the
# budgets of the SDC.
foreach {clock prefix} {clk {axi_ cur_} pclk {apb_}} {
  set inputs [get_ports -quiet -filter "direction == input" [lmap p $prefix { string cat $p * }]]
  if {$clock eq "clk"} {
    set inputs [concat $inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]]
  } else {
    set inputs [concat $inputs [get_ports {scan_in[8]}]]
  }
  # The register that the SDC chose (/opt/signoff/sdc.tcl keeps it), so that
  # each input keeps one reference pin.
  set chosen [array names ::clock_arrival::chosen "$clock,*"]
  if {[llength $chosen] != 1} { error "eco_timing: [llength $chosen] reference registers recorded for $clock" }
  set_input_delay -clock $clock -reference_pin $::clock_arrival::chosen([lindex $chosen 0]) -min -20 $inputs
  puts "Hold repair launches [llength $inputs] inputs of $clock 20 ps early"
}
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
