# Detailed route of the whole design again after the repair on extracted wires
#
# The repair stage (flow/eco_timing.tcl) leaves the nets whose pins it changed
# without wires. Routing only those nets in a scratch session with every other
# wire held (flow/route_rounds.sh) did not converge in run B9: the router keeps
# no corner spacing against held special wiring, and each round left 26 to 34
# pairs between a new wire and a held one. Here every signal and clock wire is
# destroyed, the global route is made again for the repaired netlist, and the
# detailed router routes the whole design with the settings of flow/route.tcl,
# as in the first route, which ended with no marker.
#
# Writes 7_eco.odb, the router's markers (7_eco_drc.rpt) and the list of nets
# that the repair changed (eco_nets.txt, for make route-check-bad).

source flow/settings.tcl
set stage_input $::env(BACKEND_INPUT)
set ::clock_tree_built 1
source flow/corners.tcl
set build $::env(BACKEND_BUILD)
set stage_start [clock seconds]

# Nets that the repair changed: those with two pins or more and no wire
set repaired {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend repaired [$net getName]
  }
}
# Where the repair stage found nothing to repair (flow/eco_timing.tcl, its
# decision), every net keeps the wires of the checked first route and the
# database goes on as it came.
if {[llength $repaired] == 0} {
  close [open $build/eco_nets.txt w]
  puts "Nets that the repair changed: 0; no wire destroyed, no route: the database is written as it came"
  write_db $build/7_eco.odb
  exit
}
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr destroyed
}
set file [open $build/eco_nets.txt w]
puts $file [join $repaired "\n"]
close $file
puts "Nets that the repair changed: [llength $repaired]; wires destroyed: $destroyed"

# Global route as flow/global_route.tcl sets it up, without its repair
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-$max_routing_layer 0.2
pin_access
global_route -congestion_report_file $build/7_eco_grt_congestion.rpt -verbose
puts "Global route: [expr {[clock seconds] - $stage_start}] s"

# Detailed route as flow/route.tcl runs it
check_antennas
detailed_route -output_drc $build/7_eco_drc.rpt -drc_report_iter_step 5 -droute_end_iter 16 -verbose 1
set markers 0
if {[file exists $build/7_eco_drc.rpt]} {
  set report [open $build/7_eco_drc.rpt]
  set markers [regexp -all {violation type} [read $report]]
  close $report
}
puts "Detailed route: [expr {[clock seconds] - $stage_start}] s, $markers router markers left"

write_db $build/7_eco.odb
