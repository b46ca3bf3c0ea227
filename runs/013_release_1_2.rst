Run 013: release 1.2, STATUS bit 4 (HEAD_MISS) by a metal-only ECO
==================================================================

Release 1.2 is commit 4c7505a. ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` ran in a fresh clone of that commit with an empty
build folder. It synthesized the frozen release 1.1 RTL, built the layout to
GDS and the views, signed release 1.1 off on ``signoff/eigg_eq.toml`` and ran
its project checks, then patched a copy of the sources with ``eco/``,
synthesized the patched RTL as the reference, applied the ECO stage to the
rebuilt ``6_final.odb``, wrote the ECO's GDS and views, signed it off on
``signoff/eigg_eq_eco.toml`` and ran ``make eco-checks``. It took 93 minutes,
42 of them in the DRC of release 1.1 and 45 in that of release 1.2. ``signoff
run --release`` then ran on each configuration of the same build with its
own output folder, in 12 minutes for release 1.1 and 10 for release 1.2.
Under the release bars nothing may be open, so the mutant rows count as
failures there, and the record check of release 1.2 passes against the rows
that the first run added. The release runs left out the kit's extra DRC
rules, as they do for a release of over 10,000 cells, and noted so; the
first runs had run them and passed. Every DRC run noted that density was not
checked.

Verdicts::

    release 1.1, make signoff:  SIGNOFF OPEN eigg_eq (not signed off): 28 passed; open: mutants;
                                not applicable: frozen, rebuilt, levels, faults, record
    release 1.1, --release:     SIGNOFF FAIL eigg_eq (not signed off): 29 passed; failed: mutants;
                                not applicable: frozen, rebuilt, levels, faults
    release 1.2, make signoff:  SIGNOFF OPEN eigg_eq-eco (not signed off): 29 passed; open: mutants;
                                not applicable: rebuilt, levels, faults, record
    release 1.2, --release:     SIGNOFF FAIL eigg_eq-eco (not signed off): 30 passed; failed: mutants;
                                not applicable: rebuilt, levels, faults

``make signoff`` ended with exit status 2, because the project's scan check
fails the balance of the release 1.2 chains (below); every other project
check passed on both releases. The rebuilt release 1.1 has the final DEF of
run 012 byte for byte, and its sign-off figures equal those of run 012 in
``runs/signoff.csv``, which the run left unchanged for release 1.1 and
extended by the rows of ``eigg_eq-eco``.

What changed
------------

``rtl/``, ``constraints/`` and ``flow/`` are those of release 1.1, and the RTL
is frozen at commit 5ca256b. ``eco/rtl.patch`` widens the status bits of the
register port from four to five, counts a STATUS write when bits [4:0] are
not all zero, adds the synchronizer ``u_head_miss_sync`` and decodes the set
event in the sequencer from ``mode``, ``eq_pass``, ``issue_shift``,
``issue_shift_source``, ``issue_shift_index`` and the input writer's head
state (Eigg-EQ Specification, section Head miss). The model, the bench with
its new run ``head_miss`` and the case file are patches beside it. The ECO
stage ``flow/eco.tcl`` builds the same function from spare cells on the
routed database (Eigg-EQ Specification, section Release 1.2 ECO).

How the ECO stage was reached
-----------------------------

The ECO stage was developed on a build of release 1.1 from its frozen
sources, whose final DEF is byte for byte that of run 012 and whose
placement listing has the digest that ``eco/placement_1_1.txt`` records. Its
first complete version took 82 spares, because it put an inverter beside
every 1.1 net that it read. The control side near the register port then ran
out of inverters, which are two to a cluster, and taps stood 300 to 440 um
from their nets. The stage now reads each 1.1 net into one input of its first
gate, pairing nets that lie together (the port's address bits, the
register-port flags), which takes 56 spares and leaves every 1.1 net with
the wire to the nearest free cluster only.

The equivalence check of that first trial found three registers whose next
state differed from the patched synthesis: ``u_reg_port.pending``,
``clear_mask[4]`` and ``transfer_clear[4]``. The checker of the project named
the D input of ``pending`` as the place where the complement was due.
``pending`` resets to 1 and every scan flop of the kit resets to 0, so
synthesis holds it inverted, and its Q and its D are the complements of the
RTL's signal. The stage had read them as true, which broke the bit-4 write
into ``pending`` and the send condition into the mask and transfer flops.
With the polarity taken in (commit b0cba1b), sign-off's equivalence check and
the project's, from the patched RTL, passed.

The first version also left the two synchronizer stages 320 um apart, since
each took the nearest free flop on its own. They are now taken as a pair, the
second as near to the first as the spares allow, and stand in the
``desc_store`` and ``scrambler`` clusters, 39 um apart. The inverted outputs
of the new flops that nothing reads keep no net.

The frozen layout
-----------------

The ECO stage found the start database's listing of 184,427 instances equal
to the digest of run 012 and stopped on no query. ``make bad-eco-start``,
which moves one filler by a site in a copy of the start database, stopped
the stage with "the start database is not the placement of release 1.1". The
sign-off frozen check against the rebuilt release 1.1 DEF::

    PASS  frozen       6 of 6 items passed, 248 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=133
    PASS  goals        7 of 7 items passed

with no change of base layers, placement, pins, pin order, outline or ports.
The ECO stage touched 131 nets: the 57 new nets, the 1.1 nets that gained or
lost a load (register outputs, input port buffers, the two D nets that were
cut, the tie nets of the taken spares, two clock leaves, two reset leaves
and the scan enable leaves) and the chain nets that now end on a new flop.
Sign-off counts 133 nets rerouted, which takes in the neighbours that the
router moved. The equivalence check of sign-off (with the patched synthesis)
and its register comparison (with the patched RTL) passed, and so did the
project's own equivalence check of the changed netlist with the patched RTL.

Spares taken
------------

The ECO stage took 56 spare cells: 5 flops, 6 muxes, 20 ``nand2``, 11
``nor2`` and 14 inverters. The distance is from the spare to the point that
it serves: for a flop the 1.1 register of the same kind (bit 3 of the same
register, or the first PAIR synchronizer stage; the second synchronizer
stage counts from the first), for a gate the mean place of its inputs, for a
repeater its point on the way and for a scan mux or a reset inverter its
flop. The table comes from the stage's report ``eco.txt``.

.. list-table::
   :header-rows: 1
   :widths: 30 16 14 30 10

   * - Cell
     - Master
     - Cluster
     - Serves (output net, or pin)
     - Distance (um)
   * - ``spare_band_2_0_flop_0``
     - ``sg13g2_dfrbp_1``
     - band_2_0
     - ``u_reg_port.status_core[4]``
     - 86.4
   * - ``spare_ctrl_reset_flop_0``
     - ``sg13g2_dfrbp_1``
     - ctrl_reset
     - ``u_reg_port.clear_mask[4]``
     - 39.5
   * - ``spare_reg_port_flop_0``
     - ``sg13g2_dfrbp_1``
     - reg_port
     - ``u_reg_port.transfer_clear[4]``
     - 132.1
   * - ``spare_desc_store_flop_0``
     - ``sg13g2_dfrbp_1``
     - desc_store
     - ``u_reg_port.u_head_miss_sync.first_stage``
     - 204.2
   * - ``spare_scrambler_flop_0``
     - ``sg13g2_dfrbp_1``
     - scrambler
     - ``u_reg_port.u_head_miss_sync.second_stage``
     - 38.5
   * - ``spare_reg_port_inv_0``
     - ``sg13g2_inv_2``
     - reg_port
     - ``spare_reg_port_flop_0 RESET_B``
     - 12.6
   * - ``spare_desc_store_inv_0``
     - ``sg13g2_inv_2``
     - desc_store
     - ``spare_desc_store_flop_0 RESET_B``
     - 12.2
   * - ``spare_scrambler_inv_0``
     - ``sg13g2_inv_2``
     - scrambler
     - ``spare_scrambler_flop_0 RESET_B``
     - 16.5
   * - ``spare_band_1_9_nand_0``
     - ``sg13g2_nand2_2``
     - band_1_9
     - ``u_sample_writer.head_absent_n``
     - 149.1
   * - ``spare_solver_update_nor_0``
     - ``sg13g2_nor2_2``
     - solver_update
     - ``u_sequencer.head_miss_mode``
     - 71.8
   * - ``spare_band_1_8_nor_0``
     - ``sg13g2_nor2_2``
     - band_1_8
     - ``u_sequencer.head_miss_index``
     - 53.4
   * - ``spare_band_1_8_nor_1``
     - ``sg13g2_nor2_2``
     - band_1_8
     - ``u_sequencer.head_miss_source``
     - 18.9
   * - ``spare_solver_update_nand_1``
     - ``sg13g2_nand2_2``
     - solver_update
     - ``u_sequencer.head_miss_shift_n``
     - 66.1
   * - ``spare_band_1_6_inv_0``
     - ``sg13g2_inv_2``
     - band_1_6
     - ``u_sequencer.eq_pass_n``
     - 57.8
   * - ``spare_band_1_7_nand_1``
     - ``sg13g2_nand2_2``
     - band_1_7
     - ``u_sequencer.head_miss_pass1_n``
     - 7.7
   * - ``spare_solver_update_nor_1``
     - ``sg13g2_nor2_2``
     - solver_update
     - ``u_sequencer.head_miss_issue``
     - 50.4
   * - ``spare_solver_update_nand_0``
     - ``sg13g2_nand2_2``
     - solver_update
     - ``u_sequencer.head_miss_state_n``
     - 37.6
   * - ``spare_band_1_8_nand_1``
     - ``sg13g2_nand2_2``
     - band_1_8
     - ``u_sequencer.head_miss_chip_n``
     - 50.7
   * - ``spare_band_1_7_nor_1``
     - ``sg13g2_nor2_2``
     - band_1_7
     - ``u_sequencer.head_miss_sequencer``
     - 126.7
   * - ``spare_band_1_9_inv_1``
     - ``sg13g2_inv_2``
     - band_1_9
     - ``u_sample_writer.head_absent``
     - 2.4
   * - ``spare_band_1_8_nand_0``
     - ``sg13g2_nand2_2``
     - band_1_8
     - ``status_head_miss_n``
     - 7.1
   * - ``spare_sequencer_inv_0``
     - ``sg13g2_inv_2``
     - sequencer
     - ``status_head_miss_1``
     - 63.4
   * - ``spare_band_1_5_inv_0``
     - ``sg13g2_inv_2``
     - band_1_5
     - ``status_head_miss_n_2``
     - 114.3
   * - ``spare_band_2_3_inv_1``
     - ``sg13g2_inv_2``
     - band_2_3
     - ``status_head_miss_3``
     - 142.3
   * - ``spare_band_2_2_inv_1``
     - ``sg13g2_inv_2``
     - band_2_2
     - ``status_head_miss_n_4``
     - 98.1
   * - ``spare_reg_port_nand_0``
     - ``sg13g2_nand2_2``
     - reg_port
     - ``u_reg_port.capture_clear_n``
     - 45.7
   * - ``spare_reg_port_nor_0``
     - ``sg13g2_nor2_2``
     - reg_port
     - ``u_reg_port.status_clear[4]``
     - 61.9
   * - ``spare_reg_port_inv_1``
     - ``sg13g2_inv_2``
     - reg_port
     - ``u_reg_port.status_clear_n[4]``
     - 5.7
   * - ``spare_reg_port_nand_1``
     - ``sg13g2_nand2_2``
     - reg_port
     - ``u_reg_port.status_kept_n[4]``
     - 60.5
   * - ``spare_band_2_1_nand_0``
     - ``sg13g2_nand2_2``
     - band_2_1
     - ``u_reg_port.status_next[4]``
     - 71.7
   * - ``spare_band_2_0_nand_0``
     - ``sg13g2_nand2_2``
     - band_2_0
     - ``u_reg_port.access_addr1_n``
     - 113.4
   * - ``spare_band_2_0_nor_0``
     - ``sg13g2_nor2_2``
     - band_2_0
     - ``u_reg_port.addr3_addr2``
     - 170.7
   * - ``spare_band_2_0_nor_1``
     - ``sg13g2_nor2_2``
     - band_2_0
     - ``u_reg_port.addr0_ack``
     - 111.1
   * - ``spare_band_2_0_nand_1``
     - ``sg13g2_nand2_2``
     - band_2_0
     - ``u_reg_port.addr_low_n``
     - 5.5
   * - ``spare_ctrl_reset_nor_1``
     - ``sg13g2_nor2_2``
     - ctrl_reset
     - ``u_reg_port.status_access``
     - 69.4
   * - ``spare_ctrl_reset_nand_1``
     - ``sg13g2_nand2_2``
     - ctrl_reset
     - ``u_reg_port.write_data_n[4]``
     - 120.6
   * - ``spare_ctrl_reset_inv_1``
     - ``sg13g2_inv_2``
     - ctrl_reset
     - ``u_reg_port.write_data[4]``
     - 2.4
   * - ``spare_ctrl_reset_nand_0``
     - ``sg13g2_nand2_2``
     - ctrl_reset
     - ``u_reg_port.write_status_n[4]``
     - 6.2
   * - ``spare_band_2_1_nand_1``
     - ``sg13g2_nand2_2``
     - band_2_1
     - ``u_reg_port.pending_next_eco_n``
     - 207.8
   * - ``spare_band_2_1_inv_0``
     - ``sg13g2_inv_2``
     - band_2_1
     - ``u_reg_port.pending_next_eco``
     - 9.1
   * - ``spare_ctrl_reset_inv_0``
     - ``sg13g2_inv_2``
     - ctrl_reset
     - ``u_reg_port.stale_synced_n``
     - 48.7
   * - ``spare_band_1_0_nand_0``
     - ``sg13g2_nand2_2``
     - band_1_0
     - ``u_reg_port.pending_stale``
     - 231.0
   * - ``spare_reg_port_nor_1``
     - ``sg13g2_nor2_2``
     - reg_port
     - ``u_reg_port.transfer_idle``
     - 93.8
   * - ``spare_scrambler_nand_1``
     - ``sg13g2_nand2_2``
     - scrambler
     - ``u_reg_port.send_n``
     - 140.8
   * - ``spare_desc_store_nand_0``
     - ``sg13g2_nand2_2``
     - desc_store
     - ``u_reg_port.clear_kept_n[4]``
     - 95.8
   * - ``spare_desc_store_nand_1``
     - ``sg13g2_nand2_2``
     - desc_store
     - ``u_reg_port.clear_next[4]``
     - 124.0
   * - ``spare_reg_port_mux_0``
     - ``sg13g2_mux2_1``
     - reg_port
     - ``u_reg_port.transfer_next[4]``
     - 74.3
   * - ``spare_band_2_1_nor_0``
     - ``sg13g2_nor2_2``
     - band_2_1
     - ``u_reg_port.read_synced[4]``
     - 92.0
   * - ``spare_scrambler_nand_0``
     - ``sg13g2_nand2_2``
     - scrambler
     - ``u_reg_port.read_value_n[4]``
     - 212.1
   * - ``spare_band_2_0_inv_1``
     - ``sg13g2_inv_2``
     - band_2_0
     - ``u_reg_port.read_next_n``
     - 84.4
   * - ``spare_band_1_1_nand_0``
     - ``sg13g2_nand2_2``
     - band_1_1
     - ``u_reg_port.read_next_eco``
     - 255.2
   * - ``spare_band_2_0_mux_0``
     - ``sg13g2_mux2_1``
     - band_2_0
     - ``spare_band_2_0_flop_0 scan input``
     - 11.3
   * - ``spare_ctrl_reset_mux_0``
     - ``sg13g2_mux2_1``
     - ctrl_reset
     - ``spare_ctrl_reset_flop_0 scan input``
     - 11.3
   * - ``spare_band_2_1_mux_0``
     - ``sg13g2_mux2_1``
     - band_2_1
     - ``spare_reg_port_flop_0 scan input``
     - 39.2
   * - ``spare_desc_store_mux_0``
     - ``sg13g2_mux2_1``
     - desc_store
     - ``spare_desc_store_flop_0 scan input``
     - 8.8
   * - ``spare_scrambler_mux_0``
     - ``sg13g2_mux2_1``
     - scrambler
     - ``spare_scrambler_flop_0 scan input``
     - 10.3

Two spare flops took a clock other than their cluster's: ``spare_desc_store_flop_0``
and ``spare_scrambler_flop_0`` moved from ``clknet_leaf_52_clk`` and
``clknet_leaf_51_clk`` to ``clknet_leaf_11_ctrl_clk``. The status flop took
the core reset leaf ``reset_tree_0_11911`` and the mask flop the control
reset leaf ``net4371``.

New nets and their timing
-------------------------

The longest new net is ``status_head_miss_n_2``, the middle segment of the
set net, 567 um routed. Its worst path, from the sequencer's issue registers
to ``u_reg_port.status_core[4]``, has +3.240 ns of setup slack at the slow
corner in functional mode (``scripts/eco_paths.tcl``, with the views'
parasitics). Through any new net:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup slack
     - Worst hold slack
   * - func, slow
     - +3.240 ns (``status_head_miss_n_2``)
     - +0.456 ns (``u_head_miss_sync.first_stage``)
   * - func, fast
     - +5.651 ns (``status_head_miss_n_2``)
     - +0.158 ns (``u_head_miss_sync.first_stage``)
   * - shift, slow
     - +27.448 ns (``pending_next_eco``)
     - +0.456 ns (``u_head_miss_sync.first_stage``)
   * - shift, fast
     - +29.552 ns (``pending_next_eco``)
     - +0.158 ns (``u_head_miss_sync.first_stage``)

The path from ``status_core[4]`` into the first synchronizer stage is a
crossing, bounded by the 7.0 ns maximum delay between the clocks and not
held.

Setup and hold against run 012
------------------------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, run 012
     - Setup, release 1.2
     - Hold, run 012
     - Hold, release 1.2
   * - func, slow
     - +0.722
     - +0.723
     - +0.210
     - +0.210
   * - func, typ
     - +1.986
     - +1.980
     - +0.127
     - +0.127
   * - func, fast
     - +2.452
     - +2.449
     - +0.055
     - +0.055
   * - shift, slow
     - +3.706
     - +3.706
     - +0.280
     - +0.277
   * - shift, typ
     - +4.999
     - +4.999
     - +0.170
     - +0.171
   * - shift, fast
     - +5.724
     - +5.724
     - +0.092
     - +0.092

All figures in ns, from the sign-off reports. The worst paths of release 1.2
are those of release 1.1; the worst setup path still runs from the reduction
tree's sum into the accumulator's saturation flag at +0.723 ns.

Clocks, scan and the project's checks
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Release 1.1 skew, registers
     - Release 1.2 skew, registers
     - Release 1.2 insertion (mean)
   * - ``clk``, slow
     - 0.132 ns, 8,234
     - 0.131 ns, 8,232
     - 1.544 to 1.676 ns (1.616 ns)
   * - ``clk``, fast
     - 0.059 ns, 8,234
     - 0.059 ns, 8,232
     - 0.636 to 0.694 ns (0.668 ns)
   * - ``ctrl_clk``, slow
     - 0.002 ns, 81
     - 0.008 ns, 83
     - 1.721 to 1.728 ns (1.722 ns)
   * - ``ctrl_clk``, fast
     - 0.001 ns, 81
     - 0.004 ns, 83
     - 0.730 to 0.733 ns (0.730 ns)

The scan check flushed a pattern through every chain of the changed netlist.
Chain 3 grows from 1,028 to 1,033 registers; the others keep 1,027 or 1,028::

    PASS  chain 3: 1033 scan registers, 1 lockup latch
    PASS  8227 scan registers (5 behind a scan mux) and 2 latches, all on a chain
    note  chain 3, position 2 of 1033: spare_ctrl_reset_flop_0 behind a scan mux
    note  chain 3, position 11 of 1033: spare_reg_port_flop_0 behind a scan mux
    note  chain 3, position 30 of 1033: spare_desc_store_flop_0 behind a scan mux
    note  chain 3, position 31 of 1033: spare_scrambler_flop_0 behind a scan mux
    note  chain 3, position 390 of 1033: spare_band_2_0_flop_0 behind a scan mux
    FAIL  chains balanced: 1027 to 1033 scan registers
    PASS  chain 3: 418 bits back unchanged after exactly 1033 shifts

The balance fails, because the four control flops can only join chain 3 and
the status flop's nearest chain is chain 3 as well, and a metal-only change
cannot move release 1.1 registers to other chains; the row
``eco_scan_balance`` of ``signoff/pending`` keeps it. The four-state check
found every control output known after reset, and the latency check 7
cycles from the window to the accumulator, on the changed netlist. Current
density reached 38.5% of the Metal1 limit (VDD) and 31.5% (VSS), as in
release 1.1. The abstract of release 1.2 equals that of release 1.1 from the
same build (202 pins, 266 port shapes, 0 differences, antenna figures equal
on all pins).

Port timing against release 1.1 was compared after the run by
``scripts/compare_port_timing.py``, which commit bb405dc added after the
release commit, on the two tables that ``make eco-checks`` wrote; the release
commit itself only wrote their raw difference. 21 of 44 margins moved. The
latest inputs of the register port lost 0.705 ns of 8.461 ns at slow and
0.217 ns at fast, because ``reg_req``, ``reg_we``, ``reg_addr`` and
``reg_wdata[4]`` now also reach the new gates, the register outputs lost
0.078 ns at slow, and no other margin moved by more than 0.009 ns. The
smallest margin stays +0.079 ns, the hold of ``llr_data`` at fast.

Stricter antenna deck
---------------------

While the release build ran, ``make strict-antenna`` ran the kit's antenna
deck with the edits that the sign-off command's closing notes give for a
chip's GDS on the merged GDS of release 1.2, at 4 threads, in 14.5
minutes::

    strict antenna deck on build/eigg_eq/layout/results/ihp-sg13g2/eigg_eq/eco/6_final.gds: 0 items {}

The same deck on the GDS of release 1.1 (run 012's build) found 0 items as
well, in 13.7 minutes. The count of the make target was not shown failing on
a bad input.

Bench, broken copies and mutants
--------------------------------

The patched bench has 12 runs; the bench check passed 16 of 16 items with
15.5 s of simulation, and the gate-level check ran every run on the changed
netlist and passed 24 of 24 items, with a block time of 16,212 cycles and
NEXT on every block on the RTL and on the netlist. The eleven release 1.1
case files are unchanged. The eighteen broken copies of ``eco/broken`` each
fail the ``head_miss`` read or check that they name (``make eco-broken-rtl``,
run before the release), and the copy that only adds a comment still fails
the script.

The mutants check drew 30 mutants over all modules of the patched RTL and
20 in control logic, and caught 23 and 18. The survivors 1, 5, 18, 24, 25
and 31 are the six of release 1.0 under this draw's numbers. Survivor 4
forces bit 0 of the held clear mask to 0 when a second STATUS write comes
before the send, which drops a pending clear of SAT; SAT never sets under
legal input, so no port-level test can see it. No survivor lies in the
HEAD_MISS logic. The project's proofs from reset (``make mutant-proofs``)
were not run on the patched RTL.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012 (release 1.1)
     - Run 013 (release 1.2)
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0 (133 nets rerouted)
   * - Setup, hold (func)
     - +0.722 ns, +0.055 ns
     - +0.723 ns, +0.055 ns
   * - Hold (shift, fast)
     - +0.092 ns
     - +0.092 ns
   * - Power, of it clock
     - 74.2 mW, 16.4 mW
     - 74.2 mW, 16.4 mW
   * - Static IR drop, worst rail
     - 0.172%
     - 0.172%
   * - Current density, worst
     - 38.5% of the Metal1 limit
     - 38.5% of the Metal1 limit
   * - DRC markers, antenna nets, LVS opens and shorts
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Wire length
     - 3,891,963 um
     - 3,901,902 um
   * - Scan chains
     - 8 of 1,027 or 1,028
     - 8 of 1,027 to 1,033
   * - Timed and excepted endpoints
     - 48,737, 15,198
     - 48,751, 15,206
   * - Crossings found
     - 34
     - 36 (the synchronizer and the transfer flop of bit 4)
   * - Bench runs
     - 11
     - 12
   * - Block time, latency
     - 16,212 cycles, 7 cycles
     - 16,212 cycles, 7 cycles
   * - Mutants, all and control
     - 24 of 30, 18 of 20
     - 23 of 30, 18 of 20
   * - Port timing, smallest margin
     - +0.079 ns
     - +0.079 ns

Not run or open
---------------

* Mutants: 23 of 30 against 26, listed in ``signoff/pending``.
* The scan balance of release 1.2, listed in ``signoff/pending``.
* DRC did not check density.
* The register comparison of both releases rests on random runs for 150
  points in the LLR formatter's multiplier.
* The corner parasitics of the views are scaled estimates.
