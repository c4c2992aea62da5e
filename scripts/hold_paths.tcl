# Worst hold paths at FF on a routed database with its extracted SPEF, for
# reading where hold went between global and detailed route.
#   BACKEND_INPUT=build/backend/7_clock.odb HOLD_SPEF=build/backend/7_eco_before.spef \
#   [HOLD_EARLY=20] NUM_CORES=4 openroad -exit -no_init -threads 4 scripts/hold_paths.tcl
source flow/settings.tcl
set stage_input $::env(BACKEND_INPUT)
set ::clock_tree_built 1
source flow/corners.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HOLD_SPEF)
}
# HOLD_EARLY launches the inputs that many ps early, as the repair stages do.
if {[info exists ::env(HOLD_EARLY)]} {
  source flow/hold_inputs.tcl
  launch_inputs_early $::env(HOLD_EARLY)
}
report_corner_slack
# Endpoints under 10 ps at FF (the SDC and the timer count in ps), by the unit
# of the endpoint and by the kind of path
report_checks -path_delay min -corner fast -group_path_count 12 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1
set paths [find_timing_paths -path_delay min -corner fast -group_path_count 2000 -endpoint_path_count 1 -slack_max 10]
set kinds {}
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set unit [lindex [split $end /] 0]
  set kind [expr {[string match */SI $end] ? "scan" : "data"}]
  if {[string match {*[/]*} $start] == 0} { set kind "input" }
  dict incr kinds "$unit $kind"
}
puts "Endpoints under 10 ps at FF: [llength $paths]"
foreach key [lsort [dict keys $kinds]] { puts "  $key: [dict get $kinds $key]" }
