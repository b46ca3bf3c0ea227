# Eigg-EQ

Eigg-EQ is a two-antenna HSPA+ uplink chip equalizer for one scheduled 16QAM
user. It equalizes blocks of 512 chips twice: the first pass uses the taps of
the previous block, its decisions are respread into chips that serve with the
DPCCH as pilots, a Gauss-Seidel solver finds new taps from the block itself,
and the second pass produces the LLRs. The block is a flat macro on IHP SG13G2
at 140 MHz with seven single-port SRAMs, written in SystemVerilog and laid out
with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Final placement of release 1.1](runs/placed.png)

The final placement of release 1.1 (run 012), 3313.44 x 963.90 um, which
release 1.2 keeps cell for cell. The
SRAM macros stand in strips along the north and south edges with their names,
and the TopMetal1 supply straps cross the block north-south. The signal pins
lie on the west edge, in the gap of the north strip (samples) and in the
channel of the south strip (LLRs). The units are coloured by group: input,
chip buffers and register port in light green, window and shuffle in yellow,
MAC lanes and tap bank in cyan, reduction tree and accumulator in magenta,
sequencer in red, solver and reciprocal in dark green, despreader, scrambler,
symbol stores, slicer and respreader in purple, and the LLR formatter in blue.
The grey dots in a regular grid are the spare cells. `runs/eco.png` shows the
nets of the release 1.2 ECO in red and the spare cells that it took in blue.

## Release 1.2

Release 1.2 is the ECO on release 1.1, made by commit 4c7505a. It adds
STATUS bit 4, HEAD_MISS, which sets once for each block whose descriptor has
NEXT and whose next block does not follow, so that software can tell a
sender that sets NEXT wrongly, or a damaged stream, from a clean one
(Eigg-EQ Interface, section Registers). A STATUS write of bit 4 alone now
counts as a write, and with bit 4 of every STATUS write at 0 every other
output is exactly that of release 1.1. The change is metal-only: the ECO
stage (`flow/eco.tcl`) takes 56 spare cells on the routed database of
release 1.1 and routes 131 nets again, and no cell is added, removed, moved
or resized (Eigg-EQ Specification, section Release 1.2 ECO). The RTL, bench,
model and cases of release 1.2 are patches in `eco/`, which make applies to a
copy under `build/`. Its figures come from run 013, in which `make signoff`
rebuilt release 1.1 from a fresh clone of that commit, applied the ECO and
signed off both (the record of run 013 in `runs/`).

**The design is not signed off.** In run 013 the ECO's configuration
(`signoff/eigg_eq_eco.toml`) ends in SIGNOFF OPEN: 29 checks pass, the
frozen check among them with no cell added, removed, moved or resized and
no change of base layers, pins, pin order, outline or ports, and only the
mutant score stays open at 23 of 30 with 26 needed. The seven survivors are
the six of release 1.0 and one that drops a pending clear of SAT, which no
legal input sets, so none lies in the HEAD_MISS logic. The release check of
the ECO on the same build ends in SIGNOFF FAIL with 30 checks passed and
mutants its only failed check. Release 1.1, rebuilt by the same run, ends as in run 012: SIGNOFF
OPEN with 28 passed, and SIGNOFF FAIL under the release bars, again on
mutants alone. Of the project's own checks, only the scan balance fails on
release 1.2: the five new flops all join chain 3, which grows to 1,033
registers against 1,027 or 1,028 for the others, and a metal-only change
cannot move registers between chains. Both misses stand in
`signoff/pending`.

`make signoff` on commit 4c7505a rebuilds release 1.1 from `rtl/`,
`constraints/` and `flow/`, which the ECO leaves as they are, and signs it
off on `signoff/eigg_eq.toml` before the ECO is applied, so that commit
rebuilds release 1.1 as well. Release 1.1 alone is also rebuilt by checking
out commit 57e4657 and running `make signoff`, and release 1.0 by commit
5cbf4e7.

## Release 1.1

Release 1.1 is commit 57e4657. It reads the real neighbouring
chips at the block edges when blocks arrive contiguous: descriptor bit NEXT
(word 1 bit 12) says that the next block follows, and with it clear the LLRs
and the timing are those of release 1.0 (Eigg-EQ Specification, section
Block edges). The outline, the macros and every pin stay where release 1.0
has them, and the abstract's pin table equals that of release 1.0 (Eigg-EQ
Integration Notes, section Contiguous blocks). Its figures come from run 012,
in which `make signoff` rebuilt that commit from a fresh clone and an empty
build folder (the record of run 012 in `runs/`).

