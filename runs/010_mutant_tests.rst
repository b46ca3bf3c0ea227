Run 010: bench tests against the surviving mutants
==================================================

Run 009 left the mutants check open at 23 of 30 over all modules (26
needed) and 17 of 20 in control logic. Seven mutants of the full draw and
three of the control draw survived. The bench compared every LLR and register
value but bounded the block time only by the target of 16,500 cycles, so a
design one cycle slower passed.

Cause and fix
-------------

The budget in the Eigg-EQ Specification, section Cycle budget, was an estimate
(15,934 + s cycles at S = 4) and did not add up to the measured 16,144 cycles.
Measurements over sweep counts 1 to 4, start blocks between 0 and 127, no, one
or two enabled code slots at either spreading factor and every mix of known
DPCCH bits showed that each phase has a fixed length. The rounds take 10,408,
10,435 or 10,441 cycles for 0, 1 or 2 enabled code slots, the seek takes
max(4, s + 3) cycles, and the first LLR beat comes 22 cycles later for each
unknown DPCCH bit, because the despreader decides each such bit in a step of
its own. The specification now gives the block period, from one block start to
the next, as 4,149 + max(4, s + 3) + R_n + 356 S cycles, with the phases
adding up to 16,144 at S = 4, s = 127 and two slots, and states when a block
starts and when its first and last beats come (Eigg-EQ Specification, section
Block timing at the ports).

The testbench now checks this rule in every run whose ``llr_ready`` is always
high: 48 blocks in nine of the ten runs, each start taken from the accepted
words and the block before, and each first and last beat to the exact cycle.
Blocks after a drop by the pairing are left out up to the next core reset.
It also checks that ``reg_rdata`` is 0 in every control cycle without
``reg_ack``, which the Eigg-EQ Interface, section Handshake, now specifies.
``llr_data`` and ``llr_last`` are left unspecified while ``llr_valid`` is low,
because the formatter assembles the next beat in place. The ``registers`` run
gained a NOISE write that reaches the core copy between the second and the
third diagonal reciprocal of a block, which the specification now covers in
section Reciprocal.

Both new checks were seen to fail. With the late ``scrambler_ready`` written
into a copy of the RTL, nine runs stopped with, for example::

    BENCH FAIL block 0 sent its first beat at cycle 16840, expected 16839 (start at 626, 16213 cycles)

and with ``reg_rdata`` holding the last read value, four runs stopped with::

    BENCH FAIL reg_rdata is 0100 without reg_ack at control cycle 17

Attempt c extended the exact timing to back-pressure and to the pairing. The
formatter pipeline stops as a whole while a beat waits, so every beat of a
block after the first is offered exactly 4 cycles after the one before was
taken, whatever ``llr_ready`` does. When the formatter still holds the block
before, pass 2 starts 2 cycles after the last beat of that block is offered,
taken or not, and the first beat and the next start move by the same delay.
A pair from which the pairing drops a block or a descriptor is decided at the
edge that the start rule gives, and holds the next start or drop back by 4
cycles. The specification now states all three (section Block timing at the
ports), and the design review states the block period in place of the old
estimate. The bench checks the beat rule on every beat of every run, and the
first beat of all 57 blocks of the ten runs to the cycle, including the three
blocks of ``llr_stall``, whose second and third pass 2 waited 12,027 and
10,439 cycles, and the blocks after the drops in ``core_reset`` and
``framing``. Only one start, that of the block after the first drop in
``core_reset``, is set by a drop.

Attempt c also pushed the stores to their edges. In ``llr_stall`` the last
beat of a block stays offered across the release of ``u_ss1`` and, once, for
600 cycles into the pass 2 that writes it (survivor 30). ``core_reset`` gained
a fourth reset whose ``rst_n`` falls half a cycle before a block start, while
``stored_pop`` is high and before the edge that pops the descriptor, with the
next descriptor taken in the first cycles after the release (survivor 1).

The new checks were seen to fail on broken copies of the RTL. A formatter that
waits one more cycle after each taken beat passes every run whose
``llr_ready`` is always high but stops ``llr_stall`` with::

    BENCH FAIL block 0 beat 1 was offered at cycle 16008, 5 cycles after beat 0 was taken, expected 4

a ``u_ss1`` release one cycle late stops it with::

    BENCH FAIL block 1 offered its first beat at cycle 43385, expected 43384 (start at 15917, 15440 cycles, 12027 waiting for u_ss1)

and a drop cost of 3 or 5 cycles in the bench stops ``core_reset`` with::

    BENCH FAIL block 2 offered its first beat at cycle 59285, expected 59284 (start at 43521, 15763 cycles, 0 waiting for u_ss1)

The bench still has ten runs. Their simulation took 11.2 s and 10.5 s in the
sign-off runs of attempts a and b and 14.1 s in attempt c (10.1 s before), line
and branch coverage stayed at 99.08% and 98.35%, and ``bench_block_cycles``
stayed at 16,144. The ten runs of attempts a and c also pass in the
four-state simulator. After the sign-off run of attempt c only the wrapping of
three bench messages changed, and the ten runs were repeated with the same
results.

