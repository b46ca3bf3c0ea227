=====================
Eigg-EQ Design Review
=====================

The plan was reviewed against the requirements before design work. Each
finding was shown with a concrete failing case and led to the fix listed.
D1 to D7 come from the review, and D8 to D11 from a second reading of the
fixed plan. D12 was found with the convergence run of the model, after the
RTL was written. D13 to D16 come from a review of the plan for release 1.1,
which reads the neighbouring chips at the block edges, against the released
specification and RTL. D17 and D18 come from a review of the plan for release
1.2, the HEAD_MISS status bit made as a metal-only ECO on the layout of
release 1.1. D19 to D22 come from a review of the plan for release 1.3, a new
layout of the release 1.2 function that draws less power. D23 to D27 come
from a review of the plan for release 1.4, the 166.7 MHz grade, first planned
at 175 MHz; their fixes moved the grade to 6.0 ns. D28 to D30 were found on
release 1.4 at its ports and in its model, and release 1.5 fixes them. D31
was found on release 1.5 in its model and at its ports, and release 1.6
fixes its first case. Its second case, a stray word next to a second framing
error, was found at the ports of release 1.6.1, and release 1.7 fixes it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - After a reset the taps are a unit tap and the slicer levels rest on the
       code gain alone. A channel 6 dB low puts the outer 16QAM points under
       the threshold, all decisions are inner, and the solved taps settle at
       0.4 of the right scale. A 90 degree channel rotates the grid onto
       itself and the taps keep the rotation.
     - High
     - The descriptor carries the DPCCH gain and the two DPCCH bits with a
       known flag. The despreader measures the complex gain of each pass on
       the DPCCH, the slicer derotates and scales by it, and the respreader
       adds the DPCCH chips to the rebuilt chips.
     - ``channels``, after a reset with a 90 degree channel, a channel 6 dB
       low and a channel one chip late, bit-exact against the model
   * - D2
     - A Gauss-Seidel row issues in 4 cycles, its sum reaches the accumulator
       7 cycles later and the update takes 4 more, so rows start 14 cycles
       apart and a block takes about 17,100 cycles at S = 4.
     - Medium
     - The accumulator is loaded with the correlation as it clears, the next
       row's products that do not need the new tap issue during the tail, the
       product with the new tap goes last, and the update takes 3 cycles. A
       row takes 10 cycles.
     - ``workload`` (block time at S = 4) and the netlist latency check
   * - D3
     - ``rst_n`` falls after chip 300 of a block and after two words of a
       descriptor. After the release the writer takes the next chip as chip 0
       and the store takes the third word as word 0. Nothing marks a boundary,
       so every later block is misread.
     - High
     - ``smp_last`` marks chip 511 and ``desc_last`` word 3. After every core
       reset, power-up included, both links discard up to and including the
       next marker, and a marker at the wrong count sets SMP_FRAME or
       DESC_FRAME and realigns.
     - ``core_reset``, ``framing``
   * - D4
     - ``ctrl_rst_n`` held for 500 us stops the acknowledge of the register
       copy, the sequencer waits at the next block start, and ``smp_ready``
       stays low for about 54,000 cycles. A control reset between acknowledge
       and capture can also tear the noise floor of one block.
     - Medium
     - The core keeps a copy of the registers, reset to the defaults,
       refreshed when the control side has a new value and latched at block
       start without waiting.
     - ``ctrl_reset`` (control reset held across two block starts under
       traffic), ``registers``
   * - D5
     - At 8 lanes and S = 4 the first budget gives 16,570 cycles against the
       goal of 16,499.
     - Medium
     - The target holds at every legal sweep count and is measured at S = 4.
       The 10-cycle row of D2, normalization during the rounds and a short
       branch reload bring the block period at 8 lanes to 4,149 +
       max(4, s + 3) + R_n + 356 S cycles, 16,144 at S = 4, s = 127 and two
       code slots (Eigg-EQ Specification, section Cycle budget).
     - ``workload`` (``FIGURE block_cycles`` at S = 4), ``sweeps1``
   * - D6
     - Hold was closed at the fast corner only. The SRAM data and address hold
       times are about 1.0 to 1.1 ns at slow and 0.3 to 0.4 ns at fast, while
       cell delays scale by only about 2.2, so about 450 macro inputs stay
       0.02 to 0.13 ns short at slow.
     - Medium
     - Hold is closed at slow and fast, and hold repair runs with both
       corners loaded. The bit masks are tied on, and the delay cells on the
       macro inputs are counted in the cell estimate.
     - Sign-off slack check, hold in all modes at both corners
   * - D7
     - The size check allows 1.5 times the cells setting, so with 64,000 a
       synthesized netlist of 96,000 cells, three times the planned 32,000,
       passes.
     - Medium
     - No change. The setting is a ceiling at twice the estimate, because
       synthesis settings alone move a count by half. LANES is fixed at RTL
       freeze from the synthesized area, and every run record states the
       count, so growth is seen.
     - Cell count in each run record
   * - D8
     - After a core reset the writer and the store realign to their next
       markers independently. When the reset cuts block N while descriptor
       N+1 is being received, block N+1 is paired with descriptor N+2, and
       every later block with the descriptor of the block after it.
     - High
     - ``smp_tag`` with chip 0 and a tag in descriptor word 0 carry the block
       number modulo 4. The sequencer pairs at block start, drops the older
       of a mismatched pair and sets PAIR. This holds while the descriptor
       link is at most one block ahead of the samples and two behind
       (Eigg-EQ Interface, section Pairing).
     - ``core_reset``, ``framing``
   * - D9
     - A descriptor with neither DPCCH bit known gives the gain measurement of
       D1 no sign. A wrong guess inverts all decisions of the block and the
       taps solved from them.
     - High
     - Unknown DPCCH bits are decided against the gain of the most recent
       pass, kept at full precision, whose phase carries over from the
       previous pass. The gain is then taken with the decided bits.
     - ``channels``, blocks with only the first, only the second and neither
       DPCCH bit known, and a reference gain 27 degrees off the real axis
   * - D10
     - After ``rst_n`` alone the core copy returns to the defaults while
       NOISE and SWEEPS still read the programmed values. The control side
       sends only changes, so all later blocks run on the defaults.
     - Medium
     - A core reset sets ``core_stale``, which makes the control side send its
       values again. A control reset sends its defaults to the core, so
       both sides agree after either reset.
     - ``core_reset`` with programmed registers, ``ctrl_reset``
   * - D11
     - Chips outside the block read as zero. The late paths of the last
       chips of a block fall into the next block, so their energy is lost,
       and the early paths of the first chips likewise.
     - Low
     - Release 1.1. Descriptor bit NEXT says that the next block follows
       without a gap, and the equalizer then reads chips 512 to 514 from the
       three words after chip 511 and chips -4 to -1 from the block before
       (Eigg-EQ Specification, section Block edges). With NEXT clear the
       block reads zeros as before.
     - ``workload`` with NEXT on every block, bit-exact, which fails when the
       neighbours read as zero, and the convergence run of the model with
       ``--next`` (below)
   * - D12
     - After a core reset, with a channel one chip late, pass 1 with the unit
       tap despreads misaligned chips. Most decisions are wrong, the chips
       rebuilt from them hold the solve near the delay it started from, and
       the taps move to the right delay only over many blocks. In the
       model's convergence run this case was not clean within 12 blocks.
     - High
     - When the two DPCCH halves of pass 1 disagree, at least one DPCCH bit
       is known and gc is not 0, the respreader rebuilds the DPCCH chips
       alone, at a gain matched to the power of the full rebuild (Eigg-EQ
       Specification, section DPCCH-only rebuild). The inner symbols of all
       four convergence cases are then clean from block 4.
     - ``channels`` (a channel one chip late after a reset, bit-exact
       against the model), and the convergence run of the model
   * - D13
     - Block 5 (NEXT) takes chips 0 to 2 of block 6 as its head. Block 6 has
       an early ``smp_last`` at word 100, the writer keeps its buffer and
       restarts at chip 0, and the next three words overwrite the head while
       block 5 is in its rounds. Pass 1 and the rest of block 5 then use
       different chips 512 to 514, which no model can reproduce.
     - High
     - Chips 512 to 514 are the three words that follow chip 511 on the
       stream, fixed by the stream alone. The head is held from its first
       word until its block is done or dropped, and the writer takes a head
       only after a chip 511, so a restart never writes it.
     - ``neighbours``, bit-exact: a framing error of the next block at its
       chip 1 (no head) and at its chip 99 (head kept)
   * - D14
     - The 1.0 refill of a round shifts in 4 chips and relies on the zeros
       left by the last positions as chips -4 to -1. With the head in use
       those columns hold chips 512 to 515, so every round reads them as
       chips -4 to -1. With the tail valid and NEXT clear the rounds read
       zeros instead of the tail.
     - Medium
     - A block with neighbours refills each round with 8 shifts, the tail or
       zeros first. The cycle budget gives its rounds as R'_n (10,487,
       10,503 or 10,509 cycles), and the exact timing rule uses them. A block
       with neither neighbour keeps the 1.0 refill.
     - ``workload`` (NEXT and tail on every block) and ``neighbours`` (NEXT
       clear after a tail), bit-exact, and the block time of ``workload``
   * - D15
     - The frozen RTL fills the core to 46.00%, and the layout check fails a
       synthesis more than one point from 46%. About 450 flip-flops and the
       window select come to about one point, so every landing of 1.1 would
       fail. A plain bound at 56% would be unsound, since that is the routed
       bound and release 1.0 grew from 46.0% to 53.0% after synthesis.
     - High
     - The outline stays frozen, and the synthesis bound becomes 56% / 1.152
       = 48.6%, recorded in the Eigg-EQ Specification, section RTL freeze,
       with its reason.
     - The layout check of ``make ci`` (46.89% for release 1.1) and the
       routed utilization check of the release run
   * - D16
     - At the chip rate chip 2 of block k + 1 arrives about 110 cycles after
       chip 511 of block k, so a start rule that waits for it delays every
       block and its LLRs by that much against the 1.0 timing.
     - Low
     - The block starts under the 1.0 rule, and pass 1 holds before output
       509 until the head is valid or known to be absent. In steady state the
       hold never acts.
     - ``input_stall`` (holds of 1,238 and 535 cycles, each start and first
       beat checked to the cycle) and the unchanged start rule of every
       ``workload`` block
   * - D17
     - HEAD_MISS was to set when the core first found the head absent. The
       head state turns absent (an early ``smp_last`` at chip 0 of the next
       block) while the sequencer still waits for block k's late descriptor.
       Gated by the NEXT record of the block in pass 1, the bit then never
       sets when that descriptor brings NEXT, or sets for a block with NEXT
       clear or one that the pairing drops. Read as a level, the condition
       holds for all of pass 1, so a clear written during the pass is undone
       and software counts a second miss.
     - High
     - The set is a one-cycle event of the sequencer, the cycle in which pass
       1 of a block with NEXT issues the shift of chip 512 while the head is
       absent, decoded from its mode, pass and issue registers and the head
       state (Eigg-EQ Specification, section Head miss).
     - ``head_miss`` (release 1.2 bench): the head absent before a late
       descriptor with NEXT set and with it clear, a descriptor dropped by
       the pairing after the head resolved absent, and a clear written
       during pass 1 after the set, each against the model
   * - D18
     - A STATUS write of 0x10 is ignored by release 1.1 but counts in 1.2 and
       sends a request to the core. A NOISE write right after it waits for
       that handshake (8 to 22 core cycles), so a block that starts in that
       window latches the old NF in 1.2 and the new one in 1.1, and its LLRs
       differ. The claim that every other output equals 1.1 in every case
       was false.
     - Medium
     - The claim holds for writes that leave bit 4 at 0. The specification
       and the model treat a bit-4 write as a counted write with its
       request, and the bound of 16 control cycles still holds.
     - ``head_miss`` (release 1.2 bench): 0x10 and then a NOISE write just
       before a block start, bit-exact against the model, and the eleven
       release 1.1 runs unchanged on the patched RTL
   * - D19
     - Unit clock gates keyed to the sequencer's phase names stop the
       function. The LLR formatter offers its first beat 89 cycles after
       pass 2 ends and, with two SF2 slots, sends 512 beats 4 cycles apart,
       which reaches into the next block's start, seek and pass 1. A gate
       closed outside pass 2 lets no beat out. The reciprocal of the noise
       term starts in the drain of round 0, so a gate closed outside the
       solve leaves every tap update wrong.
     - High
     - Every gate opens from its own unit's busy state (a state machine out
       of idle, a start, a valid bit in flight, a result pulse that must
       clear), never from a phase name. The specification gives each gate's
       enable and its open window from the cycle budget (Eigg-EQ
       Specification, section Power).
     - The trace comparison of all twelve bench runs against the release 1.2
       RTL (``make trace-compare``) and the proofs of the 1.3 RTL against
       the 1.2 RTL from reset (``make release-equivalence``)
   * - D20
     - The kit's SRAM model draws 49.6 pJ (256x64, typical) on ``A_CLK`` for
       a read and nothing for a selected macro without an access. With
       ``A_MEN`` reduced to ``A_REN | A_WEN``, the timer takes the two
       duties as independent and reports a chip buffer's reads at 0.182 x
       0.174 of the cycles instead of 0.174. The four chip buffers' reads
       then fall from 4.8 mW to 0.9 mW in the report with no access
       removed.
     - High
     - ``A_MEN`` stays as in release 1.2. The SRAM class of the breakdown is
       computed from the workload's access counts and the kit's energies,
       apart from the clock network, and compared with the sign-off
       figure's macro part.
     - The SRAM class of the power breakdown, before and after (runs 014,
       015 and 016)
   * - D21
     - The lanes' last adders, which feed the tree, accumulate in 512 of
       every 516 round cycles, and the rounds take about 10,500 of the
       16,212 cycles, while the tree's result is used only in the drains.
       Enables on those registers break the accumulation, and a holding
       register adds a stage to the 7-cycle path.
     - Medium
     - The tree's inputs are not gated in release 1.3, so no saving in the
       tree is counted for the rounds. ANDing them with a registered drain
       flag stays a possible exception to the rule of no gating cells in the
       data path.
     - The latency check on the routed netlist (7 cycles), the setup figure
       of the tree-to-accumulator paths and the power breakdown by unit
   * - D22
     - The accumulator's saturation flag, on the worst setup path, loads
       every cycle and is a candidate for a new enable, but no legal input
       sets it. A wrong enable there passes every bench run and the trace
       comparison, and sign-off proves the netlist only against the 1.3
       RTL.
     - Medium
     - The 1.3 RTL is proved equal to the 1.2 RTL from reset by the
       equivalence checker, the whole block and each changed module. A
       proof that does not decide is a listed miss. Mutants that only hold
       a new enable open are listed with that reason.
     - The proofs of ``make release-equivalence`` and, for the modules that
       it leaves undecided, of ``make open-equivalence``, with their summary
       ``make release-proofs``, all run by ``make signoff`` (run 017)
   * - D23
     - Each SRAM wrapper registers ``A_DOUT`` at the macro, and the kit's slow
       Liberty gives it 5.15 to 5.57 ns after ``A_CLK``. The read of ``u_ss1``
       had a data path of 5.846 ns and a setup of 0.319 ns (run 015), so at
       5.714 ns it misses by 0.65 ns, and the 0.11 to 0.20 ns by which the
       macro clocks of run 017 lead still leave -0.40 ns. No logic lies on the
       path to move.
     - High
     - The grade is 6.0 ns, where the same read misses by about 0.37 ns. The
       macro clocks are planned 0.55 ns ahead of the registers' mean at slow,
       derived in the specification. The kit's negative address and data
       setup times take the lead on the macro inputs.
     - Sign-off setup at slow on every macro read path and hold at fast on
       every macro input, reported by the routed clock check (run 019),
       after the baseline's 173 failing reads (run 018)
   * - D24
     - At 175 MHz the goal of 78.75 mW leaves 2.96 mW over release 1.3
       scaled. One carry-save level moved into stage 3 and the pre-adders
       moved into the shuffle's output stage add about 536 flops, about
       3.8 mW before any repair.
     - High
     - The grade is 6.0 ns, with a goal of 63.0 x 7.142 / 6.0 = 75.0 mW
       against 72.2 mW scaled. Every RTL fix is costed at about 7.5 uW a flop
       before it is chosen. Chips of the 140 MHz grade keep release 1.3.
     - The goal ``power_mw`` at most 75.0 in sign-off and the power breakdown
       of the 1.4 layout (run 019)
   * - D25
     - The routed clock check bounds insertion at 30% of the period and the
       macros' offset at 3%. At 6.0 ns these are 1.80 and 0.18 ns, while
       run 017's registers arrive at 1.80 to 1.93 ns at slow and the planned
       macro lead is 0.4 to 0.55 ns.
     - Medium
     - Both bounds are derived again for 6.0 ns in the specification
       (section Clock tree): insertion at most 2.1 ns, from the OCV cost of an
       unshared tree, and each macro clock 15% to 40% of the registers' mean
       insertion ahead of that mean, from the lead of D23.
     - The routed clock check on the 1.4 layout, and its bad input with a
       memory clocked from a weakened leaf (run 019)
   * - D26
     - The multiplier's pre-adders moved into the shuffle's register would
       change the ports of both modules, so neither matches its release 1.3
       version, and a decode of the update index a cycle earlier relies on
       the row order of the solver's inputs, which with free inputs fails as
       the slicer did in run 017.
     - Medium
     - A fix stays inside one module where it can, and a fix across ports
       names its group, which is proved as one unit in a trial before the fix
       is taken. No RTL fix was needed: the 1.4 RTL equals release 1.3's,
       file for file.
     - ``make release-proofs``, which finds 0 modules changed against release
       1.3, and the trace comparison against release 1.3 (run 019)
   * - D27
     - The LLR formatter advances on ``!llr_valid || llr_ready``. With
       ``llr_ready`` registered at the pin a beat is taken twice or dropped,
       and ``desc_ready`` depends on the descriptor store's word count in the
       same way.
     - Medium
     - No register is added at a handshake port. An input short of its
       budget is closed by placement. Release 1.3's views at 6.0 ns leave
       +0.209 ns (descriptor inputs), +0.305 ns (sample inputs) and
       +0.684 ns (LLR inputs) at slow, so none is short.
     - The locked bench's ``llr_stall`` and ``input_stall`` runs at 6.0 ns
       and the port timing at 6.0 ns (run 019)
   * - D28
     - The matrix that the Gauss-Seidel sweeps solve is indefinite. Each lag
       sums over window positions -4 to 507 while its second operand reaches
       chip 514, each product is floored by its shift of 2, each entry is
       floored by the normalization, and a mirrored entry is not the
       conjugate of the stored one. On two-antenna channels with four paths
       over at most 4 chips, the smallest eigenvalue is -2 to -15 LSB after
       normalization, and pass 1 settles at 5 symbol errors by block 6 and
       then climbs to 258 by block 12 (S = 4, NF = 256). NF is the only
       diagonal load and also the LLRs' noise floor.
     - High
     - The lags take both operands halved and exact products, and the
       rounds read chips 508 to 515 as zero, so the lags form a Gram
       matrix. The diagonals carry a load of one eighth of the largest, the
       shift leaves every entry within -511 to 511, entries are rounded,
       and mirrored entries are exact conjugates. The specification proves
       the normalized matrix positive definite for every input. NF scales
       the LLRs alone, and the interface gives its unit.
     - The model's self-test (positive definite on random and multipath
       inputs), ``python3 model/convergence.py --multipath``, and eight
       blocks of multipath channel A in the ``channels`` run (run 020)
   * - D29
     - A framing drop on one link is not matched on the other, so each drop
       moves the oldest block and the oldest descriptor one further apart,
       and the tag difference then resolves the offset the wrong way. One
       descriptor without ``desc_last`` also discards the next descriptor,
       and the block then stalls both buffers until a core reset. Three
       blocks cut after 100 words pair every later block with the
       descriptor of another block.
     - High
     - Both links take the word after a missing marker as a new first word,
       so one missing or misplaced marker loses one item. Each framing drop
       reports the tag of the lost item, and the pairing keeps a pending
       drop for each tag, which takes the item of the same tag on the other
       link before the tag rule is applied. Two losses of one tag cancel.
     - The ``framing`` run, with a descriptor lost among blocks sent back to
       back, descriptors 7 to 9 lost in a row and blocks 3 to 5 cut, broken
       copies 30 to 35 and the model's self-test (run 020)
   * - D30
     - ``smp_ready``, ``desc_ready`` and the ``llr_*`` outputs fall as
       ``rst_n`` falls, at any point of a ``clk`` cycle, while the timing
       views carry no arc from ``rst_n``. A chip that asserts the reset while
       the neighbours run cannot time that edge at their inputs.
     - Medium
     - The timing views carry the asynchronous clear paths from ``rst_n``
       and ``ctrl_rst_n`` to the outputs that they clear, and the
       integration notes ask for both resets to be asserted synchronously
       to their clocks while the neighbours run.
     - The reset arcs of the views of run 020
   * - D31
     - A stray word without ``smp_last`` comes before block 2 with tag 1,
       and chip 511 of block 2 carries tag 0. The two lost frames carry
       tags 1 and 0, so the pairing drops descriptors 4 and 5. Block 4 then
       meets descriptor 6, with diff 2, the tag rule drops descriptors 6 and
       7 as older, and block 4 goes with descriptor 8 and every later block
       with the descriptor four blocks on, until a core reset. A sender
       that offers descriptor k only once block k - 2 is accepted stalls
       both links instead, with the sample buffers full.

       Second case, on release 1.6.1: two words with ``smp_last`` in a row
       after block 6 with tags 3 and 0, a stray word before descriptor 3 and
       then descriptor 4 without ``desc_last``, a word with ``smp_last`` and
       the tag due followed by a descriptor without ``desc_last``, or stray
       words before descriptors 6 and 7. The frames of a stray word carry
       arbitrary tags, so the tag due stays behind and the next loss is not
       handed, or a frame carries the tag due by chance and drops a good
       partner. Two consecutive blocks are left without descriptors and
       without pending drops. The first meets the descriptors two and three
       blocks on, the tag rule reads diff 2 as a descriptor two blocks older
       and drops both, and both links stop until a core reset.
     - Medium
     - Release 1.6. A lost frame is handed to the pairing only when it
       carries the tag due on its link, the tag after that of the last block
       or descriptor taken whole or handed, and a frame out of turn is left
       to the tag rule. Before a tag is due after a core reset, lost frames
       are held and handed at the first word of the next frame that goes on,
       when it carries the last held tag or the next. One stray word then
       costs at most one good block besides the item that it breaks, and no
       block goes with another's descriptor (Eigg-EQ Interface, section
       Framing errors).

       Release 1.7. A descriptor older than the oldest block is dropped
       before the pending drops are weighed and takes a pending drop of its
       tag with it; diff 2 is read by the order of arrival, so a descriptor
       complete after the block was taken whole is the newer one; and a
       pending drop is given up once the oldest item on the other link
       carries the tag after its own. Two stray words, or a stray word next
       to a missing marker or a cut item, then cost the items that they
       break and at most one good block for each stray word, and neither
       link stops under the full-rate timing of the Eigg-EQ Integration
       Notes, section Neighbours. A marker moved early with the rest of the
       item sent still costs a good block where the rest starts with the
       next tag (Eigg-EQ Interface, section Pairing).
     - ``stray_pairs`` and ``stray_places`` (``make bench-runs``), which
       fail on release 1.5; the model's self-test, a stray word at seven
       places with all 16 tag pairs each; broken copies 36 to 38. Second
       case: ``stray_twice`` and ``stray_losses`` (``make bench-runs``),
       which stop on release 1.6.1; the model's self-test, the four cases
       above and two marked words in a row with all 16 pairs on either link;
       ``model/framing_mixes.py`` over every pair of framing errors; broken
       copies 39 to 42

