# Hold classes of scan flops, and hold repair margins by class
#
# A shift hop's hold follows the skew between its two clock pins, so it is
# classed by where its data comes from: a scan_in port, a flop on the same
# leaf net, or a flop on another leaf. Every other endpoint is a data path:
# into a macro's input pin (macro), from an input port (port), or between
# registers (data).
# Sourced after flow/corners.tcl and flow/hold_inputs.tcl.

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
# Paths from input ports and into macro pins lost up to 17.4 and 20.0 ps
# where the global route left under 30 ps (run B17), where paths between
# registers lost up to 9.9.
set hold_margins {data 10 within 10 across 18 scan_in 25 port 25 macro 25}

# Clock pins of the macros
proc macro_clock_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend pins [get_pins [$inst getName]/clk] }
  }
  return $pins
}

# The repair runs with the data class's margin. The inputs, which launch
# EARLY ps early for hold (flow/hold_inputs.tcl), launch earlier by the port
# class's extra; a scan flop of another class gets the rest of its class's
# extra as hold uncertainty at its clock pin, and so does each macro's clock
# pin. A flop's clock pin also captures its D, whose paths then see the same
# extra margin.
proc apply_hold_margins {classes margins hold_uncertainty early} {
  set base [dict get $margins data]
  set port_extra [expr {[dict get $margins port] - $base}]
  launch_inputs_early [expr {$early + $port_extra}]
  dict set classes macro [macro_clock_pins]
  foreach class {within across scan_in macro} {
    set extra [expr {[dict get $margins $class] - $base}]
    # The scan_in hops start at ports, which already launch early
    if {$class eq "scan_in"} { set extra [expr {$extra - $port_extra}] }
    if {$class eq "macro"} {
      set pins [dict get $classes macro]
    } else {
      set pins [lmap inst [dict get $classes $class] { get_pins [$inst getName]/CLK }]
    }
    if {$extra != 0 && [llength $pins]} {
      set_clock_uncertainty -hold [expr {$hold_uncertainty + $extra}] $pins
    }
    puts [format "Hold class %s: %d clock pins, margin %g ps" $class [llength $pins] [dict get $margins $class]]
  }
  puts [format "Hold class port: inputs %g ps early, margin %g ps" [expr {$early + $port_extra}] [dict get $margins port]]
  return $base
}

# The extra uncertainty off again and the inputs back at EARLY ps early, so
# that reports show the SDC's own slack with that launch
proc clear_hold_margins {classes early} {
  dict set classes macro [macro_clock_pins]
  foreach class {within across scan_in macro} {
    if {$class eq "macro"} {
      set pins [dict get $classes macro]
    } else {
      set pins [lmap inst [dict get $classes $class] { get_pins [$inst getName]/CLK }]
    }
    if {[llength $pins]} { unset_clock_uncertainty -hold $pins }
  }
  launch_inputs_early $early
}

# Hold slack at FF of every endpoint under SLACK_MAX ps, with its class and
# startpoint, one line each: endpoint class slack startpoint
proc write_hold_classes {classes file {slack_max 80}} {
  set class_of {}
  foreach class {scan_in within across} {
    # The timer's names carry no escapes.
    foreach inst [dict get $classes $class] { dict set class_of [string map {\\ {}} [$inst getName]]/SI $class }
  }
  set macros {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [string map {\\ {}} [$inst getName]] 1 }
  }
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $slack_max]
  set out [open $file w]
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_property $path startpoint]
    if {[dict exists $class_of $end]} {
      set class [dict get $class_of $end]
    } elseif {[dict exists $macros [file dirname $end]]} {
      set class macro
    } elseif {[get_property $start is_port]} {
      set class port
    } else {
      set class data
    }
    puts $out [format "%s %s %.2f %s" $end $class [get_property $path slack] [get_full_name $start]]
  }
  close $out
  puts "Hold slack at FF of [llength $paths] endpoints under $slack_max ps written to $file"
}
