include = ["signoff/eigg_eq.limits.toml", "signoff/eigg_eq_power.toml"]
design = "design.json"

[files]
synth = "build/eigg_eq/synth/eigg_eq.v"
def = "build/eigg_eq/layout/results/ihp-sg13g2/eigg_eq/base/6_final.def"
gds = "build/eigg_eq/layout/results/ihp-sg13g2/eigg_eq/base/6_final.gds"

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

# scan ports in functional mode, a quarter of the core period of 6.0 ns
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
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
reason = "request and acknowledge of the register crossing, the core's refresh request and its sticky status bits"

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

# release 1.4 is the 166.7 MHz grade: the core clock runs at 6.0 ns, within the longest period of the limits
[[goal]]
figure = "period_ns"
max = 6.0

# release 1.4 draws at most the energy a cycle of release 1.3's goal, 63.0 mW x 7.142 ns / 6.0 ns, on the workload run
[[goal]]
figure = "power_mw"
max = 75.0
