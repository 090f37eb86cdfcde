Release 1.0.1: make signoff from a clean checkout and the release runs
=====================================================================

Release 1.0.1 is commit 7e92437. It differs from release 1.0 (91f3762) in the design's testbench (the shares
run's check of words 50 and 178), the interface specification's statement on when the walker takes an event
(section Control and status), a comparison script for mutant runs with its bad input, and run records. The
RTL, constraints, flow settings and sign-off configurations are those of release 1.0.

``make signoff SIGNOFF_JOBS=12`` was run once in a clean checkout of that commit with an empty build folder.
It synthesized and laid out every level and the late change, ran the whole sign-off of the cluster, the
dispatch, the top and the late change one after another with ``--record``, collected the views of both
revisions and ran the project's own checks. Each level was then run with ``signoff run signoff/LEVEL.toml
--release -j 14 --out build/release_LEVEL`` in the same checkout, one at a time.

For the first 70 minutes of ``make signoff``, sign-off's mutant checks of the bench comparison (run record
Bench time) ran beside it at a lower priority, and equivalence runs of the survivor proofs until about 01:45.
The release runs ran alone.

Layouts
-------

The final DEFs have the SHA-256 sums of the rebuild of release 1.0 (run record Release 1.0 rebuilt on a new
machine), so no layout input changed and the layouts are those of release 1.0:

================  ==================================================================  ======
Level             SHA-256 of the final DEF                                            Equal
================  ==================================================================  ======
trg_cluster       ``63359a9c84d7c137bc4f62f30cd07f8a3846edaf3b1c912e14876718a1bffe99``  yes
trg_dispatch      ``44cb409a2a007cfb6fea6317e34fbdcbfe3e807fc82a0b256db8cfdd927a3ca5``  yes
trg_top           ``287ac307d10b607d2f3d9487cc3592e4008b3272ecf1c135e6b770feb33bab61``  yes
trg_top_eco       ``8c7964737992a0823ffdcfce4a2b6a89d8f63099db95f9ecacacb509ae0054bf``  yes
================  ==================================================================  ======

The README picture was drawn again with ``make picture`` from this checkout's routed top.

make signoff
------------

Times are UTC on 2026-12-23, from the stamps of the flow and the report of each run. The target ended with
exit status 0.

=================================  ==========  ==========  ===========
Step                               Start       End         Time
=================================  ==========  ==========  ===========
Synthesis and layout, every level  01:21       01:30       8 min
Sign-off, trg_cluster              01:30       02:01       31 min
Sign-off, trg_dispatch             02:01       02:07       6 min
Sign-off, trg_top                  02:07       02:46       39 min
Sign-off, trg_top_eco              02:46       03:26       40 min
Views of both revisions            03:26       03:26       under 1 min
Project checks                     03:26       03:46       20 min
All                                01:21       03:46       2 h 25 min
=================================  ==========  ==========  ===========

==============  ====================================================================================
Level           Whole sign-off (``make signoff``, ``--record``)
==============  ====================================================================================
trg_cluster     SIGNOFF PASS trg_cluster: 28 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults, record
trg_dispatch    SIGNOFF PASS trg_dispatch: 28 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults, record
trg_top         SIGNOFF OPEN trg_top (not signed off): 28 passed; open: ir; not applicable: frozen,
                antenna, rebuilt, faults, record
trg_top_eco     SIGNOFF OPEN trg_top_eco (not signed off): 29 passed; open: ir; not applicable:
                antenna, rebuilt, faults, record
==============  ====================================================================================

The open items are the four IR tool rows of ``signoff/pending``, at 4.812% (VDD) and 4.3564% (VSS) as in
release 1.0. ``runs/signoff.csv`` did not change, so every recorded figure lies within 2% of release 1.0's.

Main figures of this run (slow corner, functional mode unless stated):

- setup slack: cluster +49.1 ps, dispatch +30.5 ps, top +120.8 ps, late change +100.5 ps;
- mutants at the default draw, by the design's bench alone: cluster 100% and 95.0%, dispatch 96.7% and 100%,
  top 100% and 100% (all modules and control logic); 100% and 100% at every level with the extra benches;
- coverage of the top's RTL by the design's bench: 99.8% of lines and 99.7% of branches;
- sign-off's bench check, the twelve runs together (``rtl_simulation_s``): cluster 35.7 s, dispatch 37.3 s,
  top 32.9 s, late change 38.2 s, with the other checks of each sign-off beside it.

Project checks
--------------

Every project check passed, with the figures of release 1.0:

- check-floorplan at floorplan and placement of every level: no check failed, all scan chains whole;
- slvt_share 1.7% of 247,558 cells; cell_count 247,558; top_channels widest 11.90 um; scan_shift 38 of 38
  chains, 78,773 flops;
- flat_timing, base: setup +48.7 ps (func SS), hold +12.0 ps (func FF); late change +48.3 ps and +12.0 ps;
- clock_tree from the top's clk pin: 493.2 ps and 75.2 ps skew (SS), 323.6 ps and 56.2 ps (FF); the late
  change 493.2 ps and 74.7 ps (SS);
- top_grid_drop 1.07% (VDD) and 0.91% (VSS); four_state on the RTL and the synthesized and routed netlists;
  issue_paths 153.8 um and 154.3 um of 220 um;
- check_eco: 143 of the top's 11,154 instances moved (1.28% against 4%), none added; the dispatch unchanged;
- the late change's final netlist equals the RTL.

The views of both revisions were collected: 33 files in ``build/views/base`` and 33 in ``build/views/eco``.

Release runs
------------

The verdicts as the command printed them:

==============  ==========  ==========  ==============================================================
Level           Start       End         Verdict
==============  ==========  ==========  ==============================================================
trg_cluster     03:46       04:03       SIGNOFF PASS trg_cluster: 29 passed; not applicable: frozen,
                                        antenna, rebuilt, levels, faults
trg_dispatch    04:03       04:09       SIGNOFF PASS trg_dispatch: 29 passed; not applicable: frozen,
                                        antenna, rebuilt, levels, faults
trg_top         04:09       04:47       SIGNOFF FAIL trg_top (not signed off): 29 passed; failed: ir;
                                        not applicable: frozen, antenna, rebuilt, faults
trg_top_eco     04:47       05:24       SIGNOFF FAIL trg_top_eco (not signed off): 30 passed; failed:
                                        ir; not applicable: antenna, rebuilt, faults
==============  ==========  ==========  ==============================================================

As expected, the top and the late change fail on the two IR tool rows alone (4.812% and 4.3564%), which an
open item cannot pass at a release; every other check of theirs passed. The release does not sign off the
top or the late change. At a release only the design's bench counts: mutants at the default draw cluster 100%
and 95.0%, dispatch 96.7% and 100%, top 100% and 100%; coverage of the top 99.8% and 99.7%.

The bench check measured the twelve runs at 36.6 s (cluster), 49.6 s (dispatch), 36.3 s (top) and 36.0 s (late change), and noted at
the dispatch that "the runs took 50 s in all; over 40 s makes gatesim and mutants slow" (run record Bench
time).
