Runs
====

Each row is one run of the flow on the full RTL from a clean build folder.
Runs 001 and 002 used the RTL of commit 6ec16cd, and run 003 a working state
of it that was not committed; the records name the RTL of the later runs.
Runs 001 to 005 ran at four threads and runs 006 to 024 at eight. Runs 018
to 024 clock the core at 6.0 ns, the earlier runs at 7.142 ns. The row of
run 013 gives its rebuild of release 1.1, which the ECO changes in wires only;
the ECO's sign-off figures stand in its record.

Rows that end at placement give timing at the slow corner (1.08 V, 125 C)
with the flow constraints, 5% derates on cells and nets, 0.2 ns setup
uncertainty and ideal clocks, on wires estimated from the placement, and hold
before any repair. Overflow is that of a first global route of the placed
design. Routed rows give the setup and hold slack of the global route, with
propagated clocks at both corners, after its repairs, and the overflow left
after them; the clock trim of run 017 comes after the global route and leaves
its figures as in run 016. DRC counts the detailed router's violations at its
end. Area and
cells count the standard cells without fill and without the seven macros
(585,272 um2). Sign-off figures stand in the records.

=====  ===========  =========  ========  =========  ======================  =======  ==========  ======
Run    Stage        WNS (ns)   TNS (ns)  Hold (ns)  Overflow (tracks)       DRC      Area (um2)  Cells
=====  ===========  =========  ========  =========  ======================  =======  ==========  ======
001    placement    +0.156     0.000     -0.609     396 on 343 gcell edges  not run  1,252,417   85,005
002    placement    -1.021     -308.4    -0.534     275 on 250 gcell edges  not run  1,260,556   86,065
003    placement    -0.285     -7.19     -0.579     518 on 483 gcell edges  not run  1,251,415   84,976
004    GDS          +0.814     0.000     +0.100     5 on 5 gcell edges      0        1,046,927   64,279
005    views        +0.567     0.000     +0.100     7 on 7 gcell edges      0        1,041,068   64,238
006    sign-off     +0.810     0.000     +0.100     1 on 1 gcell edge       0        1,024,940   63,885
007    sign-off     +0.776     0.000     +0.101     2 on 2 gcell edges      0        1,030,020   63,938
008    sign-off     +0.729     0.000     +0.101     2 on 2 gcell edges      0        1,040,240   63,872
009    sign-off     +0.729     0.000     +0.101     2 on 2 gcell edges      0        1,040,240   63,872
011    release      +0.756     0.000     +0.100     2 on 2 gcell edges      0        1,060,246   65,026
012    release      +0.983     0.000     +0.102     1 on 1 gcell edge       0        1,094,294   66,269
013    release ECO  +0.983     0.000     +0.102     1 on 1 gcell edge       0        1,094,294   66,269
014    sign-off     +0.811     0.000     +0.100     3 on 3 gcell edges      0        1,088,636   65,973
015    release      +0.861     0.000     +0.100     3 on 3 gcell edges      0        1,091,412   66,109
016    release      +0.856     0.000     +0.071     1 on 1 gcell edge       0        1,086,336   66,336
017    release      +0.856     0.000     +0.071     1 on 1 gcell edge       0        1,086,644   66,336
018    baseline     -0.199     -10.290   +0.077     1 on 1 gcell edge       not run  1,099,497   ..
019    release      +0.164     0.000     +0.101     1 on 1 gcell edge       0        1,102,317   67,657
020    release      +0.163     0.000     +0.100     3 on 3 gcell edges      0        1,116,812   68,585
021    release      +0.174     0.000     +0.101     1 on 1 gcell edge       0        1,124,578   68,941
022    release      +0.174     0.000     +0.101     1 on 1 gcell edge       0        1,124,576   68,941
023    sign-off     +0.122     0.000     +0.100     3 on 3 gcell edges      0        1,121,958   68,924
024    release      +0.122     0.000     +0.100     3 on 3 gcell edges      0        1,121,920   68,922
=====  ===========  =========  ========  =========  ======================  =======  ==========  ======

Records
-------

``001_first_full_size.rst``
    First synthesis and placement of the full RTL: cell count, outline,
    scan chains, worst paths and congestion.

``002_placement_density.rst``
    A lower placement density spreads the cells but loses the reset
    distribution; the flow keeps 0.60.

``003_lockup_after_synchronizer.rst``
    A lockup latch behind a synchronizer's first stage fails the crossing
    check; the stitcher now keeps first stages off the end of every domain's
    run.

``004_first_route.rst``
    First clock tree, global and detailed route and GDS; the tree is built
    without a distance between buffers, and a first sign-off of slack finds
    the shift mode's reset and crossing paths.

``005_reset_tree.rst``
    The core reset gets a tree of its own and the control clock a delay at
    its root; the global route's overflow lies on the grid's via stacks.

``006_first_signoff.rst``
    Narrower via stacks in the grid and a tighter tree; the first full
    sign-off passes every layout, timing and deck check and misses mutants,
    rtl, ir and record.

``007_rebuilt_signoff.rst``
    The whole sign-off on the frozen RTL: 27 checks pass, hold misses by
    0.039 ns in shift mode and mutants stay open.

``008_shift_hold_and_trunk.rst``
    Hold repair reaches the scan inputs of the control domain and the clock
    trunk takes the strongest buffer: slack and every own check pass, each
    own check fails on a broken input, and the register comparison with the
    RTL needs the sequencer's write registers listed.

