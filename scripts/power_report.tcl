# Power at SS by group and kind, on the sign-off workload's activity
#
#   POWER_DB=build/backend/8_final.odb POWER_SPEF=build/backend/8_final.spef \
#   POWER_ACTIVITY=build/power_activity/activity/activity.tcl POWER_REPORT=build/backend/8_final_power.rpt \
#     openroad -exit -no_init -threads 4 scripts/power_report.tcl
#
# The activity file is the one that the signoff command's power check writes
# (make power-activity).

set lines {}
proc say {line} {
  lappend ::lines $line
  puts $line
}

proc write_report {} {
  if {![info exists ::env(POWER_REPORT)] || $::env(POWER_REPORT) eq ""} return
  file mkdir [file dirname $::env(POWER_REPORT)]
  set out [open $::env(POWER_REPORT) w]
  puts $out [join $::lines \n]
  close $out
}

proc fail {reason} {
  say "POWER REPORT FAIL: $reason"
  write_report
  exit 1
}

# Inputs
foreach {key what} {POWER_DB database POWER_SPEF SPEF POWER_ACTIVITY "activity file" POWER_REPORT report} {
  if {![info exists ::env($key)] || $::env($key) eq ""} { fail "no $what given ($key)" }
}
foreach {key what} {POWER_DB database POWER_SPEF SPEF POWER_ACTIVITY "activity file"} {
  if {![file isfile $::env($key)] || ![file readable $::env($key)]} { fail "no $what at $::env($key)" }
}
set spef $::env(POWER_SPEF)
set activity $::env(POWER_ACTIVITY)

# Macro power that sign-off adds to each instance, from the specification's limits
set limits signoff/motion_estimator.limits.toml
if {[catch {open $limits} channel]} { fail "cannot read $limits" }
set limits_text [read $channel]
close $channel
if {![regexp -line {^macro_mw\s*=\s*\{([^\}]*)\}} $limits_text -> entries]} { fail "no macro_mw in $limits" }
set configured {}
foreach {-> name milliwatts} [regexp -all -inline {(\w+)\s*=\s*([0-9.]+)} $entries] {
  dict set configured $name $milliwatts
}

# Session
# The design, corners and SDC load as in the back-end stages; only the slow corner
# gets parasitics.
if {![info exists ::env(NUM_CORES)]} { set ::env(NUM_CORES) 4 }
set stage_input $::env(POWER_DB)
set ::clock_tree_built 1
source flow/corners.tcl
set scene [sta::find_scene slow]

# Parasitics
# A SPEF of another database still reads, with a warning for each name or
# connection that it cannot find, so its warnings count as well.
utl::teeStringBegin
set read_failed [catch {read_spef -corner slow $spef} message]
set spef_messages [utl::teeStringEnd]
if {$read_failed} { fail "the SPEF $spef cannot be read: $message" }
if {[regexp -line {\.spef line \d+, (.*)$} $spef_messages -> misfit]} {
  fail "the SPEF $spef does not fit the database, first: $misfit"
}

# Drivers left without parasitics, apart from those that drive no load (unused
# outputs, the tree's load cells, unread ports)
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "report_parasitic_annotation gave no count of unannotated drivers"
}
set unannotated_nets 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin ne "NULL"} {
    set net [$pin net]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "NULL" || $net eq ""} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr unannotated_nets }
}
set signal_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { incr signal_nets }
}
set net_limit 0.1
set unannotated_share [expr {100.0 * $unannotated_nets / max(1, $signal_nets)}]
if {$unannotated_share > $net_limit} {
  fail [format "the SPEF %s leaves %d of %d signal nets with loads unannotated (%.2f%%, limit %.1f%%)" \
    $spef $unannotated_nets $signal_nets $unannotated_share $net_limit]
}