Convergence after a core reset
==============================

The convergence run of the model processes 12 blocks after a core reset for
each of four channels, at a chip SNR of 26 dB per branch, seed 1, S = 2,
NF = 256, gc = 16 and two code slots (SF2 code 1 and SF4 code 1) at g = 12.
Clean is the first block from which pass 1 makes no symbol error to the end
of the run, over at least two blocks. Inner is the same, leaving out the
symbols within 8 chips of either block end (finding D11). The error counts are
the pass 1 symbol errors and the pass 2 LLR sign errors summed from the inner
clean block on. The rows with NEXT come from ``python3 model/convergence.py
--next``, which sets NEXT on every block and sends the blocks contiguously,
and the rows without it from ``python3 model/convergence.py``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 10 12 12 22

   * - Case
     - NEXT
     - Clean
     - Inner
     - Symbol errors
     - LLR errors
     - Model commit
   * - 90 degree phase
     - clear
     - 10
     - 4
     - 4
     - 5
     - 7787ce9, 168d053
   * - 90 degree phase
     - set
     - 4
     - 4
     - 0
     - 0
     - 168d053
   * - Level 6 dB low
     - clear
     - 10
     - 4
     - 1
     - 1
     - 7787ce9, 168d053
   * - Level 6 dB low
     - set
     - 4
     - 4
     - 0
     - 0
     - 168d053
   * - One chip late
     - clear
     - never
     - 4
     - 13
     - 17
     - 7787ce9, 168d053
   * - One chip late
     - set
     - never
     - 5
     - 2
     - 2
     - 168d053
   * - Nominal
     - clear
     - 10
     - 4
     - 1
     - 2
     - 7787ce9, 168d053
   * - Nominal
     - set
     - 4
     - 4
     - 0
     - 0
     - 168d053
   * - One chip late, without the fallback of D12
     - clear
     - never
     - never
     -
     -
     - cb02947
   * - 90 degree phase, release 1.5 solve
     - clear
     - 10
     - 4
     - 1
     - 1
     - 0804909
   * - 90 degree phase, release 1.5 solve
     - set
     - 4
     - 4
     - 0
     - 0
     - 0804909
   * - Level 6 dB low, release 1.5 solve
     - clear
     - 4
     - 4
     - 0
     - 0
     - 0804909
   * - Level 6 dB low, release 1.5 solve
     - set
     - 4
     - 4
     - 0
     - 0
     - 0804909
   * - One chip late, release 1.5 solve
     - clear
     - never
     - 5
     - 8
     - 13
     - 0804909
   * - One chip late, release 1.5 solve
     - set
     - never
     - 5
     - 2
     - 2
     - 0804909
   * - Nominal, release 1.5 solve
     - clear
     - 4
     - 4
     - 0
     - 0
     - 0804909
   * - Nominal, release 1.5 solve
     - set
     - 4
     - 4
     - 0
     - 0
     - 0804909

