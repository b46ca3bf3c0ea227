# Eigg-EQ chip equalizer, flat macro: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# about 32,000 cells planned; the bar is twice that, since synthesis settings alone move the count by half
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock 140 MHz, control clock 50 MHz, asynchronous to each other
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# sample stream, north edge, core clock
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

# LLR stream, south edge, core clock
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

# descriptor link, west edge, core clock
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

# register port, west edge, control clock
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

# block time of the sustained workload, from the line 'FIGURE block_cycles N'
[[goal]]
figure = "bench_block_cycles"
max = 16499

# outline fixed at RTL freeze: cells and macros of the frozen RTL fill 46% of a 3.5:1 core, die 3313.44 x 963.90 um
[[goal]]
figure = "die_area_um2"
min = 3193824
max = 3193826
