==========================
Eigg-EQ Integration Notes
==========================

Eigg-EQ is delivered as one flat hard macro for the baseband top, which
carries four instances. The receive front-end abuts its north edge and the
input buffer of the turbo decoder its south edge. Its function, arithmetic,
floorplan and clocking are specified in the Eigg-EQ Specification, and its
ports and registers in the Eigg-EQ Interface.

Every figure below is taken from the layout of run 011 (release 1.0) by the script or make
target named with it, so the notes follow the layout when those are run
again, except the power grid's drop and current density, which come from
run 024 (release 1.7), the release that these notes hand off. Release 1.1 keeps the outline, the macros and every pin of release
1.0. What it changes for the top is given in `Contiguous blocks`_, and its
figures are in the record of its release run (run 012). Release 1.2 changes
only wires of the release 1.1 layout, and what it changes for the top is
given in `Release 1.2`_, with figures of run 013. Releases 1.3 to 1.7 are
given in sections of their own at the end, with the figures of their
release runs.

Hand-off views
==============

``make views`` writes the views from the routed database into
``build/eigg_eq/views``. Each timing view and each corner's parasitics come
from a session of their own, with one corner loaded, so that the fast view
never takes a delay of the slow corner. The corners are those of the Eigg-EQ
Specification, section Clocks, resets and modes: slow (1.08 V, 125 C) and
fast (1.32 V, -40 C). The kit characterizes the SRAM macros for the fast
corner at -55 C, and the fast views use both models as the kit supplies
them.

.. list-table::
   :header-rows: 1
   :widths: 20 40 12 28

   * - File
     - Content
     - Corner
     - Limits
   * - ``eigg_eq.gds``
     - Full layout, merged with the layouts of the standard cells and of the
       seven SRAM macros. The target fails when either macro cell is missing
       or empty in the GDS.
     - All
     - None known.
   * - ``eigg_eq.lef``
     - Abstract with the outline (3313.44 x 963.90 um), the signal pins on
       the die edges and the VDD and VSS pins on the TopMetal1 straps.
       Metal1 to TopMetal1 are obstructed over the whole block except at the
       pins. TopMetal2 is free.
     - All
     - The pins' antenna areas are those of the layout inside the block
       (see `Antennas at the block's edge`_).
   * - ``eigg_eq_slow.lib``, ``eigg_eq_fast.lib``
     - Timing model of the ``func`` mode. It holds the setup and hold arcs of
       the inputs, the clock-to-output arcs of the outputs and the insertion
       delay of each clock, without source latency. Early and late
       clock-to-output delays stand in separate arcs, the early ones marked
       by an ``sdf_cond`` of ``1'b1``. Combinational arcs from ``rst_n`` to
       ``smp_ready``, ``desc_ready``, ``llr_valid``, ``llr_last`` and
       ``llr_data``, and from ``ctrl_rst_n`` to ``reg_ack`` and
       ``reg_rdata``, give the asynchronous clear through the reset
       synchronizer and the cleared registers (see `Resets`_).
     - One each
     - Built without input drivers and derates, which the top sets for
       itself. Exceptions with ``-to`` or ``-through`` (the bounds between
       the clocks) are left out of the model, which can make it tighter
       than the block, never looser. There is no model of the ``shift``
       mode.
   * - ``eigg_eq.v``
     - Netlist of the routed block with the clock trees, the scan chains,
       the lockup latches and the seven SRAM macros, without supply pins.
     - All
     - Leaves out the fill, the decaps and the antenna diodes.
   * - ``eigg_eq.pg.v``
     - Netlist with VDD and VSS on every cell, the one that LVS compares
       with the layout. It holds every cell with a signal pin, the antenna
       diodes included, and leaves out fill and decap cells.
     - All
     - None known.
   * - ``eigg_eq_slow.spef``, ``eigg_eq_fast.spef``
     - Parasitics of the routed block from the kit's calibrated extraction
       rules, with resistance and capacitance both scaled by 1.12 for the
       slow corner and by 0.88 for the fast corner.
     - One each
     - Estimates, see `Parasitics`_.
   * - ``eigg_eq_func.sdc``, ``eigg_eq_shift.sdc``
     - Constraints of the ``func`` and ``shift`` modes, each written in a
       session of its own from that mode's sign-off constraints, with
       propagated clocks.
     - All
     - They name the block's own register pins as reference pins of the
       port delays, and hold the block's input drivers and derates.
   * - ``spread.txt``
     - Totals of the parasitic spread check.
     - Both
     -

Parasitics
----------

The corner SPEF files are estimates. The kit supplies calibrated extraction
rules for the nominal corner only, and these are the rules that sign-off
extracts with. The kit also carries min, nominal and max rule sets derived
from another tool's technology data, but on this layout their nominal set
reads 2.6 times the total capacitance of the calibrated rules
(1,511 pF against 576 pF, run 011), so they are not used for timing. Their
spread is used instead. Against their own nominal set, the max set reads
1.114 times the capacitance and 1.107 times the resistance, and the min set
0.889 and 0.893 times (run 011). ``make views`` extracts the layout with all
three sets, writes these ratios to ``spread.txt``, and fails when the corner
factors of 1.12 and 0.88 no longer cover them.

Pins
====

