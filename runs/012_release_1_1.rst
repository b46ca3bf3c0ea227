Run 012: release 1.1, the neighbouring chips at the block edges
===============================================================

Release 1.1 is commit 57e4657. ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` ran in a fresh clone of that commit with an empty
build folder. It synthesized the release 1.1 RTL, built the layout to GDS and
the hand-off views, ran the whole sign-off and then the project's own checks,
the port timing script, the broken-input checks and the record script. It
took 55 minutes, 49 of them in DRC. ``signoff run signoff/eigg_eq.toml
--release`` then ran on the same build, with its own output folder, in 12
minutes. Under the release bars nothing may be open, so the mutant row of
``signoff/pending`` counts as a failure there, and the record check passes
against the table that the first run renewed. The release run left out the
kit's extra DRC rules, as it does for a release of over 10,000 cells, and
noted so; the first run had run them and passed. Both runs noted that DRC
did not check density.

Verdicts::

    make signoff:  SIGNOFF OPEN eigg_eq (not signed off): 28 passed; open: mutants;
                   not applicable: frozen, rebuilt, levels, faults, record
    --release:     SIGNOFF FAIL eigg_eq (not signed off): 29 passed; failed: mutants;
                   not applicable: frozen, rebuilt, levels, faults

How the release commit was reached
----------------------------------

A first full sign-off of commit f7235fa ended in SIGNOFF OPEN with the same 28
checks passed, but the project's port timing script failed it: the earliest
``scan_out`` at the fast corner came out 0.018 ns inside the hold budget.
A second run, with the flow asking 0.2 ns more hold of the scan outputs
(commit 7a8a8c8), was stopped during DRC once its views gave -0.008 ns
there, although the flow's own timing met that hold by +0.107 ns.

The cause was the script, not the layout. An output's tables in a timing
view are indexed by the total capacitance on the net, and the view lumps the
wire inside the block on the pin (0.292 pF for ``scan_out[1]``), so the first
point of the table is that capacitance. The script read the tables at the
budget load of 10 fF alone, below their first point, and so extrapolated
every output too early. A top netlist with the fast view of the second run,
read into the timer with a propagated clock and 10 fF on the port, gave
``scan_out[1]`` 1.054 ns from the clock pin, against 0.802 ns as the script
had read it.
Commit d84ccdd reads each output at its own capacitance plus the load, fails
on a load outside the tables, and takes the flow constraint of 7a8a8c8 out
again; the broken-input run shows the new failure (``bad-port-load``). The
flow's inputs at 57e4657 are those of f7235fa, and every sign-off figure of
this run equals that of the first run.

What changed since run 011
--------------------------

The RTL is that of commit 5ca256b, frozen again for this release (Eigg-EQ
Specification, section RTL freeze):

* descriptor word 1 bit 12 is NEXT, stored with the descriptor;
* the input writer holds a head of three words after a chip 511, with its
  state and the flags that say whether a block followed a chip 511 directly;
* the window holds a tail of the last four chips, and selects the tail, the
  head or zeros at the block edges;
* pass 1 holds before output 509 until the head is valid or known to be
  absent, and a block with neighbours refills the window for each round with
  8 shifts, the tail or zeros first.

The layout keeps the outline, the die, the macro places and orientations,
and places every signal pin where the abstract of release 1.0 has it
(``flow/pin_positions.tcl``, written by ``scripts/pin_positions.py``). The
floorplan's bound for a synthesis is 48.6% of the fixed core (review finding
D15); the release 1.1 synthesis fills it to 46.89%.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 011
     - Run 012
     - Limit
   * - Setup slack, func, slow
     - +0.612 ns
     - +0.722 ns
     - at least 0
   * - Hold slack, func, fast
     - +0.048 ns
     - +0.055 ns
     - at least 0
   * - Hold slack, shift, fast
     - +0.085 ns
     - +0.092 ns
     - at least 0
   * - Synthesized cells (without macros)
     - 55,809
     - 56,864
     -
   * - Placed cells
     - 65,026
     - 66,269
     -
   * - Cell area
     - 1,060,246 um2
     - 1,094,294 um2
     -
   * - Utilization (own check)
     - 53.0%
     - 54.1%
     - at most 56%
   * - Registers on ``clk``
     - 7,769
     - 8,234
     -
   * - Scan chains
     - 8 of 969 or 970
     - 8 of 1,027 or 1,028
     - balanced
   * - Power
     - 74.9 mW
     - 74.2 mW
     -
   * - Clock power
     - 17.6 mW
     - 16.4 mW
     -
   * - Static IR drop, worst rail
     - 0.144%
     - 0.172%
     - 3%
   * - Current density, worst (own check)
     - 34.7% of the Metal1 limit
     - 38.5% of the Metal1 limit
     - 100%
   * - Global route overflow
     - 2 on 2 gcell edges
     - 1 on 1 gcell edge
     -
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
     - 0
   * - Core clock skew, slow and fast (own check)
     - 0.136 ns, 0.054 ns
     - 0.132 ns, 0.059 ns
     - 0.15 ns
   * - Core clock insertion, mean, slow and fast
     - 1.574 ns, 0.658 ns
     - 1.616 ns, 0.668 ns
     -
   * - Block time at S = 4
     - 16,144 cycles, NEXT clear
     - 16,212 cycles, NEXT on every block
     - under 16,500
   * - Window to accumulator
     - 7 cycles
     - 7 cycles
     - 7
   * - Line and branch coverage
     - 99.08%, 98.35%
     - 99.11%, 98.41%
     - 90%
   * - Mutants, all and control
     - 24 of 30, 17 of 20
     - 24 of 30, 18 of 20
     - 26 of 30
   * - Port timing, smallest margin (own check)
     - +0.097 ns, ``scan_out`` hold, fast
     - +0.079 ns, ``llr_data`` hold, fast
     - at least 0

The run 011 port timing figure is that of the 1.0 views read at the outputs'
full load (below); run 011 itself had read +0.064 ns. The worst setup path
moved from the LLR formatter's multiplier to the reduction tree's sum into
the accumulator's saturation flag, through a chain of ``rebuffer`` cells. The
power check takes its activity from the ``workload`` run, which now sets NEXT
on every block, so the two power figures do not rest on the same stimulus.
The excepted endpoints rose from 14,274 to 15,198 and the timed endpoints
from 45,939 to 48,737.

Head and tail in the layout
---------------------------

Read from the final DEF of this run: the 192 head flops stand at a mean of
(1825, 760) um, between x = 1696 and 1908 um, inside the input writer's
registers (x = 1470 to 2018 um, mean y 749 um) and below the 69 sample pins
on the north edge (x = 1411 to 2519 um). The 256 tail flops stand at a mean
of (1768, 709) um, at the window's registers (mean (1825, 610) um), whose
input select they and the head feed. The layout picture shows the input
writer in light green and the window in yellow at the gap of the north
strip.

The worst setup paths of the sign-off run (below) do not pass through the
head, the tail or the window's select. Timed in the layout tool on the
routed database with the slow parasitics of the views and the func
constraints, the worst path from the head into the window has +4.426 ns of
slack, from the tail +4.500 ns, and the worst paths into the head and the
tail +2.307 ns and +2.462 ns.

Release figures
---------------

The bench has 11 runs, the ``neighbours`` run among them, and their
simulations took 25.2 s of wall time together in this run's bench check.

Both figures of the requirements were counted in simulations of the routed
netlist (``6_final.v``). The gate-level simulation of the sign-off command
ran the ``workload`` testbench run, with NEXT on every block, on it from four
start states (all ones and three seeds), as on the synthesized netlist, and
each of the eight logs printed::

    FIGURE block_cycles 16212

which is under the 16,500 cycles of the target, and equals the exact timing
rule's 16,085 + s cycles for the last block. The project's latency script on
the same netlist reported::

    FIGURE latency_cycles 7
    PASS  window to accumulator 7 cycles, at most 7

Convergence
-----------

The model's convergence run (Eigg-EQ Design Review, section Convergence after
a core reset, with the model commit of each row) gives, in blocks after a
core reset at 26 dB:

.. list-table::
   :header-rows: 1

   * - Case
     - Clean, NEXT clear
     - Clean, NEXT set
     - Inner clean, NEXT clear
     - Inner clean, NEXT set
   * - 90 degree phase
     - 10
     - 4
     - 4
     - 4
   * - Level 6 dB low
     - 10
     - 4
     - 4
     - 4
   * - One chip late
     - never
     - never
     - 4
     - 5
   * - Nominal
     - 10
     - 4
     - 4
     - 4

Abstract against release 1.0
----------------------------

The views of release 1.0 were written again from commit 5cbf4e7 in a clone of
their own (``make views`` at six threads). Where compared, they read as run
011 did: utilization 53.0%, core clock skew 0.136 ns at slow, and the port
timing margins as run 011 read them. ``make abstract-compare`` of this run's
abstract against theirs printed::

    PASS  202 pins with 266 port shapes, size 3313.44 x 963.9 um, 0 differences in size, pins, layers or positions
    note  antenna figures differ on 200 of 202 pins

Port timing
-----------

``scripts/port_timing.py`` on this run's views and the sign-off report's
mean arrivals::

    group    dir    clock    corner pins budget  late figure, margin / early figure, margin
    scan_* to clk input  clk      slow      6   1.78  setup -0.396 (scan_in[1]), +3.884 / hold 1.097 (scan_in[4]), +0.527
    scan_* to clk output clk      slow      8   1.78  max 3.971 (scan_out[6]), +2.865 / min 2.458 (scan_out[4]), +0.734
    scan_* to ctrl_clk input  ctrl_clk slow      2   1.78  setup -0.756 (scan_in[3]), +4.195 / hold 1.178 (scan_in[0]), +0.495
    smp_*    input  clk      slow     68   2.90  setup 0.900 (smp_valid), +1.468 / hold 0.938 (smp_valid), +0.686
    smp_*    output clk      slow      1   2.90  max 3.031 (smp_ready), +2.685 / min 2.451 (smp_ready), +0.727
    llr_*    input  clk      slow      1   2.90  setup 0.532 (llr_ready), +1.837 / hold 0.511 (llr_ready), +1.113
    llr_*    output clk      slow     34   2.90  max 2.716 (llr_valid), +3.000 / min 2.101 (llr_data[3]), +0.377
    desc_*   input  clk      slow     34   3.60  setup 0.365 (desc_valid), +1.303 / hold 0.989 (desc_data[31]), +0.634
    desc_*   output clk      slow      1   3.60  max 2.858 (desc_ready), +2.158 / min 2.369 (desc_ready), +0.645
    reg_*    input  ctrl_clk slow     22   9.00  setup 0.616 (reg_addr[2]), +8.461 / hold 1.167 (reg_wdata[15]), +0.506
    reg_*    output ctrl_clk slow     17   9.00  max 2.363 (reg_ack), +10.160 / min 2.245 (reg_rdata[4]), +0.472
    scan_* to clk input  clk      fast      6   1.78  setup -0.230 (scan_in[1]), +4.632 / hold 0.466 (scan_in[4]), +0.244
    scan_* to clk output clk      fast      8   1.78  max 1.491 (scan_out[6]), +4.431 / min 1.003 (scan_out[4]), +0.193
    scan_* to ctrl_clk input  ctrl_clk fast      2   1.78  setup -0.333 (scan_in[3]), +4.755 / hold 0.506 (scan_in[0]), +0.184
    smp_*    input  clk      fast     68   2.90  setup 0.288 (smp_valid), +2.994 / hold 0.394 (smp_data[15]), +0.315
    smp_*    output clk      fast      1   2.90  max 1.213 (smp_ready), +3.589 / min 0.994 (smp_ready), +0.184
    llr_*    input  clk      fast      1   2.90  setup 0.125 (llr_ready), +3.157 / hold 0.258 (llr_ready), +0.452
    llr_*    output clk      fast     34   2.90  max 1.085 (llr_valid), +3.717 / min 0.889 (llr_data[3]), +0.079
    desc_*   input  clk      fast     34   3.60  setup 0.115 (desc_valid), +2.467 / hold 0.433 (desc_data[10]), +0.277
    desc_*   output clk      fast      1   3.60  max 1.176 (desc_ready), +2.925 / min 0.977 (desc_ready), +0.167
    reg_*    input  ctrl_clk fast     22   9.00  setup 0.173 (reg_addr[2]), +9.888 / hold 0.517 (reg_wdata[15]), +0.172
    reg_*    output ctrl_clk fast     17   9.00  max 1.002 (reg_ack), +10.537 / min 0.963 (reg_rdata[4]), +0.173
    PASS  22 port groups within their budgets at both corners

Mutants
-------

The mutants check drew 30 mutants over all modules and 20 in control logic
and the bench caught 24 and 18, with 26 and 17 needed. Survivors 1, 4, 19,
24, 25 and 31 of the full draw are the six survivors of release 1.0 under new
numbers; 95 and 99 survive in control logic. ``signoff/pending`` gives the
reason for each.

The check was run once more on the same RTL with ``patience = 4`` at the top
of a copy of the configuration (``signoff run ... --only mutants``, its own
output folder). Its proof of each survivor ran under ``prlimit --cpu=20`` and
its spread proof under ``prlimit --cpu=25``, exactly as in the run at the
default patience, and every verdict stayed as before: patience does not move
the limit that cuts these proofs.

``make -j4 mutant-proofs NUM_CORES=1 PROOF_WALL_S=900`` proved each survivor's
patch of ``tests/mutants`` against the RTL from reset, on every output in
every cycle:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - 1, stored_pop without reset
     - no answer (exit 2) after 796 s
   * - 4, lane_conj without reset
     - no answer after 799 s
   * - 19, FIFO pair clock inverted
     - no answer after 803 s
   * - 24, reciprocal start in any drain state
     - no answer after 816 s
   * - 25, lane saturation constant
     - no answer after 790 s
   * - 31, u_ss1 always enabled
     - a difference at the pins of u_ss1 (``A_MEN``), not at an output, after 82 s
   * - 95, reciprocal start in other phases
     - no answer after 751 s
   * - 99, tail write without a stall
     - no answer after 767 s

``make bad-mutant-proofs`` found the caught mutant 11 (SWEEPS write
inverted) different at ``reg_rdata[1]`` after 75 s, so the target can fail.
No proof stands in for the command's, and the pending row keeps its figure
and cause.

Broken copies of the RTL
------------------------

The new checks of the bench were seen to fail on broken copies of the RTL.
``make broken-rtl`` applied each patch of ``tests/broken`` to a copy of the
release RTL, built the bench of the release commit on it and ran the run
that the patch names. Each failed as expected::

    PASS  01_edges_read_zero: workload fails with: BENCH FAIL LLR mismatch in block 0 beat 0 at cycle 16907: expected 0fc903d5 last 0, got 11c704d4 last 0
    PASS  02_head_ignores_last: neighbours fails with: BENCH FAIL LLR mismatch in block 0 beat 0 at cycle 16007: expected 022ce7ee last 0, got 032ee7ee last 0
    PASS  03_head_absent_on_restart: neighbours fails with: BENCH FAIL LLR mismatch in block 1 beat 0 at cycle 31389: expected e5ef204b last 0, got e6ee1e48 last 0
    PASS  04_tail_kept_on_block_drop: neighbours fails with: BENCH FAIL LLR mismatch in block 5 beat 0 at cycle 93439: expected 1341ebe7 last 0, got 2b57ebe8 last 0
    PASS  05_tail_lost_on_descriptor_drop: neighbours fails with: BENCH FAIL LLR mismatch in block 6 beat 0 at cycle 108763: expected ece81944 last 0, got fdd5012e last 0
    PASS  06_tail_only_with_next: neighbours fails with: BENCH FAIL LLR mismatch in block 3 beat 0 at cycle 62088: expected ef1be40f last 0, got ee1ae411 last 0
    PASS  07_no_hold_for_head: input_stall fails with: BENCH FAIL block 5 offered its first beat at cycle 102672, expected 103910 (start at 87136, 15536 cycles, 1238 held for the head, 0 waiting for u_ss1)
    PASS  08_sample_ready_late_after_reset: core_reset fails with: BENCH FAIL sample word offered during the core reset not accepted at cycle 23941, edge 4 after the release
    PASS  09_block_drop_slow: neighbours fails with: BENCH FAIL block 10 offered its first beat at cycle 175239, expected 175238 (start at 159839, 15399 cycles, 0 held for the head, 0 waiting for u_ss1)
    PASS  10_descriptor_drop_slow: neighbours fails with: BENCH FAIL block 6 offered its first beat at cycle 108832, expected 108831 (start at 93369, 15462 cycles, 0 held for the head, 0 waiting for u_ss1)
    PASS  11_ss1_free_after_last_beat: llr_stall fails with: BENCH FAIL block 1 offered its first beat at cycle 43512, expected 43384 (start at 15917, 15440 cycles, 0 held for the head, 12027 waiting for u_ss1)

The bench numbers blocks in these verdicts by their LLR output, so the
blocks that pairing drops are not counted. ``make bad-broken-rtl`` gave the
script a copy that only adds a comment, and it printed::

    FAIL  comment_only: workload passes on the broken copy (BENCH PASS)

Three more copies were tried and passed their runs. Two take away resets
that the rule of no tail after a core reset rests on: the sequencer's record
of NEXT alone (``core_reset`` passes), and that record with the input
writer's follow flags and its flag of a chip 511 just taken (``core_reset``
passes). After a reset the writer
discards words up to a marker, which clears the follow flag before any chip
0 is kept, so neither copy can take a tail; the bench notes list this. The
third frees ``u_ss1`` once every read has returned while words still stand in
the formatter's buffer (``llr_stall`` passes). Those words are already read,
so by reading the RTL the copy changes no output, but this was not proved.
A drop that costs one cycle more stops ``neighbours`` at the first start that
a single drop sets, so the start after two drops in a row (block 14 as sent)
is not shown failing alone.

The project's own checks
------------------------

Every project check passed on the routed design: scan flush through 8 chains
of 1,027 or 1,028 registers with 2 lockup latches, the four-state reset check,
latency 7 cycles, utilization 54.1% (66,137 cells and macros), the clock trees
below, current density at most 38.5% of the Metal1 limit, every port group
within its budget at both corners, and the abstract comparison above. The
broken-input run ended with::

    bad inputs: every check fails as expected

and the port timing script (twice), the clock script and the abstract
comparison each failed on their broken copies as well.

Figures
-------

This section was written by ``scripts/run_record.py`` (``make record``) from
the reports of this run.

Worst setup paths, func mode, slow corner
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

1. ``u_reduction_tree.tree_sum[10]$_DFF_PP0_`` to ``u_accumulator.status_sat$_DFF_PP0_``, slack +0.722 ns (clk)
   launch clock 1.725 ns, data arrival 7.325 ns over 21 stages, largest stage rebuffer10396/X (sg13g2_buf_1) 0.935 ns, capture clock 8.697 ns, library time -0.506 ns.

2. ``u_llr_formatter.symbol_data[7]$_DFFE_PP0P_`` to ``u_llr_formatter.product[22]$_DFF_PP0_``, slack +0.870 ns (clk)
   launch clock 1.753 ns, data arrival 7.431 ns over 24 stages, largest stage u_llr_formatter.symbol_data[7]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1) 1.145 ns, capture clock 8.724 ns, library time -0.346 ns.

3. ``u_llr_formatter.symbol_data[7]$_DFFE_PP0P_`` to ``u_llr_formatter.product[26]$_DFF_PP0_``, slack +0.895 ns (clk)
   launch clock 1.753 ns, data arrival 7.403 ns over 23 stages, largest stage u_llr_formatter.symbol_data[7]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1) 1.145 ns, capture clock 8.722 ns, library time -0.347 ns.

4. ``u_reduction_tree.tree_sum[10]$_DFF_PP0_`` to ``u_accumulator.acc_value[9]$_DFFE_PP0P_``, slack +0.904 ns (clk)
   launch clock 1.725 ns, data arrival 7.310 ns over 24 stages, largest stage rebuffer10396/X (sg13g2_buf_1) 0.935 ns, capture clock 8.715 ns, library time -0.358 ns.

5. ``u_reduction_tree.tree_sum[10]$_DFF_PP0_`` to ``u_accumulator.acc_value[13]$_DFFE_PP0P_``, slack +0.911 ns (clk)
   launch clock 1.725 ns, data arrival 7.314 ns over 24 stages, largest stage rebuffer10396/X (sg13g2_buf_1) 0.935 ns, capture clock 8.712 ns, library time -0.343 ns.

Worst hold path of each mode and corner
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* func, slow: ``u_despreader.write_data[15]$_DFFE_PP0P_`` to ``u_ss0.u_macro``, slack +0.210 ns (clk)
  launch clock 1.545 ns, data arrival 2.855 ns over 6 stages, largest stage hold15335/X (sg13g2_dlygate4sd3_1) 0.585 ns, capture clock 1.686 ns, library time +1.042 ns.

* func, typ: ``u_despreader.write_data[15]$_DFFE_PP0P_`` to ``u_ss0.u_macro``, slack +0.127 ns (clk)
  launch clock 1.016 ns, data arrival 1.827 ns over 6 stages, largest stage hold15335/X (sg13g2_dlygate4sd3_1) 0.368 ns, capture clock 1.107 ns, library time +0.632 ns.

* func, fast: ``u_despreader.write_data[36]$_DFFE_PP0P_`` to ``u_ss0.u_macro``, slack +0.055 ns (clk)
  launch clock 0.717 ns, data arrival 1.218 ns over 5 stages, largest stage u_despreader.write_data[36]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1) 0.209 ns, capture clock 0.772 ns, library time +0.402 ns.

* shift, slow: ``u_reg_port.status_core[2]$_DFF_PP0_`` to ``u_reg_port.u_desc_frame_sync.first_stage$_DFF_P_``, slack +0.280 ns (ctrl_clk)
  launch clock 1.547 ns, data arrival 1.887 ns over 2 stages, largest stage u_reg_port.status_core[2]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1) 0.339 ns, capture clock 1.809 ns, library time -0.252 ns.

* shift, typ: ``reg_wdata[15]`` to ``u_reg_port.noise[15]$_DFFE_PP0P_``, slack +0.170 ns (ctrl_clk)
  input at the port 1.041 ns, data arrival 1.214 ns over 4 stages, largest stage input2044/X (sg13g2_buf_1) 0.078 ns, capture clock 1.142 ns, library time -0.148 ns.

* shift, fast: ``reg_wdata[15]`` to ``u_reg_port.noise[15]$_DFFE_PP0P_``, slack +0.092 ns (ctrl_clk)
  input at the port 0.708 ns, data arrival 0.819 ns over 4 stages, largest stage input2044/X (sg13g2_buf_1) 0.050 ns, capture clock 0.777 ns, library time -0.100 ns.

Static IR drop and current density
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop
     - Drop
     - Limit
     - Worst instance
   * - VDD
     - 0.171%
     - 2.05 mV
     - 3%
     - ``clkbuf_0__000448_``
   * - VSS
     - 0.172%
     - 2.06 mV
     - 3%
     - ``clkbuf_leaf_1_clk``

* Worst current density of VDD: 38.5% of the limit on Metal1 (0.0616 mA against 0.16 mA at 1904.17 514.08 to 1904.29 514.47, 0.16 um wide).
* Worst current density of VSS: 31.5% of the limit on Metal1 (0.0504 mA against 0.16 mA at 1931.56 268.38 to 1931.70 267.94, 0.16 um wide).

Clock trees
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay
     - Mean
     - Skew
     - Registers
   * - clk
     - slow
     - 1.544 to 1.676 ns
     - 1.616 ns
     - 0.132 ns
     - 8234
   * - ctrl_clk
     - slow
     - 1.716 to 1.719 ns
     - 1.718 ns
     - 0.002 ns
     - 81
   * - clk
     - fast
     - 0.636 to 0.694 ns
     - 0.668 ns
     - 0.059 ns
     - 8234
   * - ctrl_clk
     - fast
     - 0.728 to 0.729 ns
     - 0.729 ns
     - 0.001 ns
     - 81

Physical checks
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Check
     - Count
     - Status
   * - DRC markers
     - 0
     - pass
   * - Antenna violations (nets)
     - 0
     - pass
   * - LVS opens
     - 0
     - pass
   * - LVS shorts
     - 0
     - pass


Open
----

Mutants stay at 24 of 30 over all modules (26 needed), so the design is not
signed off. The bench leaves five gaps of release 1.1, which the bench notes
list. The register comparison rests on random runs for some of its points,
the corner parasitics of the views are estimates, and the stricter antenna
deck for the merged chip GDS was not run on the block.