**The design is not signed off.** Run 012 ends in SIGNOFF OPEN: 28 checks
pass, and only the mutant score stays open at 24 of 30 with 26 needed, the
six survivors of release 1.0 under new numbers. Raising the sign-off
command's patience did not raise the CPU limit that cuts its proofs of them,
and the project's own proofs from reset (`make mutant-proofs`, outside CI)
gave no answer for seven survivors within 900 s and a difference at a macro's
pins for the eighth, so no proof stands in. The release check on the same
build ended in SIGNOFF FAIL, since under the release bars the open mutant
row counts as a failure; its other 29 checks passed.

To rebuild release 1.0, check out commit 5cbf4e7 and run
`make signoff`.

## Release 1.0

Release 1.0 is commit 5cbf4e7. Its figures come from run 011, in which
`make signoff` rebuilt that commit from a fresh clone and an empty build
folder (the record of run 011 in `runs/`).

**The design is not signed off.** Run 011 ends in SIGNOFF OPEN: 28 checks
pass, among them every timing, layout, deck, power, equivalence and
gate-level check, and only the mutant score stays open at 24 of 30 with 26
needed. Three bench attempts (run 010) raised it from 23, and the six
mutants that survive change no output under legal input, so no port-level
test can catch them with this draw. `signoff/pending` gives the reason for
each. The release check (`signoff run signoff/eigg_eq.toml --release`) on
the same build ended in SIGNOFF FAIL, since under the release bars the open
mutant row counts as a failure; its other 29 checks passed.

## Targets and results

| target | limit | measured (run 013, release 1.2) |
|---|---|---|
| clock | 140 MHz (7.142 ns) | setup slack +0.723 ns (func, slow) |
| hold, every mode and corner | at least 0 | +0.055 ns (func, fast), +0.092 ns (shift, fast) |
| block time at S = 4 | under 16,500 cycles | 16,212 cycles with NEXT on every block, on the RTL and on the routed netlist |
| window to accumulator | 7 cycles | 7 cycles on the routed netlist |
| coverage | 90% of lines and branches | 99.11% of lines, 98.41% of branches |
| mutants caught | 26 of 30 | 23 of 30 (open), 18 of 20 in control logic |
| metal-only change | no cell added, removed, moved or resized | 0 of each, base layers, pins and outline unchanged, 133 nets rerouted |
| DRC | no violation | 0 markers |
| antenna | no violation | 0 nets over the rule; the stricter deck for a chip's GDS finds 0 |
| LVS | clean | 0 opens, 0 shorts |
| static IR drop | 3% per rail | 0.171% VDD, 0.172% VSS |
| DC current density | technology LEF limits | 38.5% of the Metal1 limit at worst |
| power | | 74.2 mW, 16.4 mW of it in the clock trees |
| core clock skew (own bound) | 0.15 ns | 0.131 ns at slow, 0.059 ns at fast |
| clock insertion delay | | `clk` 1.616 ns slow, 0.668 ns fast; `ctrl_clk` 1.722 ns, 0.730 ns (mean) |
| port timing against the budgets | at least 0 | smallest margin +0.079 ns (hold of `llr_data`, fast) |
| scan | 8 balanced chains, all registers | 8 chains of 1,027 to 1,033 (balance open), flush passes, all registers |
| outline | fixed at RTL freeze | die 3313.44 x 963.90 um, core 3294.24 x 941.22 um |
| pins | those of release 1.1 | 202 pins, 0 differences in size, layers or positions |
| utilization (own bound) | at most 56% routed | 54.1% routed, as release 1.1 |
| cells | about 32,000 (estimate) | 66,269 placed, as release 1.1; the reference synthesis of the patched RTL has 56,950 |
| spare cells | | 744 gates and 279 tie cells in 93 clusters, 56 of them taken by the ECO |
| input antenna diodes | one at every input pin | 139 |

Release 1.1, rebuilt in run 013, gave the figures of run 012 again: setup
+0.722 ns, hold +0.055 ns and +0.092 ns, the same power, drop, area and pins,
and chains of 1,027 or 1,028.
The run record gives the five worst setup paths, the worst hold path of each
mode and corner, and the clock trees in detail. The specification explains
the cell count by unit (section RTL freeze).

