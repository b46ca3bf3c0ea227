Run 015: release 1.3, power recovery on a new layout
====================================================

Release 1.3 is commit dafc449. ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` ran in a fresh clone of that commit with an empty
build folder. It synthesized ``rtl/``, built the layout to GDS and the views,
ran the whole sign-off and then the project's checks: scan shift and
balance, the four-state check, latency, the routed clock trees, current
density, port timing, the abstract against that of release 1.2, the trace
comparison against the release 1.2 RTL, the proofs against the release 1.2
RTL, the power breakdown and ``make bad-inputs``. It took 82 minutes, 52 of them in the DRC, which ran the kit's extra rules. ``signoff run
--release`` then ran on the same build with its own output folder.

Verdicts::

    make signoff:  SIGNOFF OPEN eigg_eq (not signed off): 28 passed; open: mutants;
                   not applicable: frozen, rebuilt, levels, faults, record
    --release:     SIGNOFF FAIL eigg_eq (not signed off): 29 passed; failed: mutants;
                   not applicable: frozen, rebuilt, levels, faults

The power goal of the configuration, ``power_mw`` at most 63.0, passes with
62.10 mW. Under the release bars nothing may be open, so the mutant row
counts as a failure there. ``make signoff`` ended with exit status 2: the project's routed clock check
fails the skew at the slow corner, and the proofs against release 1.2 did
not decide (below). Every other project check passed, and ``make
bad-inputs`` saw each check fail on its broken input. The release run left
out the kit's extra DRC rules, as it does for a release of over 10,000
cells, and noted so; every DRC run noted that density was not checked.

What changed
------------

The RTL of release 1.2 was folded into ``rtl/`` first (run 014 is its
baseline). Release 1.3 then puts 1,751 registers that load rarely behind thirteen new
clock gates and one that release 1.2 had: three in the despreader, five in
the sequencer (the existing descriptor gate among them), two in the slicer,
and one each in the accumulator, reciprocal, LLR formatter, respreader and
scrambler (Eigg-EQ Specification, section Power). The
accumulator, reciprocal, slicer, respreader and scrambler take ``scan_en``
as a new input for their gates' test enable. No output, register of the
register port or phase length changes. The flow changes in one place: the
clock tree's trunk takes ``sg13g2_buf_8`` under the ``sg13g2_buf_16`` root.
The outline, macro places and orientations, pins, supply straps and feed
points, the eight chains and the 93 spare clusters are those of release 1.1.

Trial layouts
-------------

Each trial was laid out from the sources named, in a build of its own, and
read by the sign-off command's power, clocks and slack checks and, where
given, the project's routed clock check at the slow corner. They are the
attempts at the power goal, in order.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 22

   * - Sources and flow
     - Power, mW
     - Setup, ns
     - Hold, ns
     - Skew at slow, ns
     - Reading
   * - Run 014 (the baseline)
     - 73.26
     - +0.772
     - +0.051
     - 0.181
     - 
   * - Run 014, ``sg13g2_buf_8`` in the trunk
     - 71.94
     - 
     - 
     - 
     - 1.3 mW from the trunk alone
   * - Gates in the despreader, accumulator, reciprocal, LLR formatter,
       slicer and respreader
     - 65.32
     - +0.779
     - +0.059
     - 
     - 7.9 mW
   * - The same and the sequencer's gates
     - 62.52
     - +0.552
     - +0.038
     - 0.173
     - below the goal by 0.5 mW
   * - The same, tree bound 0.06 ns
     - 62.97
     - +0.082
     - +0.054
     - 0.224
     - a tighter bound gave more skew
   * - The same, tree bound 0.04 ns
     - 64.80
     - -0.104
     - +0.036
     - 0.138
     - skew met, setup and power lost
   * - Every gate (the release RTL), the release 1.2 tree
     - 63.28
     - +0.745
     - +0.033
     - 0.224
     - the scrambler's gate moved the tree; over the goal
   * - Every gate, ``sg13g2_buf_8`` in the trunk (the release flow)
     - 62.10
     - +0.780
     - +0.051
     - 0.225
     - taken
   * - The same, tree bound 0.04 ns
     - 62.01
     - +0.792
     - +0.031
     - 0.200
     - skew still over the bound
   * - The release flow and power recovery on the routed database
     - 62.00
     - -0.088
     - +0.076
     - 0.225
     - 1,541 cells sized down for 0.10 mW; setup lost in sign-off

The trials of release 1.3 came from commits between ef70143 and dafc449, in
the order of the table; the last four share the release RTL.

The spread between trials that differ in little is large. Adding the
scrambler's gate, whose 59 flops were estimated at 0.38 mW, raised the power
of its trial by 0.76 mW, because the whole tree was built anew. The
release's 62.10 mW stands 0.90 mW under the goal, about one such spread, so a
change of the sources or the flow can take it over the goal again without a
change of function. The release flow gave the same figures at 7 and at 8 threads.

Power before and after
----------------------

The breakdowns are ``014_power_breakdown.rst`` and
``015_power_breakdown.rst``, both written by ``scripts/power_breakdown.py``
from the sign-off run's power report on the same workload activity; the
activity of run 015 annotated 100% of its 234,235 pins.

=================================  ========  ========  =======
Class                              Run 014   Run 015   Change
=================================  ========  ========  =======
Clock tree buffers                 15.25     11.51     -3.74
Clock gates                        0.28      0.32      +0.04
Register clock pins (estimate)     14.76     10.28     -4.48
Registers, other                   22.62     19.74     -2.88
Combinational logic                14.33     14.23     -0.10
SRAM macros                        6.01      6.01      0.00
Leakage                            0.02      0.02      0.00
Total                              73.26     62.10     -11.16
=================================  ========  ========  =======

All in mW. The registers on the free-running clock fell from 1,955 with an
enable and 941 without (15.72 mW) to 474 and 674 (6.49 mW).

Each measure against its estimate in mW, from the units' rows of the two
breakdowns (a unit's flops and the logic that feeds them, without the clock
tree); the tree's estimate is that of its trunk alone:

==========================  =========  =========  ========
Unit                        Estimate   Measured   Gates
==========================  =========  =========  ========
Despreader                  3.22       2.59       3
Sequencer                   1.79       1.48       5
Slicer                      1.75       1.32       2
LLR formatter               1.18       0.91       1
Reciprocal                  0.81       0.68       1
Respreader                  0.42       0.34       1
Scrambler                   0.38       0.30       1
Accumulator                 0.33       0.28       1
Clock tree                  1.2        3.70       trunk
==========================  =========  =========  ========

The units' estimates counted about 5 uW for each flop and 30% more for the
tree below it; the units save 7.90 mW against 9.88 estimated, and the tree
3.70 mW, of which the trunk's smaller buffers account for about 1.2 mW.

The SRAM class from the access counts is 5.72 mW in both runs, against
6.01 mW in the sign-off figure's macro part. The counts are the same in both
runs (78,540 reads and 7,520 writes), since ``A_MEN`` and every access stay
as in release 1.2 (review finding D20).

Against run 013
---------------

=============================  ===========  ===========
Figure                         Run 013      Run 015
=============================  ===========  ===========
Power, workload run            74.22 mW     62.10 mW
Clock power (sign-off figure)  16.41 mW     11.83 mW
Setup slack, func slow         +0.723 ns    +0.780 ns
Hold slack, func fast          +0.055 ns    +0.051 ns
Hold slack, shift fast         +0.092 ns    +0.076 ns
Synthesized cells              56,950       56,855
Placed cells                   66,269       66,109
Utilization                    54.2%        54.1%
Registers                      8,227        8,231
IR drop                        0.172%       0.142%
Metal1 current, of the limit   38.5%        29.1%
Core clock skew, slow          0.131 ns     0.225 ns
Core clock skew, fast          0.059 ns     0.099 ns
Scan chains                    1,027-1,033  1,028-1,029
Smallest port margin           +0.079 ns    +0.088 ns
Block time                     16,212       16,212
Mutants caught                 23 of 30     23 of 30
=============================  ===========  ===========

The four registers more than in release 1.2 are the slicer's restart counter
and setup flag, which keep its pipeline gate open after a restart and after a
setup edge.

Function held
-------------

The trace comparison ran the twelve bench runs on the release 1.2 RTL,
taken from commit 4c7505a with its patch, and on ``rtl/``, and compared
every output at every edge of both clocks::

    PASS  workload: 102492 clk, 36600 ctrl_clk cycles compared, equal
    PASS  sweeps1: 94962 clk, 33911 ctrl_clk cycles compared, equal
    PASS  llr_stall: 129014 clk, 46071 ctrl_clk cycles compared, equal
    PASS  input_stall: 139897 clk, 49957 ctrl_clk cycles compared, equal
    PASS  core_reset: 138200 clk, 49351 ctrl_clk cycles compared, equal
    PASS  ctrl_reset: 81960 clk, 29268 ctrl_clk cycles compared, equal
    PASS  framing: 82463 clk, 29447 ctrl_clk cycles compared, equal
    PASS  registers: 52441 clk, 18726 ctrl_clk cycles compared, equal
    PASS  full_scale: 97801 clk, 34924 ctrl_clk cycles compared, equal
    PASS  channels: 235016 clk, 83924 ctrl_clk cycles compared, equal
    PASS  neighbours: 197890 clk, 70666 ctrl_clk cycles compared, equal
    PASS  head_miss: 215135 clk, 76824 ctrl_clk cycles compared, equal
    trace compare: 12 of 12 runs equal, PASS

The proofs from reset against the release 1.2 RTL gave::

    unit             verdict    seconds
    eigg_eq          undecided  766
    accumulator      proved     1
    despreader       proved     46
    llr_formatter    undecided  735
    reciprocal       proved     2
    respreader       proved     9
    scrambler        proved     2
    sequencer        undecided  624
    slicer           DIFFERENT  3

The whole block did not decide within its budget, and neither did the LLR
formatter nor the sequencer alone. The slicer alone differs at
``decision[1]``: with its inputs free, ``symbol_data`` can change without
``symbol_valid``, which the respreader never does, so the slicer's pipeline
gate holds only beside the respreader, and no proof of the two together was
run. The despreader, accumulator, reciprocal, respreader and scrambler are
proved equal to release 1.2 from reset, the last four with ``scan_en`` tied
to 0 in a wrapper that has the ports of release 1.2. The accumulator's proof
covers its saturation flag (review finding D22). The same proofs with the
clock gates read as enables gave the same verdicts. These misses are listed
as open, and the trace comparison and the bench stand for the undecided
modules over the twelve runs only.

Worst setup paths, func mode, slow corner
----------------------------------------~

1. ``u_ss1.u_macro`` to ``u_ss1.read_data[14]$_DFF_P_``, slack +0.780 ns (clk)
   launch clock 1.920 ns, data arrival 7.766 ns over 3 stages, largest stage u_ss1.u_macro/A_DOUT[14] (RM_IHPSG13_1P_256x48_c2_bm_bist) 5.670 ns, capture clock 8.897 ns, library time -0.319 ns.

2. ``u_ss1.u_macro`` to ``u_ss1.read_data[37]$_DFF_P_``, slack +0.884 ns (clk)
   launch clock 1.920 ns, data arrival 7.510 ns over 2 stages, largest stage u_ss1.u_macro/A_DOUT[37] (RM_IHPSG13_1P_256x48_c2_bm_bist) 5.590 ns, capture clock 8.859 ns, library time -0.327 ns.

3. ``u_ss1.u_macro`` to ``u_ss1.read_data[33]$_DFF_P_``, slack +0.898 ns (clk)
   launch clock 1.920 ns, data arrival 7.498 ns over 2 stages, largest stage u_ss1.u_macro/A_DOUT[33] (RM_IHPSG13_1P_256x48_c2_bm_bist) 5.578 ns, capture clock 8.859 ns, library time -0.324 ns.

4. ``u_ss1.u_macro`` to ``u_ss1.read_data[35]$_DFF_P_``, slack +0.899 ns (clk)
   launch clock 1.920 ns, data arrival 7.497 ns over 2 stages, largest stage u_ss1.u_macro/A_DOUT[35] (RM_IHPSG13_1P_256x48_c2_bm_bist) 5.577 ns, capture clock 8.859 ns, library time -0.324 ns.

5. ``u_ss1.u_macro`` to ``u_ss1.read_data[31]$_DFF_P_``, slack +0.900 ns (clk)
   launch clock 1.920 ns, data arrival 7.497 ns over 2 stages, largest stage u_ss1.u_macro/A_DOUT[31] (RM_IHPSG13_1P_256x48_c2_bm_bist) 5.577 ns, capture clock 8.859 ns, library time -0.324 ns.

Worst hold path of each mode and corner
------------------------------------~~~

* func, slow: ``scan_in[0]`` to ``u_ctrl_reset.first_stage$_DFF_PN0_``, slack +0.247 ns (ctrl_clk)
  input at the port 1.814 ns, data arrival 1.929 ns over 2 stages, largest stage input2060/X (sg13g2_buf_1) 0.115 ns, capture clock 1.860 ns, library time -0.228 ns.

* func, typ: ``u_sample_writer.write_data[61]$_DFF_P_`` to ``u_cb2.u_macro``, slack +0.140 ns (clk)
  launch clock 1.103 ns, data arrival 1.977 ns over 6 stages, largest stage rebuffer3304/X (sg13g2_buf_1) 0.266 ns, capture clock 1.214 ns, library time +0.611 ns.

* func, fast: ``u_sample_writer.write_data[61]$_DFF_P_`` to ``u_cb2.u_macro``, slack +0.051 ns (clk)
  launch clock 0.739 ns, data arrival 1.289 ns over 6 stages, largest stage rebuffer3304/X (sg13g2_buf_1) 0.185 ns, capture clock 0.820 ns, library time +0.394 ns.

* shift, slow: ``scan_in[0]`` to ``u_ctrl_reset.first_stage$_DFF_PN0_``, slack +0.247 ns (ctrl_clk)
  input at the port 1.814 ns, data arrival 1.929 ns over 2 stages, largest stage input2060/X (sg13g2_buf_1) 0.115 ns, capture clock 1.860 ns, library time -0.228 ns.

* shift, typ: ``desc_data[10]`` to ``u_desc_store.word0[10]$_DFF_P_``, slack +0.149 ns (clk)
  input at the port 1.149 ns, data arrival 1.312 ns over 3 stages, largest stage hold15787/X (sg13g2_buf_1) 0.087 ns, capture clock 1.265 ns, library time -0.152 ns.

* shift, fast: ``desc_data[10]`` to ``u_desc_store.word0[10]$_DFF_P_``, slack +0.076 ns (clk)
  input at the port 0.775 ns, data arrival 0.879 ns over 3 stages, largest stage hold15787/X (sg13g2_buf_1) 0.056 ns, capture clock 0.849 ns, library time -0.096 ns.

The worst setup paths are now the reads of ``u_ss1``, whose macro output
takes 5.6 ns at the slow corner. The repair buffer ``sg13g2_buf_1`` of 0.935
ns on the worst path of run 012 is not on any of the five, but it was not
mended at its cause either: the setup repair still adds 5,411 buffers
(1.32 mW), and their causes were not traced.

Clock trees
-----------

From the project's routed clock check on the final database at each corner,
over every register clock pin (the macros apart), with the sign-off run's
parasitics scaled to the corner.

==========  ======  =========  ===========  ==================  ======
Clock       Corner  Registers  Skew         Insertion, mean     Range
==========  ======  =========  ===========  ==================  ======
clk         slow    8,239      0.225 ns     1.816 ns            1.684 to 1.909 ns
clk         fast    8,239      0.099 ns     0.731 ns            0.666 to 0.766 ns
ctrl_clk    slow    85         0.006 ns     1.774 ns            1.771 to 1.777 ns
ctrl_clk    fast    85         0.003 ns     0.744 ns            0.742 to 0.745 ns
==========  ======  =========  ===========  ==================  ======

The skew at slow runs from ``spare_band_1_0_flop_0`` to
``u_shuffle.lane_operand[136]``. The seven macros' clocks stand between
0.027 and 0.111 ns ahead of the registers' mean at slow, within the 0.214 ns
that the check allows. The tree has 1,599 cells (``clkbuf`` and the leaves
behind small gates) and draws 11.51 mW, against 1,428 cells and 15.25 mW in
run 014, and the 99 clock gates of the design draw 0.32 mW.

The skew bound of 0.15 ns is missed at the slow corner in every trial of
release 1.3 (0.173 to 0.225 ns), except the one with a tree bound of 0.04
ns, which lost 0.104 ns of setup and 1.8 mW in the tree. The early end of the
spread lies at the spare flops and the chip buffers' read registers beside
the macros, the late end behind clock gates, and the arrivals spread evenly
between them, so no few leaves carry the excess. The tree builder balances
the gated branches against the free ones only coarsely, and release 1.3 has
twice as many registers behind gates as release 1.2.

Scan and the project's checks
-----------------------------

The scan check flushed a pattern through every chain of the final netlist:
8 chains of 1,028 or 1,029 registers, 8,231 registers and 2 lockup latches
in all, so the balance passes again. The four-state check found every output
known 18,176 core cycles after reset, and the latency check measured 7
cycles from the window to the accumulator on the routed netlist. Current
density reaches 29.1% of the Metal1 limit (VSS), and the static drop is
0.140% on VDD and 0.142% on VSS. The abstract has 202 pins with 266 port
shapes and 0 differences in size, pins, layers or positions against the
abstract of release 1.2. Port timing: the 22 port groups stay within their
budgets at both corners, and all 44 margins moved against release 1.2 by
up to 0.35 ns, compared by ``scripts/compare_port_timing.py`` after the run;
the smallest margin is +0.088 ns, the early margin of the ``scan_*`` inputs
on ``ctrl_clk`` at the fast corner.

Mutants
-------

The draw of release 1.3 catches 23 of 30 over all modules and 18 of 20 in
control logic; one mutant was proved to change no output and eleven were set
aside by rule (RAM pins while idle, unused reads, scan mode) and drawn again.
Over all modules the survivors are 1, 5, 17, 25 and 26, of the kinds that
survived in releases 1.0 to 1.2 (two lost resets of registers written before
any use, a window FIFO slot clocked on the falling edge, an extra reciprocal
start in the drain of round 0, a lane saturation constant that no legal sum
reaches), 4, the pending clear of SAT of release 1.2, and 12, which removes
the clear of the slicer's ``product_valid`` at ``rebuild_begin``. No bench
run starts a rebuild with a sum in flight, a gap that ``tb/README.rst``
lists. The control survivors 96 and 101 are an extra reciprocal start and a
tail write that ignores a stalled issue, as in release 1.1. No
survivor only holds a new clock gate open.

What was not run
----------------

The DRC density rules were not checked. The stricter antenna deck was not
run on the GDS of release 1.3; ``make bad-strict-antenna`` passed in the
run's ``make bad-inputs``. The project's mutant proofs were not run on the
release 1.3 RTL. A proof of the slicer together with the respreader was not
set up.
