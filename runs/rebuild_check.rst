Release 1.0 rebuilt on a new machine
====================================

The build folder of the release run was lost with the machine. On the machine that replaced it, release 1.0
was built again from commit 683bf05, whose design inputs (RTL, constraints, flow, sign-off configuration
and limits) are those of the release commit 91f3762; it differs only in ``runs/`` and the README. This
record holds what was run on that rebuild on 2026-12-22 (times UTC) and what it showed: the layouts and
sign-off figures are those of the release, the top's IR items read the same under sign-off 1.6d, and the
timing views of each partition are written one corner a session.

Layouts
-------

``make final`` (eight threads a level, as in the release run) built every level and the late change from
an empty build folder in 5 min 38 s (16:38 to 16:43), exit status 0. The final DEFs' SHA-256 sums, for
any later rebuild to compare with:

================  ==================================================================
Level             SHA-256 of the final DEF
================  ==================================================================
trg_cluster       ``63359a9c84d7c137bc4f62f30cd07f8a3846edaf3b1c912e14876718a1bffe99``
trg_dispatch      ``44cb409a2a007cfb6fea6317e34fbdcbfe3e807fc82a0b256db8cfdd927a3ca5``
trg_top           ``287ac307d10b607d2f3d9487cc3592e4008b3272ecf1c135e6b770feb33bab61``
trg_top_eco       ``8c7964737992a0823ffdcfce4a2b6a89d8f63099db95f9ecacacb509ae0054bf``
================  ==================================================================

The files are ``build/LEVEL/final/LEVEL.def``, and ``build/trg_top_eco/final/trg_top.def`` for the late
change. The release run's sums were not written down, so the layouts are compared with the release through the
sign-off figures below, which are equal to the last digit.

The clean checkout of release 1.0.1 (7e92437, ``make signoff`` from an empty build folder on 2026-12-23, run
record Release 1.0.1) gave the same four sums, so its layouts are those of this rebuild and of release 1.0.

Partition sign-off
------------------

Each partition's whole sign-off was run again (``signoff run signoff/LEVEL.toml -j 14``, without
``--record``), the cluster from 16:45 to 17:00 and the dispatch from 17:00 to 17:05:

.. code-block:: text

   trg_cluster   SIGNOFF PASS trg_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                 setup_slack_ns=0.049062 hold_slack_ns=0.010362 power_mw=103.38 synth_cells=43265
   trg_dispatch  SIGNOFF PASS trg_dispatch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                 setup_slack_ns=0.030504 hold_slack_ns=0.006768 power_mw=108.7 synth_cells=9037

Setup, hold, power and cell counts are those of the release run (``runs/signoff.csv``).

The top's IR items, tried again
-------------------------------

Sign-off's IR check was run again at the top and the late change, each with its own output folder
(``signoff run signoff/trg_top.toml -j 14 --only power,ir --out build/ir_retry_top``, 17:05 to 17:11, and
the same for ``trg_top_eco``, 17:11 to 17:16). The command is still version 1.6d, and both runs read what
the release read:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 239 s
           fail drop/VDD: 4.812 % (at most 2), 33.7 mV at u_cluster_0 (257.382, 280.617)
           fail drop/VSS: 4.3564 % (at most 2), 30.5 mV at u_cluster_3 (493.166, 92.367)

Its script (``ir/VDD.tcl`` under the output folder) gives each partition instance its power from that
partition's own run and solves the grid with the place-and-route tool's power grid analysis. On this run's
``ir/VDD.current.csv`` and ``ir/VSS.current.csv``, ``scripts/report_top_ir_nodes.py`` lists the same
load points, currents and drops as in the closure run (``runs/signoff_closure.rst``, section Top IR drop):
33 nodes a cluster, one on each M6 supply stripe at the partition's centre x, 147.7 mA a cluster, 33.68 mV
at u_cluster_0 on VDD and 30.50 mV at u_cluster_3 on VSS, and the worst of the top's 105,197 own cells at
1.31% (VDD) and 1.35% (VSS). The four rows stay open as tool items in ``signoff/pending``.

