Run 022: release 1.6.1, the core clock tree within its skew bound
=================================================================

Release 1.6.1 is commit 74d7f23: the RTL, constraints and flow of release
1.6 with a clock trim that takes up to three passes on the routed database.
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
74d7f23 beside the locked files, with an empty build folder. The flow to GDS
and views took about 10 minutes and the sign-off command about 50 minutes,
47 of them in the DRC. ``make signoff`` exited 0: every project step
passed, the routed clock check among them.

Verdicts::

    make signoff:  SIGNOFF OPEN eigg_eq (not signed off): 28 passed; open: mutants;
                   not applicable: frozen, rebuilt, levels, faults, record
    --release:     SIGNOFF FAIL eigg_eq (not signed off): 29 passed; failed: mutants;
                   not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/eigg_eq.toml --release`` then ran on the same build
in the same clone, brought to de1fca4, which adds the ``runs/signoff.csv``
that this run wrote, the power breakdown and the pictures. Its lock check
passed, its record check found all 16 figures as recorded, and mutants, where
the release bars count the open mutant score as a failure, was its only
failed check.

The goals pass: ``period_ns`` 6.0 (at most 6.0) and ``power_mw`` 73.80 (at
most 75.0). Mutants: 25 of 30 over all modules (26 needed) and 18 of 20 in
control logic, the same survivors as run 021, on the same RTL.

What changed
------------

Only the last stage of the layout, the clock trim (``flow/clock_trim.tcl``).
Up to the routed database the run repeats run 021, and the trim's first pass
gives run 021's figures: a routed spread of the core tree's registers of
0.2260 ns at the slow corner, 471 drivers sized in eight rounds, and
0.1546 ns once they were routed again. Its rounds stop where no single
driver helps alone, and it plans on estimates of the drivers that it sizes,
which the new routes move by a few ps. A pass that leaves the routed spread
above the trim's target of 0.14 ns is now followed by another, planned on
the routes that the last one left. From the log of the stage::

    Clock trim: routed, registers at 1.8412 to 2.0672 ns, spread 0.2260 ns
    Clock trim: pass 1, 471 drivers to change
    Clock trim: trimmed and routed at pass 1, registers at 1.9030 to 2.0576 ns, spread 0.1546 ns
    Clock trim: pass 2, 4 drivers to change
    Clock trim: trimmed and routed at pass 2, registers at 1.9030 to 2.0471 ns, spread 0.1442 ns
    Clock trim: pass 3, 0 drivers to change
    Clock trim: taken back at pass 3, no driver to change

The second pass took ``clkbuf_6_18__f_clk`` from ``sg13g2_buf_2`` to
``sg13g2_buf_4``, which brings its branch of the latest registers about
0.07 ns earlier, and ``clkbuf_leaf_7__000420_`` from ``sg13g2_buf_8`` to
``sg13g2_buf_4``, ``clock_delay_19101`` and ``clock_delay_12942`` from
``sg13g2_buf_2`` to ``sg13g2_buf_1``. No cell moved, and the incremental
detailed route ended with no violation.

Against run 021
---------------

=============================  ===========  ===========
Figure                         Run 021      Run 022
=============================  ===========  ===========
Power, workload run            73.80 mW     73.80 mW
Clock tree (power breakdown)   14.39 mW     14.39 mW
Setup slack, func slow         +0.172 ns    +0.172 ns
Hold slack, func fast          +0.044 ns    +0.044 ns
Hold slack, shift fast         +0.044 ns    +0.044 ns
Synthesized cells              59,215       59,215
Utilization                    55.1%        55.1%
IR drop, VDD                   0.171%       0.170%
Metal1 current, of the limit   50.6%        50.6%
Core clock skew, slow          0.155 ns     0.144 ns
Core clock skew, fast          0.090 ns     0.090 ns
Core insertion, slow           1.903-2.058  1.903-2.047
Control insertion, slow        2.090-2.094  2.090-2.094
Memory clock lead, slow        0.48-0.64    0.48-0.64
Scan chains                    1,055        1,055
Smallest port margin           +0.097 ns    +0.097 ns
Block time                     16,212       16,212
Mutants caught                 25 of 30     25 of 30
=============================  ===========  ===========

The sign-off hold figure is +0.043659 ns in run 021 and +0.043979 ns here,
and the power 73.7994 and 73.7998 mW (``runs/signoff.csv``).

Routed clock check
------------------

Every bound of the routed clock check passes at both corners::

    PASS  utilization 55.1% of 3100605 um2 (68809 cells and macros), at most 56.0%
    PASS  clk at slow: skew 0.144 ns over 8448 registers (u_ss1.read_data[3]$_DFF_P_/CLK to u_tap_bank.g_tap[14].tap[3]$_DFF_PP0_/CLK), at most 0.15 ns
    PASS  clk at slow: insertion delay 1.903 to 2.047 ns, mean 1.973 ns, at most 2.100 ns
    PASS  ctrl_clk at slow: insertion delay 2.090 to 2.094 ns, mean 2.093 ns, at most 2.100 ns
    PASS  clk at fast: skew 0.090 ns over 8448 registers (u_ss1.read_data[3]$_DFF_P_/CLK to u_lane[4].u_mac.real1[14]$_DFF_PP0_/CLK), at most 0.15 ns

