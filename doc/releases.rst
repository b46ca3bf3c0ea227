================
Eigg-EQ Releases
================

Eigg-EQ has been released nine times as a flat macro on IHP SG13G2, four
times at 140 MHz and five times, releases 1.4 to 1.7, as a 166.7 MHz grade. Each release is a commit, and ``make signoff`` in a fresh clone of
that commit with an empty build folder rebuilds it and runs its sign-off. No
release is signed off. Every release run ends in SIGNOFF OPEN with the
mutant score as its only open check, and in SIGNOFF FAIL under the release
bars, where the open mutant row counts as a failure.

=======  ==========  ===  ==================================================
Release  Commit      Run  Content
=======  ==========  ===  ==================================================
1.0      5cbf4e7     011  Fixed outline, input antenna diodes, spare cells
1.1      57e4657     012  The neighbouring chips read at the block edges
1.2      4c7505a     013  STATUS bit 4 (HEAD_MISS) by a metal-only ECO
1.3      1a6f3b5     017  The release 1.2 function on a new layout with
                          clock gates, for less power
1.4      119ddad     019  The release 1.3 function closed at 6.0 ns, with
                          the SRAM clocks ahead of the registers
1.5      c94b89b     020  The tap solve on a positive definite matrix,
                          framing losses matched by tag in the pairing,
                          reset arcs in the timing views
1.6      8cda413     021  Framing losses handed to the pairing only with
                          the tag due, so a stray word costs at most one
                          good block
1.6.1    74d7f23     022  The release 1.6 RTL with the core clock tree
                          trimmed within its skew bound
1.7      a3f493f     024  A pairing that recovers from a stray word next to
                          a second framing error; the clock trees held
                          under the insertion bound on the routed database
=======  ==========  ===  ==================================================

Release 1.7
===========

Release 1.7 is commit a3f493f. It mends the second case of review finding
D31: a stray word next to a second framing error, on the same link or the
other, stopped both links of release 1.6.1 until a core reset. A descriptor
older than the oldest block is dropped before the pending drops are weighed,
a tag difference of 2 is read by the order of arrival, and a pending drop
is given up once the other link has gone past its tag (Eigg-EQ Interface,
section Pairing). The 6.0 ns grade, the outline, the macros and the pins
stay. The RTL is commit f73700f; its first layout, run 023, passed every
sign-off check but the mutant score and failed the project's routed clock
check on insertion at slow, because the tree builder gave it one level more
than release 1.6.1's. Commit a3f493f takes the inner buffer of the chain at
the head of the core tree and one delay cell of the control tree out in the
clock trim stage.

Run 024 built the release from a fresh clone beside the locked files.
``make signoff`` ended in SIGNOFF OPEN with 28 checks passed, the lock among
them, and only the mutant score open, at 24 of 30, and exited 0 with every
project check passed, the routed clock check among them. The release check
on the same build ended in SIGNOFF FAIL with 29 checks passed, the lock and
the record among them, and mutants its only failed check. Both goals pass:
the period of 6.0 ns and 72.79 mW against at most 75.0 mW. Setup is +0.087
ns at slow; hold is +0.052 ns at fast in the functional mode and +0.0001 ns
at fast in shift mode. The trace comparison finds all twelve bench runs
equal to release 1.5 in every output and cycle, and the proofs find the four
declared modules different and every other file equal.

Release 1.6.1
=============

Release 1.6.1 is commit 74d7f23. It keeps the RTL, constraints, floorplan,
pins and function of release 1.6, and mends its layout, whose routed core
clock skew at slow, 0.155 ns, was over the block's own bound of 0.15 ns. The
trim of the core tree on the routed database takes up to three passes: a
pass that leaves the routed spread above its target of 0.14 ns is followed
by another, planned on the routes that the last one left (Eigg-EQ
Specification, section Other measures). In run 022 the first pass gave
release 1.6's 0.155 ns, and the second sized four more drivers and left
0.144 ns.

Run 022 built the release from a fresh clone beside the locked files.
``make signoff`` ended in SIGNOFF OPEN with 28 checks passed, the lock among
them, and only the mutant score open, at 25 of 30, and exited 0 with every
project check passed. The release check on the same build ended in SIGNOFF
FAIL with 29 checks passed, the lock and the record among them, and mutants
its only failed check. Both goals pass: the period of 6.0 ns and 73.80 mW
against at most 75.0 mW. Setup is +0.172 ns at slow and hold +0.044 ns at
fast in both modes. The trace comparison finds all twelve bench runs equal
to release 1.5 in every output and cycle, and the proofs find the four
declared modules different and every other file equal.