## What is closed and what is open

Closed in release 1.2: the metal-only form of the change (the frozen check
against the rebuilt release 1.1 and the digest of the 1.1 placement), the
equivalence of the changed netlist with the patched RTL in sign-off and in the
project's own check, the bench of 12 runs on the patched RTL and at gate level
on the changed netlist, the eighteen broken copies of the patched RTL that
each fail their check (`make eco-broken-rtl`), timing through every new net
at both corners in both modes (worst +3.240 ns of setup, on the longest new
net of 567 um, and +0.158 ns of hold), the moved clock pins in the clock
check, and the stricter antenna deck on the merged GDS. Every check listed
below as closed for release 1.1 holds for release 1.2 as well.

Closed in release 1.1, as in release 1.0: timing in both modes at the three
corners, DRC, LVS and antennas, static IR drop and current density, the
equivalence of the placed netlist with the RTL and the register comparison of
the routed one, the gate-level runs of every test, the fixed outline and pins,
the hand-off views with the integration notes, the input diodes and the spare
cells. Release 1.1 adds the neighbouring chips at the block edges (review
finding D11), with the bench runs and the model's convergence run of the
Eigg-EQ Design Review. Every project check passes, and each is shown failing
on a broken copy of its input by `make bad-inputs`, which `make signoff` runs
last.

Open:

- Mutants, 23 of 30 against 26 in release 1.2 and 24 of 30 in release 1.1
  (see above). The project's proofs of the survivors were run on release 1.1
  only.
- The scan chains of release 1.2 are not balanced (chain 3 holds 1,033
  registers), and the test patterns of chain 3 must be generated again
  (Eigg-EQ Integration Notes, section Release 1.2).
- The release 1.2 bench leaves out, for HEAD_MISS, a clear lost to a control
  reset, a write of bits [15:5] alone, `smp_last` on chip 1 of the next
  block, a block lost to a core reset before its chip 512, and SWEEPS or other
  block starts after a write of 0x10; its set and clear in one cycle rests on
  the request synchronizer being two flops deep (`tb/README.rst` of the
  patched copy).
- The register comparison rests on random runs for 150 of its 26,539
  points, most of them in the LLR formatter's multiplier, which it does not
  prove. The project's own equivalence check proves the placed netlist equal
  to the RTL from reset.
- The corner parasitics of the views scale the nominal extraction and are
  estimates (Eigg-EQ Integration Notes, section Parasitics).
- The sign-off DRC notes that it did not check density. The stricter antenna
  deck (`make strict-antenna`) found nothing on the GDS of release 1.2 in run
  013 and on that of release 1.1. `make bad-strict-antenna` shows it failing
  on a lone gate under a Metal1 plate and on the same gate with a diode that
  only Metal2 joins, which the kit's own deck passes, and passing the gate
  with a diode on its Metal1. With a diode on its net a gate has no ratio
  limit in the stricter deck, where the kit's deck keeps one of 20,000.
- The bench leaves five gaps in the runs of release 1.1, which `tb/README.rst`
  lists: framing errors on chip 0 or 2 of a next block, the rule of no tail
  after a reset, which no single fault breaks, the start after two pairing
  drops in a row, which no broken copy shows failing alone, the hold of pass
  1 during a pass-2 wait, and blocks with neighbours at sweep counts 1 and 3.
  Eleven broken copies of the RTL (`make broken-rtl`) each fail the run that
  they name.
- Up to run 011 the port timing script read the outputs at the budget load
  without the wire inside the block, which put them too early; the figures
  of run 012 and the integration notes' tables are read at the full load.

## Repository

| folder | contents |
|---|---|
| `rtl/` | one module per file, top `eigg_eq`, release 1.1 |
| `eco/` | release 1.2 as patches of the RTL, model, bench and cases, the broken copies of the patched RTL and the digest of the release 1.1 placement |
| `tb/`, `tests/` | the top-level testbench, its case generator and the generated cases, the patches of the surviving mutants, the broken copies of the RTL, and the output and SRAM recorders bound into the bench for the trace comparison |
| `model/` | the bit-exact reference model, the channel generator and the convergence run |
| `constraints/` | SDC by mode (`func`, `shift`) and by clock and interface |
| `flow/` | the flow configuration and the floorplan, macro, pin, grid, scan, spare cell, input diode, clock tree, fill, view and picture scripts, and the ECO stage of release 1.2 |
| `scripts/` | the project's own checks (layout targets, scan shift, four-state reset, latency, clocks, current density, port timing, the abstract against another release), the bench on broken copies of the RTL, the output trace comparison between releases and the SRAM accesses, the pin, table and record generators, and the broken inputs that each check must fail |
| `signoff/` | the sign-off configurations of release 1.1 and of its ECO, release 1.2, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs, a record of each run that decided something, and the pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs, with their versions |

