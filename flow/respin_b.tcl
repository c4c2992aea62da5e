# Revision B netlist change: spare cells rewired on revision A's final database

set out $::env(RESPIN_OUT)
file mkdir $out

read_db $::env(REVA_ODB)
set block [ord::get_db_block]

# Spare cells and queries
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_(inv|buf|nand2|nor2|and2|or2|xor2|aoi22|oai22|flop)_\d+$} [$inst getName] -> kind]} {
    lappend spares $inst $kind
  }
}
# Output pins that can take a new VIA12, from flow/respin_access.py
set reachable {}
set file [open $out/respin_outputs.txt]
foreach line [split [read $file] \n] {
  lassign [split $line] inst pin
  if {$line ne ""} { dict set reachable $inst/$pin 1 }
}
close $file

set taken {}
set touched {}
set rewired {}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "net [$net getName] has no driver"
}

proc midpoint {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The clock port behind a flop's clock pin, through the tree's buffers and
# clock gates
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set inst [driver $net]
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }]
    set next [lindex $inputs 0]
    foreach iterm $inputs {
      if {[[$iterm getMTerm] getName] eq "CLK"} { set next $iterm }
    }
    set net [$next getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

proc cluster_low {inst} {
  regexp {^(spare_\d+)_} [$inst getName] -> cluster
  $::block findNet ${cluster}_low
}

# A spare is free while every input but the flops' clock, scan input and scan
# enable is on its cluster's low net, and a gate's output is open and can
# take a new via.
proc is_free {inst} {
  set low [cluster_low $inst]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SI SE} && [$iterm getNet] ne $low} { return 0 }
    if {[$iterm isOutputSignal] && $pin ne "QN"} {
      if {[$iterm getNet] ne "NULL" || ![dict exists $::reachable [$inst getName]/$pin]} { return 0 }
    }
  }
  return 1
}

proc take_spare {kind point {clock ""}} {
  set best ""
  foreach {inst spare_kind} $::spares {
    if {$spare_kind ne $kind || $inst in $::taken || ![is_free $inst]} continue
    if {$clock ne "" && [clock_port [[$inst findITerm CLK] getNet]] ne $clock} continue
    set gap [distance [centre $inst] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq ""} { error "no free $kind spare left" }
  lappend ::taken $best
  return $best
}

# The copy of a signal nearest a point: the net itself or one behind its
# buffers, judged by the nearest input pin, so that the new load adds the least wire
proc nearest_copy {net point} {
  set queue [list $net]
  set best ""
  while {[llength $queue]} {
    set queue [lassign $queue candidate]
    foreach iterm [$candidate getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
      set gap [distance [centre $inst] $point]
      if {$best eq "" || $gap < $best_gap} {
        set best $candidate
        set best_gap $gap
      }
    }
  }
  return $best
}

proc new_net {name} {
  odb::dbNet_create $::block $name
}

# A kept net that no wire reached in A needs a first via on its driver's
# output. Where other nets' M2 leaves no room for one, a spare of the same
# gate on the same inputs makes a copy of the signal.
proc reachable_signal {net} {
  if {[$net getWire] ne "NULL"} { return $net }
  set driver [driver $net]
  set output [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  if {[dict exists $::reachable [$driver getName]/[[$output getMTerm] getName]]} { return $net }
  if {![regexp {^(INV|BUF|NAND2|NOR2|AND2|OR2|XOR2|AOI22|OAI22)x} [[$driver getMaster] getName] -> kind]} {
    error "[$net getName]: no room for a via on its driver, and no spare like [[$driver getMaster] getName]"
  }
  set copy [take_spare [string tolower $kind] [centre $driver]]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} { rewire $copy [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  set signal [new_net [$net getName]_copy]
  rewire $copy [[$output getMTerm] getName] $signal
  puts "No room for a via on the driver of [$net getName]: copied by [$copy getName]"
  return $signal
}

# Spares and their low nets are dont_touch, so each is released for its change
# and kept again after it.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set objects [list $inst $net]
  if {$old ne "NULL"} { lappend objects $old }
  set kept [lmap object $objects { $object isDoNotTouch }]
  foreach object $objects { $object setDoNotTouch 0 }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::touched $old
  }
  $iterm connect $net
  foreach object $objects flag $kept { $object setDoNotTouch $flag }
  lappend ::touched $net
  lappend ::rewired [list [$inst getName] [[$inst getMaster] getName] $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

# Corner select
# The NOR2 keeps A (inside_rows), and B moves to the nearest cluster's low net,
# so use_vertical becomes not inside_rows.
set select [$block findInst u_padding/u_select_gate/u_select]
set nearest_tie ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_tie$} [$inst getName]]} continue
  set gap [distance [centre $inst] [centre $select]]
  if {$nearest_tie eq "" || $gap < $tie_gap} {
    set nearest_tie $inst
    set tie_gap $gap
  }
}
rewire $select B [cluster_low $nearest_tie]