The fallback is taken on the first block of the one-chip case only. Without
NEXT, symbols near the block ends keep some errors in every case, which is
why no case is clean before block 10 (finding D11). With NEXT, three cases
are clean from block 4, the block from which their inner symbols were already
clean. The one-chip case keeps 2 errors at chips 508 to 511 of its last block,
the only block whose next block is never sent, so its late path still falls
outside the stream. At a chip SNR of 23 dB over 24 blocks
(``--blocks 24 --snr 23``), the level and nominal cases go from clean at block
21 to clean at block 4 with NEXT, and the 90 degree case from never to 15.

The rows of commit 0804909 come from the solve of release 1.5 (finding D28).
Its diagonal load makes the level and nominal cases clean from block 4 even
without NEXT. The one-chip case keeps a few errors near the block ends, as
before. ``python3 model/convergence.py --multipath`` runs two channels of two
antennas with four paths each over 12 blocks at a chip SNR of 23 dB per
branch. On that commit every block from block 6 on has at most one pass 1
symbol error at S = 4 and at S = 2, where the solve of release 1.4 climbed
back to 258 errors by block 12 at S = 4 on channel A.

Status of the checks
====================

The eleven testbench runs (``workload``, ``sweeps1``, ``llr_stall``,
``input_stall``, ``core_reset``, ``ctrl_reset``, ``framing``, ``registers``,
``full_scale``, ``channels`` and ``neighbours``) pass bit-exact against the
model on commit d1d58e0 of release 1.1. The first ten passed on commit
c8eb5c7 of release 1.0 as well. The runs ``llr_stall`` and ``full_scale``
check the stalls of the LLR stream and full-scale arithmetic and are not tied
to a finding.

