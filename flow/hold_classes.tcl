# Hold classes of scan flops, and hold repair margins by class
#
# A shift hop's hold follows the skew between its two clock pins, so it is
# classed by where its data comes from: a scan_in port, a flop on the same
# leaf net, or a flop on another leaf. Every other endpoint is a data path.
# Sourced after flow/corners.tcl.

# The flop or port that drives a scan flop's SI, through buffers, inverters and delay cells
proc scan_source {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return port }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} { return $driver }
    if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Scan flops by class: scan_in, within and across
proc hold_classes {} {
  set classes [dict create scan_in {} within {} across {}]
  foreach inst [$::block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set source [scan_source $inst]
    if {$source eq ""} { error "hold_classes: the SI of [$inst getName] is driven by no flop or port" }
    if {$source eq "port"} {
      dict lappend classes scan_in $inst
    } elseif {[[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
      dict lappend classes within $inst
    } else {
      dict lappend classes across $inst
    }
  }
  return $classes
}

# Margins in ps for the hold repair at global route, by class, from the drop
# of each class's hold slack at FF between the global route's estimate and
# the extracted wires (doc/specification.rst, hold margins). A scan flop's
# clock pin also captures its D, so the within class keeps the data margin.
set hold_margins {data 10 within 10 across 18 scan_in 25}

# The repair runs with the data class's margin; a scan flop of another class
# gets the difference as extra hold uncertainty at its clock pin. That pin
# also captures the flop's D, whose paths then see the same extra margin.
proc apply_hold_margins {classes margins hold_uncertainty} {
  set base [dict get $margins data]
  foreach class {within across scan_in} {
    set extra [expr {[dict get $margins $class] - $base}]
    set pins [lmap inst [dict get $classes $class] { get_pins [$inst getName]/CLK }]
    if {$extra != 0 && [llength $pins]} {
      set_clock_uncertainty -hold [expr {$hold_uncertainty + $extra}] $pins
    }
    puts [format "Hold class %s: %d scan flops, margin %g ps" $class [llength $pins] [dict get $margins $class]]
  }
  return $base
}

# The extra uncertainty off again, so that reports show the SDC's own slack
proc clear_hold_margins {classes} {
  foreach class {within across scan_in} {
    set pins [lmap inst [dict get $classes $class] { get_pins [$inst getName]/CLK }]
    if {[llength $pins]} { unset_clock_uncertainty -hold $pins }
  }
}

# Hold slack at FF of every endpoint under SLACK_MAX ps, with its class and
# startpoint, one line each: endpoint class slack startpoint
proc write_hold_classes {classes file {slack_max 80}} {
  set class_of {}
  foreach class {scan_in within across} {
    # The timer's names carry no escapes.
    foreach inst [dict get $classes $class] { dict set class_of [string map {\\ {}} [$inst getName]]/SI $class }
  }
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $slack_max]
  set out [open $file w]
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set class [expr {[dict exists $class_of $end] ? [dict get $class_of $end] : "data"}]
    puts $out [format "%s %s %.2f %s" $end $class [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }
  close $out
  puts "Hold slack at FF of [llength $paths] endpoints under $slack_max ps written to $file"
}
