Run 019: release 1.4, the 166.7 MHz grade
==========================================

Release 1.4 is commit 119ddad. ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` ran in a fresh clone of that commit with an empty
build folder, in 69 minutes. It built the layout from ``rtl/``,
``constraints/`` and the flow at a core clock of 6.0 ns, ran the sign-off,
the project's routed checks, port timing, the abstract against release 1.3,
the trace comparison and the proofs against release 1.3 with their summary,
the power breakdown, ``make bad-inputs`` and ``make record``, and every step
passed. ``signoff run --release`` then ran on the same build, in 14
minutes. The final DEF equals that of trial 5 of run 018 byte for byte.

Verdicts::

    make signoff:  SIGNOFF OPEN eigg_eq (not signed off): 28 passed; open: mutants;
                   not applicable: frozen, rebuilt, levels, faults, record
    --release:     SIGNOFF FAIL eigg_eq (not signed off): 29 passed; failed: mutants;
                   not applicable: frozen, rebuilt, levels, faults

The goals of the configuration pass: ``period_ns`` 6.0 (at most 6.0),
``power_mw`` 72.54 (at most 75.0), the block time and the die area. The
locked bench ran its sixteen items at 6.0 ns, and the lock check passed.
The mutant score stays at 23 of 30 over all modules and 18 of 20 in
control logic, the only open check.

From the baseline to the release
--------------------------------

The baseline (run 018) laid out the release 1.3 sources and flow at 6.0 ns.
At global route only the SRAM reads failed, 173 endpoints, worst
-0.206 ns, total -10.38 ns, all from the macros' ``A_DOUT`` into their
wrapper registers. No core path, port, crossing, clock gate enable or macro
input failed, and within 0.6 ns of failing there were 478 register paths
and 14 port paths, none at a clock gate.

Each fix and what it changed, from the trials of run 018:

=============================================  ====================================================
Fix                                            Figure
=============================================  ====================================================
Memory clock lead, 0.55 ns planned at slow     173 failing reads to 0 at global route; read setup
                                               at sign-off +0.121 to +0.527 ns
Control tree's root delay in smaller steps     shift hold at fast -0.007 to +0.040 ns
Loads repaired on global routes with 15%       the 301.1 fF load within 300 fF, electrical passes
Late branches on larger drivers first          routed insertion at slow 2.180 to 2.028 ns, within
                                               2.1 ns
Memory buffers sized on the global routes,     leads 0.50 to 0.82 ns (two over the bound) to 0.36
hold repaired after                            to 0.64 ns at slow
=============================================  ====================================================

No RTL, register or port fix was needed, so the RTL equals release 1.3's,
the block time stays 16,212 cycles and the latency 7 cycles. The
``rebuffer`` cells of the placement and the ABC script were left as they
are.

Against run 017
---------------

=============================  ===========  ===========
Figure                         Run 017      Run 019
=============================  ===========  ===========
Core clock                     7.142 ns     6.0 ns
Power, workload run            60.63 mW     72.54 mW
Power, run 017 at 6.0 ns       72.16 mW     72.54 mW
Clock power (sign-off figure)  10.57 mW     13.56 mW
Setup slack, func slow         +0.831 ns    +0.127 ns
Hold slack, func fast          +0.073 ns    +0.047 ns
Hold slack, shift fast         +0.025 ns    +0.040 ns
Synthesized cells              56,855       58,173
Placed cells                   66,336       67,657
Utilization                    53.9%        54.4%
Registers                      8,231        8,231
IR drop, VDD                   0.159%       0.182%
Metal1 current, of the limit   31.8%        41.9%
Core clock skew, slow          0.133 ns     0.146 ns
Core clock skew, fast          0.077 ns     0.100 ns
Core insertion, slow (mean)    1.885 ns     1.944 ns
Memory clock lead, slow        0.11-0.20    0.36-0.64
Scan chains                    1,028-1,029  1,028-1,029
Smallest port margin           +0.084 ns    +0.090 ns
Block time                     16,212       16,212
Mutants caught                 23 of 30     23 of 30
=============================  ===========  ===========

The worst setup paths are now the reads of ``u_ts``, whose clock leads the
registers' mean by the least (0.362 ns at slow). The smallest port margin
is the hold of the ``llr_*`` outputs at the fast corner.

Power
-----

The breakdown is ``019_power_breakdown.rst``, written by
``scripts/power_breakdown.py`` from this run's power report, activity and
final netlist. Against run 017 with every dynamic figure scaled by
7.142 / 6.0:

==================================  ===============  =======  =======
Class                               Run 017 scaled   Run 019  Change
==================================  ===============  =======  =======
Clock tree buffers                  12.24            13.20    +0.96
Clock gates                         0.33             0.36     +0.03
Register clock pins (estimate)      12.24            12.22    -0.02
Registers, other                    23.32            22.59    -0.73
Combinational logic                 16.87            17.01    +0.14
SRAM macros                         7.15             7.15     0.00
Leakage                             0.01             0.02     +0.01
Total                               72.16            72.55    +0.39
==================================  ===============  =======  =======

All in mW. The power goal of 75.0 mW leaves 2.46 mW. The fixes cost about
what they were expected to: the seven memory clock cells draw 0.052 mW and
the three delay cells at the control tree's root 0.009 mW, close to a leaf
buffer each. The tree's buffers draw 0.96 mW more than scaled because the
tree builder made 1,712 buffers on this placement against 1,581 in run 017,
and the routed trim sized 197 drivers against 27. The balance's 159 delay
buffers draw 0.49 mW (206 and 0.47 mW in run 017). The registers draw
0.73 mW less than scaled; the run did not trace that to a cause.

Function held
-------------

The trace comparison ran the twelve bench runs on ``rtl/`` of commit
1a6f3b5 (release 1.3) and on ``rtl/``, and compared every output at every
edge of both clocks::

    reference: rtl/ of 1a6f3b5; candidate: rtl
    PASS  workload: 102513 clk, 30754 ctrl_clk cycles compared, equal
    trace compare: 12 of 12 runs equal, PASS

The equivalence tool proved the block equal to release 1.3 from reset in
14 s, and no module differs::

    eigg_eq          proved         14
    the table is written, 0 modules changed; make release-proofs weighs it
    modules that differ from the golden: none
    PASS  0 modules differ from the golden's rtl/; every file equal byte for byte (23 files)

``make bad-inputs`` showed each check failing on its broken input, the
routed clock check on a memory hung on the clock pin's own net among them
(1.935 ns ahead of the registers' mean against at most 0.793 ns).

The sections below are written by ``scripts/run_record.py`` from this run's
sign-off reports, routed clock reports and current-density report.

Worst setup paths, func mode, slow corner
-----------------------------------------

1. ``u_ts.u_macro`` to ``u_ts.read_data[13]$_DFF_P_``, slack +0.128 ns (clk)
   launch clock 1.722 ns, data arrival 7.308 ns over 2 stages, largest stage u_ts.u_macro/A_DOUT[13] (RM_IHPSG13_1P_256x48_c2_bm_bist) 5.586 ns, capture clock 7.859 ns, library time -0.320 ns.

2. ``u_ts.u_macro`` to ``u_ts.read_data[18]$_DFF_P_``, slack +0.128 ns (clk)
   launch clock 1.722 ns, data arrival 7.305 ns over 2 stages, largest stage u_ts.u_macro/A_DOUT[18] (RM_IHPSG13_1P_256x48_c2_bm_bist) 5.582 ns, capture clock 7.857 ns, library time -0.321 ns.

3. ``u_ts.u_macro`` to ``u_ts.read_data[19]$_DFF_P_``, slack +0.128 ns (clk)
   launch clock 1.722 ns, data arrival 7.307 ns over 2 stages, largest stage u_ts.u_macro/A_DOUT[19] (RM_IHPSG13_1P_256x48_c2_bm_bist) 5.585 ns, capture clock 7.859 ns, library time -0.320 ns.

4. ``u_ts.u_macro`` to ``u_ts.read_data[15]$_DFF_P_``, slack +0.129 ns (clk)
   launch clock 1.722 ns, data arrival 7.306 ns over 2 stages, largest stage u_ts.u_macro/A_DOUT[15] (RM_IHPSG13_1P_256x48_c2_bm_bist) 5.584 ns, capture clock 7.859 ns, library time -0.320 ns.

5. ``u_ts.u_macro`` to ``u_ts.read_data[21]$_DFF_P_``, slack +0.129 ns (clk)
   launch clock 1.722 ns, data arrival 7.306 ns over 2 stages, largest stage u_ts.u_macro/A_DOUT[21] (RM_IHPSG13_1P_256x48_c2_bm_bist) 5.583 ns, capture clock 7.859 ns, library time -0.321 ns.

Worst hold path of each mode and corner
---------------------------------------

* func, slow: ``desc_last`` to ``u_desc_store.discarding$_DFFE_PP1P_``, slack +0.264 ns (clk)
  input at the port 1.934 ns, data arrival 2.232 ns over 4 stages, largest stage input2033/X (sg13g2_buf_8) 0.133 ns, capture clock 2.157 ns, library time -0.239 ns.

* func, typ: ``desc_last`` to ``u_desc_store.discarding$_DFFE_PP1P_``, slack +0.121 ns (clk)
  input at the port 1.242 ns, data arrival 1.424 ns over 4 stages, largest stage input2033/X (sg13g2_buf_8) 0.080 ns, capture clock 1.398 ns, library time -0.146 ns.

* func, fast: ``desc_data[29]`` to ``u_desc_store.word0[29]$_DFF_P_``, slack +0.047 ns (clk)
  input at the port 0.843 ns, data arrival 0.983 ns over 3 stages, largest stage hold18152/X (sg13g2_dlygate4sd1_1) 0.086 ns, capture clock 0.987 ns, library time -0.100 ns.

* shift, slow: ``desc_last`` to ``u_desc_store.discarding$_DFFE_PP1P_``, slack +0.264 ns (clk)
  input at the port 1.934 ns, data arrival 2.232 ns over 4 stages, largest stage input2033/X (sg13g2_buf_8) 0.133 ns, capture clock 2.157 ns, library time -0.239 ns.

* shift, typ: ``desc_last`` to ``u_desc_store.discarding$_DFFE_PP1P_``, slack +0.121 ns (clk)
  input at the port 1.242 ns, data arrival 1.424 ns over 4 stages, largest stage input2033/X (sg13g2_buf_8) 0.080 ns, capture clock 1.398 ns, library time -0.146 ns.

* shift, fast: ``u_reg_port.transfer_req$_DFFE_PP0P_`` to ``u_reg_port.u_req_sync.first_stage$_DFF_PP0_``, slack +0.040 ns (clk)
  launch clock 0.793 ns, data arrival 0.950 ns over 2 stages, largest stage u_reg_port.transfer_req$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1) 0.155 ns, capture clock 0.962 ns, library time -0.102 ns.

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
     - 0.182%
     - 2.18 mV
     - 3%
     - ``clkbuf_0__000457_``
   * - VSS
     - 0.171%
     - 2.05 mV
     - 3%
     - ``_051943_``

* Worst current density of VDD: 31.1% of the limit on Metal1 (0.0498 mA against 0.16 mA at 1985.32 332.64 to 1985.46 333.27, 0.16 um wide).
* Worst current density of VSS: 41.9% of the limit on Metal1 (0.067 mA against 0.16 mA at 1936.37 441.83 to 1936.52 442.63, 0.16 um wide).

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
     - 1.882 to 2.028 ns
     - 1.944 ns
     - 0.146 ns
     - 8239
   * - ctrl_clk
     - slow
     - 1.982 to 1.988 ns
     - 1.985 ns
     - 0.006 ns
     - 85
   * - clk
     - fast
     - 0.740 to 0.840 ns
     - 0.795 ns
     - 0.100 ns
     - 8239
   * - ctrl_clk
     - fast
     - 0.828 to 0.831 ns
     - 0.829 ns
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
     - 0.469 ns
     - 0.198 ns
     - +0.353 ns
     - +1.604 ns
     - +0.160 ns
   * - ``u_cb1``
     - 0.637 ns
     - 0.270 ns
     - +0.527 ns
     - +1.089 ns
     - +0.365 ns
   * - ``u_cb2``
     - 0.500 ns
     - 0.204 ns
     - +0.407 ns
     - +1.697 ns
     - +0.147 ns
   * - ``u_cb3``
     - 0.467 ns
     - 0.168 ns
     - +0.306 ns
     - +1.689 ns
     - +0.227 ns
   * - ``u_ss0``
     - 0.564 ns
     - 0.224 ns
     - +0.332 ns
     - +3.933 ns
     - +0.061 ns
   * - ``u_ss1``
     - 0.510 ns
     - 0.189 ns
     - +0.223 ns
     - +2.563 ns
     - +0.136 ns
   * - ``u_ts``
     - 0.362 ns
     - 0.152 ns
     - +0.121 ns
     - +4.130 ns
     - +0.121 ns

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
8 chains of 1,028 or 1,029 registers and 2 lockup latches. The scan order
is generated anew with the layout. The four-state check found every output
known 18,176 core cycles after reset, and the latency check measured 7
cycles from the window to the accumulator on the routed netlist. The
abstract has 202 pins with 266 port shapes and 0 differences in size, pins,
layers or positions against release 1.3, and the antenna figures of 199
pins differ. The 22 port groups stay within their budgets at both corners
at 6.0 ns.

The stricter antenna deck (``make strict-antenna``, 17 minutes at 4 threads)
found 0 items in the final GDS of run 019.

What was not run
----------------

The kit's density rules were not run on this GDS; the block carries no
metal fill, and they failed on release 1.3 (run 016). The project's mutant
proofs were not run on this RTL, which equals release 1.3's. The open
prover had no unit to run, since no module changed.
