# Revision B timing at one corner and mode: setup and hold through every
# rewired cell and every touched net. RESPIN_DB and RESPIN_SPEF may name
# revision A's views instead, to compare the same points there. With
# RESPIN_SDC set, the session writes the mode's SDC there and stops.

set out $::env(RESPIN_OUT)
set corner $::env(RESPIN_CORNER)
set mode $::env(RESPIN_MODE)
set_thread_count $::env(RESPIN_THREADS)

# One corner a session, as in the hand-off views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
set database [expr {[info exists ::env(RESPIN_DB)] ? $::env(RESPIN_DB) : "$::env(RESPIN_TARGET).odb"}]
set parasitics [expr {[info exists ::env(RESPIN_SPEF)] ? $::env(RESPIN_SPEF) : "$::env(RESPIN_TARGET).spef"}]
read_db $database
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {[info exists ::env(RESPIN_SDC)]} {
  write_sdc -no_timestamp $::env(RESPIN_SDC)
  exit
}
read_spef $parasitics
set block [ord::get_db_block]

# Points: the outputs of every rewired cell, the data pins of rewired flops,
# and the driver of every touched net
set points {}
set file [open $out/respin_rewired.txt]
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  set inst [$block findInst [lindex [split $line] 0]]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] || $pin eq "D"} { lappend points [$inst getName]/$pin }
  }
}
close $file
set file [open $out/respin_nets.txt]
foreach line [split [read $file] \n] {
  set net [$block findNet [lindex [split $line] 0]]
  if {$line eq "" || $net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend points [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  }
}
close $file
set points [lsort -unique $points]

proc worst {pin side} {
  set ends [find_timing_paths -through [get_pins $pin] -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return "" }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Slack table
puts "[file tail $database], corner $corner, mode $mode: worst slack through each point (ps)"
puts [format "  %-52s %10s %10s" point setup hold]
set failures 0
set worst_setup ""
set worst_hold ""
foreach point $points {
  set setup [worst $point max]
  set hold [worst $point min]
  foreach value [list $setup $hold] {
    if {$value ne "" && $value < 0} { incr failures }
  }
  if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} { set worst_setup $setup }
  if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} { set worst_hold $hold }
  puts [format "  %-52s %10s %10s" $point \
    [expr {$setup eq "" ? "untimed" : [format %.1f $setup]}] [expr {$hold eq "" ? "untimed" : [format %.1f $hold]}]]
}

# The worst paths through the points in full
set pins {}
foreach point $points {
  lappend pins {*}[get_pins $point]
}
report_checks -through $pins -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1
report_checks -through $pins -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1

puts [format "Worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]
if {$failures} {
  puts "RESPIN TIMING FAIL: $failures negative slacks at $corner in $mode"
  exit 1
}
puts "RESPIN TIMING PASS: $corner $mode"
