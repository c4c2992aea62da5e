# Slew on the routed database: the timer's violators, and the SLVT swap of
# their drivers, which keeps every wire (the flavours of a cell share its
# outline and pins). Sourced by flow/eco_slew.tcl, which swaps, and by
# flow/eco_timing.tcl, which tries the swap to decide whether a repair and a
# new route are needed, and undoes it.

# Pins over a slew limit at SS, from the timer's own report
proc slew_violators {report} {
  report_check_types -max_slew -violators -corner slow -digits 1 > $report
  set file [open $report]
  set pins {}
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin slew slack]} {
      dict set pins $pin [list $pin $slew $slack]
    } elseif {[regexp {VIOLATED} $line]} {
      error "slew_violators: unparsed line in $report: $line"
    }
  }
  close $file
  return [dict values $pins]
}

# The driver of every pin in NEAR (entries of slew_violators) takes the SLVT
# flavour of its cell. Returns a list of {instance old_master} for each swap.
proc swap_drivers_to_slvt {near} {
  set drivers {}
  foreach entry $near {
    lassign $entry name slew slack
    set pin [get_pins $name]
    if {[get_property $pin direction] eq "output"} {
      set inst [[sta::sta_to_db_pin $pin] getInst]
    } else {
      set net [[sta::sta_to_db_pin $pin] getNet]
      set inst ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
      }
      if {$inst eq ""} {
        puts "  $name: [format %.1f $slew] ps, driven by a port, left as it is"
        continue
      }
    }
    dict set drivers [$inst getName] $inst
    puts "  $name: [format %.1f $slew] ps, driver [$inst getName] ([[$inst getMaster] getName])"
  }

  set swapped {}
  set faster_none {}
  foreach name [lsort [dict keys $drivers]] {
    set inst [dict get $drivers $name]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> stem]} {
      lappend faster_none "$name ($master_name)"
      continue
    }
    set faster [[ord::get_db] findMaster ${stem}SL]
    if {$faster eq "NULL"} {
      lappend faster_none "$name ($master_name)"
      continue
    }
    $inst swapMaster $faster
    puts "Swapped $name: $master_name to [$faster getName]"
    lappend swapped [list $inst $master]
  }
  puts "Drivers swapped to SLVT: [llength $swapped]; without a faster flavour: [llength $faster_none] [join $faster_none {, }]"
  return $swapped
}
