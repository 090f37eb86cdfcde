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
trg_dispatch    5 min        SIGNOFF PASS: 29 passed; mutants 28 of 30 and 19 of 20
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
default draw it passed both bars at every level (cluster 100% and 95%, top 100% and 100%). This draw
shows how much that rested on the draw: the bench fired a few hundred of the 2,560 rule entries, mostly
in a few clusters and lanes, and a mutant that sits in one lane, one entry or one cluster is seen only where the bench goes. The
survivors at the top are in rule state reads and writes of single entries (u_cluster_0 lane 4 and lane 8,
u_cluster_3 lane 3 entry 25), a fire FIFO's index (u_cluster_3 lane 2), the collector's look-ahead at
the next fire of a lane (u_cluster_2), a lane's read of table words (u_cluster_0 lane 6), the rearm
count (u_cluster_1 lane 5), an OR group (u_cluster_3 lane 3), a held word (u_cluster_2 lane 1), the
dispatch's idle flag and an enable of one of the dispatch's head SRAMs. The cluster's are in the same
classes, together with the collector's end pipeline out of reset and a lane's word flag out of reset.
The sweep caught one of the cluster's five (``+test=sweep +cluster=0`` on sign-off's mutant build).

The dispatch's survivors at this draw (``trg_dispatch_command.sv`` line 80, the command beat after
``command_done``; ``trg_dispatch_issue.sv`` line 54, a bank address bit of issue port 1; line 125,
``credit_returned`` out of reset on issue port 3) leave it above both bars. They were not answered with a
test in this run.