Release 1.6
===========

Release 1.6 is commit 8cda413. It mends the fault of the pairing that
release 1.5 shows at its ports after a stray word (review finding D31),
keeps the 6.0 ns grade, the outline, the macros and the pins, and is laid
out anew. A frame lost to a framing error is handed to the pairing only
when it carries the tag due on its link, and before a tag is due after a
core reset, lost frames are held and handed at the first word of the next
frame that goes on. One stray word anywhere on either link then costs at
most one good block besides the item that it breaks, and no block goes with
another block's descriptor (Eigg-EQ Interface, section Framing errors).
Four modules change: ``sample_writer``, ``desc_store``, ``sequencer`` and
the top. Two bench runs with case files of their own, ``stray_pairs`` and
``stray_places``, run beside the twelve of the sign-off command
(``make bench-runs``); both fail on release 1.5.

Run 021 built the release from a fresh clone. ``make signoff`` ended in
SIGNOFF OPEN with 27 checks passed and only the mutant score open, at 25 of
30, with the lock check not applicable in that clone and passing in the
working tree. The release check on the same build, from a clone beside the
locked files, ended in SIGNOFF FAIL with 29 checks passed, the lock and the
record among them, and mutants its only failed check. Both goals pass: the period of 6.0 ns and
73.80 mW against at most 75.0 mW. Setup is +0.172 ns at slow and hold
+0.044 ns at fast in both modes. The routed clock check fails one bound:
the core clock skew at slow is 0.155 ns against at most 0.15 ns, while the
insertion, over its bound in release 1.5, is within it. Release 1.6.1
brings the skew within its bound. The trace comparison
finds all twelve bench runs equal to release 1.5 in every output and cycle,
and the proofs find the four declared modules different and every other
file equal.

Release 1.5
===========

Release 1.5 is commit c94b89b. It mends two faults of the function that
release 1.4 shows at its ports, keeps the 6.0 ns grade, the outline, the
macros and the pins, and is laid out anew. The Gauss-Seidel sweeps of
releases 1.0 to 1.4 solve an indefinite matrix, so on two-antenna multipath
channels the taps settle and then diverge. The lags now take halved
operands and exact products over a zero-padded window, the diagonals carry a
load of an eighth of the largest, and the normalization rounds and mirrors
exactly, so the matrix is positive definite for every input (Eigg-EQ
Specification, section Covariance matrix and normalization). NF scales the
LLRs alone. A missing or misplaced marker on either link loses only its own
block or descriptor, and the pairing drops the matching item of the other
link by its tag, so losses in a row no longer pair blocks with the wrong
descriptors. A stray word is taken as the first word of a block or
descriptor of its own and can cost up to two more blocks, and one between two
blocks can put the pairing four blocks out until a core reset, which
release 1.6 mends.
The timing views carry the paths from ``rst_n`` and ``ctrl_rst_n`` through
the asynchronous clears to the outputs. Six modules change, and every case
file of the bench is written again from the mended model.

Run 020 built commit 0804909 from a fresh clone, which differs from the
release only in the views session, and wrote the views again at c94b89b on
the same build, after the first views had given ``smp_ready`` a false
clock-to-output arc through a reset synchronizer. ``make signoff`` ended in
SIGNOFF OPEN with 28 checks passed and only the mutant score open, at 25 of
30. The release check on the same build ended in SIGNOFF FAIL with 28
passed, failed on the mutants and on the record, which it read from a
``runs/signoff.csv`` that still held run 019's figures. Both goals pass: the period of 6.0 ns and 72.13 mW against at most
75.0 mW. Setup is +0.182 ns at slow and hold +0.060 ns in func mode at fast.
The project's routed clock check fails one bound: the registers of ``clk``
arrive at 2.037 to 2.172 ns and those of ``ctrl_clk`` at 2.176 to 2.182 ns at
slow, against at most 2.1 ns, while the sign-off timing passes with the
tree as it is. The trace comparison finds every bench run different from
release 1.3 as declared, and the proofs find the six declared modules
different and every other file equal.

Release 1.4
===========