The signal pins lie on three edges. The table is generated by
``scripts/pin_table.py`` from the routed DEF of run 011. Positions are the
pin centres, x from the west die edge and y from the south die edge, and a
range gives the first and the last pin of a bus. ``--bits`` gives the
position of every bit.

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 12 10 34

   * - Port
     - Direction
     - Edge
     - Layer
     - Pins
     - Position (um)
   * - ``smp_last``
     - input
     - North
     - Metal2
     - 1
     - x = 1410.72
   * - ``smp_ready``
     - output
     - North
     - Metal2
     - 1
     - x = 1411.68
   * - ``smp_tag``
     - input
     - North
     - Metal2
     - 2
     - x = 1412.64 to 1413.60
   * - ``smp_valid``
     - input
     - North
     - Metal2
     - 1
     - x = 1414.56
   * - ``smp_data``
     - input
     - North
     - Metal2
     - 64
     - x = 2458.08 to 2518.56
   * - ``llr_data``
     - output
     - South
     - Metal2
     - 32
     - x = 1410.72 to 1447.20
   * - ``llr_last``
     - output
     - South
     - Metal2
     - 1
     - x = 1411.68
   * - ``llr_valid``
     - output
     - South
     - Metal2
     - 1
     - x = 1418.40
   * - ``llr_ready``
     - input
     - South
     - Metal2
     - 1
     - x = 1419.36
   * - ``scan_out``
     - output
     - West
     - Metal3
     - 8
     - y = 189.42 to 758.94
   * - ``scan_in``
     - input
     - West
     - Metal3
     - 8
     - y = 192.78 to 786.66
   * - ``clk``
     - input
     - West
     - Metal3
     - 1
     - y = 336.42
   * - ``scan_en``
     - input
     - West
     - Metal3
     - 1
     - y = 337.26
   * - ``desc_data``
     - input
     - West
     - Metal3
     - 32
     - y = 687.54 to 810.18
   * - ``ctrl_clk``
     - input
     - West
     - Metal3
     - 1
     - y = 767.34
   * - ``desc_last``
     - input
     - West
     - Metal3
     - 1
     - y = 770.70
   * - ``reg_wdata``
     - input
     - West
     - Metal3
     - 16
     - y = 771.54 to 795.90
   * - ``reg_rdata``
     - output
     - West
     - Metal3
     - 16
     - y = 775.74 to 820.26
   * - ``desc_valid``
     - input
     - West
     - Metal3
     - 1
     - y = 800.94
   * - ``desc_ready``
     - output
     - West
     - Metal3
     - 1
     - y = 811.02
   * - ``reg_addr``
     - input
     - West
     - Metal3
     - 4
     - y = 811.86 to 832.86
   * - ``ctrl_rst_n``
     - input
     - West
     - Metal3
     - 1
     - y = 816.06
   * - ``reg_we``
     - input
     - West
     - Metal3
     - 1
     - y = 817.74
   * - ``test_mode``
     - input
     - West
     - Metal3
     - 1
     - y = 818.58
   * - ``rst_n``
     - input
     - West
     - Metal3
     - 1
     - y = 819.42
   * - ``reg_ack``
     - output
     - West
     - Metal3
     - 1
     - y = 831.18
   * - ``reg_req``
     - input
     - West
     - Metal3
     - 1
     - y = 833.70

The sample pins lie at the two ends of the gap of the north macro strip, the
control bits at its west end beside ``u_ts`` and the data at its east end
beside ``u_cb2``. The LLR pins lie in the LLR channel of the south strip.
The neighbours should place their matching pins opposite. Pin spacing and
the rules that place the pins are given in the Eigg-EQ Specification, section
Floorplan.

VDD and VSS have 33 TopMetal1 straps each, 4.92 um wide and running the full
height of the core, at a pitch of 98.4 um for each net. The first VDD strap
is centred at x = 108.00 um and the first VSS strap at x = 58.80 um.

Port timing
===========

The port budgets of the Eigg-EQ Interface, section Port timing, count from
the mean arrival of the clock at the registers of the block. The tables are
generated by ``scripts/port_timing.py`` from the two timing views of release
1.0 and the budgets of the sign-off configuration. It reads each arc at a
transition of 0.1 ns on the clock and data pins. An output's tables count the
total capacitance on the net, and the view lumps the wire inside the block
on the pin, so the script reads each output at that capacitance plus the
budget load of 10 fF, as the top's timer loads it, and fails when the load
falls outside the tables. It takes the mean clock arrival from the sign-off
report.

The views behind these tables were written again from commit 5cbf4e7 in run
012, at six threads. Read as run 011 read them, they give run 011's smallest
margin to the picosecond (+0.064 ns). Run 011 read the outputs at 10 fF
alone, below the first point of their tables, which put every output too
early, by up to 0.46 ns (``smp_ready`` at slow), so that its setup margins
were too large and its hold margins too small. Every margin still holds when
the outputs are read at their full load, as in the tables below.

For an input, the setup margin is the period, less the setup uncertainty,
the model's setup time, the mean arrival and the budget. The hold margin is
the mean arrival plus the lower budget of 0 ns, less the model's hold time
and the hold uncertainty. For an output, the setup margin is the period, less
the setup uncertainty, the budget and the latest clock-to-output delay
counted from the mean arrival. The hold margin is the earliest
clock-to-output delay counted from the mean arrival, plus the lower budget,
less the hold uncertainty. The uncertainty is taken off whether or not the
model already counts it, which can only understate a margin. Two scan inputs (``scan_in[6]`` and
``scan_in[7]``) start chains in the control domain. They are budgeted against
the core clock and are held here to the core period, the shorter of the two.
The script fails on a missing or unreadable file, on a budget that matches no
pin, on a budgeted pin without its arcs and on a negative margin. The reset
pins carry a bound in place of a budget and are listed without one.

clock clk at slow: insertion 1.483 to 1.620 ns, sign-off mean arrival 1.639 ns
clock ctrl_clk at slow: insertion 1.728 to 1.797 ns, sign-off mean arrival 1.708 ns
without a port budget at slow: ctrl_rst_n, rst_n
clock clk at fast: insertion 0.636 to 0.695 ns, sign-off mean arrival 0.754 ns
clock ctrl_clk at fast: insertion 0.754 to 0.778 ns, sign-off mean arrival 0.734 ns
without a port budget at fast: ctrl_rst_n, rst_n

