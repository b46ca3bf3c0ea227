# clocks
create_clock -name clk -period 6.0 [get_ports clk]
create_clock -name ctrl_clk -period 20.0 [get_ports ctrl_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode
# the hand-off views describe the block in operation, with scan muxes and the reset bypass held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ports and exceptions
# no input driver and no derates, since the top that reads the views sets its own
source constraints/ports.sdc
source constraints/scan.sdc
source constraints/crossings.sdc
source constraints/resets.sdc
