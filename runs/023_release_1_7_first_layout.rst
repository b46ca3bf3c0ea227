Run 023: the pairing of release 1.7, first layout
=================================================

Commit f73700f changes the pairing (Eigg-EQ Specification, section Release
1.7) in ``sample_writer``, ``desc_store``, ``sequencer`` and the top, and
keeps the constraints, floorplan and flow of release 1.6.1. ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of f73700f beside
the locked files, with an empty build folder: about 8 minutes to the routed
database and 60 in all.

Verdict::

    SIGNOFF OPEN eigg_eq (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` exited 2. Two project steps failed:

* The routed clock check, at the slow corner, on insertion alone::

      FAIL  clk at slow: insertion delay 2.001 to 2.134 ns, mean 2.065 ns, at most 2.100 ns
      FAIL  ctrl_clk at slow: insertion delay 2.127 to 2.132 ns, mean 2.130 ns, at most 2.100 ns

  The skew passed (0.134 ns at slow, 0.090 ns at fast), and so did the
  memory leads (0.535 to 0.653 ns at slow) and the fast corner.
* ``make bad-inputs`` stopped at ``bad-open-equivalence``, whose broken copy
  is ``tests/broken/09_block_drop_slow.patch``. That patch no longer applied
  to the new sequencer at f73700f; commit bd96e78 writes it again. With the
  clone brought to 0c4a0f9 on the same build, ``make bad-inputs`` passed:
  every check failed on its broken input.

Every other project step passed: port timing (22 groups), the abstract (202
pins, 0 differences against release 1.3), scan (8 chains of 1,055 and 1,056
registers), the trace comparison (12 of 12 runs equal to release 1.5) and
the proofs against release 1.5 (the four declared modules different, every
other file equal).

Figures
-------

=============================  ===========  ===========
Figure                         Run 022      Run 023
=============================  ===========  ===========
Power, workload run            73.80 mW     72.81 mW
Setup slack, func slow         +0.172 ns    +0.087 ns
Hold slack, func fast          +0.044 ns    +0.052 ns
Synthesized cells              59,215       59,009
Placed cells                   68,941       68,924
IR drop, VDD                   0.170%       0.160%
Metal1 current, of the limit   50.6%        45.8%
Core clock skew, slow          0.144 ns     0.134 ns
Core insertion, slow           1.903-2.047  2.001-2.134
Control insertion, slow        2.090-2.094  2.127-2.132
Mutants caught                 25 of 30     24 of 30
=============================  ===========  ===========

The sign-off hold figure is +0.051685 ns, the setup figure +0.086918 ns and
the power 72.8144 mW (the ``runs/signoff.csv`` of commit 0c4a0f9). The worst
setup path runs from ``u_shuffle.lane_operand[150]`` to
``u_lane[7].u_mac.imag1[13]`` over 26 stages.

Why the insertion grew
----------------------

The tree builder gave this placement one level more than run 022's: a
maximum level of 11 against 10, with 1,642 buffers against 1,678. Before the
hook after the tree, its registers lay at 2.120 to 2.276 ns on the placement
estimate, against 2.042 to 2.195 ns in run 022, and the control tree, which
that hook delays to follow the core tree, came with it. The trim on the
routed database then took the spread from 0.166 to 0.134 ns in two passes
(60 and 2 drivers), without moving the latest register.

A trial on the same routed database, in the build of the working tree, let
the trim also size drivers against a ceiling at 2.09 ns: its plan moved the
latest register from 2.1375 to 2.1304 ns, and routed it ended at 2.1375 ns
again. It was not kept. The head of the core tree is a chain of three
buffers, ``clkbuf_0_clk`` (16x, at the port), ``clkbuf_1_0_0_clk`` (8x)
and ``clkbuf_2_0_0_clk`` (16x), whose middle one only drives the next and
adds 0.20 ns of cell delay to every register (input 0.230 ns, output 0.428
ns at slow). Commit a3f493f takes such inner buffers out in the clock trim
stage, then the control tree's root delay cells while its mean stays no
more than 0.12 ns ahead of the core tree's; run 024 lays that out.

What was not run
----------------

``signoff run --release`` was started on this build and stopped in its DRC,
since run 024 replaces the layout. The stricter antenna deck and the kit's
density rules were not run on it.
