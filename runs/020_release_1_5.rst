Run 020: release 1.5, the mended tap solve and pairing
======================================================

Release 1.5 is commit 0804909, with the views fix of commit c94b89b.
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
0804909 with an empty build folder. The sign-off command took 105 minutes,
about 90 of them in one rule deck of the DRC, and the whole target about two
hours. Two project steps failed: the routed clock check on its insertion
bound, and the port timing, on a false clock-to-output arc of the new reset
arcs in the timing views. Commit c94b89b mends the views session; ``make
views`` then rewrote the views on the same build (only that stage ran), and
``make port-timing`` and ``make abstract-compare`` passed on them. Every
other step passed.

Verdicts::

    make signoff:  SIGNOFF OPEN eigg_eq (not signed off): 28 passed; open: mutants;
                   not applicable: frozen, rebuilt, levels, faults, record
    --release:     SIGNOFF FAIL eigg_eq (not signed off): 28 passed; failed: mutants, record;
                   not applicable: frozen, rebuilt, levels, faults

``signoff run --release`` ran on the same build afterwards, in 48
minutes. Its record check compared the run with the ``runs/signoff.csv`` of
that clone, which still held run 019's figures, because the file written by
this run had been set aside there before the views were rewritten. It failed
on two of them: 49,915 timed endpoints against 48,811 recorded, and 15,582
excepted endpoints against 15,214. The committed ``runs/signoff.csv`` holds
this run's 49,915 and 15,582, but the release check was not run again
against it, so its verdict stands as given.

The goals pass: ``period_ns`` 6.0 (at most 6.0) and ``power_mw`` 72.13 (at
most 75.0). The locked bench ran its sixteen items at 6.0 ns in 42 s, over
the command's guide of 40 s. Mutants: 25 of 30 over all modules (26
needed) and 18 of 20 in control logic; the pending row was written again
after the run with these figures (tb/README.rst, Surviving mutants).

What changed
------------

Two faults of the function, both seen at the ports of release 1.4 (review
findings D28 and D29), and the reset arcs of the views (D30).

* Tap solve. The Gauss-Seidel sweeps solved an indefinite matrix: lags over
  a window whose second operand ran past it, a floor on every product and
  every entry, mirrored entries that were not conjugates, and NF as the only
  diagonal load. On the model's multipath channel A at S = 4, pass 1 settled
  at 5 errors in block 6 and climbed to 258 by block 12. The lags now take
  halved operands and exact products, the rounds read chips 508 to 515 as
  zero, the diagonals carry a load of (D >> 3) + 1, the shift keeps every
  entry within -511 to 511, entries are rounded and mirrored entries are
  conjugates, so the normalized matrix is positive definite for every input
  (Eigg-EQ Specification, section Covariance matrix and normalization). NF
  no longer enters the matrix. The drain of round 0 spends ten more cycles
  in the scale steps, inside the time of the round after it.
* Framing and pairing. A descriptor without ``desc_last`` also discarded the
  next descriptor, and a framing drop on one link was never matched on the
  other, so the tag difference paired later blocks with the wrong
  descriptors or stalled both buffers. Both links now take the word after a
  missing marker as a new first word, each loss reports its tag, and the
  pairing keeps one pending drop a tag for each link, taken before the tag
  rule; two losses of one tag cancel.
* Timing views. The views session enables timing through the asynchronous
  clears, so the views carry arcs from ``rst_n`` and ``ctrl_rst_n`` to the
  outputs that they clear (92 arcs from ``rst_n`` in each view), and
  disables the reset synchronizers' clock-to-output arcs. Without that, the
  first views of this run gave ``smp_ready`` a clock-to-output arc of
  6.085 ns at slow, through a synchronizer edge that only releases the
  reset, and port timing failed on it by -1.021 ns.

Tests that fail before the mend:

=======================================  =============================================================
Test                                     On release 1.4 (RTL and model of 6abf6e3)
=======================================  =============================================================
Model self-test, positive definite       fails, smallest eigenvalue -4.00 on channel A
``convergence.py --multipath``           fails on all four rows (channel A, S = 4: 280 229 158 62 11 5
                                         29 71 122 157 215 258 errors a block)
