Run 016: release 1.3 with a balanced core clock tree
====================================================

Release 1.3 is commit 4864323. ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` ran in a fresh clone of that commit with an empty
build folder. It synthesized ``rtl/``, built the layout to GDS and the views,
ran the whole sign-off and then the project's checks: scan shift and
balance, the four-state check, latency, the routed clock trees, current
density, port timing, the abstract against that of release 1.2, the trace
comparison against the release 1.2 RTL, the proofs against the release 1.2
RTL by the equivalence tool and by the open prover, the power breakdown and
``make bad-inputs``. The whole target took 110 minutes, 50 of them in the
sign-off DRC with the kit's extra rules. ``signoff run --release`` ran on the
same build with its own output folder while the DRC of the first run was
still going, and took 13 minutes.

Verdicts::

    make signoff:  SIGNOFF OPEN eigg_eq (not signed off): 28 passed; open: mutants;
                   not applicable: frozen, rebuilt, levels, faults, record
    --release:     SIGNOFF FAIL eigg_eq (not signed off): 29 passed; failed: mutants;
                   not applicable: frozen, rebuilt, levels, faults

The power goal of the configuration, ``power_mw`` at most 63.0, passes with
60.52 mW. Under the release bars nothing may be open, so the mutant row
counts as a failure there. ``make signoff`` ended with exit status 2. The
project's routed clock check fails the skew at the slow corner, the proofs of
the equivalence tool and of the open prover leave the block and the slicer
unproved (below), and two steps of the target failed on the project's own
scripts:

* ``make bad-clock`` could not make its bad input, because the balance leaves
  the tree's buffers dont_touch and the script's swap of a leaf buffer stopped
  on ODB-0368. The script clears the mark first from commit 79550a5, and
  ``make bad-inputs`` with it then passed on this build: the routed clock
  check failed its bad input with a skew of 1.052 ns.
* ``make record`` found no routed clock logs, which were no longer in the
  layout's log folder when it ran. ``make routed-checks`` was run again on
  the build and found the stage stamps changed, most likely because the
  pictures had been drawn from the build during the run with
  ``NUM_CORES=4``, which every stamp holds. It rebuilt the layout from
  synthesis at 8 threads. The new DEF has the SHA-256 of the DEF that the
  sign-off runs read, KLayout's ``strmcmp`` found the new GDS equal to a copy
  of the signed GDS, and the routed clock check gave the same figures as in
  the run. ``make record`` and ``make bad-inputs`` then ran on that build.

Every other project check passed. Each DRC run noted that density was not
checked, and the release run left out the kit's extra DRC rules, as it does
for a release of over 10,000 cells.

What changed
------------

Against run 015 (commit dafc449) the RTL is the same and the flow balances
the core clock tree twice (``flow/clock_balance.tcl``): after the tree on the
placement estimate, and again on the global routes with incremental routing.
Each pass brings the registers within 0.06 ns below the latest one where it
can. A branch whose registers all lie below that window gets an
``sg13g2_buf_2`` ahead of its driver, as high in the tree as its spread
allows without passing the latest register, and early registers on a net
whose other loads are late get a delay buffer of their own. A branch that is
still early then takes a smaller driver while its registers stay within the
latest and their clock slew within 0.19 ns at the slow corner.

=======================  ===============  ===============
Pass                     Before           After
=======================  ===============  ===============
After the tree           1.964-2.112 ns   2.013-2.112 ns
On the global routes     1.802-2.003 ns   1.904-2.017 ns
=======================  ===============  ===============

The first pass added 88 delay buffers and took a driver one size down 552
times, the second 118 and 195. The ranges are the flow's own estimates at the
slow corner, over every register of the core clock. The routed spread is
wider than either estimate. After a common offset, the placement estimate
of each register's arrival stood within -0.08 to +0.05 ns of the routed one
on the layout of run 015, and the global routes' estimate within -0.04 to
+0.06 ns on the layout of the first trial below.

Trials of the balance
---------------------

Each trial was laid out from the release RTL in a build of its own and read
by the project's routed clock check at the slow corner and, where given, by
the sign-off command's power, clocks, slack and electrical checks.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Flow
     - Power, mW
     - Setup, ns
     - Hold, ns
     - Skew at slow, ns
     - Reading
   * - Run 015 (no balance)
     - 62.10
     - +0.780
     - +0.051
     - 0.225
     -
   * - Balance after the tree only, window 0.06 ns
     - 60.67
     - +0.676
     - +0.038
     - 0.192
     - routing widens the spread
   * - Balance after the tree and on the global routes, window 0.06 ns
     - 60.52
     - +0.817
     - +0.025
     - 0.161
     - taken, identical to run 016
   * - The same with a guard of 0.02 ns below the latest register and
       ``sg13g2_buf_1`` drivers
     - 
     - 
     - 
     - 0.176
     - worse
   * - The same, window 0.04 ns, at 6 threads
     - 
     - 
     - 
     - 0.197
     - worse

Options of the tree builder gave no better tree: ``-may_skew 0`` and
``-useful_skew 0`` left it as it was, ``-no_timing`` widened the spread after
the tree from 0.224 to 0.254 ns by an estimate of the placed tree, and a
bound of 0.06 ns narrowed it only to 0.203 ns. The run 016 layout is identical to the
taken trial, DEF for DEF.

The skew bound of 0.15 ns is still missed by 0.011 ns. A delay buffer takes
about 0.14 ns at the slow corner, more than the window, so a branch that lies
less than that below the latest can only be trimmed by a smaller driver, and
the earliest registers of run 016, the sample writer's data registers on two
leaves, already have ``sg13g2_buf_2`` drivers. The latest registers lie
behind one of the delay buffers, on a branch that routing made later than
the estimate that admitted the buffer.

Power before and after
----------------------

The breakdowns are ``015_power_breakdown.rst`` and
``016_power_breakdown.rst``, both written by ``scripts/power_breakdown.py``
from the sign-off run's power report on the same workload activity.

=================================  ========  ========  ========  =======
Class                              Run 014   Run 015   Run 016   Change
=================================  ========  ========  ========  =======
Clock tree buffers                 15.25     11.51     10.18     -1.33
Clock gates                        0.28      0.32      0.28      -0.04
Register clock pins (estimate)     14.76     10.28     10.28     0.00
Registers, other                   22.62     19.74     19.59     -0.15
Combinational logic                14.33     14.23     14.17     -0.06
SRAM macros                        6.01      6.01      6.01      0.00
Leakage                            0.02      0.02      0.01      -0.01
Total                              73.26     62.10     60.52     -1.58
=================================  ========  ========  ========  =======

All in mW, the change against run 015. The tree's 1,599 cells of the
builder and the leaves behind small gates draw 9.70 mW against 11.50 mW,
after 747 steps down in size, and the 206 delay buffers draw 0.47 mW. The
clock gates, the units and the SRAM accesses are those of run 015, whose
record gives each measure against its estimate. The repair buffers are 5,442
(1.32 mW), against 5,411 in run 015.

Against runs 013 and 015
------------------------

=============================  ===========  ===========  ===========
Figure                         Run 013      Run 015      Run 016
=============================  ===========  ===========  ===========
Power, workload run            74.22 mW     62.10 mW     60.52 mW
Clock power (sign-off figure)  16.41 mW     11.83 mW     10.46 mW
Setup slack, func slow         +0.723 ns    +0.780 ns    +0.817 ns
Hold slack, func fast          +0.055 ns    +0.051 ns    +0.072 ns
Hold slack, shift fast         +0.092 ns    +0.076 ns    +0.025 ns
Synthesized cells              56,950       56,855       56,855
Placed cells                   66,269       66,109       66,336
Utilization                    54.2%        54.1%        53.9%
Registers                      8,227        8,231        8,231
IR drop                        0.172%       0.142%       0.159%
Metal1 current, of the limit   38.5%        29.1%        29.7%
Core clock skew, slow          0.131 ns     0.225 ns     0.161 ns
Core clock skew, fast          0.059 ns     0.099 ns     0.076 ns
Clock slew, typical            ..           ..           124 ps
Scan chains                    1,027-1,033  1,028-1,029  1,028-1,029
Smallest port margin           +0.079 ns    +0.088 ns    +0.084 ns
Block time                     16,212       16,212       16,212
Mutants caught                 23 of 30     23 of 30     23 of 30
=============================  ===========  ===========  ===========

The hold of shift mode at the fast corner fell to +0.025 ns, on the crossing
from the register port's request to the first stage of its synchronizer,
where the tester clocks both trees together. Its margin rests on the two
trees' insertion, which the balance changed (capture on the core clock at
0.891 ns, launch on the control clock at 0.712 ns).

Function held
-------------

The trace comparison ran the twelve bench runs on the release 1.2 RTL,
taken from commit 4c7505a with its patch, and on ``rtl/``, and compared
every output at every edge of both clocks. All twelve are equal, with the
cycle counts of run 015::

    trace compare: 12 of 12 runs equal, PASS

The proofs from reset against the release 1.2 RTL gave, by the equivalence
tool::

    unit             verdict    seconds
    eigg_eq          undecided  691
    accumulator      proved     1
    despreader       proved     39
    llr_formatter    undecided  726
    reciprocal       proved     2
    respreader       proved     8
    scrambler        proved     2
    sequencer        undecided  650
    slicer           DIFFERENT  2

and by the open prover (Yosys and ABC's ``dprove``), for the modules that the
equivalence tool did not decide::

    unit               verdict    seconds
    slicer_respreader  undecided  1200
    llr_formatter      proved     78
    sequencer          proved     21

Seven of the eight changed modules are proved equal to release 1.2 from
reset. The slicer alone differs at ``decision[1]`` with its inputs free,
since its pipeline gate rests on the respreader never moving
``symbol_data`` without ``symbol_valid``, and the slicer together with the
respreader did not decide within 1,200 s. The whole block did not decide
within 900 s. These misses stay open, and the trace comparison and the bench
stand for the slicer over the twelve runs only. ``make bad-open-equivalence``
found the difference in a broken copy of the sequencer.

Worst setup paths, func mode, slow corner
-----------------------------------------

1. ``u_shuffle.lane_sample[11]$_DFF_PP0_`` to ``u_lane[0].u_mac.real1[12]$_DFF_PP0_``, slack +0.817 ns (clk)
   launch clock 2.075 ns, data arrival 7.631 ns over 29 stages, largest stage u_shuffle.lane_sample[11]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1) 0.679 ns, capture clock 8.910 ns, library time -0.326 ns.

2. ``u_shuffle.lane_sample[11]$_DFF_PP0_`` to ``u_lane[0].u_mac.imag1[12]$_DFF_PP0_``, slack +0.848 ns (clk)
   launch clock 2.075 ns, data arrival 7.602 ns over 30 stages, largest stage u_shuffle.lane_sample[11]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1) 0.679 ns, capture clock 8.911 ns, library time -0.324 ns.

3. ``u_shuffle.lane_sample[11]$_DFF_PP0_`` to ``u_lane[0].u_mac.imag1[10]$_DFF_PP0_``, slack +0.853 ns (clk)
   launch clock 2.075 ns, data arrival 7.593 ns over 29 stages, largest stage u_shuffle.lane_sample[11]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1) 0.679 ns, capture clock 8.905 ns, library time -0.323 ns.

4. ``u_shuffle.lane_sample[11]$_DFF_PP0_`` to ``u_lane[0].u_mac.imag1[13]$_DFF_PP0_``, slack +0.888 ns (clk)
   launch clock 2.075 ns, data arrival 7.556 ns over 31 stages, largest stage u_shuffle.lane_sample[11]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1) 0.679 ns, capture clock 8.906 ns, library time -0.326 ns.

5. ``u_shuffle.lane_sample[11]$_DFF_PP0_`` to ``u_lane[0].u_mac.imag1[11]$_DFF_PP0_``, slack +0.888 ns (clk)
   launch clock 2.075 ns, data arrival 7.555 ns over 31 stages, largest stage u_shuffle.lane_sample[11]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1) 0.679 ns, capture clock 8.905 ns, library time -0.325 ns.

The macro reads of ``u_ss1``, the worst paths of run 015, are no longer
among the five.

Worst hold path of each mode and corner
---------------------------------------

* func, slow: ``u_sequencer.write_word[23]$_DFFE_PP0P_`` to ``u_ts.u_macro``, slack +0.216 ns (clk)
  launch clock 1.756 ns, data arrival 3.001 ns over 5 stages, largest stage hold17675/X (sg13g2_dlygate4sd3_1) 0.597 ns, capture clock 1.874 ns, library time +1.026 ns.

* func, typ: ``u_sequencer.write_word[23]$_DFFE_PP0P_`` to ``u_ts.u_macro``, slack +0.132 ns (clk)
  launch clock 1.116 ns, data arrival 1.887 ns over 5 stages, largest stage hold17675/X (sg13g2_dlygate4sd3_1) 0.376 ns, capture clock 1.189 ns, library time +0.621 ns.

* func, fast: ``desc_data[6]`` to ``u_desc_store.slot1[57]$_DFF_P_``, slack +0.072 ns (clk)
  input at the port 0.795 ns, data arrival 0.905 ns over 2 stages, largest stage input2029/X (sg13g2_buf_1) 0.102 ns, capture clock 0.895 ns, library time -0.112 ns.

* shift, slow: ``u_reg_port.transfer_req$_DFFE_PP0P_`` to ``u_reg_port.u_req_sync.first_stage$_DFF_PP0_``, slack +0.216 ns (clk)
  launch clock 1.685 ns, data arrival 2.054 ns over 2 stages, largest stage u_reg_port.transfer_req$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1) 0.368 ns, capture clock 2.048 ns, library time -0.260 ns.

* shift, typ: ``u_reg_port.transfer_req$_DFFE_PP0P_`` to ``u_reg_port.u_req_sync.first_stage$_DFF_PP0_``, slack +0.088 ns (clk)
  launch clock 1.056 ns, data arrival 1.287 ns over 2 stages, largest stage u_reg_port.transfer_req$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1) 0.229 ns, capture clock 1.311 ns, library time -0.162 ns.

* shift, fast: ``u_reg_port.transfer_req$_DFFE_PP0P_`` to ``u_reg_port.u_req_sync.first_stage$_DFF_PP0_``, slack +0.025 ns (clk)
  launch clock 0.712 ns, data arrival 0.865 ns over 2 stages, largest stage u_reg_port.transfer_req$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1) 0.151 ns, capture clock 0.891 ns, library time -0.102 ns.

Clock trees
-----------

From the project's routed clock check on the final database at each corner,
over every register clock pin (the macros apart), with the sign-off run's
parasitics scaled to the corner.

==========  ======  =========  ===========  ==================  ======
Clock       Corner  Registers  Skew         Insertion, mean     Range
==========  ======  =========  ===========  ==================  ======
clk         slow    8,239      0.161 ns     1.888 ns            1.793 to 1.954 ns
clk         fast    8,239      0.076 ns     0.756 ns            0.708 to 0.784 ns
ctrl_clk    slow    85         0.005 ns     1.773 ns            1.771 to 1.775 ns
ctrl_clk    fast    85         0.003 ns     0.744 ns            0.742 to 0.745 ns
==========  ======  =========  ===========  ==================  ======

The skew at slow runs from ``u_sample_writer.write_data[46]`` to
``u_window.staged_word[38]``. The seven macros' clocks stand between 0.113
and 0.200 ns ahead of the registers' mean at slow, within the 0.214 ns that
the check allows; ``u_cb1`` has the least room. The largest clock slew at a
register is 124 ps at the typical corner, within sign-off's 150 ps.

Scan, layout and the project's checks
-------------------------------------

The scan check flushed a pattern through every chain of the final netlist:
8 chains of 1,028 or 1,029 registers, 8,231 registers and 2 lockup latches
in all. The four-state check found every output known 18,176 core cycles
after reset, and the latency check measured 7 cycles from the window to the
accumulator on the routed netlist. Current density reaches 29.7% of the
Metal1 limit (VSS), and the static drop is 0.159% on VDD and 0.134% on VSS.
The abstract has 202 pins with 266 port shapes and 0 differences in size,
pins, layers or positions against the abstract of release 1.2. The 22 port
groups stay within their budgets at both corners, and the smallest margin is
+0.084 ns, the early margin of the ``scan_*`` inputs on ``ctrl_clk`` at the
fast corner.

The stricter antenna deck (``make strict-antenna``, 15 minutes) found 0 items
in the final GDS of run 016, and 0 in that of run 015.

The kit's density rules (``make density``, about 10 minutes) fail on the
block, which carries no metal fill:

==========  ========  =========
Layer       Density   Minimum
==========  ========  =========
Activ       32.9%     35%
GatPoly     23.2%     15%
Metal1      26.0%     35%
Metal2      12.1%     35%
Metal3      15.8%     35%
Metal4      13.3%     35%
Metal5      13.0%     35%
TopMetal1   9.6%      25%
TopMetal2   0.0%      25%
==========  ========  =========

The rules that fail are these global minima and the fill rules (``M1.j`` to
``M5.j``, ``TM1.c``, ``TM2.c``, ``AFil.g``, ``M1Fil.h`` to ``M5Fil.h``). The
chip's fill has to meet them; the integration notes say so.

Mutants
-------

The draw catches 23 of 30 over all modules and 18 of 20 in control logic, as
in run 015, with the same survivors. ``tb/README.rst``, section Surviving
mutants, gives for each the reason why no legal input can show it at an
output, mutant 12 included: no symbol is in flight at a rebuild start. No
survivor only holds a new clock gate open.

What was not run
----------------

The project's mutant proofs were not run on the release 1.3 RTL. The causes
of the 5,442 setup repair buffers were not traced, and the ``sg13g2_buf_1``
of 0.935 ns on the worst path of run 012 was not mended at its cause. The
open prover did not try the whole block, which has two clocks.
