# A bad activity file for scripts/power_report.tcl: the input ports alone, as an
# activity file made on another netlist matches them, so the report must fail on
# the share of annotated pins.

foreach port [all_inputs] {
  sta::set_power_input_port_activity $port 1e8 0.5
}
