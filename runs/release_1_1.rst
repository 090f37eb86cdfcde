Release 1.1: make signoff from a clean checkout and the grade's release runs
===========================================================================

Release 1.1 is commit e3f869f. It adds the 1200 MHz grade of the base revision (run record 1200 MHz grade)
to release 1.0.1 (7e92437), and keeps the base and the late change: their final DEFs equal release 1.0.1's.
The commits after e3f869f change only run records and documents (the grade's hold with faster wires, the
flow check's cluster row explained in the constraints guide, the table of runs, this record and the README);
no input of synthesis, layout, sign-off or the project's checks changed.

``make signoff SIGNOFF_JOBS=14`` was run once in a clean checkout of e3f869f (a new worktree) with an empty
build folder. It synthesized and laid out every level and the late change, ran the whole sign-off of the
cluster, the dispatch, the top and the late change one after another with ``--record``, collected the views
of both revisions and ran their project checks; it then built the grade as ``make signoff-grade`` does
(partitions side by side at 4 threads each, the top at 8), ran the whole sign-off of trg_cluster_1200,
trg_dispatch_1200 and trg_top_1200 with ``--record``, collected the grade's views and ran the grade's project
checks. The grade's three levels were then run with ``signoff run signoff/LEVEL_1200.toml --release -j 14
--out build/release_LEVEL_1200`` in the same checkout, one at a time. A report of the grade's hold with faster
wires (about 5 minutes of one thread, on another build folder) ran beside the first minutes of
``make signoff``; nothing else ran beside it or the release runs.

A first start of the same chain on commit 715887a was stopped after ten minutes, during the cluster's
sign-off, to take in e3f869f, which keys the flow check's router row by the configuration's name as its
setup and hold rows. That start decided nothing.

Layouts
-------

Every final DEF (``build/LEVEL/final/LEVEL.def``, the late change's ``build/trg_top_eco/final/trg_top.def``
and the grade's under ``build/grade_1200``) has the SHA-256 sum recorded before: the base's and the late
change's those of release 1.0.1 (run record Release 1.0 rebuilt on a new machine), the grade's those signed
off in the run record 1200 MHz grade.

============  ============  ====================================================================  ======
Revision      Level         SHA-256 of the final DEF                                              Equal
============  ============  ====================================================================  ======
base          trg_cluster   ``63359a9c84d7c137bc4f62f30cd07f8a3846edaf3b1c912e14876718a1bffe99``  yes
base          trg_dispatch  ``44cb409a2a007cfb6fea6317e34fbdcbfe3e807fc82a0b256db8cfdd927a3ca5``  yes
base          trg_top       ``287ac307d10b607d2f3d9487cc3592e4008b3272ecf1c135e6b770feb33bab61``  yes
late change   trg_top       ``8c7964737992a0823ffdcfce4a2b6a89d8f63099db95f9ecacacb509ae0054bf``  yes
grade         trg_cluster   ``4375bf3b41d23f943d1f92c314479d2ba70ca53069cb87b3251761b15a155560``  yes
grade         trg_dispatch  ``66b82f15e27f4213caa686fca8dcb1439af0315c02d50c6e0b16dc96c5362a09``  yes
grade         trg_top       ``f875266c23f1006bdae98a457586a21408d4f59cdfea08ca4853cda417d03bc5``  yes
============  ============  ====================================================================  ======

make signoff
------------

Times are UTC on 2026-12-23, from the stamps of the flow and the report of each run. The target ended with
exit status 0.

=================================================  ==========  ==========  ===========
Step                                               Start       End         Time
=================================================  ==========  ==========  ===========
Synthesis and layout, base and late change         12:47       12:53       5 min
Sign-off, trg_cluster                              12:53       13:07       14 min
Sign-off, trg_dispatch                             13:07       13:12       5 min
Sign-off, trg_top                                  13:12       13:45       33 min
Sign-off, trg_top_eco                              13:45       14:17       32 min
Views and project checks, base and late change     14:17       14:35       18 min
Synthesis and layout, grade                        14:35       14:39       4 min
Sign-off, trg_cluster_1200                         14:39       14:52       13 min
Sign-off, trg_dispatch_1200                        14:52       14:56       4 min
Sign-off, trg_top_1200                             14:56       15:30       34 min
Views and project checks, grade                    15:30       15:41       11 min
All                                                12:47       15:41       2 h 54 min
=================================================  ==========  ==========  ===========

===================  ===================================================================================
Level                Whole sign-off (``make signoff``, ``--record``)
===================  ===================================================================================
trg_cluster          SIGNOFF PASS trg_cluster: 28 passed; not applicable: frozen, antenna, rebuilt,
                     levels, faults, record
trg_dispatch         SIGNOFF PASS trg_dispatch: 28 passed; not applicable: frozen, antenna, rebuilt,
                     levels, faults, record
trg_top              SIGNOFF OPEN trg_top (not signed off): 28 passed; open: ir; not applicable: frozen,
                     antenna, rebuilt, faults, record
trg_top_eco          SIGNOFF OPEN trg_top_eco (not signed off): 29 passed; open: ir; not applicable:
                     antenna, rebuilt, faults, record
trg_cluster_1200     SIGNOFF PASS trg_cluster_1200: 28 passed; not applicable: frozen, antenna, rebuilt,
                     levels, faults, record
trg_dispatch_1200    SIGNOFF PASS trg_dispatch_1200: 28 passed; not applicable: frozen, antenna, rebuilt,
                     levels, faults, record
trg_top_1200         SIGNOFF OPEN trg_top_1200 (not signed off): 28 passed; open: ir; not applicable:
                     frozen, antenna, rebuilt, faults, record
===================  ===================================================================================

The open items are the six IR tool rows of ``signoff/pending``: the base's and the late change's at 4.812%
(VDD) and 4.3564% (VSS), the grade's at 5.478% (VDD) and 4.9574% (VSS). ``runs/signoff.csv`` did not
change, so every recorded figure lies within 2% of the runs it holds.

Main figures of the grade in this run (sign-off's reports, slow corner and functional mode unless stated):

- setup slack: cluster +2.9 ps, dispatch +10.2 ps, top +57.1 ps; hold at FF: +2.8 ps, +4.0 ps, +17.6 ps;
- power: cluster 117.7 mW, dispatch 123.9 mW, top 599.1 mW; IR drop (sign-off's figure, the worst rail):
  cluster 0.87%, dispatch 0.56%, top 5.48% (tool item);
- the bench goals: event interval 1.000 cycle, first fire 14 cycles, at every level;
- mutants at the default draw 100% and 100% at every level; coverage of the top's RTL 99.8% of lines and
  99.7% of branches;
- router violations and DRC markers beyond the stock rules: none at every level.

The base's and the late change's figures are those of release 1.0.1 (setup +49.1, +30.5, +120.8 and
+100.5 ps).

Project checks
--------------

Every project check passed. The base and the late change, with the figures of release 1.0.1:

- slvt_share 1.7% of 247,558 cells; top_channels widest 11.90 um; scan_shift 38 of 38 chains, 78,773 flops;
- flat_timing, base: setup +48.7 ps (func SS), hold +12.0 ps (func FF); late change +48.3 ps and +12.0 ps;
- clock_tree from the top's clk pin: 493.2 ps and 75.2 ps skew (SS), 323.6 ps and 56.2 ps (FF); the late
  change 493.2 ps and 74.7 ps (SS);
- top_grid_drop 1.07% (VDD) and 0.91% (VSS); four_state on the RTL and the synthesized and routed netlists;
  issue_paths 153.8 um and 154.3 um of 220 um; check_eco within the ECO's rules; the late change's final
  netlist equals the RTL.

The grade, at 0.833 ns:

- check-floorplan at floorplan and placement of every level: no check failed, every scan flop on a chain,
  channels 11.88 um;
- slvt_share 4.8% of 252,090 cells (LVT 7.3%, RVT 87.9%); top_channels widest 11.90 um; scan_shift 38 of 38
  chains, 78,773 flops;
- flat_timing: func SS setup +17.6 ps, func FF hold +10.9 ps; shift SS setup +625.3 ps, shift FF hold
  +12.2 ps;
- clock_tree from the top's clk pin: 492.8 ps and 56.5 ps skew (SS), 322.0 ps and 36.9 ps (FF);
- top_grid_drop 1.22% (VDD) and 1.03% (VSS), so with the cluster's own 0.87% the worst rail drops 1.90% of
  the 3%;
- four_state on the RTL and the synthesized and routed netlists; issue_paths 84.2 um and 84.9 um of 149 um,
  the farthest SRAM 281.8 um of 405 um;
- each level's final netlist equals the RTL;
- the top's timing models against its flat timing: model minus flat from -3.6 ps to +6.6 ps over 3,132
  checks.

The views were collected: 33 files in each of ``build/views/base``, ``build/views/eco`` and
``build/views/grade_1200``.

The flow's own checks of the routed levels (``make flow-check-LEVEL``) are not part of ``make signoff``;
continuous integration runs them. On the grade they pass with one listed row, ``flow-trg_cluster_1200-setup``
(run record 1200 MHz grade, section Flow check of the routed levels).

Release runs
------------

The verdicts as the command printed them:

===================  ==========  ==========  =========================================================
Level                Start       End         Verdict
===================  ==========  ==========  =========================================================
trg_cluster_1200     15:41       15:56       SIGNOFF PASS trg_cluster_1200: 29 passed; not applicable:
                                             frozen, antenna, rebuilt, levels, faults
trg_dispatch_1200    15:56       16:02       SIGNOFF PASS trg_dispatch_1200: 29 passed; not
                                             applicable: frozen, antenna, rebuilt, levels, faults
trg_top_1200         16:02       16:39       SIGNOFF FAIL trg_top_1200 (not signed off): 29 passed;
                                             failed: ir; not applicable: frozen, antenna, rebuilt,
                                             faults
===================  ==========  ==========  =========================================================

As expected, the grade's top fails on its two IR tool rows alone (5.478% and 4.9574%), which an open item
cannot pass at a release; every other check of it passed. The release does not sign off the grade's top.
At a release only the design's bench counts: mutants at the default draw cluster 100% and 95.0%, dispatch
96.7% and 100%, top 100% and 100% (all modules and control logic); coverage of the top 99.8% and 99.7%.

The bench check measured the twelve runs at 42.6 s (cluster), 51.1 s (dispatch) and 47.9 s (top), and noted
at each level that over 40 s makes gate-level simulation and mutants slow (run record Bench time).

The base and the late change were not run at ``--release`` again: their layouts are those of release
1.0.1, whose release runs stand (run record Release 1.0.1).
