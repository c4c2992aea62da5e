# Spare cells for the metal-only revision
# Clusters of two each of nine gates plus four scan flops sit on a grid of at
# most 28 um pitch, so no row site is more than 20 um from a cluster. The grid
# is cut into bands at the edges of the window macro row, and each band into
# intervals at the edges of the macros in it. Every interval gets its own evenly
# spaced lines, so the grid follows the macro edges and puts one column up each
# window pair channel, at 14, 42 and 70 um from its mouth. Gate inputs and flop
# data inputs are tied low. The flops hang on the clk net, so the tree puts them
# on a nearby leaf, except near the register file, where they take pclk. They
# join the scan chains when those are stitched. Gates are dont_touch, flops are
# not (the tree builder stops on a dont_touch sink, ODB-0370).

set spare_pitch 28.0
set spare_gates {
  inv INVx1_ASAP7_75t_R     buf BUFx2_ASAP7_75t_R     nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R   and2 AND2x2_ASAP7_75t_R   or2 OR2x2_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R   aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_R

# Evenly spaced lines in an interval, none in one narrower than 5 um.
proc grid_lines {low high pitch} {
  set lines {}
  if {$high - $low < 5 * $::dbu} { return $lines }
  set count [expr {int(ceil(($high - $low) / $pitch))}]
  for {set i 0} {$i < $count} {incr i} {
    lappend lines [expr {$low + round(($i + 0.5) * ($high - $low) / $count)}]
  }
  return $lines
}

set core [$block getCoreArea]
set macros {}
set y_edges [list [$core yMin] [$core yMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros [$inst getBBox]
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend y_edges [[$inst getBBox] yMin] [[$inst getBBox] yMax]
  }
}
set y_edges [lsort -integer -unique $y_edges]
set pitch_dbu [expr {$spare_pitch * $dbu}]
set halo [expr {round($macro_halo * $dbu)}]

set points {}
foreach bottom [lrange $y_edges 0 end-1] top [lrange $y_edges 1 end] {
  set x_edges [list [$core xMin] [$core xMax]]
  foreach box $macros {
    if {[$box yMin] < $top && [$box yMax] > $bottom} { lappend x_edges [$box xMin] [$box xMax] }
  }
  set x_edges [lsort -integer -unique $x_edges]
  set x_lines {}
  foreach left [lrange $x_edges 0 end-1] right [lrange $x_edges 1 end] {
    set x_lines [concat $x_lines [grid_lines $left $right $pitch_dbu]]
  }
  # Points inside a macro or its halo get no cluster.
  foreach y [grid_lines $bottom $top $pitch_dbu] {
    foreach x $x_lines {
      set free 1
      foreach box $macros {
        if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
          set free 0
        }
      }
      if {$free} { lappend points [list $x $y] }
    }
  }
}

# Second clusters where the logic is densest
# The grid alone gives about 1.7% of the instances. The points whose 28 um
# square holds the most cell area (the column stripes and the align stage) get
# a second cluster half a pitch away, until spares reach about 2.05% of the
# placed instances, which the tree and repair buffers bring down to about 2%.
set spare_share 0.0205
set cluster_cells [expr {1 + [llength $spare_gates] + 4}]
set bin [expr {round($spare_pitch * $dbu / 2)}]
array set bin_area {}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} continue
  incr placed
  lassign [$inst getLocation] x y
  set key [expr {$x / $bin}],[expr {$y / $bin}]
  if {![info exists bin_area($key)]} { set bin_area($key) 0.0 }
  set bin_area($key) [expr {$bin_area($key) + double([$master getWidth]) * [$master getHeight]}]
}
proc free_point {x y} {
  set core [$::block getCoreArea]
  if {$x < [$core xMin] + 4000 || $x > [$core xMax] - 4000 || $y < [$core yMin] + 1000 || $y > [$core yMax] - 1000} { return 0 }
  foreach box $::macros {
    if {$x > [$box xMin] - $::halo - 3000 && $x < [$box xMax] + $::halo + 3000 && $y > [$box yMin] - $::halo - 1000 && $y < [$box yMax] + $::halo + 1000} {
      return 0
    }
  }
  return 1
}
set ranked {}
foreach point $points {
  lassign $point x y
  set area 0.0
  foreach dx {-1 0} {
    foreach dy {-1 0} {
      set key [expr {$x / $bin + $dx}],[expr {$y / $bin + $dy}]
      if {[info exists bin_area($key)]} { set area [expr {$area + $bin_area($key)}] }
    }
  }
  lappend ranked [list $area $x $y]
}
set wanted [expr {int(ceil($spare_share * $placed / ((1.0 - $spare_share) * $cluster_cells))) - [llength $points]}]
set extra {}
foreach entry [lsort -real -decreasing -index 0 $ranked] {
  if {[llength $extra] >= $wanted} break
  lassign $entry area x y
  foreach dx [list [expr {$bin}] [expr {-$bin}]] {
    if {[free_point [expr {$x + $dx}] $y]} {
      lappend extra [list [expr {$x + $dx}] $y]
      break
    }
  }
}
puts "Spares: [llength $points] grid clusters, [llength $extra] second clusters in the densest squares"
set points [concat $points $extra]

# Register file: the clusters within 30 um of its centre take pclk flops.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach modinst [$block getModInsts] {
  if {![regexp {^me_registers} [[$modinst getMaster] getName]]} continue
  foreach inst [[$modinst getMaster] getInsts] {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
set register_file [list [expr {$sum_x / max(1, $count)}] [expr {$sum_y / max(1, $count)}]]

set core_clock [[$block findBTerm clk] getNet]
set apb_clock [[$block findBTerm pclk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc place_spare {name master x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set cluster 0
set spare_cells 0
set kept {}
foreach point $points {
  lassign $point x y
  set name spare_$cluster
  set distance [expr {hypot($x - [lindex $register_file 0], $y - [lindex $register_file 1]) / $dbu}]
  set clock [expr {$distance < 30 ? $apb_clock : $core_clock}]

  # Three rows around the point, gates first, then the flops.
  set left [expr {$x - 3000}]
  set row_y [expr {$y - $row_height}]
  set tie [place_spare ${name}_tie $spare_tie $left $row_y]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  foreach {kind master} $spare_gates {
    foreach copy {0 1} {
      lappend cells [place_spare ${name}_${kind}_$copy $master $left $row_y]
    }
  }
  for {set copy 0} {$copy < 4} {incr copy} {
    set flop [place_spare ${name}_flop_$copy $spare_flop $left $row_y]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $scan_enable
    lappend cells $flop
  }

  # Row by row, each cell right of the previous one, about 6 um a row.
  set cursor $left
  foreach inst $cells {
    if {$cursor - $left > 6000} {
      set cursor $left
      set row_y [expr {$row_y + $row_height}]
    }
    $inst setLocation $cursor $row_y
    set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        if {[[$iterm getMTerm] getName] ne "SI"} { $iterm connect $low }
      }
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} { lappend kept $inst }
    incr spare_cells
  }
  lappend kept $low
  incr cluster
}

# Supplies first: global_connect leaves dont_touch cells alone.
global_connect
foreach object $kept {
  $object setDoNotTouch 1
}
puts "Spares: $cluster clusters, $spare_cells cells, [format %.2f [expr {100.0 * $spare_cells / ($placed + $spare_cells)}]]% of instances"
