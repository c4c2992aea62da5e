# Functional mode without the scan port budgets, so scan_in and scan_out have no delays

create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_case_analysis 0 [get_ports scan_en]

source constraints/block.sdc
