# Eigg-EQ

Eigg-EQ is a two-antenna HSPA+ uplink chip equalizer for one scheduled 16QAM
user. It equalizes blocks of 512 chips twice: the first pass uses the taps of
the previous block, its decisions are respread into chips that serve with the
DPCCH as pilots, a Gauss-Seidel solver finds new taps from the block itself,
and the second pass produces the LLRs. The block is a flat macro on IHP SG13G2
at 166.7 MHz (140 MHz up to release 1.3) with seven single-port SRAMs, written in SystemVerilog and laid out
with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Final placement of release 1.7](runs/placed.png)

The final placement of release 1.7 (run 024), 3313.44 x 963.90 um, with the
SRAM macros along the north and south edges and the units in colour (key in
[doc/releases.rst](doc/releases.rst)).

## Targets and results

Release 1.7 (commit a3f493f) is the 166.7 MHz grade with a tap solve that
converges on multipath channels and a pairing that recovers from framing
errors on either link, two stray words and a stray word next to a lost item
included. Its RTL is that of commit f73700f, and its clock trim stage holds
both clock trees under the insertion bound on the routed database. It keeps
the outline, macros and pins of releases 1.3 to 1.6.1. Run 024 built it
from a fresh clone; run 023, the first layout of the same RTL, failed the
routed clock check on insertion.

