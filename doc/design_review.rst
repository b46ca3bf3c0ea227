=====================
Eigg-EQ Design Review
=====================

The plan was reviewed against the requirements before design work. Each
finding was shown with a concrete failing case and led to the fix listed.
D1 to D7 come from the review, and D8 to D11 from a second reading of the
fixed plan. D12 was found with the convergence run of the model, after the
RTL was written.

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
     - None yet. The limitation stays open and is listed in the Eigg-EQ
       Specification, section Open items. The model shares it, so bit-exact
       checks are not affected.
     - None. No run measures the loss.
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

The fallback is taken on the first block of the one-chip case only. Without
NEXT, symbols near the block ends keep some errors in every case, which is
why no case is clean before block 10 (finding D11). With NEXT, three cases
are clean from block 4, the block from which their inner symbols were already
clean. The one-chip case keeps 2 errors at chips 508 to 511 of its last block,
the only block whose next block is never sent, so its late path still falls
outside the stream. At a chip SNR of 23 dB over 24 blocks
(``--blocks 24 --snr 23``), the level and nominal cases go from clean at block
21 to clean at block 4 with NEXT, and the 90 degree case from never to 15.

Status of the checks
====================

The ten testbench runs (``workload``, ``sweeps1``, ``llr_stall``,
``input_stall``, ``core_reset``, ``ctrl_reset``, ``framing``, ``registers``,
``full_scale`` and ``channels``) pass bit-exact against the model on commit
1c1e4e7, and again on commit c8eb5c7 after the engine's area reduction. The runs ``llr_stall``, ``input_stall`` and ``full_scale`` check
the stalls of the three streams and full-scale arithmetic and are not tied to
a finding. The netlist latency check measures the window-to-accumulator
latency of D2, but no run record holds its result yet.

The sign-off slack check that covers D6 ran once, in run 004 on the first
routed layout. The functional mode passed at every corner, and the shift mode
failed on reset recovery and on hold across the clock crossing. Run 005
changed the reset tree and the control clock for those failures and reached a
hold slack of +0.100 ns at both corners at global route, but did not run
sign-off, so D6 is not yet shown closed. No run measures the energy lost at
the block edges (D11).