The sign-off slack check that covers D6 passed in run 009 and in run 011,
the release run of 1.0, in both modes at both corners, and the netlist
latency check measured the 7 cycles of D2 on the routed netlist of run 011.
The model's convergence run measures what D11 cost: without NEXT no case is
clean before block 10, and with NEXT three of the four are clean from block 4.

Run 012, the release run of 1.1, passed the slack check in both modes at
every corner, measured the 7 cycles of D2 on its routed netlist and a block
time of 16,212 cycles with NEXT on every block there (D14), and routed the
design at 54.1% utilization from a synthesis at 46.89% (D15).

Run 013, the release run of 1.2, ran the twelve runs of the patched bench,
``head_miss`` among them, bit-exact against the patched model on the patched
RTL and at gate level on the changed netlist, which covers D17 and D18, and
the eleven runs of release 1.1 passed on it with their case files unchanged.

Run 015, the release run of 1.3, found every output of the twelve bench runs
equal to release 1.2 in every cycle (D19), computed the SRAM class from the
access counts at 5.72 mW in runs 014 and 015 against the sign-off figure's
6.01 mW (D20), and measured the 7 cycles of D2 on the routed netlist with the
tree's inputs left ungated (D21). The proofs against release 1.2 that cover
D22 decided five of the eight changed modules, the accumulator with its
saturation flag among them, and left the whole block, the LLR formatter, the
sequencer and the slicer open.

