# Floorplan and scan targets on the placed database, and the flow settings
# behind them. Run from the project root:
#   openroad -exit -no_init scripts/check_floorplan.tcl
# CHECK_ODB names another database (default build/flow/4_place.odb).

source flow/settings.tcl
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/4_place.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

# Settings
if {$core_sites != 5506 || $core_rows != 734} { fail "flow outline is $core_sites sites by $core_rows rows, not 5506 by 734" }
if {$min_routing_layer ne "M2" || $max_routing_layer ne "M7"} { fail "flow routes $min_routing_layer to $max_routing_layer" }
if {$core_chains != 8 || $apb_chains != 1} { fail "flow builds $core_chains + $apb_chains chains" }

# Outline
set core [$block getCoreArea]
set die [$block getDieArea]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set logic [[odb::dbDoubleProperty_find $block start_logic_area] getValue]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
  }
}
set utilization [expr {100.0 * ($logic + $macro_area) / ($width * $height)}]
set aspect [expr {$width / $height}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, starting utilization %.2f%%" $width $height \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $utilization]
if {[$core xMin] != 1080 || [$core yMin] != 1080 || [$core xMax] != 298404 || [$core yMax] != 199260} {
  fail "core is not the fixed 297.324 x 198.18 um at (1.08, 1.08)"
}
if {[$die dx] != 299484 || [$die dy] != 200340} { fail "die is not the fixed 299.484 x 200.34 um" }
if {$utilization > 50.0} { fail [format "starting utilization %.2f%% leaves too little room" $utilization] }

# Routing layers
set tech [ord::get_db_tech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$lowest ne "M2" || $highest ne "M7"} { fail "database routes $lowest to $highest" }

# Macros: orientation and halo
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  set planned R180
  if {$master eq "fakeram_256x128" && [regexp {p(?:arity\\?\[)?1} [$inst getName]]} { set planned MX }
  if {[$inst getOrient] ne $planned} { fail "[$inst getName] is [$inst getOrient], planned $planned" }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < $macro_halo * $dbu || [$halo yMin] < $macro_halo * $dbu} {
    fail "[$inst getName] has no $macro_halo um halo"
  }
}

# Channel mouths: a soft blockage between each window pair
set mouths 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr mouths }
}
if {$mouths != 4} { fail "$mouths soft blockages at the channel mouths, planned 4" }

# Pins by edge
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set edge none
  if {[$box xMin] == [$die xMin]} { set edge west }
  if {[$box xMax] == [$die xMax]} { set edge east }
  if {[$box yMin] == [$die yMin]} { set edge south }
  if {[$box yMax] == [$die yMax]} { set edge north }
  set west_third [expr {[$box xMax] < [$die xMin] + [$die dx] / 3}]
  switch -glob $name {
    axi_* - cur_* { set good [expr {$edge eq "west"}] }
    res_*         { set good [expr {$edge eq "east"}] }
    apb_* - scan_* { set good [expr {$edge eq "south" && $west_third}] }
    clk - rst_n - pclk - presetn { set good [expr {$edge eq "south" && [$box xMax] < [$die xMin] + 10 * $dbu}] }
    default       { set good 0 }
  }
  if {!$good} { fail "pin $name is on the $edge edge" }
}

# Scan chains: follow each from scan_in, through SI and QN and any buffers the
# flow added, to scan_out
proc follow {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop [$iterm getInst]] }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return {none {}}
}

set lengths {}
for {set chain 0} {$chain < $core_chains + $apb_chains} {incr chain} {
  lassign [follow [[$block findBTerm "scan_in\[$chain\]"] getNet]] kind found
  set length 0
  while {$kind eq "flop" && $length < 100000} {
    incr length
    lassign [follow [[$found findITerm QN] getNet]] kind found
  }
  if {$kind ne "port" || $found ne "scan_out\[$chain\]"} { fail "chain $chain does not end at scan_out\[$chain\]" }
  lappend lengths $length
}
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
puts "Scan chains: $lengths"
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 4} { fail "clk chains differ by more than 4 flops: $core_lengths" }
if {[lindex $lengths end] == 0} { fail "the pclk chain is empty" }

if {[llength $failures]} {
  foreach failure $failures { puts "  $failure" }
  puts "FLOORPLAN CHECK FAIL ($odb_file)"
  exit 1
}
puts "FLOORPLAN CHECK PASS ($odb_file)"