# The nearest free spare gate of a kind, its inputs on the given nets and its
# output on a new net, which it returns
proc spare_gate {kind point inputs output} {
  set gate [take_spare $kind $point]
  foreach {pin net} $inputs {
    rewire $gate $pin $net
  }
  set net [new_net $output]
  rewire $gate Y $net
  return $net
}

# Sticky PAD_WAIT in the core
# The flop holds the sticky bit, so its QN is the bit inverted:
#   next = core_rst_n & (pad_wait | (sticky & ~clear_pad_wait))
set pad_wait [reachable_signal [$block findNet u_core_crossing/pad_wait]]
set clear_pad_wait [reachable_signal [$block findNet u_core_crossing/clear_pad_wait]]
set core_point [midpoint [list [centre [driver $pad_wait]] [centre [driver $clear_pad_wait]]]]
set sticky_flop [take_spare flop $core_point clk]
set sticky_point [centre $sticky_flop]
set sticky_inverted [[$sticky_flop findITerm QN] getNet]

set kept [spare_gate nor2 $sticky_point [list A $sticky_inverted B $clear_pad_wait] u_core_crossing/pad_wait_kept]
set sticky_set [spare_gate or2 $sticky_point [list A $pad_wait B $kept] u_core_crossing/pad_wait_set]
set core_reset [nearest_copy [$block findNet core_rst_n] $sticky_point]
set sticky_next [spare_gate and2 $sticky_point [list A $sticky_set B $core_reset] u_core_crossing/pad_wait_sticky_next]
rewire $sticky_flop D $sticky_next

# PAD_WAIT snapshot in the register file
# Loaded from the core's flop at snapshot_capture, cleared by apb_link_rst_n:
#   next = apb_link_rst_n & (snapshot_capture ? sticky : snapshot)
# The AOI22 takes both flops' QN, so its output is the selected bit itself.
set capture [$block findNet u_registers/snapshot_capture]
set read_select [reachable_signal [$block findNet u_registers/status_read_select]]
set read_flop ""
foreach inst [$block getInsts] {
  if {[string first {u_registers/apb_prdata\[9\]} [$inst getName]] == 0} { set read_flop $inst }
}
set register_point [midpoint [list [centre [driver $capture]] [centre [driver $read_select]] [centre $read_flop]]]
set snapshot_flop [take_spare flop $register_point pclk]
set snapshot_point [centre $snapshot_flop]
set snapshot_inverted [[$snapshot_flop findITerm QN] getNet]

set capture_n [spare_gate inv $snapshot_point [list A $capture] u_registers/snapshot_capture_n]
set selected [spare_gate aoi22 $snapshot_point \
  [list A1 $capture A2 $sticky_inverted B1 $capture_n B2 $snapshot_inverted] u_registers/snapshot_pad_wait_select]
set link_reset [nearest_copy [$block findNet apb_link_rst_n] $snapshot_point]
set snapshot_next [spare_gate and2 $snapshot_point [list A $selected B $link_reset] u_registers/snapshot_pad_wait_next]
rewire $snapshot_flop D $snapshot_next