.. list-table:: Slow corner
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Budget (ns)
     - Setup or latest output (ns)
     - Margin (ns)
     - Hold or earliest output (ns)
     - Margin (ns)
   * - ``scan_*``
     - input
     - ``clk``
     - 1.78
     - -0.686
     - +4.209
     - 0.918
     - +0.671
   * - ``scan_*``
     - output
     - ``clk``
     - 1.78
     - 2.613
     - +4.188
     - 2.126
     - +0.438
   * - ``scan_*``
     - input
     - ``ctrl_clk``
     - 1.78
     - -0.552
     - +4.006
     - 0.697
     - +0.961
   * - ``smp_*``
     - input
     - ``clk``
     - 2.90
     - 0.850
     - +1.553
     - 1.045
     - +0.544
   * - ``smp_*``
     - output
     - ``clk``
     - 2.90
     - 3.158
     - +2.523
     - 2.548
     - +0.859
   * - ``llr_*``
     - input
     - ``clk``
     - 2.90
     - 1.036
     - +1.367
     - 0.476
     - +1.113
   * - ``llr_*``
     - output
     - ``clk``
     - 2.90
     - 3.008
     - +2.673
     - 2.313
     - +0.624
   * - ``desc_*``
     - input
     - ``clk``
     - 3.60
     - 0.457
     - +1.246
     - 0.931
     - +0.658
   * - ``desc_*``
     - output
     - ``clk``
     - 3.60
     - 3.198
     - +1.783
     - 2.618
     - +0.929
   * - ``reg_*``
     - input
     - ``ctrl_clk``
     - 9.00
     - 0.443
     - +8.649
     - 1.135
     - +0.523
   * - ``reg_*``
     - output
     - ``ctrl_clk``
     - 9.00
     - 2.296
     - +10.212
     - 2.219
     - +0.461

.. list-table:: Fast corner
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Budget (ns)
     - Setup or latest output (ns)
     - Margin (ns)
     - Hold or earliest output (ns)
     - Margin (ns)
   * - ``scan_*``
     - input
     - ``clk``
     - 1.78
     - -0.315
     - +4.723
     - 0.406
     - +0.298
   * - ``scan_*``
     - output
     - ``clk``
     - 1.78
     - 1.082
     - +4.835
     - 0.901
     - +0.097
   * - ``scan_*``
     - input
     - ``ctrl_clk``
     - 1.78
     - -0.249
     - +4.677
     - 0.296
     - +0.388
   * - ``smp_*``
     - input
     - ``clk``
     - 2.90
     - 0.264
     - +3.023
     - 0.450
     - +0.254
   * - ``smp_*``
     - output
     - ``clk``
     - 2.90
     - 1.277
     - +3.520
     - 1.042
     - +0.238
   * - ``llr_*``
     - input
     - ``clk``
     - 2.90
     - 0.259
     - +3.029
     - 0.248
     - +0.457
   * - ``llr_*``
     - output
     - ``clk``
     - 2.90
     - 1.179
     - +3.617
     - 0.963
     - +0.158
   * - ``desc_*``
     - input
     - ``clk``
     - 3.60
     - 0.132
     - +2.456
     - 0.417
     - +0.288
   * - ``desc_*``
     - output
     - ``clk``
     - 3.60
     - 1.287
     - +2.810
     - 1.071
     - +0.267
   * - ``reg_*``
     - input
     - ``ctrl_clk``
     - 9.00
     - 0.104
     - +9.961
     - 0.498
     - +0.186
   * - ``reg_*``
     - output
     - ``ctrl_clk``
     - 9.00
     - 0.976
     - +10.558
     - 0.954
     - +0.169

PASS  22 port groups within their budgets at both corners

The smallest margin is the fast hold of ``scan_out`` (+0.097 ns). The model
and the sign-off report use different parasitics and derates, so a margin
here can differ from the sign-off slack of the same path by some tens of
picoseconds.

Clocks
======

The chip supplies ``clk`` and ``ctrl_clk`` at the west edge, at the periods
of the Eigg-EQ Specification, section Clocks, resets and modes. Each clock
has a tree inside the block. The top balances its own clocks against the
insertion delay of the timing views, which is the delay from the clock pin
to the registers.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Corner
     - Registers, min to max (mean)
     - Sign-off mean arrival
     - Timing view, min to max
   * - ``clk``
     - slow
     - 1.494 to 1.631 (1.574) ns
     - 1.639 ns
     - 1.483 to 1.620 ns
   * - ``clk``
     - fast
     - 0.626 to 0.680 (0.658) ns
     - 0.754 ns
     - 0.636 to 0.695 ns
   * - ``ctrl_clk``
     - slow
     - 1.701 to 1.704 (1.702) ns
     - 1.708 ns
     - 1.728 to 1.797 ns
   * - ``ctrl_clk``
     - fast
     - 0.723 to 0.724 (0.723) ns
     - 0.734 ns
     - 0.754 to 0.778 ns

The register figures come from the routed clock check of ``make
routed-checks`` (``scripts/routed_clock.tcl``) on the views' parasitics, the
mean arrivals from the clock arrival figures of the sign-off report, and the
timing view figures from ``scripts/port_timing.py``, all on run 011. The
sign-off mean arrivals are later than those of the routed clock check, by
0.065 ns at slow and 0.096 ns at fast for the core clock, because sign-off drives the clock pin
through a buffer, applies the 5% derate and extracts with the nominal rules
at every corner. The core clock's skew is 0.136 ns at slow and
0.054 ns at fast, over 7,769 registers with the 93 spare flops, and the
control clock's 0.003 ns and 0.001 ns. The seven SRAM macros are clocked
0.027 to 0.075 ns ahead of the registers' mean at slow.

