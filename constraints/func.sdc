# clocks
create_clock -name clk -period 6.0 [get_ports clk]
create_clock -name ctrl_clk -period 20.0 [get_ports ctrl_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode
# scan muxes, clock gate test pins and the reset bypass are held as in operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/drivers.sdc
source constraints/ports.sdc
source constraints/scan.sdc
source constraints/crossings.sdc
source constraints/resets.sdc
source constraints/derates.sdc
