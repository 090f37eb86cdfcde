Bench breadth
=============

Sign-off's mutant check of the top with the review draw (``--seed 3``) at a release caught 21 of 30 mutants over
all modules (70%, bar 85%) and 18 of 20 in control logic. At a release only the design's own bench counts, and its
twelve runs fired fewer than 300 of the 2,560 rule entries, most of them in a few clusters and lanes. A mutant at the
top sits in a single instance, such as one lane of one cluster or one entry of that lane, so a run that never
evaluates that entry cannot see it.

Cause
-----

Eleven mutants survived. Seven change logic that the runs never reached:

======  ============================================================  ==================================================
Number  Change                                                        What the runs lacked
======  ============================================================  ==================================================
1       select bit 44 of cluster 0 lane 8 stuck at 1                  no rule 44 in that lane
2       ``more`` of cluster 2's collector inverted (lane 3)           no event whose top firing lane, lane 3, fired twice
3       clock gate enable of entry 25, cluster 3 lane 3, inverted      no rule 25 in that lane
4       head index bit 1 of one fire FIFO slot, cluster 3 lane 2      no fire with index bit 1 set in that slot
13      head SRAM bank 3 enable stuck at 1                             no bank-3 head written before another bank's
102     OR of group 1 inverted in cluster 3 lane 3                    no rule with an OR in group 1 in that lane
104     held flag lost in cluster 2 lane 1                            no held entry followed by the same rule there
======  ============================================================  ==================================================

Survivor 13 changes more than an SRAM enable: the four head banks share one write strobe, so with bank 3 always
enabled, every head write to another bank also writes bank 3 at the same address.

Four survivors cannot be seen at the top's pins:

- 0 reads the stored result bit of one entry of cluster 0 lane 4 as 0. The old result is used only to find a rising
  result on an armed rule and to keep the result through a held entry. A rule with enable 1 is armed only with a
  result of 0 (a fire disarms it, and it is armed again only by a false evaluation), and enable can change only
  through a table write, which is followed by the sweep of the next enable. A rule with enable 0 never fires.
- 27 lets cluster 1 lane 5 count false evaluations while a rule is armed. The count is read only while the rule is
  not armed, and a rule leaves the armed state only when it fires, which clears the count. The two designs differ
  only in the count of armed rules, under any inputs.
- 25 lets lane 6 of cluster 0 read its entry on table and sweep words. The dispatch puts only a threshold beat's 32
  data bits into the entry field of such a word (bits 31:0) and nothing into a sweep or tree word, so lane 6's valid
  bit (bit 76) is always 0 there. The cluster's own ports can carry such a word, the top's cannot.
- 5 holds the dispatch's idle flag at 1. The block then reads idle in the few cycles between the walker taking an
  event and its first word reaching a cluster. Table writes and sweeps are covered by the control's guard of
  8 cycles. The interface specification does not say when the walker takes an event from the ingress FIFO, and
  events in the ingress do not count as work, so a STATUS read in those cycles shows what a block that had not yet
  taken the event would show.

The random runs of the new bench, run on the mutant bench of the draw with each of these four switched on, pass.

Fix
---

Each random run now ends with spread rules (Verification, section Spread rules). In every lane of every cluster
it places 12 two-term rules from a class of entries that alternates with the seed, with eight tree shapes, both
group operators, rearm limits up to 130 and one enable 0 in eight. Every event reads both term bits from the
entry and forwards a held update. One event per lane fires two rules in that lane alone, four head entries at one
address are written in both bank orders, and trees and heads are rewritten between events. Both random runs
catch 2, 4, 13, 102 and 104. Seed 1, class 3, catches 1, and seed 2, class 1, catches 3.

The 16 rules of a class would have taken each random run to about 26 s of CPU time in the mutant bench, close to
the 35 s at which sign-off stops a run, so a lane takes 12. A rule costs a threshold write and a tree write of
about 33 clk cycles each, and these are most of the added time.

Results
-------

The twelve runs in ``make -f tb/bench.mk bench-runs`` (Verilator, the machine loaded by sign-off):

=======================  ==========  ==========  =======================  ==========  ==========
Run                      Before      After       Run                      Before      After
=======================  ==========  ==========  =======================  ==========  ==========
workload                 1.02 s      0.95 s      core_reset               0.68 s      0.61 s
latency                  0.15 s      0.19 s      fabric_reset             0.38 s      0.38 s
shares                   0.74 s      0.94 s      table_reset              0.55 s      0.55 s
rules                    2.52 s      2.41 s      reconfigure              0.68 s      0.71 s
backpressure             1.58 s      1.41 s      random, seed 1           1.16 s      4.28 s
errors                   0.30 s      0.19 s      random, seed 2           0.64 s      3.78 s
=======================  ==========  ==========  =======================  ==========  ==========

The twelve take 16.4 s in all, against 10.4 s before. The random runs simulate 59 µs and 52 µs (62,000 and
55,000 clk cycles), against 15 µs and 8 µs, and fire 454 and 438 rule entries, against 43 and 24. On the mutant
bench with no mutant on, the 16-rule version took 25.9 s and 23.5 s of CPU time.

Sign-off's mutant check of the top, draw of seed 3 (``--only bench,coverage,mutants``). Sign-off refuses
``--only`` with ``--release`` (``SIGNOFF ERROR: a release runs every check: drop --only``), so the release figure
is the one that it gives for the design's bench alone. Sign-off caught all seven survivors in the random runs:

=========  ========================================  ===========================================
Survivor   Mutant bench of the draw, by hand          Sign-off, draw of seed 3
=========  ========================================  ===========================================
1          fails random, seed 1                      caught by ``test=random,seed=1``
2          fails both random runs                    caught by ``test=random,seed=2``
3          fails random, seed 2                      caught by ``test=random,seed=2``
4          fails both random runs                    caught by ``test=random,seed=2``
13         fails both random runs                    caught by ``test=random,seed=2``
102        fails both random runs                    caught by ``test=random,seed=2``
104        fails both random runs                    caught by ``test=random,seed=2``
0, 5, 25,  pass both random runs                     survived, with no proof either way
27
=========  ========================================  ===========================================

Sign-off printed, on the bench of 4559e2c:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 197 s
   PASS  mutants      2 of 2 items passed, 1079 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release

=====================  ============================  ============================
Draw of seed 3         Before (release run)          After (4559e2c)
=====================  ============================  ============================
All modules            21 of 30 (70%)                26 of 30 (86.7%)
Control logic          18 of 20 (90%)                20 of 20 (100%)
Bench time             16.0 s                        29.9 s
=====================  ============================  ============================

Bench time is sign-off's ``rtl_simulation_s``, the twelve runs together, against the 40 s that it aims at.

Unchecked
---------

- 1,600 of the 2,560 rule entries are still never evaluated by the design's runs, including classes 0 and 2 of
  every lane. A mutant in one of their select bits, clock gates or state reads survives at a release. All four
  sweep runs together would take about 176,000 clk cycles, more than the twelve runs can hold.
- Each spread rule has two terms of one threshold word and rising levels. Falling terms, the other six term bits
  and rearm limits above 130 are tested only in the rules run.
- The events that fire two rules in one lane alone start from swept rules, with no fire of an earlier event
  still in the lane's fire FIFO.
- Survivors 0, 5, 25 and 27 were argued from the RTL and not proved with the equivalence checker.
- The random runs were not run in the four-state simulator.