The two clocks are asynchronous and can come from unrelated sources. Every
signal that crosses between them passes a two-stage ``sync_bit`` or the
register crossing of the Eigg-EQ Specification, section Register crossing,
inside the block, and every path between the clocks is bounded to 6.0 ns.
The chip therefore needs no relation between the clocks and no constraint
on them beyond their periods.

Power
=====

The block has two supply nets, VDD and VSS. Their pins are the TopMetal1
straps described under `Pins`_. The block has no TopMetal2 shapes and no
power ring.

The chip must run its TopMetal2 grid east-west across the block and connect
it to the TopMetal1 straps of the same net with TopVia2 at the crossings.
The block's static IR-drop analysis feeds each strap at two points, 270 um
and 770 um north of the south die edge, 66 points for each net. The points
are written to ``signoff/eigg_eq_power.toml`` by ``scripts/power_sources.py``
from the layout. A chip grid with straps of both nets at those heights, or a
denser one, feeds the block at least as well as the analysis assumes.

The limit is 3% of the 1.2 V supply for each rail, 36 mV, for the block and
the chip's grid down to the feed points together (Eigg-EQ Specification,
section Power grid). The drops of the two levels add, so the chip's grid
must drop less than 36 mV minus the block's drop on the same net.

.. list-table:: Static IR drop, sign-off run 024 (release 1.7), typical corner
   :header-rows: 1
   :widths: 16 24 24 36

   * - Net
     - Block's static drop
     - Left to the chip's grid
     - Worst point
   * - VDD
     - 2.58 mV (0.215%)
     - 33.42 mV (2.785%)
     - ``clkbuf_0_clk`` at (15.60, 204.63) um
   * - VSS
     - 1.87 mV (0.156%)
     - 34.13 mV (2.844%)
     - ``clkbuf_3_4_0_clk`` at (2284.08, 434.31) um

DC current density stays within the limits of the technology LEF on every
layer. The worst segment is a VDD Metal1 segment at 45.8% of its limit, and the
TopMetal1 straps carry at most 1.7% of theirs next to the feed points
(``scripts/electromigration.py`` on the sign-off currents of run 024).

Resets
======

``rst_n`` resets the core domain and ``ctrl_rst_n`` the control domain. Both
are active low, asserted asynchronously, and released inside the block
through a two-flop synchronizer of their domain, so the release can come from
any source. A reset must stay low for at least two cycles of the clock of its
domain. The pins are bounded to 6.0 ns to the first registers and carry no
budget.

``smp_ready``, ``desc_ready``, ``llr_valid``, ``llr_last`` and ``llr_data``
come from registers that ``rst_n`` clears asynchronously. They must fall with
the reset, because no port may accept a transfer while its logic is in reset.
A reset asserted at an arbitrary point of the ``clk`` cycle reaches the
neighbours at that point as well. The decoder's input buffer can then take a
beat with ``llr_valid`` and ``llr_last`` high and part of ``llr_data`` already
cleared, and the front-end or the descriptor source can see ``smp_ready`` or
``desc_ready`` fall in its setup window. While the neighbours' streams run,
``rst_n`` must therefore be asserted synchronously to ``clk``, and the chip
times the path from its reset register through ``rst_n`` to these outputs
with the block's timing views. ``ctrl_rst_n`` clears ``reg_ack`` and
``reg_rdata`` in the same way, so it must be asserted synchronously to
``ctrl_clk`` while the register master runs, and the views carry that path
too.

Each reset can be applied alone, and the Eigg-EQ Interface, section Resets,
specifies what each one does. While ``test_mode`` is high the synchronizers
are bypassed and the reset pins act on the registers directly, so both resets
must be held high during scan shift.

Test
====

Every register is scan-replaced and stitched into 8 chains by location after
global placement. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. A
lockup latch is inserted where a chain passes from one clock domain to the
other. In the RTL ``scan_out`` is tied low, so chip-level RTL simulations see
0 there.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 22 24

   * - Chain
     - Ports
     - Scan registers
     - Lockup latches
     - First domain
   * - 0 to 5
     - ``scan_in[0:5]``, ``scan_out[0:5]``
     - 969 or 970
     - None
     - ``clk``
   * - 6, 7
     - ``scan_in[6:7]``, ``scan_out[6:7]``
     - 970
     - 1 each
     - ``ctrl_clk``

Chains 0, 2 and 5 hold 969 registers and the others 970, 7,757 registers
and 2 latches in all. The lengths were read by ``make scan-check``
(``scripts/scan_check.py``) on the final netlist of run 011, which shifts
a pattern through every chain at 40 ns. The first domain of each chain is
that of the timing view's arcs on its ``scan_in``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Operation
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - Shift
     - 1
     - 1
     - Both clock pins at 25 MHz (40 ns) from one test clock
   * - Capture
     - 0
     - 1
     - Both clock pins from one test clock
   * - Function
     - 0
     - 0
     - As specified

``scan_en`` also opens all clock gates and holds the SRAM macros disabled.
``test_mode`` selects the bypass of the reset synchronizers and stands still
in every mode. The BIST ports of the macros are tied off, so the block offers
no memory test. In shift the two clock pins run from one test clock, and the
chains cross between the domains through their lockup latches, which are
timed in the ``shift`` mode. The two domains are asynchronous in function,
and no capture from one domain into the other is timed, so test patterns
must not rely on one.

Neighbours
==========

The block expects the following from the units around it.

* The receive front-end sends continuous blocks of 512 chips at the chip
  rate, each with ``smp_last`` on chip 511 and the block number modulo 4 on
  ``smp_tag`` with chip 0. It holds a word while ``smp_ready`` is low.
