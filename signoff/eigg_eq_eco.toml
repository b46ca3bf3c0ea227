include = ["signoff/eigg_eq.limits.toml", "signoff/eigg_eq_power.toml"]
name = "eigg_eq-eco"
design = "$src/design.json"

# the patched copy of the sources, whose synthesis is the reference of the changed netlist
[vars]
src = "build/eigg_eq/eco/src"

[files]
synth = "build/eigg_eq/eco/synth/eigg_eq.v"
def = "build/eigg_eq/layout/results/ihp-sg13g2/eigg_eq/eco/6_final.def"
gds = "build/eigg_eq/layout/results/ihp-sg13g2/eigg_eq/eco/6_final.gds"

# a metal-only change: the rebuilt release 1.1 layout keeps its cells, places, pins and outline
[frozen]
start = "build/eigg_eq/layout/results/ihp-sg13g2/eigg_eq/base/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports"]
reason = "release 1.2 adds STATUS bit 4 with spare cells and new wires only, so that the layout of release 1.1 in the chip's database keeps its base layers"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports in functional mode, a quarter of the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.78]
output_ns = [0.0, 1.78]
driver = "sg13g2_buf_4"
load_ff = 10

# every port in shift mode, where the functional budgets stand against a 40 ns clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

# clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# the register port's request and acknowledge, and the status bits, each through a two-flop sync_bit
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.transfer_req", "u_reg_port.transfer_ack", "u_reg_port.core_stale", "u_reg_port.status_core"]
reason = "request and acknowledge of the register crossing, the core's refresh request and its sticky status bits, bit 4 (HEAD_MISS) through the new u_head_miss_sync of spare flops"

# the transfer words stand still from the request's rise until its acknowledge returns
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.transfer_noise", "u_reg_port.transfer_sweeps", "u_reg_port.transfer_clear"]
reason = "loaded only while no transfer is in flight, and copied into the core on the synchronized request"

# resets assert at once and release through reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "each reset is released through its own two-flop reset_sync"

# in test the reset pins bypass the synchronizers and the tester orders them against the clocks
[[crossing]]
scheme = "other"
from = ["rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "test_mode hands the reset pins straight to the registers, and the tester holds them still while it shifts"

# scan chains and their enable are stitched into the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan twins after the floorplan and stitched by location after the first global placement"

# sequencer registers whose next state synthesis simplified
[[retimed]]
registers = ["u_sequencer.entry_half*", "u_sequencer.write_word"]
reason = "the register-by-register comparison with the RTL finds their next states different only from start states that reset never leads to (the bench and the gate-level runs from reset pass); the project's sequential equivalence check proves the placed netlist equal to the RTL from reset, and the final netlist equals the synthesized one register by register"

# lockup latches between clock domains in a chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that crosses from one clock domain to the other holds its bit for half a cycle in a lockup latch"