The stand-in, ``make check-top-grid-drop`` on this rebuild, reads the same as in the release run:

.. code-block:: text

   PASS  top_grid_drop VDD 1.07% (7.49 mV, at most 2%) at M6 (218.74, 367.02), 14560 nodes, 720 source points, 533 iterations
   PASS  top_grid_drop VSS 0.91% (6.36 mV, at most 2%) at M6 (282.80, 5.97), 14734 nodes, 720 source points, 504 iterations

Timing views, one corner a session
----------------------------------

With several corners loaded in one session, a partition's fast view gets the slow corner's delays and
hides hold misses at the top. ``flow/scripts/write_views.tcl`` is run once for each corner, each in a
session of its own. The cluster's views of this rebuild bear that out: the clock tree arc of ``clk``
starts at 187.4 ps (SS), 140.6 ps (TT) and 113.7 ps (FF), and the clock-to-output arc of ``idle`` at
329.1, 237.9 and 187.2 ps; the dispatch's ``ev_dropped`` starts at 332.8 ps (SS) and 200.4 ps (FF).

Timing models against flat timing
---------------------------------

``make check-timing-model`` was run again for both revisions (55 s and 63 s). Every figure that
``runs/timing_model.rst`` gives for the functional mode at SS (setup) and FF (hold), in the base and the
late change, is the same in this run's ``comparison.txt``, and the models' own figures agree with flat
timing within -0.7 ps (``ev_credit``, hold, SS) to +4.8 ps (``scan_in[1]``, hold, shift mode, SS) over
3,132 checks in each revision, as recorded there.

Release runs at a third draw
----------------------------

The release runs were repeated at another draw of mutants and DRC windows (``signoff run signoff/LEVEL.toml
-j 14 --release --seed 3 --out build/release_seed3_LEVEL``), one level after another from 17:20:

==============  ===========  ==========================================================================
Level           Time         Verdict
==============  ===========  ==========================================================================
trg_cluster     16 min       SIGNOFF FAIL: 28 passed; failed: mutants (25 of 30 caught, 83.3%, bar 85%;
                             control 20 of 20)
trg_dispatch    5 min        SIGNOFF PASS: 29 passed; mutants 28 of 30 and 18 of 20
trg_top         35 min       SIGNOFF FAIL: 27 passed; failed: mutants (21 of 30, 70.0%; control 18 of
                             20), ir (the tool items, 4.812% and 4.3564%), levels (the cluster's run
                             above)
trg_top_eco     42 min       SIGNOFF FAIL: 28 passed; failed: mutants (21 of 30 caught, as at the top),
                             ir (the tool items), levels (the cluster's run above)
==============  ===========  ==========================================================================

DRC drew other windows at every level (88 of 437 at the cluster, 97 of 481 at the dispatch, 479 of 2,394
at the top) and found no marker outside the stock rules. Setup and hold at the top read +120.8 ps and
+21.1 ps, as in the release run.

At a release only the design's own bench counts, not the partition benches or the rule-entry sweep. At the
default draw it passed both bars at every level (cluster 100% and 95%, top 100% and 100%). This draw shows
how much that rested on the draw. The bench fired a few hundred of the 2,560 rule entries, mostly in a few
clusters and lanes, and a mutant that sits in one lane, one entry or one cluster is seen only where the bench
goes. The survivors at the top are in rule state reads and writes of single entries (u_cluster_0 lane 4 and
lane 8, u_cluster_3 lane 3 entry 25), a fire FIFO's index (u_cluster_3 lane 2), the collector's look-ahead
at the next fire of a lane (u_cluster_2), a lane's read of table words (u_cluster_0 lane 6), the rearm count
(u_cluster_1 lane 5), an OR group (u_cluster_3 lane 3), a held word (u_cluster_2 lane 1), the dispatch's
idle flag and an enable of one of the dispatch's head SRAMs. The cluster's are in the same classes, together
with the collector's end pipeline out of reset and a lane's word flag out of reset. The sweep caught one of
the cluster's five (``+test=sweep +cluster=0`` on sign-off's mutant build).