# STATUS read path, bit 9
# The read data flop holds its bit (the port is QN inverted), and revision A
# reads 0 at bit 9 of STATUS, so the bit is ORed into the flop's next value:
#   next = next_a | (apb_rst_n & status_read_select & snapshot)
set read_point [centre $read_flop]
set read_next [[$read_flop findITerm D] getNet]
set apb_reset [nearest_copy [$block findNet apb_rst_n] $read_point]
set enable_n [spare_gate nand2 $read_point [list A $read_select B $apb_reset] u_registers/status_pad_wait_enable_n]
set status [spare_gate nor2 $read_point [list A $snapshot_inverted B $enable_n] u_registers/status_pad_wait]
set bit_next [spare_gate or2 $read_point [list A $read_next B $status] u_registers/apb_prdata_9_next]
rewire $read_flop D $bit_next

# Report
puts "Rewired pins (instance, master, pin, net in A, net in B):"
foreach change $rewired {
  puts [format "  %-40s %-22s %-3s %-40s %s" {*}$change]
}
puts "Spares used: [llength $taken]"

# Touched nets
# M1 must stay as A drew it, and a VIA12's M1 enclosure can overhang a pin's
# end, so every VIA12 of A on a touched net stays where it is
# (flow/respin_pins.py). A touched net left with one pin keeps its VIA12 there
# and 40 nm of the M2 that left it; every other touched net loses its wire and
# is routed again. The VIA12s that a touched net leaves on pins now on other
# nets go with those pins.

# VIA12 spots and M2 segments of a net's wire
proc wire_points {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set vias {}
  set segments {}
  set previous ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $layer eq "M2"} { lappend segments [list $previous $point] }
      set previous $point
    } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      if {$bottom eq "M1"} { lappend vias $previous }
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
    }
  }
  list $vias $segments
}

proc via_stub {net} {
  set box [[[lindex [$net getITerms] 0] getInst] getBBox]
  lassign [wire_points $net] vias segments
  set via ""
  foreach point $vias {
    lassign $point x y
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set via $point }
  }
  foreach segment $segments {
    if {[lindex $segment 1] eq $via} { set segment [lreverse $segment] }
    lassign $segment start end
    if {$start ne $via} continue
    lassign $start x y
    lassign $end end_x end_y
    set length [expr {max(1, abs($end_x - $x) + abs($end_y - $y))}]
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$::tech findLayer M2] ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + 40 * ($end_x - $x) / $length}] [expr {$y + 40 * ($end_y - $y) / $length}]
    $encoder newPath [$::tech findLayer M1] ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia [$::tech findVia VIA12]
    $encoder end
    return $via
  }
  error "[$net getName]: no M2 wire leaves the VIA12 of its last pin"
}

# Nets routed again without a change of connection, listed in RESPIN_REROUTE:
# they are touched like the rest, so they lose their wires here. The rounds of
# eco/respin.mk now answer a marker with a keep-out for the new wires instead
# (flow/respin_pins.py) and leave this list empty.
set rerouted {}
if {[info exists ::env(RESPIN_REROUTE)] && [file exists $::env(RESPIN_REROUTE)]} {
  set file [open $::env(RESPIN_REROUTE)]
  foreach name [regexp -all -inline {\S+} [read $file]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "respin: net $name, to be routed again, is not in A's database" }
    lappend touched $net
    lappend rerouted $name
  }
  close $file
}
puts "Nets routed again without a change of connection: [llength $rerouted]"

set tech [ord::get_db_tech]
set nets {}
set spots {}
foreach net [lsort -unique $touched] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    if {[$net getWire] ne "NULL"} {
      lappend spots {*}[lindex [wire_points $net] 0]
      odb::dbWire_destroy [$net getWire]
    }
    lappend nets [$net getName]
  } elseif {[$net getWire] ne "NULL"} {
    set vias [lindex [wire_points $net] 0]
    set kept [via_stub $net]
    lappend spots {*}[lsearch -all -inline -not -exact $vias $kept]
    puts "Left with one pin, cut to a via stub at ([join $kept {, }]): [$net getName]"
  }
}
puts "Nets to route again: [llength $nets]"
puts "VIA12 spots of A on them: [llength $spots]"
foreach {name lines} [list nets $nets spots [lmap point $spots { join $point }] rewired [lmap change $rewired { join $change }] \
                        rerouted $rerouted] {
  set file [open $out/respin_$name.txt w]
  puts $file [join $lines \n]
  close $file
}

write_db $out/respin_edit.odb
