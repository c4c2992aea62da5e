# SLVT cells to LVT where their paths keep setup slack at SS, on the routed database
#
# An SLVT cell leaks several times what its LVT flavour does. Each SLVT cell off
# the clock network, other than the slew stage's drivers, takes its LVT flavour
# if the worst path through it keeps LEAKAGE_MARGIN ps (10 unless set) of setup
# slack at SS afterwards. Cells go one at a time, most slack first, and the
# timer updates after each, so a later cell on the same path sees the slack
# that the earlier ones left. The flavours share outline and pins, so no wire
# changes. Reads the slew stage's SPEF, which was extracted from the same wires.

source flow/settings.tcl
set stage_input $::env(BACKEND_INPUT)
set ::clock_tree_built 1
source flow/corners.tcl
set build $::env(BACKEND_BUILD)
set stage_start [clock seconds]

foreach corner {slow fast} {
  read_spef -corner $corner $build/7_slew_before.spef
}
source flow/hold_inputs.tcl
source flow/slew_swap.tcl
launch_inputs_early 20
set margin [expr {[info exists ::env(LEAKAGE_MARGIN)] ? $::env(LEAKAGE_MARGIN) : 10}]

puts "Before: setup, hold (inputs 20 ps early) and slew"
report_corner_slack

# Clock network: buffers, inverters, gates and load cells reached from either clock port
set kept {}
foreach clock {clk pclk} {
  set nets [list [$block findNet $clock]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
      if {[dict exists $kept [$inst getName]]} continue
      dict set kept [$inst getName] clock
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
}
set clock_cells [dict size $kept]

# The slew stage's drivers (flow/eco_slew.tcl)
set file [open $build/7_slew_drivers.txt]
set slew_drivers [split [string trim [read $file]] \n]
close $file
foreach name $slew_drivers {
  if {$name ne ""} { dict set kept $name slew }
}

# Candidates with their setup slack at SS, most slack first
proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}
proc setup_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}
set candidates {}
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)SL$} $name -> stem]} continue
  incr slvt
  if {[dict exists $kept [$inst getName]]} continue
  set lower [[ord::get_db] findMaster ${stem}L]
  if {$lower eq "NULL"} continue
  set pins [output_pins $inst]
  if {![llength $pins]} continue
  set slack [setup_slack $pins]
  if {$slack < $margin} continue
  lappend candidates [list $slack $inst $lower $pins]
}
puts [format "SLVT cells: %d; clock network %d and slew drivers %d kept; %d candidates with %g ps or more" \
  $slvt $clock_cells [llength $slew_drivers] [llength $candidates] $margin]

# Swap one at a time, undone where the path through the cell falls under the margin
set swapped {}
set undone 0
foreach entry [lsort -real -decreasing -index 0 $candidates] {
  lassign $entry before inst lower pins
  set faster [$inst getMaster]
  $inst swapMaster $lower
  if {[setup_slack $pins] < $margin} {
    $inst swapMaster $faster
    incr undone
  } else {
    dict set swapped [$inst getName] [list $inst $faster]
  }
}
puts "Swapped to LVT: [dict size $swapped]; undone on the margin: $undone"

# Instances that drive a pin of the given paths
proc path_cells {paths} {
  set names {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && $iterm ne ""} { lappend names [[$iterm getInst] getName] }
    }
  }
  return [lsort -unique $names]
}

proc give_back {swapped names} {
  upvar $swapped table
  set back 0
  foreach name $names {
    if {![dict exists $table $name]} continue
    lassign [dict get $table $name] inst faster
    $inst swapMaster $faster
    dict unset table $name
    incr back
  }
  return $back
}

# Check on fully updated delays
# After thousands of swaps the timer's incremental update read a setup slack
# at SS far below what a fresh session gives for the same cells, so the
# delays are recomputed and every path under the margin gives back its
# swapped cells.
for {set round 0} {$round < 10} {incr round} {
  sta::delays_invalid
  set names [path_cells [find_timing_paths -path_delay max -corner slow -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max [expr {$margin - 0.01}]]]
  set back [give_back swapped $names]
  puts "Margin round $round: $back cells on paths under $margin ps back to SLVT"
  if {!$back} break
}

# Hold: a slower driver also gives a slower edge at the flop, whose hold time
# grows with it (hold at FF fell from -105.5 to -114.1 ps when 18,626 cells
# were swapped on a trial with placement estimates). Every path under 2 ps
# at FF gives back its swapped cells.
for {set round 0} {$round < 10} {incr round} {
  set names [path_cells [find_timing_paths -path_delay min -corner fast -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max 2]]
  set back [give_back swapped $names]
  puts "Hold round $round: $back cells on paths under 2 ps at FF back to SLVT"
  if {!$back} break
  sta::delays_invalid
}

# Slew: a swapped cell that drives a pin over the slew stage's 300 ps goes back to SLVT.
set_max_transition 300 [current_design]
for {set round 0} {$round < 5} {incr round} {
  set over [slew_violators $build/7_leakage_slew.rpt]
  set names {}
  foreach entry $over {
    set net [[sta::sta_to_db_pin [get_pins [lindex $entry 0]]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend names [[$iterm getInst] getName] }
    }
  }
  set back [give_back swapped $names]
  puts "Slew round $round: [llength $over] pins over 300 ps, $back cells back to SLVT"
  if {!$back} break
}
set_max_transition 320 [current_design]
sta::delays_invalid

# After: setup at SS, hold at both corners, slew against the limits' 320 ps
puts "After: setup, hold (inputs 20 ps early) and slew"
report_corner_slack
set over 0
foreach entry [slew_violators $build/7_leakage_slew_after.rpt] {
  if {[lindex $entry 1] > 320} { incr over }
}
puts "Pins over the limits' 320 ps at SS: $over"
puts [format "LEAKAGE SWAP: %d cells to LVT, %d SLVT cells left, %d s" \
  [dict size $swapped] [expr {$slvt - [dict size $swapped]}] [expr {[clock seconds] - $stage_start}]]

write_db $build/7_vt.odb