Multipath blocks, alone                  BENCH FAIL LLR mismatch in block 0
Descriptor lost among back-to-back       BENCH FAIL watchdog (both buffers held, no descriptor)
blocks, alone
Blocks 3 to 5 cut, alone                 BENCH FAIL LLR mismatch in block 3
``channels`` and ``framing`` runs        BENCH FAIL LLR mismatch in block 0, where the solve already
                                         differs
Broken copies 30 to 35                   each fails the ``framing`` run (``make broken-rtl``: 35 of 35)
=======================================  =============================================================

The three sequences marked alone were run as cases of their own before
they joined the ``channels`` and ``framing`` runs, since the sign-off
command allows twelve runs. On release 1.5 the multipath runs of the model
give at most one pass 1 error a block from block 6 on at S = 4 and S = 2
on both channels.

Against run 019
---------------

=============================  ===========  ===========
Figure                         Run 019      Run 020
=============================  ===========  ===========
Power, workload run            72.54 mW     72.13 mW
Clock power (sign-off figure)  13.56 mW     13.37 mW
Setup slack, func slow         +0.127 ns    +0.182 ns
Hold slack, func fast          +0.047 ns    +0.060 ns
Hold slack, shift fast         +0.040 ns    +0.062 ns
Synthesized cells              58,173       59,003
Placed cells                   67,657       68,585
Registers                      8,231        8,415
Utilization                    54.4%        54.9%
IR drop, VDD                   0.182%       0.174%
Metal1 current, of the limit   41.9%        35.4%
Core clock skew, slow          0.146 ns     0.135 ns
Core clock skew, fast          0.100 ns     0.082 ns
Core insertion, slow           1.882-2.028  2.037-2.172
Control insertion, slow        under 2.1    2.176-2.182
Memory clock lead, slow        0.36-0.64    0.42-0.71
Scan chains                    1,028-1,029  1,051-1,052
Smallest port margin           +0.090 ns    +0.112 ns
Block time                     16,212       16,212
Mutants caught                 23 of 30     25 of 30
=============================  ===========  ===========

The 184 added registers are the drain's raw sums and scale steps, and the
lost-tag events and pending drops of the pairing. The worst setup paths
are now the reads of ``u_ss0``. The power breakdown is
``020_power_breakdown.rst``.

Routed clock check
------------------

The insertion bound of 2.1 ns at slow (Eigg-EQ Specification, section Clock
tree) fails on both clocks::

    FAIL  clk at slow: insertion delay 2.037 to 2.172 ns, mean 2.112 ns, at most 2.100 ns
    FAIL  ctrl_clk at slow: insertion delay 2.176 to 2.182 ns, mean 2.179 ns, at most 2.100 ns
    PASS  clk at slow: skew 0.135 ns over 8423 registers, at most 0.15 ns

The tree's latest registers arrived at 2.199 ns at global route before the
balance, against 2.204 ns in run 019, but the late branches gained only
0.015 ns from larger drivers (71 drivers), where run 019's gained about
0.15 ns, so the balance raised the early branches to a later window. The
control tree follows the core tree's mean by design. Skew, the memory leads
and every setup and hold figure of the sign-off pass with this tree, so the
miss is against the bound's allowance for the variation of an unshared
tree. No layout trial was made to mend it; it stays open.

Function against release 1.3
----------------------------

The trace comparison ran each release's own bench, cases and runs::

    PASS  workload: differs as declared, first difference at clk cycle 16925: llr_data reference d5000000 candidate e0000000
    PASS  framing: differs as declared, first difference at clk cycle 15941: llr_data ...
    PASS  neighbours: differs as declared, first difference at ctrl_clk cycle 16: desc_ready reference 0 candidate 1
    trace compare: 0 of 12 runs equal, 12 differ as declared, 0 new, 0 dropped, PASS

