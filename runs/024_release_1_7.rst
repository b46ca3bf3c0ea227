Run 024: release 1.7
====================

Release 1.7 is commit a3f493f: the pairing of commit f73700f (Eigg-EQ
Specification, section Release 1.7) and a clock trim stage that holds both
clock trees under the routed insertion bound. ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` ran in a fresh clone of a3f493f beside the locked
files, with an empty build folder, in about 80 minutes. ``make signoff``
exited 0: every project step passed, the routed clock check at both corners
among them.

Verdicts::

    make signoff:  SIGNOFF OPEN eigg_eq (not signed off): 28 passed; open: mutants;
                   not applicable: frozen, rebuilt, levels, faults, record
    --release:     SIGNOFF FAIL eigg_eq (not signed off): 29 passed; failed: mutants;
                   not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/eigg_eq.toml --release`` then ran on the same build
in the same clone, brought to dcf3763, which adds the ``runs/signoff.csv``
that this run wrote and the pictures. Its lock check passed, its record
check found all 16 figures as recorded, and mutants, where the release bars
count the open mutant score as a failure, was its only failed check.

The goals pass: ``period_ns`` 6.0 (at most 6.0) and ``power_mw`` 72.79
(at most 75.0). Mutants: 24 of 30 over all modules (26 needed) and 18 of 20
in control logic, the draw of run 023 with the same survivors (Testbench,
section Surviving mutants).

What changed against run 023
----------------------------

Up to the routed database the run repeats run 023: synthesis gives the
same 59,009 cells, and the clock trim stage finds the same routed tree,
2.1375 ns at its latest register. The stage then
takes the inner buffer of the chain at the head of the core tree and one
delay cell of the control tree out, places and routes them incrementally,
and trims the spread as before. From the log of the stage::

    Clock trim: routed, core registers at 1.9716 to 2.1375 ns, control registers' mean 2.2367 ns
    Clock trim: chain at the head of the core tree: clkbuf_0_clk clkbuf_1_0_0_clk clkbuf_2_0_0_clk; taken out: clkbuf_1_0_0_clk
    Clock trim: chain taken out, core registers at 1.8501 to 2.0160 ns, mean 2.0310 ns, control registers' mean 2.2367 ns
    Clock trim: control delay cells taken out: control_clock_delay_13083
    Clock trim: routed, registers at 1.8501 to 2.0160 ns, spread 0.1659 ns
    Clock trim: pass 1, 60 drivers to change
    Clock trim: trimmed and routed at pass 1, registers at 1.8774 to 2.0175 ns, spread 0.1401 ns
    Clock trim: pass 2, 2 drivers to change
    Clock trim: trimmed and routed at pass 2, registers at 1.8791 to 2.0127 ns, spread 0.1336 ns

The trim's passes size the same 60 and 2 drivers as in run 023, 0.12 ns
earlier. The final DEF and netlist are byte-identical to those of the build
of a3f493f in the working tree on which the stage was tried.

Figures
-------

=============================  ===========  ===========
Figure                         Run 023      Run 024
=============================  ===========  ===========
Power, workload run            72.81 mW     72.79 mW
Clock tree (power breakdown)   ..           13.78 mW
Setup slack, func slow         +0.087 ns    +0.087 ns
Hold slack, func fast          +0.052 ns    +0.052 ns
Hold slack, shift fast         +0.056 ns    +0.000 ns
Placed cells                   68,924       68,922
Utilization                    55.0%        55.0%
IR drop, VDD                   0.160%       0.215%
IR drop, VSS                   0.156%       0.156%
Metal1 current, of the limit   45.8%        45.8%
Core clock skew, slow          0.134 ns     0.134 ns
Core clock skew, fast          0.090 ns     0.090 ns
Core insertion, slow           2.001-2.134  1.879-2.013
Control insertion, slow        2.127-2.132  1.936-1.941
Memory clock lead, slow        0.54-0.65    0.54-0.65
Scan registers                 8,444        8,444
Smallest port margin           ..           +0.104 ns
Mutants caught                 24 of 30     24 of 30
=============================  ===========  ===========

Routed clock check
------------------

Every bound of the routed clock check passes at both corners::

    PASS  utilization 55.0% of 3100605 um2 (68790 cells and macros), at most 56.0%
    PASS  clk at slow: skew 0.134 ns over 8452 registers (u_despreader.gref_i[2]$_DFFE_PP0P_/CLK to u_sequencer.raw_imag[19]$_DFFE_PP0P_/CLK), at most 0.15 ns
    PASS  clk at slow: insertion delay 1.879 to 2.013 ns, mean 1.944 ns, at most 2.100 ns
    PASS  ctrl_clk at slow: insertion delay 1.936 to 1.941 ns, mean 1.939 ns, at most 2.100 ns
    PASS  clk at fast: skew 0.090 ns over 8452 registers (spare_band_2_10_flop_0/CLK to u_sequencer.raw_imag[19]$_DFFE_PP0P_/CLK), at most 0.15 ns
    PASS  clk at fast: insertion delay 0.760 to 0.850 ns, mean 0.808 ns, at most 2.100 ns
    PASS  ctrl_clk at fast: insertion delay 0.813 to 0.815 ns, mean 0.814 ns, at most 2.100 ns

The seven memories lead the registers' mean by 0.535 to 0.653 ns at slow,
within 0.292 to 0.777 ns, and by 0.207 to 0.258 ns at fast: the chain's
buffer feeds the memories' branches as well, so the leads are those of run
023. The control tree's mean is 1.939 ns at slow against the core tree's
1.944 ns, and 0.814 ns at fast against 0.808 ns.

Function against release 1.5
----------------------------

The trace comparison and the proofs ran as part of ``make signoff``::

    trace compare: 12 of 12 runs equal, 0 differ as declared, 0 new, 0 dropped, PASS
    every module that differs from the golden's rtl/ is proved or changed on purpose (4 files changed, 4 modules declared)

Worst setup paths, func mode, slow corner
-----------------------------------------

1. ``u_shuffle.lane_operand[150]$_DFF_PP0_`` to ``u_lane[7].u_mac.imag1[13]$_DFF_PP0_``, slack +0.087 ns (clk)
   launch clock 2.146 ns, data arrival 7.312 ns over 26 stages, largest stage u_shuffle.lane_operand[150]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1) 0.723 ns, capture clock 7.886 ns, library time -0.343 ns.

2. ``u_shuffle.lane_sample[150]$_DFF_PP0_`` to ``u_lane[7].u_mac.real1[13]$_DFF_PP0_``, slack +0.105 ns (clk)
   launch clock 2.147 ns, data arrival 7.285 ns over 26 stages, largest stage u_shuffle.lane_sample[150]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1) 0.678 ns, capture clock 7.886 ns, library time -0.352 ns.

3. ``u_shuffle.lane_operand[150]$_DFF_PP0_`` to ``u_lane[7].u_mac.imag1[35]$_DFF_PP0_``, slack +0.108 ns (clk)
   launch clock 2.146 ns, data arrival 7.291 ns over 28 stages, largest stage u_shuffle.lane_operand[150]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1) 0.723 ns, capture clock 7.886 ns, library time -0.342 ns.

4. ``u_shuffle.lane_operand[150]$_DFF_PP0_`` to ``u_lane[7].u_mac.imag1[16]$_DFF_PP0_``, slack +0.109 ns (clk)
   launch clock 2.146 ns, data arrival 7.304 ns over 26 stages, largest stage u_shuffle.lane_operand[150]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1) 0.723 ns, capture clock 7.891 ns, library time -0.333 ns.

5. ``u_shuffle.lane_operand[150]$_DFF_PP0_`` to ``u_lane[7].u_mac.imag1[15]$_DFF_PP0_``, slack +0.118 ns (clk)
   launch clock 2.146 ns, data arrival 7.289 ns over 27 stages, largest stage u_shuffle.lane_operand[150]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1) 0.723 ns, capture clock 7.892 ns, library time -0.341 ns.

Worst hold path of each mode and corner
---------------------------------------

* func, slow: ``u_despreader.write_data[6]$_DFFE_PP0P_`` to ``u_ss0.u_macro``, slack +0.250 ns (clk)
  launch clock 1.931 ns, data arrival 2.628 ns over 3 stages, largest stage u_despreader.write_data[6]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1) 0.446 ns, capture clock 1.475 ns, library time +0.909 ns.

* func, typ: ``u_despreader.write_data[6]$_DFFE_PP0P_`` to ``u_ss0.u_macro``, slack +0.128 ns (clk)
  launch clock 1.247 ns, data arrival 1.653 ns over 3 stages, largest stage u_despreader.write_data[6]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1) 0.269 ns, capture clock 0.973 ns, library time +0.540 ns.

* func, fast: ``u_despreader.write_data[6]$_DFFE_PP0P_`` to ``u_ss0.u_macro``, slack +0.051 ns (clk)
  launch clock 0.850 ns, data arrival 1.115 ns over 3 stages, largest stage u_despreader.write_data[6]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1) 0.175 ns, capture clock 0.680 ns, library time +0.362 ns.

* shift, slow: ``u_reg_port.transfer_req$_DFFE_PP0P_`` to ``u_reg_port.u_req_sync.first_stage$_DFF_PP0_``, slack +0.254 ns (clk)
  launch clock 1.843 ns, data arrival 2.223 ns over 2 stages, largest stage u_reg_port.transfer_req$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1) 0.379 ns, capture clock 2.163 ns, library time -0.243 ns.

* shift, typ: ``u_reg_port.transfer_req$_DFFE_PP0P_`` to ``u_reg_port.u_req_sync.first_stage$_DFF_PP0_``, slack +0.081 ns (clk)
  launch clock 1.155 ns, data arrival 1.392 ns over 2 stages, largest stage u_reg_port.transfer_req$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1) 0.235 ns, capture clock 1.415 ns, library time -0.154 ns.

* shift, fast: ``u_reg_port.transfer_req$_DFFE_PP0P_`` to ``u_reg_port.u_req_sync.first_stage$_DFF_PP0_``, slack +0.000 ns (clk)
  launch clock 0.780 ns, data arrival 0.936 ns over 2 stages, largest stage u_reg_port.transfer_req$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1) 0.155 ns, capture clock 0.983 ns, library time -0.098 ns.

The hold of the shift mode at fast is 0.1 ps: the sign-off figure is
+0.000104 ns. The path crosses from the control port's ``transfer_req`` to
the first stage of the core's request synchronizer, with both clocks from
the tester. The control delay cell that the clock trim stage took out moved
the control tree earlier against the core tree: the sign-off's mean clock
arrivals at fast put it 0.093 ns ahead of the core tree, against 0.032 ns
in run 023, where the same path had +0.056 ns.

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
     - 0.215%
     - 2.58 mV
     - 3%
     - ``clkbuf_0_clk``
   * - VSS
     - 0.156%
     - 1.87 mV
     - 3%
     - ``clkbuf_3_4_0_clk``

* Worst current density of VDD: 45.8% of the limit on Metal1 (0.0732 mA against 0.16 mA at 1926.98 476.28 to 1927.04 475.61, 0.16 um wide).
* Worst current density of VSS: 33.7% of the limit on Metal1 (0.0539 mA against 0.16 mA at 1763.14 593.02 to 1763.34 593.46, 0.16 um wide).

Physical checks
---------------

DRC: 0 markers. Antenna: 0 nets over the rule. LVS: 0 opens, 0 shorts.

Scan, layout and the project's checks
-------------------------------------

The scan check flushed a pattern through every chain of the final netlist:
8 chains of 1,055 and 1,056 registers, 8,444 in all, and 2 lockup latches.
The four-state check found every output known after reset, and the latency
check measured 7 cycles from the window to the accumulator on the routed
netlist. The abstract has 202 pins with 266 port shapes and 0 differences in
size, pins, layers or positions against release 1.3. The 22 port groups
stay within their budgets at both corners, the least margin +0.104 ns on the
hold of the ``llr_*`` outputs at fast. ``make bad-inputs`` showed each check
failing on its broken input, the routed clock check on a tree with a
weakened branch among them. ``make bench-runs`` passed in the clean clone
of CI: ``stray_pairs`` with 63 blocks checked, ``stray_places`` with 55,
``stray_twice`` with 304 and ``stray_losses`` with 268.

The stricter antenna deck (``make strict-antenna``) found 0 items in the
final GDS of a build of a3f493f's flow in the working tree, whose final DEF
and netlist are byte-identical to those of this run; it was not run in the
clone. ``placed.png`` and ``routed.png`` were drawn from that build's final
DEF. ``make broken-rtl`` ran on the working tree at commit d811339, whose
RTL is that of this run: all 42 broken copies failed their runs as named.

What was not run
----------------

The kit's density rules were not run on this GDS; the block carries no
metal fill. The project's mutant proofs were not run on this RTL. The final
netlist was not compared with that of run 022.
