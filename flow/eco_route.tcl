# Nets that the timing repair changed: their list and the DEF of the scratch route

read_db $::env(BACKEND_INPUT)
set block [ord::get_db_block]

set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend nets [$net getName]
}
set file [open $::env(ECO_NETS) w]
puts $file [join $nets "\n"]
close $file
puts "Nets to route after repair: [llength $nets]"
write_def $::env(ECO_DEF)
