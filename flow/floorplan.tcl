# Floorplan: outline, macros, pins, channel blockages and taps

source flow/settings.tcl
set stage_input 1_synth.odb
source flow/load.tcl

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Outline
set logic_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
}

set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "Floorplan: logic %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f um2), starting utilization %.1f%%" \
  $logic_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100.0 * ($logic_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Keep the starting figures for the floorplan check.
odb::dbDoubleProperty_create $block start_logic_area $logic_area
odb::dbDoubleProperty_create $block start_macro_area $macro_area

# Macros
# Every macro has its pins on its west edge (M4) and its clock pin at the north
# end. Flipping north-south (MX) puts the clock pin at the south end, and R180
# also turns the pins to face east.
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_top [$core yMax]
set row_dbu [um $row_height]
set site_dbu [um $site_width]

proc find_macros {master_name name_pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Lower-left corner on the site and row grid, measured from the core origin, then
# lowered by whole rows until the pins sit on M4 tracks (at most seven rows).
proc put_macro {inst x y orientation} {
  set core [$::block getCoreArea]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $::site_dbu) * $::site_dbu}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $::row_dbu) * $::row_dbu}]
  set grid [$::block findTrackGrid [$::tech findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  $inst setOrient $orientation
  for {set rows 0} {$rows < 8} {incr rows} {
    $inst setLocation $x $y
    set box [$inst getBBox]
    $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
    set pin [[$inst findITerm clk] getBBox]
    if {(([$pin yMin] + [$pin yMax]) / 2 - $origin) % $step == 0} break
    set y [expr {$y - $::row_dbu}]
  }
  $inst setPlacementStatus FIRM
  puts [format "Macro %-34s %-4s at (%.3f, %.3f)" [$inst getName] $orientation \
    [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Window macros: four facing pairs along the north edge, bank 0 in the west and
# bank 3 flush with the east edge. The even-parity macro is turned (R180) and the
# odd one flipped (MX), so both face the shared channel with their clocks south.
# Bank and parity come from the instance name (b2p1, or bank[2] ... parity[1]).
set window_name {b(?:ank\\?\[)?([0-3])\\?\]?[^p]*p(?:arity\\?\[)?([01])}
set window [find_macros fakeram_256x128 $window_name]
set window_width [[[lindex $window 0] getMaster] getWidth]
set window_height [[[lindex $window 0] getMaster] getHeight]
set window_sites [expr {($window_width + $site_dbu - 1) / $site_dbu * $site_dbu}]
set channel [expr {[um $pair_channel] / $site_dbu * $site_dbu}]
set pair_width [expr {2 * $window_sites + $channel}]
set east_pair [expr {$core_left + ($core_right - $core_left - $pair_width) / $site_dbu * $site_dbu}]
set window_bottom [expr {$core_top - ($window_height + $row_dbu - 1) / $row_dbu * $row_dbu}]
set pair_mouths {}
foreach inst $window {
  regexp $window_name [$inst getName] -> bank parity
  set pair_left [expr {$east_pair - (3 - $bank) * $pair_width}]
  if {$parity == 0} {
    put_macro $inst $pair_left $window_bottom R180
  } else {
    put_macro $inst [expr {$pair_left + $window_sites + $channel}] $window_bottom MX
    lappend pair_mouths [list [expr {$pair_left + $window_width}] [expr {$pair_left + $window_sites + $channel}]]
  }
}
if {[llength $window] != 8 || [llength $pair_mouths] != 4} {
  error "expected 8 window macros in 4 pairs, found [llength $window]"
}

# West strip: the two staging macros then the current-block macro, stacked down
# from the north-west corner against the west edge, pins facing east.
set west_top $core_top
foreach inst [concat [find_macros fakeram_256x64 {u_staging}] [find_macros fakeram7_64x256 {u_current}]] {
  set height [[$inst getMaster] getHeight]
  put_macro $inst $core_left [expr {$west_top - ($height + $row_dbu - 1) / $row_dbu * $row_dbu}] R180
  set west_top [[$inst getBBox] yMin]
}

# Halos
# Every macro keeps standard cells 2 um away. The pair channels stay open: closing
# them too (with wide halos) traps the cells that the channel pins pull in, and
# global placement diverges (GPL-0305).
set halo [um $macro_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# Pins
source flow/pins.tcl

# Channel mouths
# The 534 signal pins of a pair leave through the mouth of its channel, so a soft
# blockage below each mouth keeps the placer from crowding them.
foreach mouth $pair_mouths {
  lassign $mouth left right
  set blockage [odb::dbBlockage_create $block $left [expr {$window_bottom - [um $mouth_depth]}] $right $window_bottom]
  $blockage setSoft
}

# Taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $::env(FLOW_BUILD)/2_floorplan.odb
