# Wires of the listed nets removed, for flow/route_rounds.sh to route them again
#
#   CLEAR_DB=IN.odb CLEAR_NETS=NETS.txt CLEAR_OUT=OUT.odb openroad -exit -no_init flow/clear_wires.tcl

read_db $::env(CLEAR_DB)
set block [ord::get_db_block]
set cleared 0
foreach name [split [string trim [read [open $::env(CLEAR_NETS)]]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "CLEAR FAIL: net $name is not in $::env(CLEAR_DB)" }
  if {[$net isSpecial]} { error "CLEAR FAIL: net $name is special" }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
write_db $::env(CLEAR_OUT)
puts "Wires removed from $cleared nets"