Release 1.4 is commit 119ddad, the 166.7 MHz grade of the block. Its RTL
equals release 1.3's file for file, and its layout is new, built with the
core clock at 6.0 ns in every constraint. Chips of the 140 MHz grade keep
release 1.3. The release 1.3 sources and flow at 6.0 ns failed only on the
SRAM reads (run 018), whose data come 5.15 to 5.57 ns after the macro
clock at slow. The clock tree step now hangs each macro's clock pin from a
net of the core tree that leads the registers' mean by about 0.55 ns, and
sizes the macro's own buffer again on the global routes, with hold repaired
after it. Late branches of the core tree take larger drivers before the
early ones are delayed, the control tree's root delay takes smaller steps,
and loads are repaired on the global routes with a margin for the slow
views' capacitance. The routed clock check's bounds are derived for 6.0 ns
(Eigg-EQ Specification, section Clock tree).

Run 019 built the release from a fresh clone. ``make signoff`` ended in
SIGNOFF OPEN with 28 checks passed and only the mutant score open, and the
release check in SIGNOFF FAIL with 29 checks passed and mutants its only failed check. Both goals pass: the period of 6.0 ns and
72.54 mW against at most 75.0 mW. Setup is +0.127 ns at slow on the read of
``u_ts``, hold +0.040 ns in shift mode at fast, and the core clock skew
0.146 ns at slow. The trace comparison found all twelve bench runs equal to
release 1.3 at every edge of both clocks, and the equivalence tool proved
the block equal to release 1.3 from reset in 14 s. The abstract has no pin
difference against release 1.3. Open as before: the mutant score (23 of
30), the density rules without fill (not run on this GDS), and the
project's mutant proofs, not run on this RTL.

Release 1.3
===========

Release 1.3 is commit 1a6f3b5. It lays out the function of release 1.2
anew and draws less power. HEAD_MISS is written into ``rtl/``, and the
bench, model and cases of release 1.2 are the sources themselves, with the
bench locked. Thirteen new clock gates and one of release 1.2 take 1,751
registers that load rarely off the free-running clock, and each gate is
opened from the busy state of its own unit (Eigg-EQ Specification, section
Power). The clock tree's trunk uses ``sg13g2_buf_8`` in place of
``sg13g2_buf_16``. The flow balances the core tree after it is built and
again on the global routes, and trims it once more on the extracted routes
in a last stage on the routed database.

On the workload run the block draws 60.63 mW, against the goal of 63.0 mW
and the 74.2 mW of release 1.2 (run 013). The figures come from run 017, in
which ``make signoff`` built the release commit from a fresh clone and an
empty build folder. Two earlier candidates led to it. Run 015 built commit
dafc449 without the balance of the tree (62.10 mW). Run 016 built commit
4864323 with the balance but without the trim (60.52 mW, core clock skew
0.161 ns at slow, over the bound).

Verdicts
--------

**Release 1.3 is not signed off.** Run 017 ends in SIGNOFF OPEN. 28 checks
pass, the power goal among them, and only the mutant score stays open at 23
of 30 with 26 needed. The release check on the same build ends in SIGNOFF
FAIL with 29 checks passed and mutants its only failed check. No legal input
can show any of the seven survivors at an output (Testbench, section
Surviving mutants), so no further test can catch them, and the mutant row is
the only one in ``tb/pending``.

The project's checks pass on the release layout, except the equivalence
tool's own rule, which asks that tool alone to prove every changed module.
The core clock skew at the slow corner is 0.133 ns, within the block's bound
of 0.15 ns. Every module changed since release 1.2 is proved equal to it
from reset, by the equivalence tool or by the open prover, and the slicer is
proved in the symbol rule that the proved respreader keeps
(``make release-proofs``). The whole block in one proof stays undecided. The
trace comparison of every output in every cycle of the twelve bench runs
passes.

Closed
------

The following are closed in release 1.3:

* the power goal (60.63 mW against at most 63.0 mW)
* the fold of release 1.2 into the sources, with the locked bench passing
* the trace comparison of every output of the twelve bench runs against the
  release 1.2 RTL
* the proofs from reset against release 1.2 of all eight changed modules
  (below)
* the core clock skew within its bound at both corners
* balanced scan chains again
* every sign-off check but mutants, which covers timing in both modes at the
  three corners, DRC, LVS and antennas, static IR drop, power, the
  equivalence of the placed netlist with the RTL, the register comparison of
  the routed netlist, and the gate-level runs of every test
