Run 018: release 1.4 baseline at 6.0 ns
=======================================

Release 1.4 is the 166.7 MHz grade of the block. The baseline is the release
1.3 RTL and flow with only the core clock moved to 6.0 ns (commit 5fc361a):
the period in the design description and in every mode's constraints, the
functional scan budget at a quarter of it (1.5 ns) and the crossing and reset
bounds at one core period. ``make grt BUILD=build/base18 NUM_CORES=8`` ran
synthesis, floorplan, placement, the clock tree with its repairs and the
global route in 3.5 minutes. ``make endpoint-classes`` (commit 5595fd2) then
counted the failing setup endpoints at the slow corner by class.

Where the time goes
-------------------

Synthesis at 6.0 ns gave 58,180 cells against 56,862 at 7.142 ns (run 017).
On the placement, with ideal clocks, 234 endpoints failed: 230 SRAM reads and
4 paths inside the MAC lanes, worst -0.193 ns. After the tree and the timing
repair every core path met, and at global route only the SRAM reads were
left::

    173 failing endpoints at the slow corner in 5_1_grt.odb

    By class                                  endpoints  worst ns   total ns
    SRAM read                                       173    -0.206    -10.377

    By launching and capturing unit
    u_ts -> u_ts (SRAM read)                         44    -0.129     -3.679
    u_ss1 -> u_ss1 (SRAM read)                       41    -0.206     -3.635
    u_ss0 -> u_ss0 (SRAM read)                       31    -0.091     -1.901
    u_cb0 -> u_cb0 (SRAM read)                       34    -0.041     -0.688
    u_cb1 -> u_cb1 (SRAM read)                       23    -0.041     -0.473

No port, crossing, clock gate enable, macro input or register-to-register
path failed, so no fix of those classes was needed. The worst read is
``u_ss1``'s, whose macro was clocked after its wrapper register::

    1.858    1.858   clock network delay (propagated)
    5.572    7.430 ^ u_ss1.u_macro/A_DOUT[39] (RM_IHPSG13_1P_256x48_c2_bm_bist)
    1.714    7.714   clock network delay (propagated)
   -0.200    7.514   clock uncertainty
    0.040    7.553   clock reconvergence pessimism
   -0.322    7.231   library setup time
   -0.199   slack (VIOLATED)

The read takes 5.572 ns from the macro's clock and 0.322 ns of setup, so at
6.0 ns with 0.2 ns of uncertainty the macro clock must come about 0.3 ns
ahead of its register before on-chip variation, which takes about another
0.1 ns on the unshared branches.

Ports before the layout
-----------------------

The port timing script, which now takes the core period of the design
description (commit eb446e7), read the timing views of release 1.3 (run
017) at 6.0 ns. Every port group stays within its budget at both corners.
The least setup margins at slow are +0.209 ns on the descriptor inputs,
+0.305 ns on the sample inputs and +0.684 ns on the LLR inputs, so no input
needed its first logic moved to the pin's channel, and no register is added
at a handshake port.

Fixes, trial by trial
---------------------

Each trial ran the flow from synthesis to the hand-off views at 8 threads,
then the routed clock check and a sign-off run of the timing, power and
electrical checks (``--only``) on that build.

Trial 1, memory clock lead (commit 4c35159). The clock tree step hangs each
SRAM's clock pin from the net of the core tree that brings it closest to
0.55 ns ahead of the registers' mean at the slow corner, through a buffer
beside the pin (Eigg-EQ Specification, section Clock tree)::

    Memory clocks: registers' mean 2.025 ns, memory clocks aimed at 1.475 ns
    Memory clocks: u_ss1.u_macro from clknet_2_2__f_clk, 2.082 ns before, 1.420 ns now, -0.605 ns from the registers' mean