Every run differs in ``llr_data`` from the pass 2 of its first processed
block on, where the new taps first act. ``neighbours`` and ``head_miss``
differ earlier in ``desc_ready``, because their cases now send the
descriptor of a cut block after it. The proofs from reset found the six
declared modules different (the block at ``reg_rdata[3]`` in 51 s,
``shuffle`` and ``window`` by a difference with its waves, and
``desc_store``, ``sample_writer`` and ``sequencer`` by their ports) and every other
file equal to release 1.3's; ``make release-proofs`` passed.

Worst setup paths, func mode, slow corner
-----------------------------------------

1. ``u_ss0.u_macro`` to ``u_ss0.read_data[31]$_DFF_P_``, slack +0.182 ns (clk)
   launch clock 1.812 ns, data arrival 7.394 ns over 2 stages, largest stage u_ss0.u_macro/A_DOUT[31] (RM_IHPSG13_1P_256x48_c2_bm_bist) 5.582 ns, capture clock 7.990 ns, library time -0.319 ns.

2. ``u_ss0.u_macro`` to ``u_ss0.read_data[33]$_DFF_P_``, slack +0.184 ns (clk)
   launch clock 1.812 ns, data arrival 7.392 ns over 2 stages, largest stage u_ss0.u_macro/A_DOUT[33] (RM_IHPSG13_1P_256x48_c2_bm_bist) 5.580 ns, capture clock 7.990 ns, library time -0.319 ns.

3. ``u_ss0.u_macro`` to ``u_ss0.read_data[34]$_DFF_P_``, slack +0.184 ns (clk)
   launch clock 1.812 ns, data arrival 7.392 ns over 2 stages, largest stage u_ss0.u_macro/A_DOUT[34] (RM_IHPSG13_1P_256x48_c2_bm_bist) 5.580 ns, capture clock 7.990 ns, library time -0.319 ns.

4. ``u_ss0.u_macro`` to ``u_ss0.read_data[27]$_DFF_P_``, slack +0.187 ns (clk)
   launch clock 1.812 ns, data arrival 7.396 ns over 2 stages, largest stage u_ss0.u_macro/A_DOUT[27] (RM_IHPSG13_1P_256x48_c2_bm_bist) 5.584 ns, capture clock 7.996 ns, library time -0.318 ns.

5. ``u_ss0.u_macro`` to ``u_ss0.read_data[32]$_DFF_P_``, slack +0.187 ns (clk)
   launch clock 1.812 ns, data arrival 7.389 ns over 2 stages, largest stage u_ss0.u_macro/A_DOUT[32] (RM_IHPSG13_1P_256x48_c2_bm_bist) 5.577 ns, capture clock 7.990 ns, library time -0.318 ns.

Worst hold path of each mode and corner
---------------------------------------

* func, slow: ``u_sequencer.write_word[23]$_DFFE_PP0P_`` to ``u_ts.u_macro``, slack +0.225 ns (clk)
  launch clock 2.117 ns, data arrival 2.759 ns over 4 stages, largest stage u_sequencer.write_word[23]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1) 0.393 ns, capture clock 1.520 ns, library time +1.035 ns.

* func, typ: ``u_despreader.write_data[46]$_DFFE_PP0P_`` to ``u_ss0.u_macro``, slack +0.131 ns (clk)
  launch clock 1.283 ns, data arrival 1.820 ns over 4 stages, largest stage u_despreader.write_data[46]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1) 0.313 ns, capture clock 1.143 ns, library time +0.561 ns.

* func, fast: ``u_despreader.write_data[46]$_DFFE_PP0P_`` to ``u_ss0.u_macro``, slack +0.060 ns (clk)
  launch clock 0.860 ns, data arrival 1.217 ns over 4 stages, largest stage u_despreader.write_data[46]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1) 0.207 ns, capture clock 0.774 ns, library time +0.375 ns.

* shift, slow: ``reg_req`` to ``u_reg_port.reg_ack$_DFF_PP0_``, slack +0.325 ns (ctrl_clk)
  input at the port 2.083 ns, data arrival 2.428 ns over 4 stages, largest stage _054699_/Y (sg13g2_nor2b_1) 0.132 ns, capture clock 2.281 ns, library time -0.228 ns.

