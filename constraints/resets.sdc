# reset inputs
# both resets assert asynchronously and release through reset_sync, or reach the registers directly under test_mode, so the pins get a bound instead of a budget:
# one functional period of the core clock, 6.0 ns, in every mode
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_n ctrl_rst_n}]
# hold from an asynchronous assertion has no meaning
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]
