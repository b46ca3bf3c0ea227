# Eigg-EQ

Eigg-EQ is a two-antenna HSPA+ uplink chip equalizer for one scheduled 16QAM
user. It equalizes blocks of 512 chips twice: the first pass uses the taps of
the previous block, its decisions are respread into chips that serve with the
DPCCH as pilots, a Gauss-Seidel solver finds new taps from the block itself,
and the second pass produces the LLRs. The block is a flat macro on IHP SG13G2
at 140 MHz with seven single-port SRAMs, written in SystemVerilog and laid out
with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed design](runs/routed.png)

## Targets and results

Figures from sign-off run 008 (RTL of commit c8eb5c7, layout rebuilt from a
clean build folder; `runs/008_shift_hold_and_trunk.rst`). Run 009 rebuilt the
same layout and repeated every figure (`runs/009_final_signoff.rst`).

| target | limit | measured | source |
|---|---|---|---|
| clock | 140 MHz (7.142 ns) | setup slack +0.696 ns | run 008 |
| hold, every mode and corner | at least 0 | +0.042 ns (func, fast) | run 008 |
| block time at S = 4 | under 16,500 cycles | 16,144 cycles | run 008, testbench `workload` |
| window to accumulator | at most 7 cycles | 7 cycles on the routed netlist | run 008, latency check |
| coverage | 90% lines and branches | pass | run 008 |
| mutants caught | 26 of 30 | 23 of 30 | run 008 |
| DRC, LVS, antenna | no violation | pass | run 008 |
| static IR drop | specification's limit | pass | run 008 |
| DC current density | technology LEF limits | 36.7% of the Metal1 limit at worst | run 008, current-density script |
| power | | 71.9 mW | run 008 |
| core clock skew (own bound) | 0.15 ns | 0.138 ns at slow, 0.061 ns at fast | run 008, clock script |
| scan | 8 balanced chains, all registers | 8 chains of 969 to 970, flush passes | run 008, scan script |
| outline | 3.5:1 at 46% | core 3294.24 x 941.22 um, 46.0% | synthesis of c8eb5c7 |
| synthesized cells | about 32,000 | 55,809 (LANES = 8) | run 008 |

## Status

The design is **not signed off**. Run 009 ends in SIGNOFF OPEN: 28 checks
pass, with every timing, layout, deck, power and equivalence check among
them, and every one of the project's own scripts passes on the routed
design. The mutant score (23 of 30, 26 needed) stays open. Its seven survivors and the reasons no test reaches them stand in
`signoff/pending`. No check is waived. The register comparison with the RTL
passes with 42 registers of the sequencer listed as restructured by
synthesis. They differ from the RTL only from states that reset never
reaches, and the project's equivalence check proves the placed netlist equal
to the RTL from reset. That comparison rests on random runs for 150 of its
25,144 points, most of them in the LLR formatter's multiplier, which it does
not prove. Each of the project's own scripts is shown failing on a broken
copy of its input by `make bad-inputs`, which `make signoff` runs last.

The RTL is frozen at commit c8eb5c7 with LANES = 8, the smallest lane count
whose block time meets the target. Its synthesized area (841,042 um2 of cells
and 585,272 um2 of macros) fixes the outline: a core of 3294.24 x 941.22 um
at 46.0% utilization and 3.5:1, and a die of 3313.44 x 963.90 um
(3.19 mm2). Later RTL changes need a reason from a report, a review or a
failing test. Chips outside a block still read as zero, which the
specification lists as an open item.

## Repository

| folder | contents |
|---|---|
| `rtl/` | one module per file, top `eigg_eq` |
| `tb/`, `tests/` | the top-level testbench, its case generator and the generated cases |
| `model/` | the bit-exact reference model, the channel generator and the convergence run |
| `constraints/` | SDC by mode (`func`, `shift`) and by clock and interface |
| `flow/` | the flow configuration and the floorplan, macro, pin, grid, scan, clock tree, fill and view scripts |
| `scripts/` | the project's own checks (layout targets, scan shift, four-state reset, latency, clocks, current density) and the broken inputs that each must fail |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs, with their versions |

## Running

The test command is `make ci`. It runs the model's self-test, the sign-off
command's lock, design, bench, coverage and mutant checks, the flow through
global placement with equivalence of the placed netlist, the early sign-off
on the placed DEF, the layout target check and the netlist checks.
`make signoff` rebuilds every stage from a clean checkout to GDS and runs the
whole sign-off with the project's own routed checks, then `make bad-inputs`. `make views` writes the
hand-off views (GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF
and SDC) under `build/`.

The project needs the `signoff` command, OpenROAD-flow-scripts with
OpenROAD and KLayout, the IHP SG13G2 kit, Verilator, Python 3 and the four
programs listed in `tools/README.rst`. `build/` may be a link to a folder
outside the checkout.