* the project's checks for scan, the four-state reset, latency, the routed
  clock trees, current density, port timing, the abstract against release
  1.2, the summary of the proofs and the stricter antenna deck on the final
  GDS

The equivalence tool proves the despreader, accumulator, reciprocal,
respreader and scrambler. The open prover proves the LLR formatter, the
sequencer and the slicer in the respreader's symbol rule, and it proves that
rule of the respreader.

``make bad-inputs`` shows each project check failing on a broken copy of its
input, the power breakdown, the open proofs, their summary and the stricter
antenna deck among them.

Open and weak points
--------------------

The mutant score, 23 of 30 against 26, is the only open row of
``tb/pending``. None of the seven survivors only holds a new clock gate
open. The project's mutant proofs were not run on the release 1.3 RTL.

The whole block is not proved equal to release 1.2 in one proof. The
equivalence tool leaves it undecided within 900 s, and the open prover was
not tried on it, because the block has two clocks and the prover's model of
the clock gates takes one. The proof of the release therefore rests on the
modules one by one, with the top's text differing only by ``scan_en``
connections, and on the slicer's proof in the respreader's rule. That proof
abstracts the slicer's products by rules that every product keeps. The equivalence tool's own rule, which asks it alone to
prove every changed module, fails, so ``make signoff`` ends with a failed
step.

The block carries no metal fill, and the kit's density rules fail on it
(``make density``, run 016). The chip's fill must bring every layer to its
minimum. The sign-off DRC does not check density.

Hold in shift mode at the fast corner is +0.025 ns, the least of any mode
and corner, because the balance delays part of the core tree.

The 5,442 cells named ``rebuffer`` (1.32 mW) were traced to the
timing-driven global placement, which keeps the buffers of its repair, and
to the setup repair after the clock tree. A trial after run 017 placed the
block with a global placement that keeps none of them. It drew 61.11 mW with
more buffers for slew and fanout, a load over its limit and hold at
+0.002 ns, and the flow keeps its placement. The ``sg13g2_buf_1`` of run 012
was not mended at its cause.

The register comparison rests on random runs for part of its points, most
of them in the multiplier of the LLR formatter. The project's own
equivalence check proves the placed netlist equal to the RTL from reset.

The corner parasitics of the views scale the nominal extraction and are
estimates (Eigg-EQ Integration Notes, section Parasitics).

The locked bench leaves gaps, those of the clock gates among them (Testbench,
section What the runs leave out).

Layout
------

The final placement of run 017 (``runs/placed.png``) measures
3313.44 x 963.90 um and keeps the outline, macros, pins and supply straps of
release 1.1. The SRAM macros stand in strips along the north and south
edges, and the TopMetal1 supply straps cross the block from north to south.
The signal pins lie on the west edge, in the gap of the north strip
(samples) and in the channel of the south strip (LLRs). The picture colours
the units by group:

=====================================================  ===========
Units                                                  Colour
=====================================================  ===========
Input, chip buffers, register port                     light green
Window, shuffle                                        yellow
MAC lanes, tap bank                                    cyan
Reduction tree, accumulator                            magenta
Sequencer                                              red
Solver, reciprocal                                     dark green
Despreader, scrambler, symbol stores, slicer,          purple
respreader
LLR formatter                                          blue
=====================================================  ===========

The grey dots in a regular grid are the spare cells. ``runs/routed.png``
shows the routed design of run 017, and ``runs/eco.png`` the nets of the
release 1.2 ECO.

Release 1.2
===========

Release 1.2 is the ECO on release 1.1 made by commit 4c7505a. It adds
STATUS bit 4, HEAD_MISS, which sets once for each block whose descriptor has
NEXT and whose next block does not follow. Software can then tell a sender
that sets NEXT wrongly, or a damaged stream, from a clean one (Eigg-EQ
Interface, section Registers). A STATUS write of bit 4 alone now counts as a
write, and with bit 4 of every STATUS write at 0 every other output is that
of release 1.1.

