Run 014: release 1.3 baseline and its power breakdown
=====================================================

Release 1.3 starts from the release 1.2 function with HEAD_MISS written into
the sources (commit ef70143), laid out with the release 1.1 flow unchanged.
``make signoff NUM_CORES=8`` ran on that commit in the working build folder,
without ``--record``, in 61 minutes. The breakdown of its power is in
``014_power_breakdown.rst``, written by ``scripts/power_breakdown.py`` from
the run's power report, activity and final netlist, with the SRAM accesses
that ``make trace-compare`` counts in the workload run.

Verdict::

    SIGNOFF FAIL eigg_eq (not signed off): 28 passed; failed: record; open: mutants;
    not applicable: frozen, rebuilt, levels, faults

The record check failed because the figures moved from those of runs 012 and
013 in ``runs/signoff.csv`` and the run did not record them. The mutants
check counts 23 of 30 and 18 of 20, as in run 013.

Project checks
--------------

The scan chains are balanced again: 8 chains of 1,028 or 1,029 registers,
and the flush passes through every chain. The four-state check and the
latency check (7 cycles from the window to the accumulator) pass on the
routed netlist, and current density reaches 36.1% of the Metal1 limit. The
abstract has 202 pins and 0 differences in size, pins, layers or positions
against release 1.2. The routed clock check failed one item::

    FAIL  clk at slow: skew 0.181 ns over 8235 registers (u_cb2.read_data[59]$_DFF_P_/CLK to
          u_window.window_samples[85]$_DFF_PP0_/CLK), at most 0.15 ns

The same check measured 0.131 ns in run 013 on the placement of release
1.1. At the fast corner the skew is 0.068 ns. Release 1.3 has to bring the
slow corner back under the bound.

Against run 013
---------------

=============================  ===========  ===========
Figure                         Run 013      Run 014
=============================  ===========  ===========
Power, workload run            74.22 mW     73.26 mW
Setup slack, func slow         +0.723 ns    +0.772 ns
Hold slack, func fast          +0.055 ns    +0.051 ns
Hold slack, shift fast         +0.092 ns    +0.068 ns
Placed cells                   66,269       65,973
Utilization                    54.2%        54.0%
Clock skew, sign-off figure    0.127 ns     0.167 ns
IR drop                        0.172%       0.176%
Scan chains                    1,027-1,033  1,028-1,029
Block time                     16,212       16,212
=============================  ===========  ===========

Where the power goes
--------------------

The clock network takes 30.3 mW of the 73.3 mW: 15.25 mW in the tree's
buffers, 0.28 mW in the clock gates and an estimated 14.76 mW at the clock
pins of the registers. The registers' other internal power and their outputs
take 22.6 mW, combinational logic 14.3 mW and the SRAMs 6.0 mW. Leakage is
0.02 mW at the typical corner.

The registers split as follows::

    clock          enable in synthesis  flops  clock edges a clk cycle  Q toggles a clk cycle  mW
    behind a gate  with enable            527  0.176                    0.0149                  0.56
    behind a gate  without enable        4897  0.423                    0.1687                 21.10
    free clock     with enable           1955  0.984                    0.0153                 10.25
    free clock     without enable         941  0.976                    0.0414                  5.47

The 1,955 registers that have an enable but sit on the free clock take 10.25
mW, while their outputs change about once in 65 cycles. Most of them belong
to units that work for a short part of the block: the despreader's end of
pass, the sequencer's drain and load path, the slicer's setup, the LLR
formatter's block registers, the reciprocal and the respreader's rebuild.
These are the measures of the Power section of the specification. The eight
lanes take 22.0 mW, most of it in their multipliers and operand registers,
which work in 90% of the cycles behind their own gates, and are left as they
are.

The SRAM class from the access counts is 5.72 mW (78,540 reads and 7,520
writes in the 102,491 cycles of the workload, at 49.6 pJ a read and 63.4 pJ
a write for the 256x64 macros and 37.8 and 48.4 pJ for the 256x48 ones),
against 6.01 mW in the sign-off figure's macro part. The difference is the
pins' own power and the 0.31 pJ that a macro draws on each deselected edge
while its read enable is high. No macro is selected without an access, so
gating ``A_MEN`` would save nothing, and it stays as it is.

The goal of 63.0 mW is 10.26 mW below this baseline.

What was not run
----------------

The DRC density rules were not checked. The mutant proofs were not run on
this RTL.
