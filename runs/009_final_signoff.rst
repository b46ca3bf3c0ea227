Run 009: whole sign-off with the own checks and their broken inputs
===================================================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran from a clean build
folder on the committed flow of run 008, with the sequencer's write registers
listed for the register comparison and the pending rows of hold, skew and
current density removed. It took 44 minutes, 42 of them in DRC with the kit's
extra rules.

Verdict::

    SIGNOFF OPEN eigg_eq (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record

The layout came out the same as in run 008, and every figure of
``runs/signoff.csv`` is unchanged: setup +0.696 ns, hold +0.042 ns (func,
fast), power 71.9 mW, cell area 1,040,240 um2, block time 16,144 cycles. The
register comparison passes, with 150 of its points resting on random runs.

The project's own checks all pass on the routed design (scan flush through
8 chains of 969 or 970 registers, the four-state check, latency 7 cycles,
utilization 52.4%, core clock skew 0.138 ns at slow and 0.061 ns at fast,
current density at most 36.7% of the Metal1 limit). The bad-input run at the
end of ``make signoff`` then ended with::

    bad inputs: every check fails as expected

Open
----

Mutants stay at 23 of 30 (26 needed), with the seven survivors listed in
``signoff/pending`` with their reasons. Five of them change no output under
legal input: two lost resets of registers written before any use, a window
FIFO pair clocked on the falling edge whose slots are never read in the cycle
they are written, a saturation constant that no legal lane sum reaches, and
extra reads of a memory that no output uses. No test can catch those, so at
most 25 of 30 can be caught with this draw. The other two make the scrambler
ready one cycle late and start the reciprocal unit more often; the bench
passes on both, and the specification sets no bound that tells them apart.
