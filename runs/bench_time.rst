Bench time
==========

Sign-off asks that the twelve runs of the design's bench take under 40 s together, because gate-level
simulation and the mutant check repeat them. In ``make signoff`` on 56aa75b its bench check measured 34.0 s at
the cluster, 33.8 s at the dispatch and up to 54 s at the late change, each with other checks of the same
sign-off running beside it. This record looks for time that buys no check, and measures the bench alone.

Where the time goes
-------------------

A copy of the bench of b530f3e, with counters added and nothing else changed, was run once in Verilator. It
counted the clk cycles spent in table writes (the TABLE transfer and the DATA words staged for it) and in the
bench's fixed waits (``clocks()``), the table entries written twice with the same value, and the threshold and
tree words that were written but never read by an evaluation.

=================  ==========  ============  =============  ============
Run                clk cycles  Table writes  In table       Fixed waits
                                             writes
=================  ==========  ============  =============  ============
workload           13,547      244           11,287         28
latency            1,974       25            867            748
shares             9,784       219           7,925          1,964
rules              88,999      2,022         66,607         6,180
backpressure       20,514      181           6,550          10,344
errors             2,557       15            916            426
core_reset         8,550       80            3,272          1,390
fabric_reset       5,317       78            3,206          196
table_reset        7,313       26            1,149          1,108
reconfigure        9,734       187           7,633          485
random, seed 1     61,974      1,535         51,089         1,217
random, seed 2     55,010      1,425         46,055         1,279
All                285,273     6,037         206,556 (72%)  25,365 (9%)
=================  ==========  ============  =============  ============

- Table writes are 72% of the simulated time. Each TABLE transfer takes about 30.5 clk cycles, 9.6 of them
  hclk wait states, because a core register is reached through the four-phase handshake and the control
  accepts a table write only after 8 idle cycles (Interface specification, section AHB-Lite slave). Staging
  is already skipped for DATA words that hold the value needed.
- No write is wasted. Only 3 of the 6,037 writes (in the rules run) repeat the value already in the entry,
  and every threshold and tree word that a run writes is read by an evaluation in the same run. The writes
  are the rules that the checks fire: every entry of cluster 0 in the rules run, and 480 spread rules over
  the 40 lanes in each random run, at one threshold and one tree word a rule.
- The fixed waits are 9% of the time, and each sets up a case: offset sweeps around a STATUS read, credits
  withheld until a FIFO or issue queue is full, and the spacing that lets a fire FIFO refill between single
  credits. Most (10,344 cycles) are in the backpressure run.
- The simulator's cost per cycle is set by the design. A profile of the workload run shows two thirds of the
  time in the evaluation of triggers and lane logic, which the clock gate of each of the 2,560 rule entries
  makes large. The bench's own processes and the SRAM models do not show.

Nothing was found that could go without taking a check with it, so no run was shortened. The one change to
the bench since b530f3e is the shares run's check of words 50 and 178 (run record Dispatch survivors), which
adds 230 clk cycles.

Results
-------

Sign-off's bench check of the top (``--only bench -j 1``), run back to back on b530f3e and on the release
commit's bench (6b997b1 and 7e92437 have the same bench), gave ``rtl_simulation_s``, the twelve runs together:

===============================  ===============  ===============  ==============================
Run of the bench check           b530f3e          7e92437          Machine
===============================  ===============  ===============  ==============================
05:24 to 05:29 UTC               31.8 s           40.6 s           nothing else running
05:29 to 05:34, 7e92437 first    39.7 s           49.4 s           nothing else running
===============================  ===============  ===============  ==============================

The two benches differ by 230 clk cycles, yet the same bench moved by 8 to 9 s from one run to the next with
the machine otherwise idle, and single runs ran at 3.6 to 9.0 us of simulated time a second. The fastest
figure, 31.8 s with every run at 8.1 to 9.0 us/s, is the bench's time on this machine at its best, and it is
above the 30 s asked for. The bench was not brought to 30 s: its time is the table writes that its checks
need, and breadth was kept.

