# CI gate on the placed database. It fails on an SDC name that matches nothing,
# an unconstrained endpoint or path, an input without a delay, an illegal macro
# or an unconnected supply pin. CHECK_SDC picks the SDC (default
# constraints/flow.sdc); the database checks run with the default only.

source flow/settings.tcl
set stage_input [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "4_place.odb"}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/flow.sdc"}]
source flow/load.tcl

set failures {}

# SDC names
foreach line [split $sdc_messages "\n"] {
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line]} { lappend failures "$sdc_file: $line" }
}

# Constrained endpoints
utl::teeStringBegin
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay
set found [string trim [utl::teeStringEnd]]
if {$found ne ""} { lappend failures "check_setup: [lindex [split $found \n] 0]" }

# Only the asynchronous resets may lack an input delay, and scan_en where a
# mode SDC holds it by case analysis.
set undelayed_ports {rst_n presetn}
if {$sdc_file ne "constraints/flow.sdc"} { lappend undelayed_ports scan_en }
utl::teeStringBegin
check_setup -verbose -no_input_delay
set found [utl::teeStringEnd]
foreach line [lrange [split [string trim $found] "\n"] 1 end] {
  set port [string trim $line]
  if {$port ni $undelayed_ports} { lappend failures "no input delay on $port" }
}

utl::teeStringBegin
report_checks -unconstrained -path_delay max -format end -group_path_count 1
set found [utl::teeStringEnd]
if {[regexp {unconstrained} $found]} { lappend failures "report_checks finds an unconstrained path" }

if {$sdc_file eq "constraints/flow.sdc"} {

  # Macros
  set core [$block getCoreArea]
  set grid [$tech getManufacturingGrid]
  set site [[lindex [$block getRows] 0] getSite]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
      lappend failures "macro $name is off the site and row grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend failures "macros [$first getName] and [$second getName] overlap"
      }
    }
  }

  # Supplies
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        if {[incr open] <= 5} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on its supply net" }
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend failures "check_power_grid $net: $message" }
  }

  # Placement
  if {[catch {check_placement} message]} { lappend failures "check_placement: $message" }
}

if {[llength $failures]} {
  foreach failure $failures { puts "CI FAIL: $failure" }
  exit 1
}
puts "CI PASS: $sdc_file on $stage_input"
