Run 021: release 1.6, the pairing mended against a stray word
=============================================================

Release 1.6 is commit 8cda413. ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` ran in a fresh clone of 8cda413 with an empty
build folder. The flow to GDS and views took about 22 minutes and the
sign-off command about 100 minutes, 93 of them in the DRC. One project step
failed: the routed clock check, on its core clock skew bound at slow. Every
other step passed.

Verdicts::

    make signoff:  SIGNOFF OPEN eigg_eq (not signed off): 27 passed; open: mutants;
                   not applicable: lock, frozen, rebuilt, levels, faults, record
    --release:     SIGNOFF FAIL eigg_eq (not signed off): 29 passed; failed: mutants;
                   not applicable: frozen, rebuilt, levels, faults

The clone lay outside the folder that holds the locked files, so its run
left the lock check as not applicable. The lock passed in the working tree
at 8cda413 (``make function``: lock 3 of 3 items). ``signoff run
--release`` then ran on the same build from a second clone of 8cda413 that
sits beside the locked files, with the ``runs/signoff.csv`` that this run
wrote, in 26 minutes (25 of them in the DRC). Its lock check passed, its
record check found all 16 figures as recorded, and mutants was its only
failed check.

The goals pass: ``period_ns`` 6.0 (at most 6.0) and ``power_mw`` 73.80 (at
most 75.0). The locked bench ran its sixteen items at 6.0 ns in 38 s.
Mutants: 25 of 30 over all modules (26 needed) and 18 of 20 in control
logic, the same survivors as run 020, two of them numbered one higher.
Coverage is 98.42% of lines and 97.19% of branches; the branch that hands
losses held before a tag is due in ``desc_store`` is among those that the
twelve runs do not reach, since none of them loses a descriptor before a
tag is due. The ``stray_places`` run sends such losses, but the coverage
check does not measure it.

What changed
------------

One fault of the function, seen at the ports of release 1.5 (review finding
D31). A frame lost to a framing error is handed to the pairing only when it
carries the tag due on its link, the tag after that of the last block or
descriptor taken whole or handed. Before a tag is due after a core reset,
lost frames are held and handed together at the first word of the next
frame that goes on, when it carries the last held tag or the next. Both
links give the sequencer one bit per lost tag. Four modules change:
``sample_writer``, ``desc_store``, ``sequencer`` and the top.

Tests that fail before the mend:

=======================================  =============================================================
Test                                     On release 1.5 (RTL of c94b89b)
=======================================  =============================================================
``stray_pairs`` (``make bench-runs``)    BENCH FAIL watchdog, 3 of 63 blocks checked
``stray_places`` (``make bench-runs``)   BENCH FAIL watchdog, 6 of 53 blocks checked
Model self-test, stray words             fails with the model of release 1.5 on its first case, a
                                         stray word after chip 511 of block 1 with tags 0 and 0,
                                         which loses block 4 besides
=======================================  =============================================================

``make bad-bench-runs`` runs both cases on the RTL of release 1.5 in every
``make bad-inputs``, and both failed in this run. On release 1.6 both pass,
each block at its exact start and first beat. Broken copies 36 to 38, which
break the new rule, each fail the run that they name (``scripts/broken_rtl.sh``
on the working tree at 8cda413; the whole ``make broken-rtl`` was not run).

Against run 020
---------------

=============================  ===========  ===========
Figure                         Run 020      Run 021
=============================  ===========  ===========
Power, workload run            72.13 mW     73.80 mW
Clock tree (power breakdown)   13.37 mW     14.39 mW
Setup slack, func slow         +0.182 ns    +0.172 ns
Hold slack, func fast          +0.060 ns    +0.044 ns
Hold slack, shift fast         +0.062 ns    +0.044 ns
Synthesized cells              59,003       59,215
Placed cells                   68,585       68,941
Registers                      8,415        8,440
Utilization                    54.9%        55.1%
IR drop, VDD                   0.174%       0.171%
Metal1 current, of the limit   35.4%        50.6%
Core clock skew, slow          0.135 ns     0.155 ns
Core clock skew, fast          0.082 ns     0.090 ns
Core insertion, slow           2.037-2.172  1.903-2.058
Control insertion, slow        2.176-2.182  2.090-2.094
Memory clock lead, slow        0.42-0.71    0.48-0.64
Scan chains                    1,051-1,052  1,055
Smallest port margin           +0.112 ns    +0.097 ns
Block time                     16,212       16,212
Mutants caught                 25 of 30     25 of 30
=============================  ===========  ===========

The 25 added registers hold the tag due, the held losses and the lost-tag
bits of both links. Of the 1.67 mW more, 1.02 mW is in the clock tree: the
routed spread of the core tree was 0.226 ns before the trim (0.135 ns in
run 020, where the trim changed 2 drivers), and the trim sized 471 drivers.
The lanes draw 0.61 mW more on the new placement. The three changed
control units draw 0.18 mW more together. The power breakdown is
``021_power_breakdown.rst``.

Routed clock check
------------------

The insertion bound, which run 020 failed, now passes on both clocks. The
core clock skew bound of 0.15 ns at slow (Eigg-EQ Specification, section
Clock tree) fails by 5 ps::

    FAIL  clk at slow: skew 0.155 ns over 8448 registers (u_ss1.read_data[3]$_DFF_P_/CLK to u_window.staged_word[22]$_DFFE_PP0P_/CLK), at most 0.15 ns
    PASS  clk at slow: insertion delay 1.903 to 2.058 ns, mean 1.972 ns, at most 2.100 ns
    PASS  clk at fast: skew 0.090 ns over 8448 registers (u_ss1.read_data[3]$_DFF_P_/CLK to u_lane[4].u_mac.real1[14]$_DFF_PP0_/CLK), at most 0.15 ns

The clock trim (``flow/clock_trim.tcl``) found a routed spread of 0.226 ns,
estimated 0.151 ns after eight rounds, and measured 0.155 ns once the
sized drivers were routed again. Setup, hold, the memory leads and every
other figure of the sign-off pass with this tree. No ECO was made for the
5 ps, since a new sign-off run would not have ended within the time left;
it stays open.

Function against release 1.5
----------------------------

The trace comparison ran each release's own bench, cases and runs::

    trace compare: 12 of 12 runs equal, 0 differ as declared, 0 new, 0 dropped, PASS

Every output of the top is equal to release 1.5's in every cycle of both
clocks in all twelve runs of the sign-off bench, so missing and misplaced
markers, and every other input of those runs, keep their outcome and
timing. The proofs from reset found the four declared modules different
(``sample_writer``, ``desc_store`` and ``sequencer`` by their ports, and
the block) and every other file equal to release 1.5's; ``make
release-proofs`` passed.

Worst setup paths, func mode, slow corner
-----------------------------------------

1. ``u_sequencer.operand_source[3]$_DFFE_PP0P_`` to ``u_shuffle.lane_operand[29]$_DFF_PP0_``, slack +0.172 ns (clk)
   launch clock 2.146 ns, data arrival 6.927 ns over 10 stages, largest stage _075988_/Y (sg13g2_nand4_1) 1.500 ns, capture clock 7.897 ns, library time -0.668 ns.

2. ``desc_data[31]`` to ``u_desc_store.turn_tag[1]$_DFFE_PP0P_``, slack +0.212 ns (clk)
   input at the port 5.770 ns, data arrival 7.146 ns over 11 stages, largest stage remap17372/Y (sg13g2_xnor2_1) 0.200 ns, capture clock 7.901 ns, library time -0.344 ns.

3. ``desc_data[31]`` to ``u_desc_store.turn_tag[0]$_DFFE_PP0P_``, slack +0.240 ns (clk)
   input at the port 5.770 ns, data arrival 7.130 ns over 12 stages, largest stage remap17662/Y (sg13g2_xnor2_1) 0.180 ns, capture clock 7.904 ns, library time -0.334 ns.

4. ``desc_data[31]`` to ``u_desc_store.lost[1]$_DFF_PP0_``, slack +0.245 ns (clk)
   input at the port 5.770 ns, data arrival 7.121 ns over 12 stages, largest stage remap17662/Y (sg13g2_xnor2_1) 0.180 ns, capture clock 7.901 ns, library time -0.335 ns.

5. ``desc_data[31]`` to ``u_desc_store.lost[2]$_DFF_PP0_``, slack +0.246 ns (clk)
   input at the port 5.770 ns, data arrival 7.120 ns over 12 stages, largest stage remap17662/Y (sg13g2_xnor2_1) 0.180 ns, capture clock 7.901 ns, library time -0.336 ns.

Worst hold path of each mode and corner
---------------------------------------

* func, slow: ``u_sequencer.write_word[10]$_DFFE_PP0P_`` to ``u_ts.u_macro``, slack +0.192 ns (clk)
  launch clock 1.948 ns, data arrival 2.699 ns over 4 stages, largest stage u_sequencer.write_word[10]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1) 0.469 ns, capture clock 1.496 ns, library time +1.032 ns.

* func, typ: ``u_sequencer.write_word[10]$_DFFE_PP0P_`` to ``u_ts.u_macro``, slack +0.114 ns (clk)
  launch clock 1.265 ns, data arrival 1.720 ns over 4 stages, largest stage u_sequencer.write_word[10]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1) 0.286 ns, capture clock 0.976 ns, library time +0.626 ns.

* func, fast: ``desc_data[1]`` to ``u_desc_store.slot0[52]$_DFF_P_``, slack +0.044 ns (clk)
  input at the port 0.861 ns, data arrival 0.967 ns over 2 stages, largest stage input2012/X (sg13g2_buf_1) 0.098 ns, capture clock 0.986 ns, library time -0.112 ns.

* shift, slow: ``u_reg_port.status_core[1]$_DFF_PP0_`` to ``u_reg_port.u_smp_frame_sync.first_stage$_DFF_P_``, slack +0.253 ns (ctrl_clk)
  launch clock 1.920 ns, data arrival 2.251 ns over 2 stages, largest stage u_reg_port.status_core[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1) 0.331 ns, capture clock 2.194 ns, library time -0.246 ns.

* shift, typ: ``desc_data[1]`` to ``u_desc_store.slot0[52]$_DFF_P_``, slack +0.145 ns (clk)
  input at the port 1.251 ns, data arrival 1.415 ns over 2 stages, largest stage input2012/X (sg13g2_buf_1) 0.155 ns, capture clock 1.406 ns, library time -0.185 ns.

* shift, fast: ``desc_data[1]`` to ``u_desc_store.slot0[52]$_DFF_P_``, slack +0.044 ns (clk)
  input at the port 0.861 ns, data arrival 0.967 ns over 2 stages, largest stage input2012/X (sg13g2_buf_1) 0.098 ns, capture clock 0.986 ns, library time -0.112 ns.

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
     - 0.171%
     - 2.05 mV
     - 3%
     - ``_053076_``
   * - VSS
     - 0.166%
     - 1.99 mV
     - 3%
     - ``clkbuf_0__000451_``

* Worst current density of VDD: 50.6% of the limit on Metal1 (0.081 mA against 0.16 mA at 2088.51 513.34 to 2088.67 514.71, 0.16 um wide).
* Worst current density of VSS: 36.5% of the limit on Metal1 (0.0583 mA against 0.16 mA at 1825.85 359.60 to 1826.03 359.10, 0.16 um wide).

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
     - 1.903 to 2.058 ns
     - 1.972 ns
     - 0.155 ns
     - 8448
   * - ctrl_clk
     - slow
     - 2.090 to 2.094 ns
     - 2.093 ns
     - 0.004 ns
     - 85
   * - clk
     - fast
     - 0.753 to 0.843 ns
     - 0.802 ns
     - 0.090 ns
     - 8448
   * - ctrl_clk
     - fast
     - 0.879 to 0.882 ns
     - 0.881 ns
     - 0.002 ns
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
     - 0.481 ns
     - 0.191 ns
     - +0.381 ns
     - +1.885 ns
     - +0.078 ns
   * - ``u_cb1``
     - 0.635 ns
     - 0.241 ns
     - +0.536 ns
     - +1.307 ns
     - +0.278 ns
   * - ``u_cb2``
     - 0.543 ns
     - 0.210 ns
     - +0.440 ns
     - +2.037 ns
     - +0.061 ns
   * - ``u_cb3``
     - 0.484 ns
     - 0.164 ns
     - +0.376 ns
     - +1.954 ns
     - +0.128 ns
   * - ``u_ss0``
     - 0.639 ns
     - 0.242 ns
     - +0.435 ns
     - +4.062 ns
     - +0.055 ns
   * - ``u_ss1``
     - 0.642 ns
     - 0.260 ns
     - +0.427 ns
     - +2.138 ns
     - +0.207 ns
   * - ``u_ts``
     - 0.611 ns
     - 0.252 ns
     - +0.383 ns
     - +3.807 ns
     - +0.053 ns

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
8 chains of 1,055 registers and 2 lockup latches. The four-state check
found every output known after reset, and the latency check measured 7
cycles from the window to the accumulator on the routed netlist. The
abstract has 202 pins with 266 port shapes and 0 differences in size, pins,
layers or positions against release 1.3, and the antenna figures of 199
pins differ. The 22 port groups stay within their budgets at both corners
at 6.0 ns, the least margin +0.097 ns on the hold of the ``llr_*`` outputs
at fast. The stray-word runs passed on the RTL (``make bench-runs`` in the same
clone). ``make bad-inputs`` showed
each check failing on its broken input, the two stray-word runs on the RTL
of release 1.5 among them. The stricter antenna deck (``make
strict-antenna``) found 0 items in the final GDS, run after ``make
signoff`` in the same clone.

What was not run
----------------

The kit's density rules were not run on this GDS; the block carries no
metal fill. The project's mutant proofs were not run on this RTL, and
``make broken-rtl`` was not run as a whole (broken copies 06 and 30 to 38
were). No layout trial or ECO was made for the skew bound.