The seven memories lead the registers' mean by 0.481 to 0.643 ns at slow,
within 0.296 to 0.789 ns, and by 0.164 to 0.260 ns at fast, within 0.120 to
0.321 ns. The skew of 0.144 ns leaves 6 ps of the bound.

Function against release 1.5
----------------------------

The RTL is that of release 1.6. The trace comparison and the proofs ran as
part of ``make signoff``::

    trace compare: 12 of 12 runs equal, 0 differ as declared, 0 new, 0 dropped, PASS
    every module that differs from the golden's rtl/ is proved or changed on purpose (4 files changed, 4 modules declared)

Worst setup paths, func mode, slow corner
-----------------------------------------

1. ``u_sequencer.operand_source[3]$_DFFE_PP0P_`` to ``u_shuffle.lane_operand[29]$_DFF_PP0_``, slack +0.172 ns (clk)
   launch clock 2.146 ns, data arrival 6.927 ns over 10 stages, largest stage _075988_/Y (sg13g2_nand4_1) 1.500 ns, capture clock 7.897 ns, library time -0.668 ns.

2. ``desc_data[31]`` to ``u_desc_store.turn_tag[1]$_DFFE_PP0P_``, slack +0.211 ns (clk)
   input at the port 5.771 ns, data arrival 7.147 ns over 11 stages, largest stage remap17372/Y (sg13g2_xnor2_1) 0.200 ns, capture clock 7.901 ns, library time -0.344 ns.

3. ``desc_data[31]`` to ``u_desc_store.turn_tag[0]$_DFFE_PP0P_``, slack +0.239 ns (clk)
   input at the port 5.771 ns, data arrival 7.131 ns over 12 stages, largest stage remap17662/Y (sg13g2_xnor2_1) 0.180 ns, capture clock 7.904 ns, library time -0.334 ns.

Worst hold path of each mode and corner
---------------------------------------

* func, slow: ``u_sequencer.write_word[10]$_DFFE_PP0P_`` to ``u_ts.u_macro``, slack +0.192 ns (clk)
* func, typ: ``u_sequencer.write_word[10]$_DFFE_PP0P_`` to ``u_ts.u_macro``, slack +0.114 ns (clk)
* func, fast: ``desc_data[1]`` to ``u_desc_store.slot0[52]$_DFF_P_``, slack +0.044 ns (clk)
* shift, slow: ``u_reg_port.status_core[1]$_DFF_PP0_`` to ``u_reg_port.u_smp_frame_sync.first_stage$_DFF_P_``, slack +0.253 ns (ctrl_clk)
* shift, typ: ``desc_data[1]`` to ``u_desc_store.slot0[52]$_DFF_P_``, slack +0.146 ns (clk)
* shift, fast: ``desc_data[1]`` to ``u_desc_store.slot0[52]$_DFF_P_``, slack +0.044 ns (clk)

Static IR drop and current density
----------------------------------

* VDD: 0.170% (2.03 mV) against 3%, worst instance ``_053076_``.
* VSS: 0.166% (1.99 mV) against 3%, worst instance ``clkbuf_0__000451_``.
* Worst current density of VDD: 50.6% of the limit on Metal1 (0.081 mA against 0.16 mA at 2088.51 513.34 to 2088.67 514.71, 0.16 um wide).
* Worst current density of VSS: 36.5% of the limit on Metal1 (0.0583 mA against 0.16 mA at 1825.85 359.60 to 1826.03 359.10, 0.16 um wide).

Physical checks
---------------

DRC: 0 markers. Antenna: 0 nets over the rule. LVS: 0 opens, 0 shorts.

Scan, layout and the project's checks
-------------------------------------

The scan check flushed a pattern through every chain of the final netlist:
8 chains of 1,055 registers and 2 lockup latches. The four-state check
found every output known after reset, and the latency check measured 7
cycles from the window to the accumulator on the routed netlist. The
abstract has 202 pins with 266 port shapes and 0 differences in size, pins,
layers or positions against release 1.3. The 22 port groups stay within
their budgets at both corners, the least margin +0.097 ns on the hold of the
``llr_*`` outputs at fast. ``make bad-inputs`` showed each check failing on
its broken input, the routed clock check on a tree with a weakened branch
(skew 1.186 ns) among them. The two stray-word runs passed in the same
clone (``make bench-runs``): ``stray_pairs`` with 63 blocks checked and
``stray_places`` with 53.

The stricter antenna deck (``make strict-antenna``) found 0 items in the
final GDS of a build of 74d7f23 in the working tree, whose final DEF and
netlist are byte-identical to those of this run; it was not run in the
clone. ``placed.png`` and ``routed.png`` were drawn from that build's final
DEF.

What was not run
----------------

The kit's density rules were not run on this GDS; the block carries no
metal fill. The project's mutant proofs and ``make broken-rtl`` were not
run. The final netlist was not compared with that of run 021, whose build
is gone.
