# Scan shift mode: both clocks at 100 MHz, still asynchronous to each other

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Scan shift holds scan_en high, so every scan flop takes its scan input. The
# constant goes on the flops' SE pins, not on scan_en: at a clock gate's SE it
# disables the library's rising CLK to GCLK arc, which leaves every gated flop
# without a rising clock edge and its scan hop untimed.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]

source constraints/block.sdc
source constraints/scan.sdc

# The clock gates still see scan_en, with the scan ports' budget
set_input_delay {*}$core_clock -max $core_half [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
