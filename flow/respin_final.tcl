# Revision B database: the VIA12s of flow/respin_pins.py added to the spliced
# wires, then the DEF, netlist and extracted parasitics

set out $::env(RESPIN_OUT)
set target $::env(RESPIN_TARGET)
set_thread_count $::env(RESPIN_THREADS)
read_db $out/respin_spliced.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set via12 [$tech findVia VIA12]

# M2 points of a net's wire, vias down to M2 included
proc m2_points {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set points {}
  set layer ""
  set previous ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      if {$bottom eq "M1"} { error "[$net getName]: the router placed a VIA12" }
      if {$bottom eq "M2"} { lappend points $previous }
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set previous [lrange [$decoder getPoint] 0 1]
      if {$layer eq "M2"} { lappend points $previous }
    }
  }
  return $points
}

# VIA12s
# The router reached each stand-in's pin at an access point on the via's M2
# track, on M2 or by a VIA23, so the via path runs on M2 to that point.
set file [open $out/respin_vias.txt]
set lines [split [string trim [read $file]] \n]
close $file
set points {}
foreach line $lines {
  set name [lindex [split $line] 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "respin_final: net $name of respin_vias.txt is not in the database" }
  if {![dict exists $points $name] && [$net getWire] ne "NULL"} { dict set points $name [m2_points $net] }
}
set encoder [odb::dbWireEncoder]
set missed 0
foreach line $lines {
  lassign [split $line] name x y kind pin left right
  set net [$block findNet $name]
  if {![dict exists $points $name]} {
    puts "Not routed: $name"
    incr missed
    continue
  }
  set end ""
  foreach point [dict get $points $name] {
    lassign $point point_x point_y
    if {$point_y == $y && $point_x >= $x - $left && $point_x <= $x + $right
        && ($end eq "" || abs($point_x - $x) < abs([lindex $end 0] - $x))} {
      set end $point
    }
  }
  if {$end eq ""} {
    puts "No M2 point of $name on the VIA12 at ($x, $y) on $pin"
    incr missed
    continue
  }
  $encoder append [$net getWire]
  $encoder newPath [$tech findLayer M1] ROUTED
  $encoder addPoint $x $y
  $encoder addTechVia $via12
  if {[lindex $end 0] != $x} { $encoder addPoint {*}$end }
  # The whole stand-in pin on M2, which flow/respin_pins.py chose clear of
  # other M2, corners included
  if {$left > 14 || $right > 14} {
    $encoder newPath [$tech findLayer M2] ROUTED
    $encoder addPoint [expr {$x - $left + 9}] $y
    $encoder addPoint [expr {$x + $right - 9}] $y
  }
  $encoder end
}
if {$missed} { error "$missed VIA12s not joined to their nets" }
puts "VIA12s joined: [llength $lines]"

# The database and DEF come before extraction, which drops the router's patches.
write_db $target.odb
write_def $target.def
write_verilog $target.v

set platform_dir $::env(FLOW_HOME)/platforms/asap7
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $target.spef
