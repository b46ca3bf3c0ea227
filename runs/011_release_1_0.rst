Run 011: release 1.0, with the fixed outline, input diodes and spare cells
==========================================================================

Release 1.0 is commit 5cbf4e7. ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` ran in a fresh clone of that commit with an empty
build folder. It synthesized the frozen RTL, built the layout to GDS and the
hand-off views, ran the whole sign-off and then the project's own checks, the
port timing script, the broken-input checks and the record script. It took 48
minutes, 45 of them in DRC. ``signoff run signoff/eigg_eq.toml --release``
then ran on the same build, with its own output folder, in 11 minutes.
Under the release bars nothing may be open, so the mutant row that
``signoff/pending`` lists counts as a failure there, and the record check
passes against the table that the first run renewed. The release run left
out the kit's extra DRC rules, as it does for a release of over 10,000
cells, and noted so; the first run had run them and passed.

Verdicts::

    make signoff:  SIGNOFF OPEN eigg_eq (not signed off): 28 passed; open: mutants;
                   not applicable: frozen, rebuilt, levels, faults, record
    --release:     SIGNOFF FAIL eigg_eq (not signed off): 29 passed; failed: mutants;
                   not applicable: frozen, rebuilt, levels, faults

What changed since run 009
--------------------------

The RTL is still that of commit c8eb5c7. The layout changed in three ways.

* The core and die are fixed figures of the flow configuration, and the
  floorplan stops when a synthesis no longer fits them at 46%. With only this
  change the floorplan DEF, the placed DEF and the placed netlist came out
  byte for byte as before, so the layout of the frozen RTL is unchanged by it.
* One ``sg13g2_antennanp`` stands beside the gate nearest each of the 139
  input pins, placed before global routing (``input_diodes.txt`` of the
  layout reports lists pin, gate and diode).
* 744 spare gates (186 ``sg13g2_inv_2``, 186 ``sg13g2_nand2_2``,
  186 ``sg13g2_nor2_2``, 93 ``sg13g2_mux2_1``, 93 ``sg13g2_dfrbp_1``) and 279
  ``sg13g2_tielo`` stand in 93 clusters along the middle band
  (``spares.txt``). The spare flops are clocked, so the tree builder's skew
  bound was lowered from 0.10 to 0.09 ns to keep the routed skew of ``clk``
  under the project's 0.15 ns.

The hand-off views now include the shift-mode SDC and the powered netlist
that LVS compares, and both corners' parasitics scale resistance as well as
capacitance.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 009
     - Run 011
     - Limit
   * - Setup slack, func, slow
     - +0.696 ns
     - +0.612 ns
     - at least 0
   * - Hold slack, func, fast
     - +0.042 ns
     - +0.048 ns
     - at least 0
   * - Hold slack, shift, fast
     - +0.082 ns
     - +0.085 ns
     - at least 0
   * - Placed cells
     - 63,872
     - 65,026
     -
   * - Cell area
     - 1,040,240 um2
     - 1,060,246 um2
     -
   * - Utilization (own check)
     - 52.4%
     - 53.0%
     - at most 56%
   * - Power
     - 71.9 mW
     - 74.9 mW
     -
   * - Clock power
     - 15.4 mW
     - 17.6 mW
     -
   * - Static IR drop, worst rail
     - 0.160%
     - 0.144%
     - 3%
   * - Global route overflow
     - 2 on 2 gcell edges
     - 2 on 2 gcell edges
     -
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
     - 0
   * - Core clock skew, slow (own check)
     - 0.138 ns
     - 0.136 ns
     - 0.15 ns

The worst setup path moved from the read data of ``u_ss1`` into the LLR
formatter's multiplier (``symbol_data[19]`` to ``product[18]``), whose
largest stage is a weak ``sg13g2_a21oi_1`` of 1.17 ns. Power rose by 3.0 mW,
2.2 mW of it in the clock tree, which now also drives the 93 spare flops.
The 8 more excepted endpoints are the diodes on ``rst_n`` and
``ctrl_rst_n``, which sit under the reset bounds.

Release figures
---------------

Both figures of the requirements were counted in simulations of the routed
netlist (``6_final.v``). The gate-level simulation of the sign-off command
ran the ``workload`` testbench run on it from four start states, and each
printed::

    FIGURE block_cycles 16144

which is under the 16,500 cycles of the target. The project's latency script
on the same netlist reported::

    FIGURE latency_cycles 7
    PASS  window to accumulator 7 cycles, at most 7

The project's own checks
------------------------

Every project check passed on the routed design: scan flush through 8 chains
of 969 or 970 registers with 2 lockup latches (the spare flops stay out of
them), the four-state reset check, latency 7 cycles, utilization 53.0%, the
clock trees below, current density at most 34.7% of the Metal1 limit, and
every port group within its budget at both corners (smallest margin, hold of
``scan_out`` at fast). The broken-input run ended with::

    bad inputs: every check fails as expected

and the port timing script and the clock script each failed on their broken
copies as well.

Figures
-------

This section was written by ``scripts/run_record.py`` (``make record``) from
the reports of this run.

Worst setup paths, func mode, slow corner
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

1. ``u_llr_formatter.symbol_data[19]$_DFFE_PP0P_`` to ``u_llr_formatter.product[18]$_DFF_PP0_``, slack +0.612 ns (clk)
   launch clock 1.727 ns, data arrival 7.656 ns over 23 stages, largest stage remap13948/Y (sg13g2_a21oi_1) 1.172 ns, capture clock 8.681 ns, library time -0.335 ns.

2. ``u_llr_formatter.symbol_data[19]$_DFFE_PP0P_`` to ``u_llr_formatter.product[24]$_DFF_PP0_``, slack +0.693 ns (clk)
   launch clock 1.727 ns, data arrival 7.580 ns over 24 stages, largest stage remap13948/Y (sg13g2_a21oi_1) 1.172 ns, capture clock 8.686 ns, library time -0.334 ns.

3. ``u_llr_formatter.symbol_data[19]$_DFFE_PP0P_`` to ``u_llr_formatter.product[20]$_DFF_PP0_``, slack +0.717 ns (clk)
   launch clock 1.727 ns, data arrival 7.550 ns over 23 stages, largest stage remap13948/Y (sg13g2_a21oi_1) 1.172 ns, capture clock 8.681 ns, library time -0.337 ns.

4. ``u_ss1.u_macro`` to ``u_ss1.read_data[15]$_DFF_P_``, slack +0.749 ns (clk)
   launch clock 1.695 ns, data arrival 7.518 ns over 3 stages, largest stage u_ss1.u_macro/A_DOUT[15] (RM_IHPSG13_1P_256x48_c2_bm_bist) 5.660 ns, capture clock 8.726 ns, library time -0.319 ns.

5. ``u_llr_formatter.symbol_data[19]$_DFFE_PP0P_`` to ``u_llr_formatter.product[19]$_DFF_PP0_``, slack +0.753 ns (clk)
   launch clock 1.727 ns, data arrival 7.509 ns over 23 stages, largest stage remap13948/Y (sg13g2_a21oi_1) 1.172 ns, capture clock 8.681 ns, library time -0.341 ns.

Worst hold path of each mode and corner
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* func, slow: ``u_despreader.write_data[4]$_DFFE_PP0P_`` to ``u_ss0.u_macro``, slack +0.211 ns (clk)
  launch clock 1.559 ns, data arrival 2.838 ns over 5 stages, largest stage hold14633/X (sg13g2_dlygate4sd3_1) 0.597 ns, capture clock 1.677 ns, library time +1.030 ns.

* func, typ: ``u_sample_writer.write_data[26]$_DFF_P_`` to ``u_cb3.u_macro``, slack +0.127 ns (clk)
  launch clock 1.011 ns, data arrival 1.807 ns over 8 stages, largest stage rebuffer3377/Y (sg13g2_inv_1) 0.214 ns, capture clock 1.086 ns, library time +0.608 ns.

* func, fast: ``u_sample_writer.write_data[36]$_DFF_P_`` to ``u_cb3.u_macro``, slack +0.048 ns (clk)
  launch clock 0.714 ns, data arrival 1.196 ns over 7 stages, largest stage u_sample_writer.write_data[36]$_DFF_P_/Q (sg13g2_sdfrbpq_1) 0.119 ns, capture clock 0.760 ns, library time +0.383 ns.

* shift, slow: ``reg_req`` to ``u_reg_port.reg_ack$_DFF_PP0_``, slack +0.337 ns (ctrl_clk)
  input at the port 1.633 ns, data arrival 1.947 ns over 4 stages, largest stage _053492_/Y (sg13g2_nor2b_1) 0.120 ns, capture clock 1.792 ns, library time -0.232 ns.

* shift, typ: ``smp_data[1]`` to ``u_sample_writer.write_data[1]$_DFF_P_``, slack +0.184 ns (clk)
  input at the port 1.049 ns, data arrival 1.188 ns over 2 stages, largest stage input2073/X (sg13g2_buf_1) 0.133 ns, capture clock 1.126 ns, library time -0.172 ns.

* shift, fast: ``smp_data[1]`` to ``u_sample_writer.write_data[1]$_DFF_P_``, slack +0.085 ns (clk)
  input at the port 0.732 ns, data arrival 0.819 ns over 2 stages, largest stage input2073/X (sg13g2_buf_1) 0.082 ns, capture clock 0.789 ns, library time -0.105 ns.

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
     - 0.142%
     - 1.71 mV
     - 3%
     - ``_054772_``
   * - VSS
     - 0.144%
     - 1.73 mV
     - 3%
     - ``clkbuf_leaf_0__000440_``

* Worst current density of VDD: 34.7% of the limit on Metal1 (0.0555 mA against 0.16 mA at 2079.66 256.65 to 2079.82 257.04, 0.16 um wide).
* Worst current density of VSS: 29.7% of the limit on Metal1 (0.0476 mA against 0.16 mA at 2414.40 532.45 to 2414.56 533.34, 0.16 um wide).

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
     - 1.494 to 1.631 ns
     - 1.574 ns
     - 0.136 ns
     - 7769
   * - ctrl_clk
     - slow
     - 1.701 to 1.704 ns
     - 1.702 ns
     - 0.003 ns
     - 81
   * - clk
     - fast
     - 0.626 to 0.680 ns
     - 0.658 ns
     - 0.054 ns
     - 7769
   * - ctrl_clk
     - fast
     - 0.723 to 0.724 ns
     - 0.723 ns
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

Mutants stay at 24 of 30 over all modules (26 needed) after the three bench
attempts of run 010, so the design is not signed off. The six survivors
change no output under legal input; ``signoff/pending`` gives the reason for
each. The stricter antenna deck for the merged chip GDS was not run on the
block.