The dispatch's survivors at this draw (``trg_dispatch_command.sv`` line 80, the command beat after
``command_done``; ``trg_dispatch_issue.sv`` line 54, a bank address bit of issue port 1; line 125,
``credit_returned`` out of reset on issue port 3) leave it above both bars. They were not answered with a
test in this run.

The bench's answer
------------------

The design's bench was broadened in two ways, each described in its own run record: the rules run now
checks every entry of cluster 0, two fires of one event in every lane and each lane's full fire FIFO
(``runs/mutant_seed3.rst``), and the random runs place spread rules in every lane of every cluster
(``runs/bench_breadth.rst``). The RTL and the draw are unchanged. On the merged bench (commit 56aa75b),
sign-off's mutant check with the draw of seed 3 was run on each level on its own (``--only mutants --seed
3 -j 3``, in a separate checkout, since sign-off refuses ``--only`` together with ``--release``), and its
figures for the design's own bench alone, which bind at a release, are:

==============  ==========================  ==========================  ==================================
Level           Release run of 683bf05      Merged bench                Survivors left
==============  ==========================  ==========================  ==================================
trg_cluster     25 of 30, 20 of 20          29 of 30, 20 of 20          10
trg_dispatch    28 of 30, 18 of 20          28 of 30, 18 of 20          25, 28; 102, 107
trg_top         21 of 30, 18 of 20          26 of 30, 20 of 20          0, 5, 25, 27
==============  ==========================  ==========================  ==================================

Survivor 10 of the cluster (the collector's end_10 without its reset) differs from the design only in the
second cycle of a core reset, and the block holds its core reset for at least 13 clk cycles, so no input
at the top's pins shows it. Survivors 0, 5, 25 and 27 of the top are argued in ``runs/bench_breadth.rst``
not to be visible at the top's pins. Neither argument was proved with the equivalence checker: the
mutants change state that only a sequential proof over the whole top could settle. The dispatch's
survivors were not answered.

Sign-off's bench check measured the twelve runs at 34.0 s of simulation at the cluster and 33.8 s at the
dispatch in ``make signoff`` on 56aa75b, against 19.4 s and 17.8 s in the release runs at seed 3 and the 40 s
that it aims at.

All twelve runs of the merged bench pass in Verilator (``make bench-runs``, 23 s) and in the four-state
simulator (``make bench-four-state``, 23 s, no error).

``make signoff`` on the merged bench
------------------------------------

``make signoff SIGNOFF_JOBS=12`` was run on 56aa75b in the rebuilt build folder from 19:37, with the layouts
already built from the same inputs, so that it ran each level's whole sign-off with ``--record``, collected
the views of both revisions and ran the project's checks. ``runs/signoff.csv`` did not change.

.. code-block:: text

   SIGNOFF PASS trg_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trg_dispatch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN trg_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN trg_top_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Setup, hold, power, cells and areas equal the release run's at every level. At the default draw the design's
own bench catches 30 of 30 and 19 of 20 at the cluster, 29 of 30 and 20 of 20 at the dispatch, and 30 of 30
and 20 of 20 at the top and the late change, as at the release. Sign-off's bench check measured the twelve
runs at 34.0 s (cluster), 33.8 s (dispatch), 33.2 s (top) and 54.0 s (late change, with other checks of
the same run beside it), and noted at the late change that over 40 s makes gate-level simulation and
mutants slow.

The target ended at 21:39 with exit status 0, after 2 h 2 min. Every project check passed with the release
run's figures: SLVT share 1.7% of 247,558 cells, channels 11.90 um, 38 scan chains, flat timing +48.7 ps
(SS setup) and +12.0 ps (FF hold) in the base and +48.3 ps and +12.0 ps in the late change, clock insertion
and skew 493.2 ps and 75.2 ps (SS) in the base and 493.2 ps and 74.7 ps in the late change, the top grid's
drop 1.07% and 0.91%, the four-state reset check, the issue paths, the timing models, the ECO rules, the
late change's equivalence, and the floorplan check of every level at its floorplan and its placement.
