# Scan flops and synchronizers by clock, shared by the stitch and the reorder

# The port that clocks a pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} { lappend inputs $pin }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Whether a flop's output reaches another flop's D pin through a few gates.
proc feeds {from to} {
  set nets [list [[$from findITerm QN] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $to && [[$iterm getMTerm] getName] eq "D"} { return 1 }
        if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} continue
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Scan elements by clock: a lone flop, or a synchronizer's flops in shift order,
# each listed as instances. Returns {clk ELEMENTS pclk ELEMENTS synchronizers COUNT}.
proc scan_elements {block} {
  # Synchronizer stages, in shift order
  set stage_of {}
  set units {}
  foreach modinst [$block getModInsts] {
    if {![regexp {^me_sync} [[$modinst getMaster] getName]]} continue
    set stages {}
    foreach inst [[$modinst getMaster] getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} { lappend stages $inst }
    }
    if {![llength $stages]} continue
    # The first stage is the one that no other stage of the synchronizer feeds.
    set ordered {}
    while {[llength $stages]} {
      set first [lindex $stages 0]
      foreach inst $stages {
        set fed 0
        foreach other $stages {
          if {$other ne $inst && [feeds $other $inst]} { set fed 1 }
        }
        if {!$fed} { set first $inst }
      }
      lappend ordered $first
      set stages [lsearch -all -inline -not -exact $stages $first]
    }
    lappend units $ordered
    foreach inst $ordered { dict set stage_of [$inst getName] 1 }
  }

  # Elements by clock: a lone flop or a synchronizer, placed at its first flop
  set elements [dict create clk {} pclk {}]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[dict exists $stage_of [$inst getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $elements $clock]} { error "scan flop [$inst getName] is clocked by '$clock'" }
    dict lappend elements $clock [list $inst]
  }
  foreach unit $units {
    dict lappend elements [clock_source [[lindex $unit 0] findITerm CLK]] $unit
  }
  return [dict create clk [dict get $elements clk] pclk [dict get $elements pclk] synchronizers [llength $units]]
}

# Ordered elements cut into CHAINS chains of about equal flop counts
proc cut_chains {ordered chains} {
  set total 0
  foreach element $ordered { incr total [llength $element] }
  set cut {}
  set chain 0
  set count 0
  set members {}
  foreach element $ordered {
    lappend members $element
    incr count [llength $element]
    if {$chain < $chains - 1 && $count >= ($chain + 1) * $total / double($chains)} {
      lappend cut $members
      set members {}
      incr chain
    }
  }
  lappend cut $members
  return $cut
}
