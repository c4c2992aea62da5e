# Scan chains ordered by clock leaf, after the tree is built
#
# The stitch at placement orders flops by location, so a shift hop often joins
# two leaves whose clock pins are tens of ps apart, and hold at the SI pin then
# follows that skew. Here the chains are stitched again in the order of a walk
# of each clock tree: every leaf's flops in a row, and the leaves of one parent
# one after the other. The chains keep their number, their clock and equal
# lengths, a synchronizer keeps its stages together in shift order, and the
# scan_in and scan_out ports keep their buffers. Sourced by flow/cts.tcl after
# the tree.

source flow/scan_elements.tcl

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Leaf nets of a tree in walk order: a net's own flops first, then the
# subtrees of its buffers, inverters and gates, nearest first.
proc scan_leaf_walk {root} {
  set order {}
  set stack [list $root]
  set position {0 0}
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set children {}
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend children [$out getNet] }
        }
      } elseif {[string match SDF* $master]} {
        set sinks 1
      }
    }
    if {$sinks} { lappend order $net }
    set driver [scan_driver $net]
    if {$driver ne ""} { set position [scan_location $driver] }
    # The nearest child is visited first, so it goes on the stack last.
    set keyed {}
    foreach child $children {
      set child_driver [scan_driver $child]
      lappend keyed [list [scan_distance $position [scan_location $child_driver]] $child]
    }
    foreach entry [lsort -integer -decreasing -index 0 $keyed] {
      lappend stack [lindex $entry 1]
    }
  }
  return $order
}

# Elements of one clock in walk order; within a leaf, a nearest-neighbour path
# from the last flop placed.
proc scan_leaf_order {clock elements} {
  set by_leaf {}
  foreach element $elements {
    set leaf [[[lindex $element 0] findITerm CLK] getNet]
    dict lappend by_leaf [$leaf getName] $element
  }
  set ordered {}
  set position ""
  set walked 0
  foreach leaf [scan_leaf_walk [$::block findNet $clock]] {
    if {![dict exists $by_leaf [$leaf getName]]} continue
    set left [dict get $by_leaf [$leaf getName]]
    dict unset by_leaf [$leaf getName]
    incr walked [llength $left]
    if {$position eq ""} { set position [scan_location [lindex $left 0 0]] }
    while {[llength $left]} {
      set best 0
      set best_distance ""
      for {set index 0} {$index < [llength $left]} {incr index} {
        set distance [scan_distance $position [scan_location [lindex $left $index 0]]]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      set element [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend ordered $element
      set position [scan_location [lindex $element end]]
    }
  }
  if {[dict size $by_leaf]} {
    error "scan_order: [dict size $by_leaf] leaf nets of $clock hold scan flops but are not reached from $clock: [lrange [dict keys $by_leaf] 0 4]"
  }
  return $ordered
}

# A buffer or inverter left driving nothing is removed, and so on up its input.
proc scan_remove_unloaded {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} return
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} return
    set driver [scan_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} return
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::scan_removed_buffers
    set net $upstream
  }
}

# The cell whose output reaches a scan_out port through buffers, and its input pin
proc scan_out_buffer {chain} {
  set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [scan_driver $net]
  if {$driver eq ""} { error "scan_order: scan_out\[$chain\] has no driver" }
  if {[string match SDF* [[$driver getMaster] getName]]} { return "" }
  return [$driver findITerm A]
}

proc scan_restitch {chain elements} {
  global block
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$port_net eq "NULL"} { error "scan_order: scan_in\[$chain\] is not connected" }
  # The first SI of the old order keeps the port's buffer: find the net behind it.
  set source $port_net
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set source [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set out_pin [scan_out_buffer $chain]
  set freed {}
  set previous $source
  set length 0
  foreach element $elements {
    foreach inst $element {
      set si [$inst findITerm SI]
      set old [$si getNet]
      if {$old ne $previous} {
        $si disconnect
        $si connect $previous
        lappend freed [$old getName]
      }
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} { $qn connect [odb::dbNet_create $block [$inst getName]_scan] }
      set previous [$qn getNet]
      incr length
    }
  }
  if {$out_pin eq ""} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
  } else {
    set old [$out_pin getNet]
    $out_pin disconnect
    $out_pin connect $previous
  }
  lappend freed [$old getName]
  return [list $length $freed]
}

# Elements from the scan stitch's own list, ordered and cut as at placement
set scan_removed_buffers 0
set elements [scan_elements $block]
set chains [cut_chains [scan_leaf_order clk [dict get $elements clk]] $core_chains]
lappend chains [scan_leaf_order pclk [dict get $elements pclk]]

# Restitch, then clear the nets and buffers that lost their scan loads
set lengths {}
set freed {}
set hops 0
set crossing 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  lassign [scan_restitch $chain $members] length nets
  lappend lengths $length
  lappend freed {*}$nets
  set flops [concat {*}$members]
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set from [[[lindex $flops [expr {$index - 1}]] findITerm CLK] getNet]
    set to [[[lindex $flops $index] findITerm CLK] getNet]
    incr hops
    if {$from ne $to} { incr crossing }
  }
}
# By name, so that the order of removal does not follow memory addresses.
foreach name [lsort -unique $freed] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { scan_remove_unloaded $net }
}
puts [format "Scan order: %d chains of %s flops; %d hops, %d across leaves, %d from ports; %d buffers removed" \
  [llength $lengths] $lengths $hops $crossing [llength $lengths] $scan_removed_buffers]