# Activity
# The file sets its values in the namespace so, as the signoff command's session does.
namespace eval ::so {}
if {[catch {source $activity} message]} { fail "the activity file $activity cannot be read: $message" }
utl::teeStringBegin
report_activity_annotation
set annotation [utl::teeStringEnd]
if {![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated_pins]} {
  fail "report_activity_annotation gave no count of unannotated pins"
}
set annotated_pins 0
foreach {-> count} [regexp -all -inline -line {^(?:vcd|saif|input)\s+(\d+)} $annotation] {
  incr annotated_pins $count
}
# Sign-off accepts 95% of the pins annotated from the workload. The activity
# written for the database itself annotates every pin, while one written for
# the pre-route netlist leaves the later repair buffers (about 3% of the pins)
# to propagated values and still passes 95%, so the limit here is 99%.
set activity_limit 99.0
set annotated_share [expr {100.0 * $annotated_pins / max(1, $annotated_pins + $unannotated_pins)}]
if {$annotated_share < $activity_limit} {
  fail [format "the activity file %s annotates %d of %d pins (%.1f%%, limit %.0f%%)" \
    $activity $annotated_pins [expr {$annotated_pins + $unannotated_pins}] $annotated_share $activity_limit]
}

# Clock network
# Buffers, inverters and clock gates reached from the clock ports through their
# clock inputs, with the tree's load cells and delay buffers among them
set clock_cells {}
foreach port {clk pclk} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^ICG} $master]} {
        if {[[$pin getMTerm] getName] ne "CLK"} continue
      } elseif {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
        continue
      }
      if {[dict exists $clock_cells [$inst getName]]} continue
      dict set clock_cells [$inst getName] 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
}

# Registers: flops, latches and synchronizer flops by their Liberty cells
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $inst] getName] 1
}

# Power by group
set groups {clock registers combinational spares macros}
set labels {clock "clock network" registers registers combinational combinational spares spares macros macros}
foreach group $groups {
  dict set power $group {0.0 0.0 0.0}
  dict set cells $group 0
}
set fill 0
set macro_extra 0.0
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set name [$db_inst getName]
  set master [$db_inst getMaster]
  if {[$master isBlock]} {
    set group macros
    if {![dict exists $configured [$master getName]]} { fail "no macro_mw for [$master getName] in $limits" }
    set macro_extra [expr {$macro_extra + [dict get $configured [$master getName]]}]
  } elseif {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    incr fill
    continue
  } elseif {[regexp {^spare_\d+_} $name]} {
    set group spares
  } elseif {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group registers
  } else {
    set group combinational
  }
  if {[$inst liberty_cell] eq "NULL"} { fail "no Liberty at SS for $name ([$master getName])" }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  lassign [dict get $power $group] sum_internal sum_switching sum_leakage
  dict set power $group [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
    [expr {$sum_leakage + $leakage}]]
  dict incr cells $group
}

# Report in mW
set row "%-16s %7s %10s %10s %10s %10s"
set figures "%-16s %7d %10.3f %10.3f %10.3f %10.3f"

# One row over the groups named; returns its internal, switching and leakage power in W
proc add_row {label group_names} {
  set sums {0.0 0.0 0.0}
  set count 0
  foreach group $group_names {
    set sums [lmap sum $sums part [dict get $::power $group] { expr {$sum + $part} }]
    incr count [dict get $::cells $group]
  }
  lassign $sums internal switching leakage
  say [format $::figures $label $count [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
    [expr {$leakage * 1e3}] [expr {($internal + $switching + $leakage) * 1e3}]]
  return $sums
}

say "Power at SS (corner slow) of $::env(POWER_DB)"
say "Parasitics: $spef, $unannotated_nets of $signal_nets signal nets with loads unannotated"
say [format "Activity: %s, %d of %d pins annotated (%.1f%%, limit %.0f%%)" $activity $annotated_pins \
  [expr {$annotated_pins + $unannotated_pins}] $annotated_share $activity_limit]
say ""
say [format $row group cells internal switching leakage total]
foreach group $groups { add_row [dict get $labels $group] [list $group] }
set cell_leakage [lindex [add_row "standard cells" [lrange $groups 0 end-1]] 2]
set total [tcl::mathop::+ {*}[add_row total $groups]]
say "Fill and tap cells, without power views: $fill"
say ""
say [format "Standard-cell leakage at SS: %.4f mW" [expr {$cell_leakage * 1e3}]]
say [format "Total with the macros' configured power (%.1f mW, power.macro_mw): %.2f mW" \
  $macro_extra [expr {$total * 1e3 + $macro_extra}]]
say "POWER REPORT PASS"
write_report
