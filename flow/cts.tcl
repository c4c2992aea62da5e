# Clock tree, then setup and hold repair at both corners

source flow/settings.tcl
set stage_input $::env(BACKEND_INPUT)
source flow/corners.tcl
set build $::env(BACKEND_BUILD)

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_wire_rc -clock -layer M6

# Cells for the tree and for repair
# The platform bars every *xp* cell; the HB delay cells among them are freed for hold repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*}

# Macro clock pins
# The tree builder would put the macros on a tree of their own, clocked well apart from
# the registers, so their pins leave the clock net now and join the register tree after.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_clocks $pin [[$pin getNet] getName]
  $pin disconnect
}

# Trunk
# The stock tree puts its root at the centroid, reached by repair buffers on a long
# thin wire, and treats the clock gates as macros on a tree of their own: 460 ps of
# insertion and 150 ps of skew. So the trunk is built here: from the clock pin to the
# centroid of all clk sinks, with a branch for the west strip, and the clock gates
# hang on the trunk's taps in place of a branch buffer.
set tree_start [clock seconds]
repair_clock_inverters

proc add_buffer {name master x y input} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Sinks of clk, through the clock gates, and of the macros
set root [$block findNet clk]
set sum_x 0
set sum_y 0
set count 0
foreach pin [concat [$root getITerms] [dict keys $macro_clocks]] {
  set inst [$pin getInst]
  set loads [list $inst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set loads [lmap load [[[$inst findITerm GCLK] getNet] getITerms] { $load getInst }]
  }
  foreach load $loads {
    lassign [$load getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
set centroid_x [expr {$sum_x / double($count) / $dbu}]
set centroid_y [expr {$sum_y / double($count) / $dbu}]
puts [format "Centroid of %d clk sinks: %.1f %.1f um" $count $centroid_x $centroid_y]

# Groups of sinks
# The west strip ends at the window macros' west edge, and the north group holds
# the registers between and just below those macros. The window unit's registers
# join the north group wherever they lie: in run B5 an align stage's registers
# spread from the pair mouth down to the column stripes, and a path from a north
# leaf at 386 ps to an east leaf at 278 ps missed setup at global route.
set west_edge 1e9
set north_edge 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lassign [$inst getLocation] x y
    set west_edge [expr {min($west_edge, $x)}]
    set north_edge [expr {min($north_edge, $y - 10 * $dbu)}]
  }
}
set groups {west {} west_gates {} north {} east {} east_gates {}}
foreach pin [$root getITerms] {
  if {[$pin isOutputSignal]} continue
  lassign [[$pin getInst] getLocation] x y
  set gate [string match ICG* [[[$pin getInst] getMaster] getName]]
  if {$x < $west_edge} {
    set group [expr {$gate ? "west_gates" : "west"}]
  } elseif {$gate} {
    set group east_gates
  } elseif {$y > $north_edge || [string match u_window/* [[$pin getInst] getName]]} {
    set group north
  } else {
    set group east
  }
  dict lappend groups $group $pin
}

# Mean location of pins' instances in um
proc centre {pins} {
  global dbu
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {double([llength $pins]) * $dbu}]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {[$pin_box xMin] / double($dbu)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Trunk: a buffer at the pin, two on the way and one at the centroid; the west branch from the pin
set trunk_master BUFx24_ASAP7_75t_SL
set trunk [add_buffer clk_trunk_0 $trunk_master [expr {$pin_x + 1}] [expr {$core_y + 1}] $root]
dict for {group pins} $groups { foreach pin $pins { $pin disconnect } }
set trunk_nets [list $trunk]
foreach step {1 2} {
  set trunk [add_buffer clk_trunk_$step $trunk_master [expr {$pin_x + ($centroid_x - $pin_x) * $step / 2.0}] \
    [expr {$core_y + ($centroid_y - $core_y) * $step / 2.0}] $trunk]
  lappend trunk_nets $trunk
}
set west_tap [add_buffer clk_west $trunk_master {*}[centre [dict get $groups west]] [lindex $trunk_nets 0]]
lappend trunk_nets $west_tap

# The north groups hang on the trunk's end like the east group. Through a tap
# buffer of their own they came latest of all (root inputs at 219 to 225 ps
# against 172 ps for the east root in run B5), and every other group was
# delayed to match them.
set north_tap $trunk

# Large groups in parts
# The west strip's 3,500 registers took a tree of five levels below one root, and its
# registers came latest of all groups. Groups of more than 1,000 free registers are cut
# into parts along their longer side, each part with a root of its own on the tap.
set taps [dict create west $west_tap west_gates $west_tap north $north_tap east $trunk east_gates $trunk]
set part_size 1000
foreach group {west north east} {
  set pins [dict get $groups $group]
  set parts [expr {int(ceil([llength $pins] / double($part_size)))}]
  if {$parts < 2} continue
  set xs [lmap pin $pins { lindex [[$pin getInst] getLocation] 0 }]
  set ys [lmap pin $pins { lindex [[$pin getInst] getLocation] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap pin $pins { list [lindex [[$pin getInst] getLocation] $axis] $pin }]]
  set share [expr {int(ceil([llength $sorted] / double($parts)))}]
  set tap [dict get $taps $group]
  dict unset groups $group
  for {set part 0} {$part < $parts} {incr part} {
    set slice [lrange $sorted [expr {$part * $share}] [expr {($part + 1) * $share - 1}]]
    dict set groups ${group}_$part [lmap entry $slice { lindex $entry 1 }]
    dict set taps ${group}_$part $tap
  }
  puts [format "Group %s: %d registers in %d parts" $group [llength $pins] $parts]
}

# Group roots
# A clock gate sits at branch level, right on a tap. Free registers get a root
# buffer a group, and the tree builder works below the roots and the gates only.
set tree_nets {}
dict for {group pins} $groups {
  set tap [dict get $taps $group]
  if {[string match *gates $group]} {
    foreach pin $pins {
      $pin connect $tap
      lappend tree_nets [[[[$pin getInst] findITerm GCLK] getNet] getName]
    }
  } else {
    set net [add_buffer clk_${group}_registers $trunk_master {*}[centre $pins] $tap]
    foreach pin $pins { $pin connect $net }
    lappend tree_nets [$net getName]
  }
}
lappend tree_nets pclk

# Trunk rule
# The trunk runs on M6 and M7 only. Wider wires there cut its resistance, but the
# deck forbids even multiples of the minimum width (M6.W.3, M7.W.3: 14 markers at
# the jogs of a double-width trunk in run B4), so the width is three times the
# minimum, with double spacing. On M2 to M5 a wide rule left via landings that the
# router could not clear, so those layers keep the default.
set widths {}
set spacings {}
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {3.0 * [$layer getWidth] / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Trees below the taps and the gates
# The net names go in as one plain string: as a list, their escaped brackets would be quoted again.
# Leaf clusters stay small and tight: with 50 registers over 80 um, the leaf wires
# alone gave 90 ps of slew at the typical corner and 150 ps of leaf delay at SS.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12_ASAP7_75t_L BUFx24_ASAP7_75t_L} -sink_clustering_buffer BUFx12_ASAP7_75t_L \
  -sink_clustering_size 20 -sink_clustering_max_diameter 30

# Registers on upper tree nets
# The tree builder hangs a few registers straight on a net of an upper level,
# beside the next level's buffers. Such a net is long, so the register sees
# its slew (82.4 ps at TT against the 60 ps limit for clock pins in run B8),
# and a register moved after hold repair misses hold (-3.1 ps at FF on a
# spare flop in run B11). Each one moves now onto the nearest leaf buffer
# that the same net drives, before the scan order and every hold repair.
proc is_register {inst} { return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]] }
proc tree_buffer_output {iterm} {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [string match clkload* [$inst getName]]} { return "" }
  if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} { return "" }
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { return [$out getNet] }
  }
  return ""
}
set moved 0
foreach clock {clk pclk} {
  set nets [list [$block findNet $clock]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set leaves {}
    set registers {}
    foreach iterm [$net getITerms] {
      set output [tree_buffer_output $iterm]
      if {$output ne ""} {
        lappend nets $output
        set leaf 1
        set loads 0
        foreach load [$output getITerms] {
          if {![$load isInputSignal]} continue
          incr loads
          if {![is_register [$load getInst]] && ![string match clkload* [[$load getInst] getName]]} { set leaf 0 }
        }
        # A gate's output is never a leaf here: a register moved there would be gated.
        if {$leaf && $loads && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          lappend leaves [list [$iterm getInst] $output]
        }
      } elseif {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        lappend registers $iterm
      }
    }
    if {![llength $registers]} continue
    if {![llength $leaves]} {
      set buffers 0
      foreach iterm [$net getITerms] {
        if {[tree_buffer_output $iterm] ne "" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} { incr buffers }
      }
      if {$buffers} { error "[$net getName] drives registers and buffers but no leaf buffer" }
      continue
    }
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      foreach entry $leaves {
        lassign [[lindex $entry 0] getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $entry
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect [lindex $best 1]
      incr moved
      puts [format "Clock move: %s from %s to %s, %.1f um from its leaf buffer" [[$iterm getInst] getName] \
        [$net getName] [[lindex $best 1] getName] [expr {double($best_distance) / $dbu}]]
    }
  }
}
puts "Registers moved from upper tree nets onto leaves: $moved"

# Cells whose names match through, reached from a root, and the nets that reach flops
proc clock_tree {root through} {
  set cells {}
  set nets [list $root]
  set leaves {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[regexp $through [[$inst getMaster] getName]]} {
        lappend cells $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        set leaf 1
      }
    }
    if {$leaf} { lappend leaves $net }
  }
  return [list $cells $leaves]
}

# Each macro gets a leaf buffer of its own, beside the leaf buffer nearest its clock
# pin in its former net's tree and fed from the same net, ahead of any clock gate.
# Placed at the pin instead, the buffer stretched its parent net and clocked the
# macros 25 ps after the registers' mean; on the nearest leaf net itself, the long
# wire to the pin did the same and gave 84 ps of slew.
set macro_count 0
foreach {pin former} $macro_clocks {
  lassign [clock_tree [$block findNet $former] {^(BUF|INV|CKINV)}] cells leaves
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach net $leaves {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  lassign [$best getLocation] bx by
  $pin connect [add_buffer clk_macro_$macro_count BUFx12_ASAP7_75t_SL [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}] $parent]
  incr macro_count
  puts [format "Macro clock: %s beside %s, %.1f um from its pin" [[$pin getInst] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# Threshold swap
# Buffers, inverters and gates of both trees go to SLVT; flops stay LVT.
set swapped 0
foreach clock {clk pclk} {
  foreach inst [lindex [clock_tree [$block findNet $clock] {^(BUF|INV|CKINV|ICG)}] 0] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} faster]} continue
    $inst swapMaster [[ord::get_db] findMaster $faster]
    incr swapped
  }
}
puts "Clock cells swapped to SLVT: $swapped"

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement

# Balance
# The tree builder balances no group against another, so each group root (a gate,
# or a free registers' root buffer) gets delay buffers at its input until the mean
# arrival of its registers at SS is within 12 ps of the latest group's before balancing.
set roots {}
dict for {group pins} $groups {
  if {[string match *gates $group]} {
    foreach pin $pins { lappend roots [$pin getInst] CLK GCLK }
  } else {
    lappend roots [$block findInst clk_${group}_registers] A Y
  }
}

# Mean late arrival in ps at the register clock pins below a root
proc mean_arrival {inst output} {
  global block
  set nets [list [[$inst findITerm $output] getNet]]
  set sum 0
  set count 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set load [$pin getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set next [[$load findITerm Y] getNet]
        if {$next ne "NULL"} { lappend nets $next }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        set sum [expr {$sum + [get_property [sta::find_pin [$load getName]/CLK] arrival_max_rise]}]
        incr count
      }
    }
  }
  return [expr {$sum / $count}]
}

set means {}
foreach {inst input output} $roots {
  lappend means [mean_arrival $inst $output]
  puts [format "Group root %s: input at %.0f ps, registers' mean %.0f ps" [$inst getName] \
    [get_property [sta::find_pin [$inst getName]/$input] arrival_max_rise] [lindex $means end]]
}
set latest [tcl::mathfunc::max {*}$means]
set delays 0
for {set round 0} {$round < 10} {incr round} {
  set added 0
  foreach {inst input output} $roots mean $means {
    if {$mean > $latest - 12} continue
    set pin [$inst findITerm $input]
    set net [$pin getNet]
    lassign [$inst getLocation] x y
    set delayed [add_buffer clk_delay_$delays BUFx4_ASAP7_75t_SL [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $net]
    $pin disconnect
    $pin connect $delayed
    incr delays
    incr added
  }
  if {!$added} break
  estimate_parasitics -placement
  set means {}
  foreach {inst input output} $roots { lappend means [mean_arrival $inst $output] }
  puts [format "Balance round %d: %d delay buffers added, group means %.0f to %.0f ps against %.0f" \
    $round $added [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $latest]
}

# Macro clock level
# In run B4 the window macros, among the north groups, came 38 ps after the
# registers' mean (360 against 321 ps at SS on extracted wires). A macro buffer
# that arrives more than 10 ps after the mean is fed one level higher in its
# tree, from the net that drives its leaf buffer's parent, and kept there if its
# pin then lands nearer the mean.
set apb_leaves [concat pclk [lmap net [lindex [clock_tree [$block findNet pclk] {^(BUF|INV|CKINV|ICG)}] 1] { $net getName }]]
set register_sum 0.0
set register_count 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [$clock_net getName] in $apb_leaves} continue
  set pin [sta::find_pin [$inst getName]/CLK]
  set register_sum [expr {$register_sum + [get_property $pin arrival_max_rise]}]
  incr register_count
}
set register_mean [expr {$register_sum / $register_count}]
for {set index 0} {$index < $macro_count} {incr index} {
  set buffer [$block findInst clk_macro_$index]
  foreach pin [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$pin isInputSignal]} { set sink $pin }
  }
  set sink_name [[$sink getInst] getName]/[[$sink getMTerm] getName]
  set before [get_property [sta::find_pin $sink_name] arrival_max_rise]
  set input [$buffer findITerm A]
  set parent [$input getNet]
  set driver [[$parent getFirstOutput] getInst]
  set note "kept"
  if {$before > $register_mean + 10 && [regexp {^BUF} [[$driver getMaster] getName]] \
      && ![regexp {^clk_(trunk|north|west|east|delay)} [$driver getName]]} {
    set upper [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $upper
    estimate_parasitics -placement
    set after [get_property [sta::find_pin $sink_name] arrival_max_rise]
    if {abs($after - $register_mean) < abs($before - $register_mean)} {
      set note [format "raised to %s, %.0f ps" [$upper getName] $after]
    } else {
      $input disconnect
      $input connect $parent
      estimate_parasitics -placement
    }
  }
  puts [format "Macro %s: %.0f ps against the registers' mean of %.0f ps, %s" [[$sink getInst] getName] $before $register_mean $note]
}

detailed_placement
puts "Tree: [expr {[clock seconds] - $tree_start}] s"

# Scan chains in the order of the tree's leaves (flow/scan_order.tcl)
source flow/scan_order.tcl

estimate_parasitics -placement
report_clock_latency -scenes slow
report_corner_slack

# Timing repair
# Hold is repaired with both corners loaded, so no fix breaks setup at SS.
set repair_start [clock seconds]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
puts "Repair: [expr {[clock seconds] - $repair_start}] s"

detailed_placement
check_placement -verbose

write_db $build/5_cts.odb

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $build/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $build/5_cts_hold.rpt
report_checks -path_delay max -digits 1
report_corner_slack
report_design_area
