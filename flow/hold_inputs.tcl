# Inputs launched early for hold repair
#
# Inputs launch at the register nearest the mean clock arrival, and sign-off
# picks that register in a session of one corner: at FF in run B8 it came
# 16 ps before the flow's, so scan_in[0] missed hold by 2.6 ps at sign-off with
# +13 ps in the flow. For hold repair, and for the repair stage's decision,
# the inputs launch EARLY ps early; setup keeps the budgets of the SDC.
# Sourced after flow/corners.tcl, which reads the SDC.

proc launch_inputs_early {early} {
  foreach {clock prefix} {clk {axi_ cur_} pclk {apb_}} {
    set inputs [get_ports -quiet -filter "direction == input" [lmap p $prefix { string cat $p * }]]
    if {$clock eq "clk"} {
      set inputs [concat $inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]]
    } else {
      set inputs [concat $inputs [get_ports {scan_in[8]}]]
    }
    # The register that the SDC chose (/opt/signoff/sdc.tcl keeps it), so that
    # each input keeps one reference pin.
    set chosen [array names ::clock_arrival::chosen "$clock,*"]
    if {[llength $chosen] != 1} { error "launch_inputs_early: [llength $chosen] reference registers recorded for $clock" }
    set_input_delay -clock $clock -reference_pin $::clock_arrival::chosen([lindex $chosen 0]) -min -$early $inputs
    puts "Hold repair launches [llength $inputs] inputs of $clock $early ps early"
  }
}
