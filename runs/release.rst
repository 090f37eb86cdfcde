Release 1.0: make signoff from a clean checkout
===============================================

Release 1.0 is commit 91f3762. ``make signoff SIGNOFF_JOBS=14`` was run once in a clean checkout of that
commit with an empty build folder, alone on the machine. It synthesized and laid out every level and the
late change, ran the whole sign-off of the cluster, the dispatch, the top and the late change one after
another, each with ``--record``, collected the views of both revisions into ``build/views/base`` and
``build/views/eco`` and ran the project's own checks.

Commit 91f3762 differs from fce67f8 only in ``runs/signoff_closure.rst``, and fce67f8 from 8d7a67e only in
``signoff/pending``'s reasons; 8d7a67e changed the floorplan check's scan chain tracing, not the layouts.

Times
-----

Times are UTC on 2026-12-22, from the make log, the stamps of the flow and the report of each run. The
target ended with exit status 0.

=================================  ==========  ==========  ===========
Step                               Start       End         Time
=================================  ==========  ==========  ===========
Synthesis and layout, every level  09:36       09:41       5 min
Sign-off, trg_cluster              09:41       09:56       15 min
Sign-off, trg_dispatch             09:56       10:01       5 min
Sign-off, trg_top                  10:01       10:39       38 min
Sign-off, trg_top_eco              10:39       11:17       38 min
Views of both revisions            11:17       11:18       1 min
Project checks                     11:18       11:36       18 min
All                                09:36       11:36       2 h 0 min
=================================  ==========  ==========  ===========

Verdicts
--------

==============  ====================================================================================
Level           Whole sign-off (``make signoff``, ``--record``)
==============  ====================================================================================
trg_cluster     SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
                record
trg_dispatch    SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
                record
trg_top         SIGNOFF OPEN (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
                rebuilt, faults, record
trg_top_eco     SIGNOFF OPEN (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt,
                faults, record
==============  ====================================================================================

The open items are the four IR tool rows of ``signoff/pending``: 4.812% (VDD) and 4.3564% (VSS) against
the top's 2% in both revisions, at the partitions' centre nodes where sign-off places their current. The
project's stand-in, ``check-top-grid-drop`` in this run, reads 1.07% (VDD) and 0.91% (VSS). The excerpts
of the four runs are in ``runs/signoff/``; ``runs/signoff.csv`` holds the recorded figures, which equal
those of the earlier runs of 6d65ad0 for the base levels, and gains the late change's rows.

Main figures of this run (slow corner, functional mode unless stated):

- setup slack (sign-off's worst of every mode and corner): cluster +49.1 ps, dispatch +30.5 ps, top
  +120.8 ps, late change +100.5 ps; hold slack (FF): cluster +10.4 ps, dispatch +6.8 ps, top and late
  change +21.1 ps;
- power (TT, workload run): cluster 103.4 mW, dispatch 108.7 mW, top 525.9 mW in all;
- top DRC on 479 of 2,394 windows with no marker outside the 13 stock rules, in 2,292 s (top) and
  2,250 s (late change); LVS by tracing, 1,189 s and 1,249 s;
- mutants at the top 100% of all and 100% of control by the design's own bench; coverage 99.8% lines and
  99.7% branches; first fire 14 cycles after its event and one event a cycle in both revisions.

Project checks
--------------

``make project-checks`` ran on the layouts of this run and every check passed:

- check-floorplan at floorplan and placement of every level: no check failed; starting utilization
  cluster 62.2% and dispatch 62.5%, all 38 scan chains whole;
- slvt_share 1.7% of 247,558 cells; cell_count 247,558; top_channels widest 11.90 um; scan_shift 38 of
  38 chains, 78,773 flops;
- flat_timing, base: setup +48.7 ps (func SS), hold +12.0 ps (func FF); late change: setup +48.3 ps, hold
  +12.0 ps;
- clock_tree from the top's clk pin: 493.2 ps and 75.2 ps skew (SS), 323.6 ps and 56.2 ps (FF); the late
  change 493.2 ps and 74.7 ps (SS), 323.6 ps and 56.2 ps (FF);
- top_grid_drop 1.07% (VDD) and 0.91% (VSS); four_state on the RTL, the synthesized and the routed
  netlists; issue_paths 153.8 um and 154.3 um of 220 um;
- check-timing-model wrote the model against flat tables of both modes (it is a report; its figures are
  discussed in ``runs/timing_model.rst`` for an earlier run of the same layouts and were not compared
  again here);
- check_eco: top 143 of 11,154 instances moved (1.28% against 4%), none added, removed or resized, 79
  clock cells and 1,841 registers as in the base; dispatch unchanged; the partitions' views byte for byte
  the base's;
- equivalence of the late change's final netlist with the RTL: equivalent.

The views of both revisions were collected: 33 files in ``build/views/base`` and 33 in
``build/views/eco``, each level's sign-off report among them.

Release runs
------------

Each level was then run once more with ``signoff run signoff/LEVEL.toml --release -j 14 --out
build/release_LEVEL`` in the same checkout, one at a time. The verdicts as the command printed them:

==============  ==========  ==========  ==============================================================
Level           Start       End         Verdict
==============  ==========  ==========  ==============================================================
trg_dispatch    11:39       11:44       SIGNOFF PASS trg_dispatch: 29 passed; not applicable: frozen,
                                        antenna, rebuilt, levels, faults
trg_cluster     11:44       11:59       SIGNOFF PASS trg_cluster: 29 passed; not applicable: frozen,
                                        antenna, rebuilt, levels, faults
trg_top         11:59       12:33       SIGNOFF FAIL trg_top (not signed off): 29 passed; failed: ir;
                                        not applicable: frozen, antenna, rebuilt, faults
trg_top_eco     12:33       13:07       SIGNOFF FAIL trg_top_eco (not signed off): 30 passed; failed:
                                        ir; not applicable: antenna, rebuilt, faults
==============  ==========  ==========  ==============================================================

At a release an open item fails, so the top and the late change fail on the same two IR tool rows
(4.812% and 4.3564%) that leave their whole runs open; every other check of theirs passed. The release
does not sign off the top or the late change.

An earlier attempt, cut off
---------------------------

The same target was first run in a clean checkout of fce67f8 from 05:38. Its layouts had the same final
DEF checksum at every level as those of a9cf530, and it ended the cluster's and the dispatch's whole
sign-off with SIGNOFF PASS (05:51 to 06:24 and 06:24 to 06:32) and the top's with SIGNOFF OPEN, the two
IR tool items open and 28 checks passed (06:32 to 08:28). The late change's run had passed routing,
mutants and LVS and had IR open when the machine was shut down, before its DRC ended; its build folder
was lost with the machine, so that attempt has no verdict for the late change, no views and no project
checks. Its excerpts (``runs/signoff/`` at fce67f8) differ from the ones of this run only in the
commit named and the seconds each check took.