* shift, typ: ``desc_data[10]`` to ``u_desc_store.word1[7]$_DFF_P_``, slack +0.159 ns (clk)
  input at the port 1.327 ns, data arrival 1.543 ns over 3 stages, largest stage hold18474/X (sg13g2_dlygate4sd1_1) 0.124 ns, capture clock 1.492 ns, library time -0.159 ns.

* shift, fast: ``desc_last`` to ``u_desc_store.word_index[0]$_DFFE_PP0P_``, slack +0.062 ns (clk)
  input at the port 0.894 ns, data arrival 1.057 ns over 4 stages, largest stage input2033/X (sg13g2_buf_1) 0.069 ns, capture clock 1.040 ns, library time -0.095 ns.

Static IR drop and current density
----------------------------------

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop
     - Drop
     - Limit
     - Worst instance
   * - VDD
     - 0.174%
     - 2.08 mV
     - 3%
     - ``_068891_``
   * - VSS
     - 0.169%
     - 2.03 mV
     - 3%
     - ``_083049_``

* Worst current density of VDD: 34.2% of the limit on Metal1 (0.0547 mA against 0.16 mA at 2174.73 476.28 to 2174.84 475.62, 0.16 um wide).
* Worst current density of VSS: 35.4% of the limit on Metal1 (0.0566 mA against 0.16 mA at 3107.24 359.10 to 3107.45 359.47, 0.16 um wide).

Clock trees
-----------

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
     - 2.037 to 2.172 ns
     - 2.112 ns
     - 0.135 ns
     - 8423
   * - ctrl_clk
     - slow
     - 2.176 to 2.182 ns
     - 2.179 ns
     - 0.006 ns
     - 85
   * - clk
     - fast
     - 0.777 to 0.858 ns
     - 0.828 ns
     - 0.082 ns
     - 8423
   * - ctrl_clk
     - fast
     - 0.916 to 0.919 ns
     - 0.917 ns
     - 0.003 ns
     - 85

Memory reads and clock lead
---------------------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Lead, slow
     - Lead, fast
     - Read setup, slow
     - Input setup, slow
     - Input hold, fast
   * - ``u_cb0``
     - 0.573 ns
     - 0.224 ns
     - +0.502 ns
     - +2.116 ns
     - +0.156 ns
   * - ``u_cb1``
     - 0.526 ns
     - 0.187 ns
     - +0.383 ns
     - +1.690 ns
     - +0.271 ns
   * - ``u_cb2``
     - 0.528 ns
     - 0.210 ns
     - +0.460 ns
     - +1.397 ns
     - +0.084 ns
   * - ``u_cb3``
     - 0.512 ns
     - 0.179 ns
     - +0.359 ns
     - +1.256 ns
     - +0.175 ns
   * - ``u_ss0``
     - 0.424 ns
     - 0.164 ns
     - +0.176 ns
     - +4.314 ns
     - +0.056 ns
   * - ``u_ss1``
     - 0.524 ns
     - 0.188 ns
     - +0.255 ns
     - +2.827 ns
     - +0.147 ns
   * - ``u_ts``
     - 0.708 ns
     - 0.288 ns
     - +0.486 ns
     - +3.671 ns
     - +0.061 ns

Physical checks
---------------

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


Scan, layout and the project's checks
-------------------------------------

The scan check flushed a pattern through every chain of the final netlist:
8 chains of 1,051 or 1,052 registers and 2 lockup latches. The four-state
check found every output known 18,176 core cycles after reset, and the
latency check measured 7 cycles from the window to the accumulator on the
routed netlist. The abstract has 202 pins with 266 port shapes and 0
differences in size, pins, layers or positions against release 1.3, and
the antenna figures of 200 pins differ. The 22 port groups stay within
their budgets at both corners at 6.0 ns on the views of c94b89b, the least
margin +0.112 ns on the hold of ``llr_data[3]`` at fast. ``make bad-inputs``
showed each check failing on its broken input. The stricter antenna deck
(``make strict-antenna``) found 0 items in the final GDS. Coverage is
99.02% of lines and 97.79% of branches.

What was not run
----------------

The kit's density rules were not run on this GDS; the block carries no
metal fill. The project's mutant proofs were not run on this RTL. No layout
trial was made for the insertion bound.