* After every core reset, power-up included, the block discards the sample
  words up to and including the next ``smp_last`` and the descriptor words up
  to and including the next ``desc_last``. A first block and a first
  descriptor sent from a boundary after the reset are therefore dropped
  without output.
* The descriptor source sends one descriptor for each block, with the tag of
  that block. The descriptor of block k must not start before chip 511 of
  block k-2 has been accepted, and for full throughput it must be complete
  before chip 511 of block k. Sending the descriptor of block k while
  block k-1 streams meets both. The bound keeps the pairing correct after a
  core reset (Eigg-EQ Interface, section Pairing).
* The LLR receiver takes beats with ``llr_ready``. Beats come at most one
  every 4 cycles. The receiver finds the number of beats of a block from its
  copy of the descriptor, since a block with no enabled slot sends none. After
  a core reset it drops the beats received since the last ``llr_last``.
  Holding ``llr_ready`` low for long stalls pass 2 of the next block and then
  the sample stream.
* The register master follows the request and acknowledge handshake of the
  Eigg-EQ Interface, section Register port, on ``ctrl_clk``.

Contiguous blocks
=================

Release 1.1 reads the neighbouring chips of a block where the blocks arrive
contiguous (Eigg-EQ Specification, section Block edges). For the baseband top
this changes the following, and nothing else.

* Descriptor word 1 bit 12 is NEXT, a reserved bit in release 1.0. The
  descriptor source sets it when the next sample block will follow without a
  gap, and clears it on the last block of a stream. A source that writes the
  reserved bits as 0, as release 1.0 requires, sees exactly the LLRs and the
  timing of release 1.0.
* With NEXT set, the front-end must send the next block. Pass 1 of the block
  holds before its last three outputs until the three words after its chip
  511 have been accepted, or until one of them shows that the next block does
  not follow. At the chip rate these words arrive about 110 cycles after chip
  511, long before pass 1 needs them, so the hold does not act in normal
  operation. A front-end that stops after a block with NEXT holds that block
  and the blocks behind it until it sends again or the core is reset.
* A block with neighbours refills the window for each of its rounds with
  8 shifts, which adds 68 to 79 cycles to its period. The block time at
  S = 4 with NEXT on every block is given under `Block time`_.
* The abstract of release 1.1 has the size, pins, layers and pin positions of
  release 1.0, so a chip that placed release 1.0 takes release 1.1 without a
  change of its floorplan. ``make abstract-compare`` of run 012 found 202
  pins with 266 port shapes and 0 differences in size, pins, layers or
  positions against the abstract written from commit 5cbf4e7. The antenna figures of the pins and the timing
  views differ, so the top is timed and checked again with the new views.

Release 1.2
===========

Release 1.2 adds STATUS bit 4, HEAD_MISS, as a metal-only change of the
release 1.1 layout (Eigg-EQ Specification, section Release 1.2 ECO). The
figures below come from run 013. For the baseband top it changes the
following, and nothing else.

* Software reads HEAD_MISS in STATUS and clears it by writing 1 to bit 4
  (Eigg-EQ Interface, section Registers). It sets once for each block whose
  descriptor has NEXT and whose next block does not follow. A write of bit 4
  alone counts as a write and sends a request to the core, so a NOISE or
  SWEEPS write right after it can reach the core copy later than in release
  1.1, within the same bound of 16 control cycles. Software that writes
  0x0010 only to clear HEAD_MISS, or writes bits [3:0] as before, is served
  by the interface's bounds unchanged.
* The layout keeps every cell of release 1.1 in its place with its master
  and orientation, and the base layers, the pins, the pin order and the
  outline are those of release 1.1; the sign-off check of the frozen layers
  found no change. Only wires and vias on Metal1 to Metal5 differ, so the
  chip's database takes the GDS of release 1.2 in place of that of release
  1.1. ``make eco-checks`` of run 013 compared the abstract of release 1.2
  with that of release 1.1 from the same build and found 202 pins with 266
  port shapes and 0 differences in size, pins, layers or positions, and the
  antenna figures of the pins differ on none of them.
* The timing views are written again from the changed layout. Read by
  ``scripts/port_timing.py`` against the port budgets and compared with the
  views of release 1.1 by ``scripts/compare_port_timing.py`` (run 013), 21
  of the 44 margins moved. The latest inputs of the register port lose
  0.705 ns of their 8.461 ns margin at the slow corner and 0.217 ns at the
  fast corner, because ``reg_req``, ``reg_we``, ``reg_addr`` and
  ``reg_wdata[4]`` now also reach the pending flag, the clear mask and
  ``reg_rdata[4]`` through the new gates. The register outputs lose 0.078 ns
  of 10.160 ns at slow, and every other margin moved by 0.009 ns or less. The
  smallest margin stays +0.079 ns, the hold of ``llr_data`` at the fast
  corner, so the top is timed again with the new views but no budget
  changes.
* Scan: the five new flops join chain 3, which grows from 1,028 to 1,033
  registers, so the test patterns of that chain are generated again. The
  other chains keep their lengths and order.

.. list-table::
   :header-rows: 1
   :widths: 12 14 36 38

   * - Chain
     - Shift position
     - New register
     - Between
   * - 3
     - 2
     - ``u_reg_port.clear_mask[4]`` (``spare_ctrl_reset_flop_0``)
     - ``u_reg_port.sweeps[0]`` and ``u_reg_port.sweeps[1]``
   * - 3
     - 11
     - ``u_reg_port.transfer_clear[4]`` (``spare_reg_port_flop_0``)
     - ``u_reg_port.transfer_noise[10]`` and ``[11]``
   * - 3
     - 30, 31
     - ``u_reg_port.u_head_miss_sync``, first and second stage
       (``spare_desc_store_flop_0``, ``spare_scrambler_flop_0``)
     - ``u_reg_port.transfer_sweeps[2]`` and
       ``u_reg_port.u_ack_sync.first_stage``
   * - 3
     - 390
     - ``u_reg_port.status_core[4]`` (``spare_band_2_0_flop_0``)
     - ``u_reg_port.status_core[0]`` and ``[1]``