``009_final_signoff.rst``
    The whole sign-off after run 008's changes: 28 checks pass and only
    mutants stay open; every own check passes and fails on its broken input.

``010_mutant_tests.rst``
    Three bench attempts on the surviving mutants, with the block timing
    specified exactly and checked to the cycle: 24 of 30 caught, and the six
    survivors change no output under legal input. No layout was built.

``011_release_1_0.rst``
    Release 1.0: the fixed outline, a diode at every input pin and spare
    cells; the whole sign-off from a clean clone with its figures, and the
    release check.

``012_release_1_1.rst``
    Release 1.1, which reads the neighbouring chips at the block edges: both
    verdicts, the block time with NEXT on every block, the latency on the
    routed netlist, the convergence table, the abstract against release 1.0,
    the port timing read at the outputs' full load, the mutant proofs, and
    the figures against run 011.

``013_release_1_2.rst``
    Release 1.2, STATUS bit 4 by a metal-only ECO on the rebuilt release 1.1:
    the verdicts of both configurations, the frozen check, the spares taken,
    the timing through the new nets, the changed scan chains, the stricter
    antenna deck, and the figures against run 012.

``014_release_1_3_baseline.rst``
    The release 1.2 function in the sources, laid out with the release 1.1
    flow: the verdict, the balanced scan chains, the slow-corner clock skew
    over the bound, and where the power goes (``014_power_breakdown.rst``).

``015_release_1_3.rst``
    Release 1.3, the release 1.2 function with clock gates on a new layout:
    both verdicts, the trial layouts that led to it, the power before and
    after with each measure against its estimate (``015_power_breakdown.rst``),
    the figures against run 013, the trace comparison and the proofs against
    release 1.2, the worst paths and the clock trees.

``016_release_1_3.rst``
    Release 1.3 with the core clock tree balanced after the tree and on the
    global routes: both verdicts, the balance against the routed skew, the
    power before and after (``016_power_breakdown.rst``), the figures against
    runs 013 and 015, the trace comparison, the proofs of both provers, the
    worst paths, the clock trees, the stricter antenna deck and density.

``017_release_1_3.rst``
    Release 1.3 with the routed core clock tree trimmed by a last stage on the
    routed database: both verdicts, the trim against the routed skew, the
    power before and after (``017_power_breakdown.rst``) with the repair
    buffers traced to their stages, the figures against runs 013 and 016, the
    trace comparison, the proofs of both provers with the slicer in the
    respreader's symbol rule and their summary, the worst paths and the clock
    trees.

``018_release_1_4_baseline.rst``
    The release 1.3 sources and flow at 6.0 ns, whose global route fails
    only on the SRAM reads, and five trials of the clock fixes: the memory
    clock lead, the control tree's root delay in smaller steps, loads
    repaired with margin, late branches on larger drivers and the memory
    buffers sized on the global routes. The area of its row is the global
    route's, less the macros.

``019_release_1_4.rst``
    Release 1.4 at 119ddad from a fresh clone, both verdicts, the baseline's
    failing classes and each fix with its figure, the figures against run
    017, the power against run 017 scaled to 6.0 ns
    (``019_power_breakdown.rst``), the trace comparison and proofs against
    release 1.3, the worst paths, the clock trees and the memory reads with
    their clock lead.

``020_release_1_5.rst``
    Release 1.5 from a fresh clone of 0804909 with the views of c94b89b,
    the mended solve and pairing with the tests that fail on release 1.4,
    the figures against run 019, the routed clock check's failed insertion
    bound, the declared differences against release 1.3, the worst paths,
    the clock trees and the memory reads (``020_power_breakdown.rst``).

``021_release_1_6.rst``
    Release 1.6 from a fresh clone of 8cda413, the pairing mended against
    a stray word with the tests that fail on release 1.5, the figures
    against run 020, the routed clock check's failed skew bound, the trace
    comparison and proofs against release 1.5, the worst paths, the clock
    trees and the memory reads (``021_power_breakdown.rst``).

``022_release_1_6_1.rst``
    Release 1.6.1 from a fresh clone of 74d7f23, the release 1.6 RTL with
    the clock trim in up to three passes, both verdicts, the trim's passes
    and the routed clock check within its skew bound, the figures against
    run 021, the worst paths and the memory leads
    (``022_power_breakdown.rst``).

``023_release_1_7_first_layout.rst``
    The first layout of the release 1.7 RTL from a fresh clone of f73700f:
    SIGNOFF OPEN with only mutants open, the routed clock check failed on
    insertion at slow after the tree builder gave the core tree one more
    level, the broken copy of the open proofs that no longer applied, the
    figures against run 022, and the trial of a trim against the bound.

``024_release_1_7.rst``
    Release 1.7 from a fresh clone of a3f493f, with the clock trees held
    under the insertion bound in the clock trim stage: both verdicts, the
    cells taken out, the routed clock check, the figures against run 023,
    the worst paths and the memory leads (``024_power_breakdown.rst``).

``eco.png`` shows the nets of run 013's ECO in red and the spare cells that
it took in blue over the placement, drawn by ``make eco-picture``.
``placed.png`` is the final placement of run 024 with the units in colour,
the macros, the pins and the TopMetal1 straps, drawn by ``make picture``
from the final DEF. ``routed.png`` is the routed design of run 024, drawn by
``make routed-picture`` from the same DEF.
