# Scan chains, stitched by placement
# Chains 0 to 7 take the clk flops and chain 8 the pclk flops. Flops are ordered
# along a serpentine of horizontal bands and cut into chains of equal length, so
# each chain is a compact strip. The two stages of a synchronizer (me_sync*) stay
# together in shift order, so no chain ends on a first stage and a first stage
# feeds nothing but its second. SDFH has only QN, so every chain inverts.

set scan_band 10.0

source flow/scan_elements.tcl
set elements [scan_elements $block]

proc serpentine {elements band} {
  set keyed {}
  foreach element $elements {
    lassign [[lindex $element 0] getLocation] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $element]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }
  return $sorted
}

# Output of a flop as a net, created if the flop's QN drives nothing yet.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block [$inst getName]_scan]
  }
  return [$iterm getNet]
}

# The scan_out ports are tied low in the RTL, through a buffer each: remove the
# buffers, and the tie cell once it drives nothing.
proc remove_driver {inst} {
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    set upstream [$input getNet]
    $input disconnect
    set loads 0
    foreach iterm [$upstream getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {!$loads && ![llength [$upstream getBTerms]]} {
      foreach iterm [$upstream getITerms] { remove_driver [$iterm getInst] }
      odb::dbNet_destroy $upstream
    }
  }
  odb::dbInst_destroy $inst
}

proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $::block $port]
  }
  return [$bterm getNet]
}

proc stitch {chain elements} {
  set previous [port_net "scan_in\[$chain\]"]
  set length 0
  foreach element $elements {
    foreach inst $element {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
      incr length
    }
  }
  set bterm [$::block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} { remove_driver [$iterm getInst] }
    }
    $bterm disconnect
    if {![llength [$tied getITerms]]} { odb::dbNet_destroy $tied }
  }
  $bterm connect $previous
  return $length
}

set lengths {}
set chain 0
foreach members [cut_chains [serpentine [dict get $elements clk] [expr {round($scan_band * $dbu)}]] $core_chains] {
  lappend lengths [stitch $chain $members]
  incr chain
}
lappend lengths [stitch $core_chains [serpentine [dict get $elements pclk] [expr {round($scan_band * $dbu)}]]]
puts "Scan: [llength $lengths] chains of $lengths flops, [dict get $elements synchronizers] synchronizers kept in order"