The positions count the registers from ``scan_in[3]`` as 1, and were read by
``make eco-checks`` (``scripts/scan_check.py``) on the final netlist of
run 013, which shifted a pattern through every chain. Each new flop is a plain
``sg13g2_dfrbp_1`` behind a spare ``sg13g2_mux2_1`` that ``scan_en`` selects,
so it shifts and captures like the scan flops around it.

* Clocks: the two synchronizer flops took spares on the core clock tree and
  their clock pins moved to the leaf net ``clknet_leaf_11_ctrl_clk`` of the
  control clock. The control clock now reaches 83 registers and the core
  clock 8,232. The routed clock check of run 013 gives the control clock a
  skew of 0.008 ns at slow and 0.004 ns at fast over its 83 registers
  (0.002 ns and 0.001 ns over 81 in release 1.1) and a mean insertion of
  1.722 ns and 0.730 ns (1.718 ns and 0.729 ns), and the core clock 0.131 ns
  and 0.059 ns of skew (0.132 ns and 0.059 ns), with its insertion
  unchanged.

Release 1.3
===========

Release 1.3 is a new layout of the release 1.2 function, with clock gates
over the registers that load rarely (Eigg-EQ Specification, section Power)
and a balanced core clock tree, trimmed once more on the routed database. The
figures below come from run 017. For the
baseband top it changes the following.

* Power: 60.63 mW on the workload run at 140 MHz and the typical corner,
  against 74.22 mW for release 1.2 (run 013). The workload keeps the block
  busy without a gap, so this is the power of a fully busy block; at the
  real arrival rate the block is busy in 16,212 of 18,667 cycles and idles
  in the rest. Of the 60.63 mW, 10.57 mW is in the clock trees, 6.01 mW in
  the SRAM macros and 0.01 mW is leakage. Four blocks draw 242.5 mW in the
  baseband's budget, against 296.9 mW with release 1.2.
* Function: every output and every register of the register port behaves as
  in release 1.2, so software and the neighbours see no change.
* Outline, macros, pins and supplies are those of release 1.2. The abstract
  of run 017 has 202 pins with 266 port shapes and 0 differences in size,
  pins, layers or positions against the abstract of release 1.2; the
  antenna figures of 199 pins differ, since every net was routed anew. The
  supply straps and their feed points are unchanged.
* The timing views are written again. Every group stays within its budget
  at both corners, and the smallest margin is now +0.084 ns, the hold of the
  ``scan_*`` inputs on ``ctrl_clk`` at the fast corner (+0.079 ns for
  ``llr_data`` in release 1.2). The top is timed again with the new views.
* Scan: the chains are stitched anew by location, eight chains of 1,028 or
  1,029 registers, so the scan order is regenerated and every test pattern
  must be generated again from the new netlist. The clock gates take
  ``scan_en`` as their test enable and are open while it is high.
* Clocks: the core clock's insertion is 1.885 ns at slow and 0.757 ns at
  fast (mean over its registers), and its skew over all registers is
  0.133 ns at slow and 0.077 ns at fast, within the block's own bound of
  0.15 ns; the sign-off timing of every path inside the block includes it.
  The seven macros' clocks stand 0.114 to 0.197 ns ahead of the registers'
  mean at slow. The control clock reaches 85 registers with 0.005 ns of
  skew.
* Fill: the block carries no metal fill. The kit's density rules on the GDS
  of run 016, which the trim of run 017 changes only around 27 clock
  drivers, give Activ 32.9% (minimum 35%), Metal1 26.0%, Metal2 to Metal5 12.1 to
  15.8% (minimum 35%) and TopMetal1 9.6% (minimum 25%), so the chip's fill
  must cover the block's area on every layer (``make density``).

Release 1.4
===========

Release 1.4 is the 166.7 MHz grade of the block: the release 1.3 function
on a new layout closed with the core clock at 6.0 ns. Chips of the 140 MHz
grade keep release 1.3, which draws less power at that clock. The figures
below come from run 019. For the baseband top it changes the following.

* Clock: ``clk`` at 6.0 ns, with the same uncertainty, derates, control
  clock (20 ns) and scan shift rate (40 ns) as before.
* Power: 72.54 mW on the workload run at 6.0 ns and the typical corner, of
  which 13.56 mW is in the clock trees and 7.15 mW in the SRAM macros.
  Four blocks draw 290.2 mW in the baseband's budget, against 242.5 mW with
  release 1.3 at 140 MHz. The energy a cycle is 0.435 nJ, against 0.433 nJ
  for release 1.3.
* Function: every output and every register of the register port behaves as
  in release 1.3 in every cycle, and the RTL is release 1.3's, so software
  and the neighbours see no change, and the block time stays 16,212 cycles.
* Outline, macros, pins and supplies are those of release 1.3. The abstract
  of run 019 has 202 pins with 0 differences in size, pins, layers or
  positions against the abstract of release 1.3.
* Port timing: the timing views are written again at 6.0 ns. The port
  budgets in ns are unchanged, and every group stays within them at both
  corners. The smallest margin is +0.090 ns, the hold of the ``llr_*``
  outputs at the fast corner.