| target | limit | measured (run 024, release 1.7) |
|---|---|---|
| clock | 6.0 ns (goal), 7.142 ns at most | setup slack +0.087 ns (func, slow) |
| power, workload run | at most 75.0 mW (goal) | 72.79 mW, 13.78 mW of it in the clock tree |
| hold, every mode and corner | at least 0 | +0.0001 ns (shift, fast), +0.052 ns in func mode (fast) |
| block time at S = 4 | under 16,500 cycles | 16,212 cycles, on the RTL and on the routed netlist |
| window to accumulator | 7 cycles | 7 cycles on the routed netlist |
| tap solve on multipath channels | settled and staying settled | every block from the sixth on at most 1 pass 1 symbol error on two four-path channels (model), 8 multipath blocks in the `channels` run |
| framing losses | a missing or misplaced marker loses only its own block or descriptor, each stray word at most one good block besides the item that it breaks, alone or next to another framing error, every other block with its own descriptor and neither link stopped | descriptors and blocks lost in a row in the `framing` run; one stray word at every place (`stray_pairs`, `stray_places`), two in a row or on consecutive items with all 16 tag pairs (`stray_twice`) and a stray word of each kind and tag next to a lost descriptor or a cut block (`stray_losses`), every later block with its own descriptor, the last two stopping on release 1.6.1; over the model's pairing (`model/framing_mixes.py`) no block with another's descriptor and no stop at the full-rate timing, and 8 of 368 single errors and 179 of 21,160 pairs over the stated cost, each with a marker moved early and the rest of the item sent (open) |
| coverage | 90% of lines and branches | 98.42% of lines, 97.20% of branches |
| mutants caught | 26 of 30 | 24 of 30 (open), 18 of 20 in control logic |
| DRC | no violation | 0 markers |
| antenna | no violation | 0 nets over the rule |
| LVS | clean | 0 opens, 0 shorts |
| static IR drop | 3% per rail | 0.215% VDD, 0.156% VSS |
| DC current density | technology LEF limits | 45.8% of the Metal1 limit at worst |
| core clock skew (own bound) | 0.15 ns | 0.134 ns at slow, 0.090 ns at fast |
| clock insertion (own bound) | at most 2.1 ns | 1.879 to 2.013 ns (`clk`) and 1.936 to 1.941 ns (`ctrl_clk`) at slow |
| SRAM clock lead (own bound) | 15% to 40% of the registers' mean insertion | 0.535 to 0.653 ns at slow (bound 0.292 to 0.777 ns) |
| port timing against the budgets | at least 0 at 6.0 ns | smallest margin +0.104 ns (hold of the `llr_*` outputs, fast) |
| reset paths in the timing views | arcs from `rst_n` and `ctrl_rst_n` to the outputs they clear | 92 arcs from `rst_n` in each corner's view, and the arcs from `ctrl_rst_n` |
| scan | 8 balanced chains, all registers | 8 chains of 1,055 and 1,056, flush passes, all registers |
| outline | fixed at RTL freeze | die 3313.44 x 963.90 um, core 3294.24 x 941.22 um |
| pins | those of release 1.3 | 202 pins, 0 differences in size, layers or positions |
| utilization (own bound) | at most 56% routed | 55.0% routed |
| cells | about 32,000 (estimate), at most 64,000 | 59,009 synthesized, 68,922 placed |
| stricter antenna deck (`make strict-antenna`) | no item | 0 items (the GDS of run 024's layout) |
| density, kit's rules (`make density`) | global minimum per layer | not run on releases 1.6 to 1.7; not met without fill on release 1.3 (run 016), left to the chip's fill |

The record of run 024 gives the clock trim stage, the worst paths, the
clock trees and the memory reads of release 1.7, and that of run 023 the
first layout of its RTL and why its insertion grew. The Eigg-EQ
Specification describes the releases (section Release 1.7 and those before
it), and the Eigg-EQ Interface gives the cost of each framing error, alone
and together (section Pairing).

## What is closed and what is open

**The design is not signed off.** Run 024 ends in SIGNOFF OPEN with 28
checks passed, the lock and both goals among them, and only the mutant
score open. The release check on the same build ends in SIGNOFF FAIL with
29 checks passed, the lock and the record among them, and mutants its only
failed check.

Every other sign-off check passes, and so does every project check in
`make signoff`, which exits 0: the routed clock check holds both trees
under the insertion bound of 2.1 ns at slow (1.879 to 2.013 ns and 1.936 to
1.941 ns) and the core skew at slow to 0.134 ns against 0.15 ns. The
trace comparison finds all twelve bench runs equal to release 1.5 in every
output and cycle, and the proofs against release 1.5 find the four
declared modules different and every other file equal. The four
stray-word runs (`make bench-runs`) pass; the two single-word runs fail on
the RTL of release 1.5, and the two runs of two framing errors stop on the
RTL of release 1.6.1. Hold passes in every mode and corner, but in shift
mode at fast only by 0.1 ps, on the crossing from `u_reg_port.transfer_req`
to `u_reg_port.u_req_sync.first_stage`: taking a delay cell out of the
control tree's root put the control tree's mean clock arrival 0.093 ns
ahead of the core tree's at fast, against 0.032 ns in run 023, where that
crossing had +0.056 ns.

Open, the only row of `tb/pending`:

- Mutants, 24 of 30 against 26. No legal input can show any of the eight
  survivors at an output (Testbench, section Surviving mutants), so no
  further test can catch them. Survivor 22, the sequencer's `stored_pop`
  without its reset, was proved equivalent by the check on releases 1.5 and
  1.6; release 1.7 reads it where a pending descriptor drop is given up,
  and the check's proof of it ends undecided. The project's mutant proofs
  were not run on this RTL.

Also open, unchecked or weak:

- The sign-off command's bench check took 34 and 40 s in runs 023 and 024,
  and its runs 41 s in all in the release check of run 024, around the
  command's guide of 40 s.
- The block carries no metal fill, so the kit's density rules fail on it
  (run 016, not run on releases 1.6 to 1.7) and the chip's fill must bring every
  layer to its minimum. The sign-off DRC does not check density.
- The register comparison rests partly on random runs (268 of 27,175
  points). The project's own equivalence check proves the placed netlist
  equal to the RTL from reset.
- The corner parasitics are estimates (Eigg-EQ Integration Notes, section
  Parasitics).
- The locked bench leaves gaps, those of the clock gates among them
  (Testbench, section What the runs leave out). The stray-word runs send
  one or two framing errors after each core reset. A stray word inside a
  block or descriptor, a marker moved early with the rest of the item
  sent, and every pair of framing errors are run only through the model's
  pairing (`model/framing_mixes.py`), without the equalizer or the cycle
  timing.
- A marker moved to an earlier word of a block or descriptor, with the rest
  of the item still sent, costs the next good block as well where the first
  remaining word carries the next item's tag: 8 of 368 single framing
  errors and 179 of 21,160 pairs of framing errors in the model's pairing
  cost more than the Eigg-EQ Interface states, each of them with such a
  marker (Eigg-EQ Specification, section Open items). A descriptor source
  that sends descriptor k only after block k has been accepted, later than
  the full-rate timing, can stop both links after two framing errors (756
  of the 21,160 pairs at that timing).

## Building and testing

The project needs the machine's `signoff` command, a tool of its own, and
only its verdict SIGNOFF PASS counts as signed off. It also needs
OpenROAD-flow-scripts with OpenROAD and KLayout, the IHP SG13G2 kit,
Verilator, Python 3, ImageMagick and the four programs listed in
[tools/README.rst](tools/README.rst), which holds every tool-specific
detail. `build/` may be a link to a folder outside the checkout.

The test command is `make ci`. It runs the model's self-test, the sign-off
command's lock, design, bench, coverage and mutant checks, the four
stray-word runs of the bench that the sign-off command's twelve runs leave
out (`make bench-runs`, with the simulator of `tools/README.rst`), and the flow
through placement with the placed netlist's equivalence, the early sign-off,
the layout target check and the netlist checks.

`make signoff` rebuilds every stage to GDS and the views (`make synth`,
`floorplan`, `place`, `cts`, `grt`, `route`, `clock-trim`, `final`, `gds`
and `views`, each redone only where its inputs changed). It then runs the
whole sign-off, the project's routed checks, port timing, the abstract
against release 1.3, the trace comparison and the proofs against release
1.5 with the differences and changed modules that the release declares
(`tests/trace/differences.txt`, `scripts/release_changes.txt`), the power
breakdown, `make bad-inputs` and `make record`.

These targets stay outside CI:

| target | action |
|---|---|
| `strict-antenna`, `bad-strict-antenna` | stricter antenna deck on the final GDS (about 15 minutes), and on three small gates (under a minute, in `bad-inputs`) |
| `density` | the kit's density rules on the final GDS (about 10 minutes), failing without fill |
| `views` | hand-off views (Eigg-EQ Integration Notes, section Hand-off views) |
| `picture`, `routed-picture`, `units` | `runs/placed.png`, `runs/routed.png`, the specification's cells by unit |
| `broken-rtl`, `bad-broken-rtl` | the bench on each broken copy in `tests/broken`, and on a copy that changes no logic |
| `trace-compare`, `bad-trace-compare`, `sram-access` | outputs and SRAM accesses against release 1.5 ([tests/trace/README.rst](tests/trace/README.rst)) |
| `abstract-compare ABSTRACT_REFERENCE=FILE` | the abstract's pins against another release's |
| `mutant-proofs`, `release-equivalence`, `open-equivalence`, `release-proofs` | proofs of the surviving mutants, and against release 1.5 with their summary, each with a `bad-` target |
| `bad-bench-runs` | the single stray-word runs on the RTL of release 1.5 and the runs of two framing errors on that of release 1.6.1, each of which must fail, and a run without its case file (in `bad-inputs`) |
| `endpoint-classes` | failing or near-critical setup endpoints of a placed or globally routed database, by class and unit |

## Releases

No release is signed off. Releases 1.4 to 1.7 are the 166.7 MHz grade
(6.0 ns), and releases 1.0 to 1.3 run at 140 MHz.

| release | commit | run | `make signoff` | release check |
|---|---|---|---|---|
| 1.0 | 5cbf4e7 | 011 | SIGNOFF OPEN, 28 passed, mutants 24 of 30 | SIGNOFF FAIL, 29 passed |
| 1.1 | 57e4657 | 012 | SIGNOFF OPEN, 28 passed, mutants 24 of 30 | SIGNOFF FAIL, 29 passed |
| 1.2 | 4c7505a | 013 | SIGNOFF OPEN, 29 passed, mutants 23 of 30, project scan balance failed | SIGNOFF FAIL, 30 passed |
| 1.3 | 1a6f3b5 | 017 | SIGNOFF OPEN, 28 passed, mutants 23 of 30 | SIGNOFF FAIL, 29 passed |
| 1.4 | 119ddad | 019 | SIGNOFF OPEN, 28 passed, mutants 23 of 30 | SIGNOFF FAIL, 29 passed |
| 1.5 | c94b89b | 020 | SIGNOFF OPEN, 28 passed, mutants 25 of 30, project clock insertion failed | SIGNOFF FAIL, 28 passed, mutants and record failed |
| 1.6 | 8cda413 | 021 | SIGNOFF OPEN, 27 passed (lock not applicable in that clone), mutants 25 of 30, project clock skew failed | SIGNOFF FAIL, 29 passed, mutants failed |
| 1.6.1 | 74d7f23 | 022 | SIGNOFF OPEN, 28 passed, mutants 25 of 30 | SIGNOFF FAIL, 29 passed, mutants failed |
| 1.7 | a3f493f | 024 | SIGNOFF OPEN, 28 passed, mutants 24 of 30 | SIGNOFF FAIL, 29 passed, mutants failed |

A release is rebuilt by `make signoff` in a fresh clone of its commit.
Commit f73700f holds the RTL of release 1.7 without its clock stage; its
`make signoff` (run 023) ends in SIGNOFF OPEN with 28 passed and fails the
routed clock check on insertion at slow. Commit 4c7505a builds release 1.1 first and applies the ECO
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