The global route met setup (+0.242 ns) with no failing endpoint. Sign-off
then found 71.86 mW and setup at +0.102 ns, but two misses: hold in shift
mode at fast at -0.007 ns, from the register port's request to the first
stage of its synchronizer, where the control tree now stood 0.264 ns ahead
of the core tree, and a load of 301.1 fF against 300 fF on
``u_cb3.read_data[27]``, which the estimate read below the slow views'
capacitance (scaled by 1.12).

Trial 2. The control tree's root delay takes smaller delay cells where a
large one would pass the core clock (0.054 ns ahead in place of 0.254 ns),
and loads are repaired on the global routes with a margin of 15%. Set for
the whole flow, that margin had moved the placement and lengthened the tree
by 0.2 ns, so it is given to the global route alone. Sign-off passed every
timing check: 72.26 mW, setup +0.221 ns, hold +0.028 ns. The routed clock
check failed: insertion 2.034 to 2.180 ns against 2.1 ns, and four memory
clocks 0.97 to 1.12 ns ahead of the registers' mean, over the bound of
0.84 ns, because the balance on the global routes had delayed the
registers by about 0.2 ns after the lead was set.

Trial 3. Late branches take larger drivers before the early ones are
delayed, and the memories are led again on the global routes by choosing
their net anew. Insertion fell to 1.798 to 1.945 ns, but the new memory
wires were estimated without routes, and two memories ended 0.75 and
0.82 ns ahead at slow, over the bound. Sizing the memory buffers in the
routed clock trim instead brought the leads to 0.51 to 0.63 ns on the
extracted routes but left hold at -0.014 ns at slow with no repair after
it, and was not taken. The larger drivers at the tree step, where they
did not move the latest register, cost 1,080 resized buffers.

Trial 4 was stopped once trial 3 showed that the memories' new wires could
not be judged on the global routes.

Trial 5 (commit 9ce9caa). A round of larger drivers is kept only where the
latest register comes earlier (none at the tree step, 6 at global route,
where the latest fell from 2.204 to 2.064 ns). On the global routes each
memory keeps its net and its buffer is sized, or swapped for a delay cell,
toward the lead, and hold is repaired after it. Every check passed::

    PASS  clk at slow: skew 0.146 ns over 8239 registers, at most 0.15 ns
    PASS  clk at slow: insertion delay 1.882 to 2.028 ns, mean 1.944 ns, at most 2.100 ns
    PASS  clk at slow: u_ts.u_macro/A_CLK 1.582 ns, 0.362 ns ahead of the registers' mean, within 0.292 to 0.777 ns
    PASS  clk at slow: u_cb1.u_macro/A_CLK 1.306 ns, 0.637 ns ahead of the registers' mean, within 0.292 to 0.777 ns
    figures: bench_block_cycles=16212 power_mw=72.544 period_ns=6 setup_slack_ns=0.12748 hold_slack_ns=0.039974

The weakest read is ``u_ts``'s at +0.121 ns at slow, with the smallest lead,
and the weakest memory input hold is +0.061 ns at fast (``u_ss0``).

=============================  ==========  ==========  ==========  ==========  ==========
Figure                         Trial 1     Trial 2     Trial 3     Trial 5     Bound
=============================  ==========  ==========  ==========  ==========  ==========
Setup slack, global route      +0.242 ns   +0.268 ns   +0.297 ns   +0.164 ns   0
Setup slack, sign-off          +0.102 ns   +0.221 ns   not run     +0.127 ns   0
Hold slack, sign-off           -0.007 ns   +0.028 ns   not run     +0.040 ns   0
Power, workload run            71.86 mW    72.26 mW    not run     72.54 mW    75.0 mW
Core insertion, slow           ..          2.180 ns    1.945 ns    2.028 ns    2.1 ns
Core skew, slow                ..          0.146 ns    0.147 ns    0.146 ns    0.15 ns
Memory leads, slow             ..          0.59-1.12   0.50-0.82   0.36-0.64   0.29-0.78
=============================  ==========  ==========  ==========  ==========  ==========

Trial 1 was not read by the routed clock check. Run 019 builds the sources
of trial 5 from a fresh clone.