* Macro clocks: the seven SRAM macros are clocked 0.36 to 0.64 ns ahead of
  the core registers' mean at slow (0.15 to 0.27 ns at fast), so that their
  reads meet 6.0 ns (Eigg-EQ Specification, section Clock tree). The timing
  view's insertion range of ``clk`` therefore starts at the macros' clock
  pins (1.277 ns at slow), while the registers arrive at 1.882 to
  2.028 ns. Paths inside the block include the lead in their sign-off timing.
* Scan: the chains are stitched anew by location, eight chains of 1,028 or
  1,029 registers, so the scan order is regenerated and every test pattern
  must be generated again from the new netlist.
* Fill: as for release 1.3, the block carries no metal fill, and the chip's
  fill must bring every layer to its density minimum.

Release 1.5
===========

Release 1.5 keeps the 6.0 ns grade and mends the tap solve and the pairing
(Eigg-EQ Specification, section Release 1.5). The figures below come from
run 020. For the baseband top it changes the following.

* Function: the LLRs of every block differ from release 1.4 from the pass 2
  of the first block after a reset on, because the taps come from the
  mended solve. NF only scales the LLRs, and the Eigg-EQ Interface, section
  LLR scale, gives its unit, so software that set NOISE high to steady the
  solve must set it again for the LLRs alone. A missing or misplaced marker
  on either link now loses only its own block or descriptor, and the pairing
  drops the matching item of the other link. A sender that repeats a lost
  block must repeat its descriptor too. A stray word between two blocks can
  put the pairing of release 1.5 four blocks out until a core reset, which
  release 1.6 mends (see `Release 1.6`_).
* Power: 72.13 mW on the workload run at 6.0 ns and the typical corner, of
  which 13.37 mW is in the clock trees and 7.15 mW in the SRAM macros.
* Outline, macros, pins and supplies are those of release 1.3. The abstract
  of run 020 has 202 pins with 0 differences in size, pins, layers or
  positions against the abstract of release 1.3.
* Port timing: every group stays within its budget at both corners, the
  smallest margin +0.112 ns on the hold of ``llr_data[3]`` at fast. The
  timing views carry the arcs of the resets to the outputs that they clear
  (see `Resets`_).
* Clocks: the registers of ``clk`` arrive at 2.037 to 2.172 ns and those of
  ``ctrl_clk`` at 2.176 to 2.182 ns at slow, over the 2.1 ns that the
  specification allows for an unshared tree. The sign-off timing passes
  with these trees, and a top that balances its own tree to the block
  must allow for them.
* Scan: eight chains of 1,051 or 1,052 registers, stitched anew, so every
  test pattern must be generated again from the new netlist.
* Fill: the block carries no metal fill, as before.

Release 1.6
===========

Release 1.6 keeps the 6.0 ns grade and mends the pairing after a stray word
(Eigg-EQ Specification, section Release 1.6). The figures below come from
run 021. For the baseband top it changes the following.

* Function: one stray word anywhere on either link costs the block or
  descriptor that it breaks and at most one good block besides, and every
  other block goes with its own descriptor, as long as the descriptor source
  keeps the timing of section `Neighbours`_ (Eigg-EQ Interface, section
  Framing errors). Missing and misplaced markers cost what they cost in
  release 1.5, and the outputs of every bench run of release 1.5 are the
  same in every cycle. A loss before any tag is due after a core reset is
  matched on the other link at the first word of the next frame.
* Power: 73.80 mW on the workload run at 6.0 ns and the typical corner
  (run 021), of which 14.39 mW is in the clock tree and 7.15 mW in the SRAM
  macros.
* Outline, macros, pins and supplies are those of release 1.3. The abstract
  of run 021 has 202 pins with 0 differences in size, pins, layers or
  positions against the abstract of release 1.3.
* Port timing: every group stays within its budget at both corners, the
  smallest margin +0.097 ns on the hold of the ``llr_*`` outputs at fast.
  The views carry the same reset arcs as release 1.5.
* Clocks: the registers of ``clk`` arrive at 1.903 to 2.058 ns and those of
  ``ctrl_clk`` at 2.090 to 2.094 ns at slow, within the 2.1 ns that the
  specification allows. The core clock skew at slow is 0.155 ns, over the
  block's own bound of 0.15 ns, while the sign-off timing passes.
* Scan: eight chains of 1,055 registers, stitched anew, so every test
  pattern must be generated again from the new netlist.
* Fill: the block carries no metal fill, as before.

Release 1.6.1
=============

Release 1.6.1 is release 1.6 with its core clock tree trimmed within the
block's own skew bound (Eigg-EQ Specification, section Release 1.6.1). The
figures below come from run 022. For the baseband top it changes the
following.

* Function, ports, outline, macros, pins and supplies: those of release
  1.6. The abstract of run 022 has 202 pins with 0 differences in size,
  pins, layers or positions against the abstract of release 1.3.
* Clocks: the registers of ``clk`` arrive at 1.903 to 2.047 ns and those of
  ``ctrl_clk`` at 2.090 to 2.094 ns at slow. The core clock skew at slow is
  0.144 ns, within the block's own bound of 0.15 ns, and 0.090 ns at fast.
* Timing views: the clock trim changed four drivers of the core tree, so the
  views of run 022 replace those of release 1.6. The port timing is within
  1 ps of release 1.6's, the smallest margin +0.097 ns on the hold of the
  ``llr_*`` outputs at fast.
* Power: 73.80 mW on the workload run at 6.0 ns and the typical corner,
  14.39 mW of it in the clock tree, as in release 1.6.
* Scan: eight chains of 1,055 registers. The final netlist was not compared
  with release 1.6's, so test patterns are to be generated from that of
  release 1.6.1.

Release 1.7
===========

Release 1.7 keeps the 6.0 ns grade and mends the pairing after a stray word
next to a second framing error (Eigg-EQ Specification, section Release 1.7).
The figures below come from run 024. For the baseband top it changes the
following.