The change is metal-only. The ECO stage (``flow/eco.tcl``) takes 56 spare
cells on the routed database of release 1.1 and routes 131 nets again, and
no cell is added, removed, moved or resized (Eigg-EQ Specification, section
Release 1.2 ECO). At that commit the RTL, bench, model and cases of release
1.2 are patches in ``eco/``, which make applies to a copy under ``build/``.
The figures come from run 013, in which ``make signoff`` rebuilt release 1.1
from a fresh clone of that commit, applied the ECO and signed off both. The
ECO's files named here (``eco/``, ``flow/eco.tcl`` and
``signoff/eigg_eq_eco.toml``) are those of commit 4c7505a. Release 1.3 folds the change into the sources and no longer holds
them.

**Release 1.2 is not signed off.** In run 013 the ECO's configuration
(``signoff/eigg_eq_eco.toml``) ends in SIGNOFF OPEN. 29 checks pass, among
them the frozen check, with no cell added, removed, moved or resized and no
change of base layers, pins, pin order, outline or ports. Only the mutant
score stays open, at 23 of 30 with 26 needed. The seven survivors are the
six of release 1.0 and one that drops a pending clear of SAT, which no legal
input sets, so none lies in the HEAD_MISS logic. The release check of the
ECO on the same build ends in SIGNOFF FAIL with 30 checks passed and mutants
its only failed check.

Release 1.1, rebuilt by the same run, ends as in run 012: SIGNOFF OPEN with
28 passed, and SIGNOFF FAIL under the release bars, again on mutants alone.

Of the project's own checks, only the scan balance fails on release 1.2. The
five new flops all join chain 3, which grows to 1,033 registers against
1,027 or 1,028 for the others, and a metal-only change cannot move registers
between chains. Both misses stood in the pending list of that commit.

Release 1.1
===========

Release 1.1 is commit 57e4657. It reads the real neighbouring chips at the
block edges when blocks arrive contiguous. Descriptor bit NEXT (word 1
bit 12) says that the next block follows, and with it clear the LLRs and the
timing are those of release 1.0 (Eigg-EQ Specification, section Block
edges). The outline, the macros and every pin stay where release 1.0 has
them, and the abstract's pin table equals that of release 1.0 (Eigg-EQ
Integration Notes, section Contiguous blocks). The figures come from run
012, in which ``make signoff`` rebuilt that commit from a fresh clone and an
empty build folder.

**Release 1.1 is not signed off.** Run 012 ends in SIGNOFF OPEN. 28 checks
pass, and only the mutant score stays open, at 24 of 30 with 26 needed, the
six survivors of release 1.0 under new numbers. Raising the sign-off
command's patience did not raise the CPU limit that cuts its proofs of them.
The project's own proofs from reset (``make mutant-proofs``, outside CI)
gave no answer for seven survivors within 900 s and a difference at the pins
of a macro for the eighth, so no proof stands in. The release check on the
same build ended in SIGNOFF FAIL, because under the release bars the open
mutant row counts as a failure. Its other 29 checks passed.

Release 1.0
===========

Release 1.0 is commit 5cbf4e7. Its figures come from run 011, in which
``make signoff`` rebuilt that commit from a fresh clone and an empty build
folder.

**Release 1.0 is not signed off.** Run 011 ends in SIGNOFF OPEN. 28 checks
pass, among them every timing, layout, deck, power, equivalence and
gate-level check, and only the mutant score stays open, at 24 of 30 with 26
needed. Three bench attempts (run 010) raised it from 23. The six mutants
that survive change no output under legal input, so no port-level test can
catch them with this draw, and ``signoff/pending`` of that commit gives the
reason for each. The release check
(``signoff run signoff/eigg_eq.toml --release``) on the same build ended in
SIGNOFF FAIL, because under the release bars the open mutant row counts as a
failure. Its other 29 checks passed.

Rebuilding a release
====================

Each release is rebuilt by checking out its commit in a fresh clone and
running ``make signoff`` with an empty build folder:

* release 1.4 from commit 119ddad
* release 1.3 from commit 1a6f3b5
* release 1.2 from commit 4c7505a, which rebuilds release 1.1 as well
* release 1.1 alone from commit 57e4657
* release 1.0 from commit 5cbf4e7

``make signoff`` on commit 4c7505a builds release 1.1 from ``rtl/``,
``constraints/`` and ``flow/``, which the ECO leaves as they are, and signs
it off on ``signoff/eigg_eq.toml``. It then applies the ECO of release 1.2
to that layout and signs the result off on ``signoff/eigg_eq_eco.toml``.

The record of each run in ``runs/`` gives the commands, the verdicts and
every figure of the rebuild.
