# Eigg-EQ

Eigg-EQ is a two-antenna HSPA+ uplink chip equalizer for one scheduled 16QAM
user. It equalizes blocks of 512 chips twice: the first pass uses the taps of
the previous block, its decisions are respread into chips that serve with the
DPCCH as pilots, a Gauss-Seidel solver finds new taps from the block itself,
and the second pass produces the LLRs. The block is a flat macro on IHP SG13G2
at 166.7 MHz (140 MHz up to release 1.3) with seven single-port SRAMs, written in SystemVerilog and laid out
with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Final placement of release 1.4](runs/placed.png)

The final placement of release 1.4 (run 019), 3313.44 x 963.90 um, with the
SRAM macros along the north and south edges and the units in colour (key in
[doc/releases.rst](doc/releases.rst)).

## Targets and results

Release 1.4 is the 166.7 MHz grade of the macro: the release 1.3 function,
cycle for cycle, closed with the core clock at 6.0 ns. Chips of the 140 MHz
grade keep release 1.3.

| target | limit | measured (run 019, release 1.4) |
|---|---|---|
| clock | 6.0 ns (goal), 7.142 ns at most | setup slack +0.127 ns (func, slow), the read of `u_ts` |
| power, workload run | at most 75.0 mW (goal of release 1.4) | 72.54 mW, 13.56 mW of it in the clock trees (72.16 mW for release 1.3 at 6.0 ns) |
| hold, every mode and corner | at least 0 | +0.047 ns (func, fast), +0.040 ns (shift, fast) |
| block time at S = 4 | under 16,500 cycles | 16,212 cycles, on the RTL and on the routed netlist |
| window to accumulator | 7 cycles | 7 cycles on the routed netlist |
| function against release 1.3 | every output equal in every cycle | 12 of 12 bench runs equal; RTL equal file for file; the block proved equal from reset |
| coverage | 90% of lines and branches | 99.12% of lines, 98.24% of branches |
| mutants caught | 26 of 30 | 23 of 30 (open), 18 of 20 in control logic |
| DRC | no violation | 0 markers |
| antenna | no violation | 0 nets over the rule |
| LVS | clean | 0 opens, 0 shorts |
| static IR drop | 3% per rail | 0.182% VDD, 0.171% VSS |
| DC current density | technology LEF limits | 41.9% of the Metal1 limit at worst |
| core clock skew (own bound) | 0.15 ns | 0.146 ns at slow, 0.100 ns at fast |
| core clock insertion (own bound) | at most 2.1 ns | 1.882 to 2.028 ns at slow |
| SRAM clock lead (own bound) | 15% to 40% of the registers' mean insertion | 0.362 to 0.637 ns at slow (bound 0.292 to 0.777 ns) |
| port timing against the budgets | at least 0 at 6.0 ns | smallest margin +0.090 ns (hold of `llr_*` outputs, fast) |
| scan | 8 balanced chains, all registers | 8 chains of 1,028 or 1,029, flush passes, all registers |
| outline | fixed at RTL freeze | die 3313.44 x 963.90 um, core 3294.24 x 941.22 um |
| pins | those of release 1.3 | 202 pins, 0 differences in size, layers or positions |
| utilization (own bound) | at most 56% routed | 54.4% routed |
| cells | about 32,000 (estimate), at most 64,000 | 58,173 synthesized, 67,657 placed |
| spare cells | | 744 gates and 279 tie cells in 93 clusters |
| stricter antenna deck (`make strict-antenna`) | no item | 0 items (run 019) |
| density, kit's rules (`make density`) | global minimum per layer | not run on release 1.4; not met without fill on release 1.3 (run 016), left to the chip's fill |

The record of run 019 gives the worst paths, the clock trees, the memory
reads with their clock lead and the power breakdown, and the record of run
018 the baseline at 6.0 ns and the trials of the clock fixes. The Eigg-EQ
Specification derives the clock lead and the routed clock bounds (section
Clock tree) and describes the release (section Release 1.4).

## What is closed and what is open

**The design is not signed off.** Run 019 ends in SIGNOFF OPEN with 28
checks passed, both goals among them, and only the mutant score open. The
release check on the same build ends in SIGNOFF FAIL with 29 checks passed and mutants its only failed check.

Every other sign-off check and every project check of `make signoff`
passes. The trace comparison and the proofs from reset show the function
equal to that of release 1.3.

Open, the only row of `tb/pending`:

- Mutants, 23 of 30 against 26. No legal input can show any of the seven
  survivors at an output (Testbench, section Surviving mutants), so no
  further test can catch them. The project's mutant proofs were not run on
  the release 1.3 RTL, which release 1.4 keeps.

Also unchecked or weak:

- The block carries no metal fill, so the kit's density rules fail on it
  (run 016, not run on release 1.4) and the chip's fill must bring every
  layer to its minimum. The sign-off DRC does not check density.
- The core clock skew at slow (0.146 ns) is within 4 ps of its bound, and
  the read of `u_ts` has the least setup slack (+0.121 ns in the routed
  check), with the smallest clock lead.
- The register comparison rests partly on random runs. The project's own
  equivalence check proves the placed netlist equal to the RTL from reset.
- The corner parasitics are estimates (Eigg-EQ Integration Notes, section
  Parasitics).
- The locked bench leaves gaps, those of the clock gates among them
  (Testbench, section What the runs leave out).

## Building and testing

The project needs the machine's `signoff` command, a tool of its own, and
only its verdict SIGNOFF PASS counts as signed off. It also needs
OpenROAD-flow-scripts with OpenROAD and KLayout, the IHP SG13G2 kit,
Verilator, Python 3, ImageMagick and the four programs listed in
[tools/README.rst](tools/README.rst), which holds every tool-specific
detail. `build/` may be a link to a folder outside the checkout.

The test command is `make ci`. It runs the model's self-test, the sign-off
command's lock, design, bench, coverage and mutant checks, and the flow
through placement with the placed netlist's equivalence, the early sign-off,
the layout target check and the netlist checks.

`make signoff` rebuilds every stage to GDS and the views (`make synth`,
`floorplan`, `place`, `cts`, `grt`, `route`, `clock-trim`, `final`, `gds`
and `views`, each redone only where its inputs changed). It then runs the
whole sign-off, the project's routed checks, port timing, the abstract
against release 1.3, the trace comparison, the proofs against release 1.3
and their summary, the power breakdown, `make bad-inputs` and `make record`.

These targets stay outside CI:

| target | action |
|---|---|
| `strict-antenna`, `bad-strict-antenna` | stricter antenna deck on the final GDS (about 15 minutes), and on three small gates (under a minute, in `bad-inputs`) |
| `density` | the kit's density rules on the final GDS (about 10 minutes), failing without fill |
| `views` | hand-off views (Eigg-EQ Integration Notes, section Hand-off views) |
| `picture`, `routed-picture`, `units` | `runs/placed.png`, `runs/routed.png`, the specification's cells by unit |
| `broken-rtl`, `bad-broken-rtl` | the bench on each broken copy in `tests/broken`, and on a copy that changes no logic |
| `trace-compare`, `bad-trace-compare`, `sram-access` | outputs and SRAM accesses against release 1.3 ([tests/trace/README.rst](tests/trace/README.rst)) |
| `abstract-compare ABSTRACT_REFERENCE=FILE` | the abstract's pins against another release's |
| `mutant-proofs`, `release-equivalence`, `open-equivalence`, `release-proofs` | proofs of the surviving mutants, and against release 1.3 with their summary, each with a `bad-` target |
| `endpoint-classes` | failing or near-critical setup endpoints of a placed or globally routed database, by class and unit |

## Releases

No release is signed off. Release 1.4 is the 166.7 MHz grade (6.0 ns), and
releases 1.0 to 1.3 run at 140 MHz.

| release | commit | run | `make signoff` | release check |
|---|---|---|---|---|
| 1.0 | 5cbf4e7 | 011 | SIGNOFF OPEN, 28 passed, mutants 24 of 30 | SIGNOFF FAIL, 29 passed |
| 1.1 | 57e4657 | 012 | SIGNOFF OPEN, 28 passed, mutants 24 of 30 | SIGNOFF FAIL, 29 passed |
| 1.2 | 4c7505a | 013 | SIGNOFF OPEN, 29 passed, mutants 23 of 30, project scan balance failed | SIGNOFF FAIL, 30 passed |
| 1.3 | 1a6f3b5 | 017 | SIGNOFF OPEN, 28 passed, mutants 23 of 30 | SIGNOFF FAIL, 29 passed |
| 1.4 | 119ddad | 019 | SIGNOFF OPEN, 28 passed, mutants 23 of 30 | SIGNOFF FAIL, 29 passed |

A release is rebuilt by `make signoff` in a fresh clone of its commit. Commit 4c7505a builds release 1.1 first and applies the ECO
of release 1.2 to it, so it rebuilds both.

## Documents

[doc/releases.rst](doc/releases.rst) holds the history of each release,
[tools/README.rst](tools/README.rst) the tools and the details of the
proofs, and [tests/trace/README.rst](tests/trace/README.rst) the trace
comparison. [doc/](doc/) holds the specification, interface, integration
notes and design review, and [runs/](runs/) the table of runs, the record of
each run that decided something, and the pictures. `reference/` holds the
abstracts of releases 1.2 and 1.3, the second of which each build is
compared with.
