# clocks
create_clock -name clk -period 6.0 [get_ports clk]
create_clock -name ctrl_clk -period 20.0 [get_ports ctrl_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

source constraints/drivers.sdc
source constraints/ports.sdc
source constraints/scan.sdc

# scan enable
# left free for synthesis and layout, so that shift paths get hold repair and the enable gets its buffer tree
# the sign-off modes hold it by case analysis
set_input_delay {*}[at_mean_arrival clk] -max 1.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]

# test mode
# test_mode only selects the reset synchronizers' bypass and stands still in every mode, so it is held at 0 as in operation.
# Left free, it was timed as a core-clock input through the bypass and set the worst recovery path of the reset tree.
set_case_analysis 0 [get_ports test_mode]

source constraints/crossings.sdc
source constraints/resets.sdc
source constraints/derates.sdc