* Function: two stray words, and a stray word next to a missing marker or a
  cut block or descriptor, on either link, cost the items that they break
  and at most one good block for each stray word, no block goes with
  another block's descriptor, and neither link stops (Eigg-EQ Interface,
  section Pairing). A pending drop whose partner was lost as well is now
  given up once the other link has gone past its tag, so it no longer costs
  the item with the same tag four blocks later. The outputs of every bench
  run of release 1.5 are the same in every cycle.
* Descriptor timing: the recovery from two framing errors together relies
  on each descriptor being complete before chip 511 of its block, the
  full-rate timing of section `Neighbours`_. A source that sends descriptor
  k only after block k has been accepted keeps the pairing right but can
  stop both links after two framing errors, until a core reset.
* A marker moved to an earlier word with the rest of the item still sent
  costs the next good block where the first remaining word carries the next
  tag, as in release 1.6.1; on the descriptor link that is the marker on
  word 1 of a descriptor whose next one has tag 0.
* Clocks: the clock trim stage takes the inner buffer out of the chain at
  the head of the core tree and one delay cell out of the control tree's
  root, so the registers of ``clk`` arrive at 1.879 to 2.013 ns and those of
  ``ctrl_clk`` at 1.936 to 1.941 ns at slow. The core clock skew at slow is
  0.134 ns, and 0.090 ns at fast. The views of run 024 replace
  those of release 1.6.1.
* Timing: setup +0.087 ns at slow; hold +0.052 ns in the functional mode
  at fast, and +0.0001 ns in shift mode at fast, on the crossing from the
  control port's ``transfer_req`` to the core's request synchronizer.
* Power: 72.79 mW on the workload run at 6.0 ns and the typical corner,
  13.78 mW of it in the clock tree.
* Outline, macros, pins and supplies are those of release 1.3. The abstract
  of run 024 has 202 pins with 0 differences in size, pins, layers or
  positions against the abstract of release 1.3.
* Port timing: every group stays within its budget at both corners, the
  smallest margin +0.104 ns on the hold of the ``llr_*`` outputs at fast.
* Scan: eight chains of 1,055 and 1,056 registers, 8,444 in all, stitched
  anew, so every test pattern must be generated again from the new netlist.
* Fill: the block carries no metal fill, as before.

Block time
==========

A block starts as soon as its last chip is in and the previous block is done.
The block time target of the Eigg-EQ Specification, section Block schedule,
is below the 18,667 core cycles in which a block arrives at the chip rate. The
core therefore idles for the rest of each block period, and ``smp_ready``
stays high while the LLR stream is taken. The LLRs of a block follow about one
block time after its last chip, at most one beat every 4 cycles. A block of
512 beats, the most that two SF2 slots give, takes 2,048 cycles to send.

Antennas at the block's edge
============================

Both measures are taken. Before global routing, one ``sg13g2_antennanp``
diode is placed beside the gate nearest each input pin and joined to the
pin's net, so a chip wire that reaches the pin sees the diode before any gate
of the block. Every one of the 139 input pins carries one, in the ports
below. The layout report ``input_diodes.txt`` of the final run lists each pin
with its gate and its diode (``input_diode_<n>``).

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Ports
     - Pins
     - Gate beside the diode
   * - ``smp_data[63:0]``, ``smp_tag[1:0]``, ``smp_last``, ``smp_valid``
     - 68
     - Input buffer of the pin
   * - ``desc_data[31:0]``, ``desc_last``, ``desc_valid``
     - 34
     - Input buffer of the pin
   * - ``reg_addr[3:0]``, ``reg_wdata[15:0]``, ``reg_req``, ``reg_we``
     - 22
     - Input buffer of the pin
   * - ``llr_ready``
     - 1
     - Input buffer of the pin
   * - ``scan_in[7:0]``, ``scan_en``, ``rst_n``, ``ctrl_rst_n``
     - 11
     - Input buffer of the pin
   * - ``test_mode``
     - 1
     - The nearer of its two gates
   * - ``clk``, ``ctrl_clk``
     - 2
     - Root buffer or first delay cell of the clock tree

The abstract LEF also carries the antenna figures of every signal pin
(``ANTENNAGATEAREA``, ``ANTENNADIFFAREA``, with the diode counted, and the
partial metal and cut areas of the wiring inside the block), so the chip's
router can check the whole net. The outputs drive gates in the chip, and
their diodes are the chip's to place. The block's own antenna check passes
(no net over the rule in the final run). The stricter antenna deck that
counts a driver reached only through a higher metal was not run on the
block; it belongs to the check of the merged chip GDS.

Spare cells
===========

Spare gates for metal-only changes stand in 93 clusters in the middle band
between the macro strips. Each cluster holds two ``sg13g2_inv_2``, two
``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, one ``sg13g2_mux2_1``, one
``sg13g2_dfrbp_1`` and three ``sg13g2_tielo``, 744 gates and 279 tie cells
in all. Their inputs are tied low, their outputs are open, and each flop is
held in reset with its clock on the clock tree of its cluster, so a change
can take a flop without new clock wiring. They are outside the scan chains.

33 clusters stand at the centroid of the standard cells of each top-level
unit (``spare_<unit>_<cell>``), and 60 form a grid of 20 columns by 3 rows
over the band (``spare_band_<row>_<column>_<cell>``), 164.7 um apart
east-west and 234.6 um apart north-south. No point of the band lies more than
about 82 um east-west and 117 um north-south from a grid cluster. The layout
report ``spares.txt`` of the final run gives the position and clock of every
cluster. The sizing of the clusters is derived in the Eigg-EQ Specification,
section Floorplan.
