# Scan chain trace and netlist export for the scan flush simulation (scripts/scan_flush.sh)
#   FLOW_BUILD=build/flow NUM_CORES=4 SCAN_FLUSH_INPUT=4_place.odb SCAN_FLUSH_OUT=build/scan_flush \
#     openroad -exit -no_init scripts/scan_flush.tcl

set stage_input $::env(SCAN_FLUSH_INPUT)
set out $::env(SCAN_FLUSH_OUT)
source flow/load.tcl

set errors {}
proc fail {message} {
  lappend ::errors $message
  if {[llength $::errors] <= 20} { puts "TRACE ERROR: $message" }
}

proc master_of {iterm} { return [[[$iterm getInst] getMaster] getName] }
proc is_scan_flop {inst} { return [string match SDFH* [[$inst getMaster] getName]] }
proc is_repeater {inst} { return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] }

# The scan loads a net reaches through buffers and inverters: SI pins and
# scan_out ports, each with its count of inverters.
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[is_repeater $inst]} {
        set step [string match INV* [[$inst getMaster] getName]]
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} { lappend queue [list [$pin getNet] [expr {$inversions + $step}]] }
        }
      }
    }
  }
  return $found
}

# The port that drives a net, through buffers, inverters and clock gates
proc source_port {net} {
  if {$net ne "NULL" && [dict exists $::port_of [$net getName]]} { return [dict get $::port_of [$net getName]] }
  set start $net
  set port [trace_port $net]
  if {$start ne "NULL"} { dict set ::port_of [$start getName] $port }
  return $port
}
set port_of [dict create]
proc trace_port {net} {
  for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} { lappend flops $inst }
}
set chain_of [dict create]

# Chains
set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set clocks {}
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain: stage $length reaches [llength $loads] scan loads ([join [lmap l $loads {expr {[lindex $l 0] eq "port" ? [lindex $l 1] : [[lindex $l 1] getName]}}] {, }])"
      break
    }
    lassign [lindex $loads 0] kind target steps
    incr inversions $steps
    if {$kind eq "port"} { set end $target; break }
    set name [$target getName]
    if {[dict exists $chain_of $name]} {
      fail "chain $chain: loops back to $name, already on chain [dict get $chain_of $name]"
      break
    }
    dict set chain_of $name $chain
    incr length
    incr inversions
    dict set clocks [source_port [[$target findITerm CLK] getNet]] 1
    set net [[$target findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} { fail "chain $chain: ends at '$end', not scan_out\[$chain\]" }
  if {[dict size $clocks] != 1} { fail "chain $chain: clocked by [dict keys $clocks]" }
  set clock [lindex [dict keys $clocks] 0]
  lappend chains [list $chain $length [expr {$inversions % 2}] $clock]
  puts [format "Chain %d: %d flops, %d inversions, clock %s, ends at %s" $chain $length $inversions $clock $end]
}

# Coverage, scan enables and clocks of all scan flops
set missing 0
set bad_enable 0
set domains [dict create]
foreach inst $flops {
  if {![dict exists $chain_of [$inst getName]]} {
    incr missing
    if {$missing <= 5} { fail "[$inst getName] is on no chain" }
  }
  if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    incr bad_enable
    if {$bad_enable <= 5} { fail "[$inst getName]: SE not driven from scan_en" }
  }
}
if {$missing} { fail "$missing of [llength $flops] scan flops are on no chain" }
if {$bad_enable} { fail "$bad_enable scan flops have SE not from scan_en" }
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    fail "clock gate [$inst getName]: SE not driven from scan_en"
  }
}

set total 0
foreach c $chains { incr total [lindex $c 1] }
puts "Trace: [llength $chains] chains, $total of [llength $flops] scan flops on chains"

# Outputs for the simulation
set f [open $out/chains.txt w]
puts $f "flops [llength $flops]"
foreach c $chains { puts $f "chain $c" }
puts $f "errors [llength $errors]"
close $f

# Black boxes for the macros, outputs left floating
set f [open $out/macros.v w]
set done {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [dict exists $done [$master getName]]} continue
  dict set done [$master getName] 1
  set ports [dict create]
  foreach mterm [$master getMTerms] {
    set sig [$mterm getSigType]
    if {$sig eq "POWER" || $sig eq "GROUND"} continue
    set name [$mterm getName]
    set bit -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
    set dir [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
    if {![dict exists $ports $name] || $bit > [lindex [dict get $ports $name] 1]} {
      dict set ports $name [list $dir $bit]
    }
  }
  puts $f "module [$master getName] ("
  set lines {}
  dict for {name spec} $ports {
    lassign $spec dir bit
    lappend lines [expr {$bit >= 0 ? "  $dir \[$bit:0\] $name" : "  $dir $name"}]
  }
  puts $f "[join $lines ",\n"]);\nendmodule"
}
close $f

# Port declarations and the instance, for the testbench
set ports [dict create]
foreach bterm [$block getBTerms] {
  set sig [$bterm getSigType]
  if {$sig eq "POWER" || $sig eq "GROUND"} continue
  set name [$bterm getName]
  set bit -1
  regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
  if {![dict exists $ports $name] || $bit > [lindex [dict get $ports $name] 1]} {
    dict set ports $name [list [$bterm getIoType] $bit]
  }
}
set f [open $out/dut.svh w]
set zero {}
dict for {name spec} $ports {
  lassign $spec dir bit
  puts $f [expr {$bit >= 0 ? "logic \[$bit:0\] $name;" : "logic $name;"}]
  if {$dir eq "INPUT"} { lappend zero "  $name = '0;" }
}
puts $f "task automatic zero_inputs;\n[join $zero \n]\nendtask"
puts $f "[$block getName] dut (.*);"
close $f

# Fill and taps have no function, and the final database holds fill.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/netlist.v
