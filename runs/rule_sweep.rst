Rule-entry sweep
================

The twelve runs of the design's bench fire few of the 2,560 rule entries. Each run now prints the number of
distinct entries that fired and matched the model (runs of 36fe693):

=======================  ==========  =======================  ==========
Run                      Entries     Run                      Entries
=======================  ==========  =======================  ==========
workload                 8           core_reset               6
latency                  6           fabric_reset             4
shares                   53          table_reset              1
rules                    113         reconfigure              23
backpressure             23          random, seed 1           43
errors                   2           random, seed 2           24
=======================  ==========  =======================  ==========

The runs were not merged into one list, so the union is not known exactly. It is at most 306, the sum of the
column, and in a single entry that no run fires a stuck state bit, a stuck clock gate or a wrong read select
goes unseen.

Sweep
-----

``+test=sweep`` writes, evaluates and fires every entry of the clusters that ``+cluster`` names, or of all four.
Dependency word 64 + r of each cluster holds rule r in all ten lanes, and four features walk words 64 to 127 as
four 16-word shares. Each entry uses one term, (rule + lane + cluster) mod 8, with a rising threshold of
100 b + 50 for its band b = (3 rule + 5 lane + cluster) mod 8. Eight events a feature raise the value through
the bands, so each entry fires once, at the event of its own band, and an entry that read another entry's
threshold or state would fire at a wrong event. Then every term is cleared and all are set at once, and every
entry fires a second time, sixteen to a lane in one event. The model judges every fire, and the run fails
unless every entry of the chosen clusters was written and fired.

A rule costs a threshold write and a tree write of about 33 clk cycles each. The writes are ordered by their
data, so the DATA staging words seldom change between them. The runs, at commit 597e09f, on the project's build of
the bench:

=========================  ============  ===============  ===========  ============  ==========
Run                        Table writes  clk cycles       Wall time    Fires         Entries
=========================  ============  ===============  ===========  ============  ==========
``+cluster=0``             1,352         44,663           5.6 s        1,280         640
``+cluster=1`` to ``3``    1,352 each    about 44,700     5.2 to 8 s   1,280 each    640 each
all four in one run        5,384         176,026          22.2 s       5,120         2,560
=========================  ============  ===============  ===========  ============  ==========

``make bench-sweep`` runs the four one-cluster runs side by side and ends with ``bench: sweep fired 2560 of
2560 rule entries in 6 s`` (6 to 8 s on a loaded machine).

Where it runs
-------------

The design's bench already has twelve runs, the most that sign-off takes, and sign-off's bench check measured
its twelve at 26.1 s of simulation (36fe693) against the 40 s it aims at, so 176,026 more clk cycles do not
fit there. The four runs are extra benches of the top and of the cluster in their sign-off configurations.
There the coverage and mutant checks run them, the mutants only for a mutant that the shorter runs have not
caught, while the bench and gate-level checks do not, and at a release they do not count.

Unchecked
---------

- Each entry is tested with one term, a one-term AND tree, rearm 1 and enable 1. The other seven term bits of
  an entry, the group and root operators and the rearm count are tested only in the entries of the design's
  runs.
- The stored result bit stuck at 0 is still not seen, because no rule that may fire is armed with a result
  of 1.
- The sweep runs on the RTL only, not on the netlists. The four-state simulator passed the runs of clusters 0
  and 3 once, by hand.
