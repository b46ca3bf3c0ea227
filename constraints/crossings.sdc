# core and control clocks
# the clocks are asynchronous and every crossing passes a sync_bit or a word held behind a synchronized request, so only the wire delay is bounded,
# by one period of the faster capturing clock, the core clock's 6.0 ns
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_clocks clk]
# hold has no meaning between asynchronous clocks
# the exception starts at the registers, not at the clock: the scan inputs are budgeted against the core clock and
# feed the first register of chains that begin in the control domain, and in shift mode the tester drives both clocks
# together, so those paths keep their hold check here and the flow repairs them
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [all_registers -clock ctrl_clk] -to [get_clocks clk]