Run 016, the release run of 1.3 with the balanced clock tree, found the same
twelve runs equal again (D19), the same SRAM class (D20) and the same 7
cycles (D21). The open prover then proved the LLR formatter and the
sequencer, so seven of the eight changed modules were proved (D22). The whole
block and the slicer, alone or with the respreader, stayed open.

Run 017, the release run of 1.3 with the routed clock tree trimmed, found the
same twelve runs equal (D19), the same SRAM class (D20) and the same 7 cycles
(D21). The open prover proved the slicer with its symbol link driven by the
respreader's rule, and the rule of the respreader of both releases, so every
changed module is proved equal to release 1.2 from reset, and ``make
release-proofs`` passes (D22). The whole block in one proof stays undecided.

Run 018 laid out the release 1.3 sources and flow at 6.0 ns and found 173
SRAM reads failing at global route, worst -0.206 ns, and nothing else (D23).
Run 019, the release run of 1.4, met setup at +0.127 ns with the macro
clocks 0.36 to 0.64 ns ahead of the registers' mean at slow. Every read has
at least +0.121 ns of setup slack at slow and every macro input at least
+0.061 ns of hold slack at fast (D23). The block drew 72.54 mW against the
goal of 75.0 mW (D24). The routed clock check, with its bounds derived for
6.0 ns, passed at both corners, and its bad input failed on a memory clocked
from the clock pin (D25). No module changed, the block was proved equal to
release 1.3 in 14 s and ``make release-proofs`` found every file equal
(D26). The ``llr_stall`` and ``input_stall`` runs passed at 6.0 ns, the
trace comparison found all twelve runs equal to release 1.3, and every port
group stayed within its budget at 6.0 ns, the least margin +0.090 ns (D27).

Run 020, the release run of 1.5, passed the locked bench with eight blocks
of multipath channel A in ``channels``, pass 1 at most one error a block
from the sixth on, and the model's self-test found the normalized matrix
positive definite on random and multipath inputs (D28). The ``framing`` run
passed with a descriptor lost among blocks sent back to back, three
descriptors lost in a row and three blocks cut, and broken copies 30 to 35
each failed it (D29). The views of commit c94b89b carry 92 arcs from
``rst_n`` in each corner, and the port timing passed on them with a least
margin of +0.112 ns (D30). The routed clock check failed its insertion bound
of 2.1 ns at slow on both clocks, by up to 0.08 ns.