Attempts
--------

Each attempt was one run of
``signoff run signoff/eigg_eq.toml --only lock,design,bench,coverage,mutants``
at four cores. Attempt a reported::

    OPEN  mutants      1 of 2 items passed, 385 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

attempt b, with the NOISE write added to ``registers``::

    OPEN  mutants      1 of 2 items passed, 417 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

and attempt c, with the timing under back-pressure and after drops and the
boundary cases::

    OPEN  mutants      1 of 2 items passed, 428 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

The control draw passed each time with 17 of 20 (at least 70%). The late
``scrambler_ready`` was first caught by ``registers``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 38

   * - Run
     - All modules (26 needed)
     - Control logic
     - Newly caught
   * - 009
     - 23 of 30
     - 17 of 20
     -
   * - 010 attempt a
     - 24 of 30
     - 17 of 20
     - 12 (late ``scrambler_ready``), by the exact block timing
   * - 010 attempt b
     - 24 of 30
     - 17 of 20
     - none; the NOISE write in the drain of round 0
   * - 010 attempt c
     - 24 of 30
     - 17 of 20
     - none; beat timing under back-pressure, pass 2 waiting for ``u_ss1``,
       drops by the pairing, a reset at a descriptor pop, last beats held
       across the ``u_ss1`` release

After attempt b every remaining survivor was written into a copy of the RTL,
and all ten runs were compared cycle by cycle on every output (``smp_ready``,
``desc_ready``, the LLR stream, ``reg_ack`` and ``reg_rdata``). Only the late
``scrambler_ready`` changed them. After attempt c the ten runs of the new
bench were run again on each of these copies, and all of them passed. No new
test failed on the frozen RTL.

Open
----

The score stays under 26 of 30, and at most 24 of 30 can be caught with this
draw. None of the survivors below changes an output under legal input.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Mutant
     - Why no output changes
     - The command's own proof
   * - 1
     - ``stored_pop`` keeps its value through a core reset, but the
       descriptor store pops only while it holds a descriptor, and after a
       reset it holds none for at least four accepted words. The reset of
       attempt c falls while ``stored_pop`` is high, so the mutant carries it
       into the first cycle after the release, where the store is empty.
     - undecided, cut at its time limit
   * - 4
     - ``lane_conj`` is not reset, but the lane sample and operand are, so
       the product is 0 whatever the conjugate until the first issue writes
       all three.
     - undecided, cut at its time limit
   * - 19
     - Slots 4 and 5 of the window FIFO take the same data half a cycle
       early. The FIFO never pops a slot in the cycle that writes it, because
       it pops only with a word counted in, and never overwrites an unread
       slot. Its pushes and pops come from the sequencer alone, in the same
       order in every pass and round, and the chip buffer of a block is
       complete before the block starts, so no input timing reaches them.
     - counterexample in frame 0, on a proof model without latches
   * - 23, 95
     - Extra reciprocal starts come only in the drain of round 0, where the
       diagonals lie. The last start for each branch carries the right value,
       and the noise floor starts the unit more than 10,000 cycles later, so
       the two kinds of start never meet. In ``registers`` the two mutants
       written into the RTL copy started the unit 147 and 111 times instead
       of 15, with the same outputs.
     - undecided, cut at its time limit
   * - 24
     - The positive saturation constant of a lane is reached only by a lane
       sum above 2^23, and the largest legal lane sum is 2^22 (Eigg-EQ
       Specification, section Data formats).
     - undecided, cut at its time limit
   * - 30
     - An extra read of ``u_ss1`` changes the macro output only after the
       wrapper register has taken the word that the formatter asked for, and
       the formatter takes nothing else from that register. After the release
       the formatter reads nothing until pass 2 has ended, and the beat held
       across the release sits in ``llr_data``, not in the store.
     - undecided, cut at its time limit
   * - 108 (control)
     - The issue stalls only in the correlation rounds, where the sample
       selects stay the same for the whole round.
     - undecided, cut at its time limit
   * - 109 (control)
     - ``frame_cycle`` is already 0 when the solve begins, after a reset and
       after the last row of every solve.
     - undecided, cut at its time limit

"Undecided" means that the proof log of the command was empty and its
shorter local check ran to its CPU limit without a verdict. For mutant 19
both checks reported a difference at once, on a model that has no latches, so
the inverted clock of the gate appears there as a plain logic change.

Since attempt c every block of the ten runs has its first beat checked to the
cycle, but some parts of the rule are reached only once or not at all. Only
one start in the bench is set by a drop, and none by two drops in a row,
although ``framing`` has two. The wait of pass 2 for ``u_ss1`` assumes that
the last beat of the block before has been taken when the first beat of the
block would be offered, and no run tests the case in which it has not, where
the bench fails rather than predicts.
