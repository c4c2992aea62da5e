# Last slew repair on the routed database, without a wire changed
#
#   SLEW_STEP=extract BACKEND_INPUT=7_eco.odb openroad ... flow/eco_slew.tcl
#   SLEW_STEP=swap    BACKEND_INPUT=7_eco.odb openroad ... flow/eco_slew.tcl
#
# Run B10's sign-off found 8 pins up to 7 ps over the 320 ps slew limit at SS
# on the current-slice broadcast and two other nets, after the whole design
# had been routed again following the repair on the first route's wires. Here
# the driver of every pin over SLEW_TARGET (300 ps unless set) at SS on the
# extracted wires takes the SLVT flavour of its cell. The flavours of a cell
# share its outline and pins, so no wire or placement changes, and the
# routed database needs no new route. The first step extracts in a session of
# its own, as flow/eco_extract.tcl does, since an extracted database is never
# saved; the second reads that SPEF, swaps, reports and writes 7_slew.odb.

source flow/settings.tcl
set stage_input $::env(BACKEND_INPUT)
set ::clock_tree_built 1
source flow/corners.tcl
set build $::env(BACKEND_BUILD)
set spef $build/7_slew_before.spef

if {$::env(SLEW_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}
if {$::env(SLEW_STEP) ne "swap"} { error "eco_slew: SLEW_STEP is extract or swap, not $::env(SLEW_STEP)" }

# Each corner reads the SPEF for itself; read once, the fast corner's hold is off.
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
source flow/slew_swap.tcl
set target [expr {[info exists ::env(SLEW_TARGET)] ? $::env(SLEW_TARGET) : 300}]

puts "Before: setup, hold and slew"
report_corner_slack
set over_limit [slew_violators $build/7_slew_before.rpt]
puts "Pins over the slew limit at SS: [llength $over_limit]"

# The same report against the target, which stays set for the rest of this
# session (the database keeps no constraint)
set_max_transition $target [current_design]
set near [slew_violators $build/7_slew_target.rpt]
puts "Pins over $target ps at SS: [llength $near]"

set swapped [swap_drivers_to_slvt $near]
set file [open $build/7_slew_drivers.txt w]
foreach swap $swapped { puts $file [[lindex $swap 0] getName] }
close $file

# After
puts "After: setup, hold and slew"
report_corner_slack
set left [slew_violators $build/7_slew_after.rpt]
set over 0
foreach entry $left {
  lassign $entry name slew slack
  if {$slew > 320} { incr over }
  puts "  [format {%-50s %6.1f ps} $name $slew]"
}
puts "Pins over $target ps at SS after the swap: [llength $left], over the limits' 320 ps: $over"

write_db $build/7_slew.odb