## Running

The test command is `make ci`. It runs the model's self-test, the sign-off
command's lock, design, bench, coverage and mutant checks, the patched
model's self-test with the lock, design and bench of release 1.2, the flow through
placement with equivalence of the placed netlist, the early sign-off on the
placed DEF, the layout target check and the netlist checks.

`make signoff` rebuilds every stage from a clean checkout to GDS and the
views, runs the whole sign-off, the project's routed checks, the port timing
script and `make bad-inputs`, and writes the figures of the run record with
`make record`. It then applies the ECO of release 1.2 (`make eco`, which
stops unless the start database has the placement of release 1.1), writes its
GDS and views, runs its sign-off and `make eco-checks`: the equivalence of the
changed netlist with the patched RTL, scan shift, the four-state and latency
checks, the routed clock trees, current density, port timing beside release
1.1's, the abstract against release 1.1's and the timing through every new
net. `make eco-broken-rtl` runs the release 1.2 bench on the broken copies of
`eco/broken`, `make strict-antenna` runs the stricter antenna deck on the
release 1.2 GDS (about 15 minutes), `make bad-strict-antenna` runs it on three
small gates of its own (under a minute) and `make eco-picture` draws
`runs/eco.png`; these stay outside CI. `make views` writes the hand-off views under
`build/eigg_eq/views`: the GDS with the macros merged, the abstract LEF,
Liberty at the slow and fast corners, the netlist with scan and the powered
netlist that LVS compares, the SPEF of each corner and the SDC of the `func`
and `shift` modes. `make picture` draws `runs/placed.png` and `make units`
writes the specification's table of cells by unit.
`make broken-rtl` runs the bench on each broken copy of the RTL in
`tests/broken` and requires the run that it names to fail, and
`make bad-broken-rtl` shows the script failing on a copy that changes no
logic; both stay outside CI.

`make trace-compare` runs the twelve bench runs on the RTL of release 1.2,
taken from commit 4c7505a and its patch, and on `rtl/` (or the folder that
`TRACE_RTL` names), and fails unless every output of the top is equal at
every edge of both clocks. The same traced `workload` run counts the accesses
of each SRAM macro, which `make sram-access` gives as RST tables with their
energy and power from the kit's Liberty. `make bad-trace-compare` requires
the comparison to fail on a copy that changes `llr_last` between blocks.
These stay outside CI and take about 3 minutes at 4 threads, and
`tests/trace/README.rst` describes them and what they leave out.

`make abstract-compare ABSTRACT_REFERENCE=FILE` compares the pins of the
abstract with those of another release's abstract, such as one written by
`make views` from commit 5cbf4e7. `make mutant-proofs` proves each surviving
mutant of `tests/mutants` against the RTL from reset, and
`make bad-mutant-proofs` requires a difference for the caught mutant of
`tests/mutants/caught`; the eight proofs of run 012 took about 1.8 hours
of CPU, so both stay outside CI (`PROOF_WALL_S` bounds each proof, `make -j`
runs several side by side).

`make release-equivalence` proves the working RTL equal from reset to the
RTL of release 1.2 with the equivalence checker, first the whole block and
then each module whose file differs, alone, and writes a table of verdicts
and seconds to `build/eigg_eq/release_equivalence/candidate/results.txt`.
`RELEASE_CANDIDATE` names another folder of RTL, `RELEASE_UNITS` another
list of modules and `RELEASE_WALL_S` the budget of each proof (1,200 s).
`make bad-release-equivalence` requires a difference on a copy with the
clear of STATUS bit 4 removed. Both stay outside CI, and `tools/README.rst`
gives the settings of the proofs and the rule of their verdict.

The project needs the `signoff` command, OpenROAD-flow-scripts with
OpenROAD and KLayout, the IHP SG13G2 kit, Verilator, Python 3, ImageMagick
and the four programs listed in `tools/README.rst`. `build/` may be a link to
a folder outside the checkout.
