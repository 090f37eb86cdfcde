Mutant survivors of the seed 3 draw
===================================

Sign-off's release run of the cluster with ``--seed 3``, on the bench of 683bf05, caught 25 of the 30 mutants
drawn over all modules (83.3%, the bar is 85%) and 20 of 20 in control logic. At a release only the design's
own bench counts, and the cluster is tested there as ``dut.u_cluster_0``, with the mutant in all four clusters.
Five mutants survived:

======  ================================================  ==========================================================
Number  Place                                             Change
======  ================================================  ==========================================================
1       ``trg_fire_fifo.sv:86``, lane 7                   bit 1 of the tag of slot 14 inverted where it is read as
                                                          next_tag, the entry behind a head in slot 13
5       ``trg_rule_state.sv:63``, lane 7                  bit 1 (count bit 1) of entry 22 inverted in the early read
10      ``trg_collector.sv:66``                           end_10 without its reset
16      ``trg_rule_state.sv:63``, lane 1                  bit 12 (term 2) of entry 5 stuck at 0 in the early read
18      ``trg_lane.sv:153``, lane 6                       word_9 set to 1 by the core reset instead of 0
======  ================================================  ==========================================================

The entry and bit of survivors 5 and 16 were read from sign-off's mutated netlist: the flattened index 739 is
entry 22 (63 - 41) and bit 1, and the mutated OR term of survivor 16 is gated by ``next_rule == 5``. Bit 12 is a
term bit (the state is the count in bits 7:0, armed, result and the terms in bits 17:10), not a count bit.

Cause
-----

- Survivor 1 makes the collector take the first of two fires of one event in lane 7 as the event's last, when the
  two stand in slots 13 and 14 and no higher lane has a fire of that event. None of the twelve runs had such a
  pair in those slots.
- Survivor 5 upsets the rearm count of one entry, and survivor 16 loses term 2 of one entry once it is set. The
  twelve runs check every state bit of only seven chosen entries, and neither of these is among them.
- Survivor 18 gives lane 6's fire FIFO one free slot too many after each core reset. The backpressure run fills
  the FIFO of lane 3 of cluster 0 on purpose, and no run filled lane 6 far enough to admit a word against the
  extra slot.
- Survivor 10 shows only when the core reset lasts exactly one cycle at the cluster (see Unchecked).

Fix
---

Three checks were added at the end of the rules run (Verification, section Cases added for the mutant
survivors). All three use 64 dependency words of cluster 0 that name rule r in all ten lanes, with one term
each, (rule + 5 lane) mod 8, and a tree that ORs all eight terms. Lane k sets at 1000 + 100 k and clears below
100 k, so one lane at a time can be made to rise and fall.

- Every entry: the 640 entries are held clear, set, held set and set again, and then counted through 16 passes
  of a false and a true value (128 more for the last 16 words, whose rearm is 129 to 144). Each entry must fire
  exactly when the model says.
- Lane pairs: for each lane, 20 events fire two of its rules and none above it, with a single fire after the
  first ten, so the two fires of one event stand in every two neighbouring slots of the lane's fire FIFO.
- Full FIFOs: after a core reset that leaves four fire credits, each lane in turn fires 48 times with the
  credits withheld, so its FIFO alone fills and stops admission.

The multiplier 5 of the term was chosen among those that give every lane each term on eight rules, so that
the term of survivor 16 is among the terms checked. The rules run failed on each survivor, with the mutant bench
that sign-off built, rebuilt on this bench:

.. code-block:: text

   mutant 1   BENCH FAIL fire 7043: expected seq 2078 rule 1c1, seen seq 2094 rule 1c1 (test rules, clk cycle 84380)
   mutant 5   BENCH FAIL fire 5578: expected seq 1303 rule 1db, seen seq 1303 rule 1d6 (test rules, clk cycle 78055)
   mutant 16  BENCH FAIL fire 4289: expected seq 1231 rule 010, seen seq 1230 rule 045 (test rules, clk cycle 76187)
   mutant 18  BENCH FAIL fire 4645: expected seq 1254 rule 180, seen seq 1254 rule 1c0 (test rules, clk cycle 76793)

Survivor 1 held back the second fire of a lane 7 pair until the event tag came round again, 16 events later.
Survivor 18 was caught before the full FIFOs, at the step that fires all 640 entries at once, where lane 6's
extra slot let a word overwrite the head of its full FIFO. An earlier form of the full FIFOs, run in the
backpressure run, caught it on its own (``BENCH FAIL lane 6 full: 12 of 48 fires left``).

Runs
----

Sign-off refuses ``--release`` together with ``--only`` (``SIGNOFF ERROR: a release runs every check: drop
--only``), and a whole release run needs layouts that this build does not hold. The mutant checks were therefore
run with ``--only bench,mutants``, and the figures below are those that sign-off gives for the design's own bench
alone, which is what binds at a release.

=======================  ===============================  ====================  ==============================
Draw                     Before, by the design's bench    After, all benches    After, by the design's bench
=======================  ===============================  ====================  ==============================
seed 3, all modules      25 of 30, 83.3% (683bf05)        29 of 30              29 of 30, 96.7%
seed 3, control logic    20 of 20, 100% (683bf05)         20 of 20              20 of 20, 100%
default, all modules     30 of 30, 100% (36fe693)         30 of 30              30 of 30, 100%
default, control logic   19 of 20, 95.0% (36fe693)        20 of 20              19 of 20, 95.0%
=======================  ===============================  ====================  ==============================

The figures after are for 50bccf7.

In the default draw, control mutant 96 (``threshold_low`` loaded by every admitted word) is still caught only by
the cluster's own bench, as in the run record Mutant survivors. Each mutant check took about 5 minutes on four
cores.

The rules run grew from 31,777 to 88,999 clk cycles and from 2.5 s to 5.9 to 7.2 s in ``make bench-runs``, where
all twelve runs took 14.8 s (10.1 s before). Most of the growth is the 1,350 table writes of the new checks, at
about 33 clk cycles each. Sign-off's bench check measured the twelve runs at 15.9 s of simulation before and at
21.6 to 28.7 s after, on a machine with a load of 7 to 20, against the 40 s that it aims at. The top's bench and
coverage check passed, with 99.8% of lines (826 of 828) and 99.7% of branches (331 of 332).

Unchecked
---------

- Survivor 10 cannot be seen at the top's pins. The top's core reset register holds core_reset for at least 13
  clk periods, and the cluster stages it once more, so the collector always sees two or more reset cycles. From
  the second one on, end_9 is 0 and end_10 follows it, so the mutant differs only in end_10 during the second
  reset cycle. There the end pointer and tag are held by the reset, and the end queue slot that end_10 writes is
  written again by the first end after the reset before it can be read. All twelve runs passed with this mutant
  on, the core_reset run with its two-cycle pulses on rst_n included. No equivalence proof was run.
- Each entry is checked with one of its eight terms. A term bit stuck at 0 is seen only in that term, and count
  bits 4 to 7 stuck at 0 only in the last 16 rules of each lane.
- The checks cover cluster 0 only. They see a cluster mutant, which sign-off places in all four clusters, but
  not a fault in one cluster alone.
- Each lane's fire FIFO is full once, not at every slot, and the lane pairs and full FIFOs use only the first 16
  rules of each lane.
- The new checks ran in Verilator only, not in the four-state simulator or on the netlists.