In ``make signoff`` on 7e92437, with the other checks of each sign-off beside it, the bench check measured
35.7 s at the cluster, 37.3 s at the dispatch, 32.9 s at the top and 38.2 s at the late change (run record
Release 1.0.1). The same check on both benches while four timing sessions of the project checks ran gave
33.5 s before and 47.1 s after, where runs whose cycle counts did not change took up to twice as long, so the
machine's memory traffic, not the bench, set those figures.

Mutants
-------

Sign-off's mutant and coverage checks (``--only coverage,mutants -j 4``) were run at each level for the
default draw and the draws of seeds 2 and 3, before the change (b530f3e) and after it (6b997b1), each in its
own ``--out`` and its own checkout and build folder. ``scripts/compare_mutant_catches.py`` compared each pair
mutant by mutant and fails when a mutant caught by the design's bench before is not caught by it after; its
bad input is run by ``make checks-bad-input``. The figures are the mutants caught by the design's bench
alone, which is what binds at a release.

==============  ======  ======================  ======================  ===============================
Level           Draw    Before (b530f3e)        After (6b997b1)         Survivors after
==============  ======  ======================  ======================  ===============================
trg_cluster     0       100%, 95.0%             100%, 95.0%             none (one caught only by the
                                                                        cluster's own bench)
trg_cluster     2       93.3%, 95.0%            93.3%, 95.0%            11, 19; 103
trg_cluster     3       96.7%, 100%             96.7%, 100%             10
trg_dispatch    0       96.7%, 100%             96.7%, 100%             none (one caught only by the
                                                                        dispatch's own bench)
trg_dispatch    2       93.3%, 90.0%            93.3%, 90.0%            13, 23; 92
trg_dispatch    3       93.3%, 90.0%            96.7%, 90.0%            25; 102, 107 caught by the
                                                                        dispatch's own bench only
trg_top         0       100%, 100%              100%, 100%              none
trg_top         2       90.0%, 90.0%            90.0%, 90.0%            21; 107
trg_top         3       86.7%, 100%             86.7%, 100%             0, 5, 25, 27
trg_top_eco     0       100%, 100%              100%, 100%              none
trg_top_eco     2       90.0%, 90.0%            90.0%, 90.0%            3, 21, 27; 102, 107
trg_top_eco     3       86.7%, 100%             86.7%, 100%             0, 5, 25, 27
==============  ======  ======================  ======================  ===============================

Draw 0 is the default draw. Each cell gives all modules and control logic, by the design's bench alone, and
survivors are listed as all modules; control logic. The late change has no extra bench, so its figures are
its whole figures. The comparison passed at all twelve pairs: no mutant caught by the design's bench before
is missed after, and the shares run's new check gains dispatch mutant 28 of the seed 3 draw. Coverage of the
top's RTL by the design's bench stayed at 99.8% of lines and 99.7% of branches, and at 100% and 100% for the
cluster and the dispatch.

.. code-block:: text

   == trg_top, draw of seed 3
   all: 26 of 30 caught by the design's bench before, 26 after
   control: 20 of 20 caught by the design's bench before, 20 after
   PASS  every mutant caught before is still caught by the design's bench
   == trg_dispatch, draw of seed 3
   all: 28 of 30 caught by the design's bench before, 29 after
     gained 28 (test=shares): rtl/trg_dispatch_issue.sv:54: g_issue[1].u_issue.bank_address[7] stuck at 0
   PASS  every mutant caught before is still caught by the design's bench

The mutant check took 206 to 1,477 s a run at four cores, with other work on the machine. One mutant of the
late change's seed 3 draw (a reset constant of the EVENTS counter) hung the latency run both before and after,
which sign-off counts as caught.

Unchecked
---------

- No run was shortened, so the bench was not brought to 30 s where the machine is loaded. The three
  repeated writes of the rules run were left in.
- The counters and the profile were run on a copy of the bench outside the repository, once, and not
  repeated on the release commit, whose runs have the same cycle counts except the shares run (+230 cycles).
- The seed 2 draw leaves survivors that were not answered: cluster 11 and 19 (all modules) and 103
  (control), dispatch 13 and 23 and 92, top 21 and 107, late change 3, 21, 27, 102 and 107. Every level stays
  above both bars there.
