Dispatch survivors of the seed 3 draw
=====================================

Sign-off's mutant check of the dispatch with ``--seed 3``, on the bench of b530f3e, left four mutants to the
design's bench: two of the 30 drawn over all modules and two of the 20 in control logic. The dispatch stands in
that bench as ``dut.u_dispatch``, so only the top's pins can show a mutant.

======  ==================================  =========================================================================
Number  Place                               Change
======  ==================================  =========================================================================
25      ``trg_dispatch_command.sv:80``      beat set in every cycle that ends no command, not only when a word is sent
28      ``trg_dispatch_issue.sv:54``        bank_address bit 7 of cluster 1's dependency SRAMs stuck at 0
102     ``trg_dispatch_issue.sv:125``       cluster 3's credit_returned not cleared by the reset
107     ``trg_dispatch_command.sv:64``      command_cluster loaded whenever table_valid is low, held while it is high
======  ==================================  =========================================================================

The partition's own bench (``trg_dispatch_tb``) catches 107. At a release only the design's bench counts.

Cause
-----

Survivor 28 folds words 128 to 255 of each of cluster 1's four banks onto words 0 to 127, for writes and reads
alike. The twelve runs passed on it, so none of them read a word of cluster 1 after writing the word 128 above
it. The bank check of the shares run varies address bits 8 and 9 only.

The other three cannot show at the top's pins:

- Survivor 25 changes beat only in a cycle where a threshold command is waiting for an issue credit
  (``trg_dispatch_command.sv:83-85``, ``word_sent`` at line 103). credit_available falls only when eight words
  have been requested and not yet credited back (``trg_dispatch_issue.sv:146``). The host starts a table write
  only while it trusts the block idle (``trg_control.sv:174-175``). That flag passes three registers after the
  cluster's queue is empty (``trg_cluster.sv:175``), and the credit of the last word admitted is back three edges
  after it leaves the queue, so a command starts with all eight credits and sends at most two words.
- Survivor 102 loads credit_returned from issue_credit during the reset as well. The cluster clears issue_credit
  at its own reset (``trg_cluster.sv:92-97``), and both partitions stage the same core_reset once
  (``trg_dispatch.sv:68-70``, ``trg_cluster.sv:58-60``), so issue_credit is 0 at every reset edge but the first.
  The counter is reloaded with eight credits at every reset edge (``trg_dispatch_issue.sv:141-143``) and the
  reset lasts at least 13 edges (``trg_core_reset.sv``), so the first edge after the reset sees credit_returned at
  0 in both designs.
- Survivor 107 takes the cluster from table_cluster one edge before table_valid is sampled. The host loads
  table_cluster when it captures a command (``trg_control.sv:124-135``), and table_valid rises at the next edge
  (lines 175 and 220-228), so the dispatch already sees the new cluster an edge before table_valid. The host
  captures nothing more while a table write waits for the idle flag (lines 99 and 209-217), and that wait lasts
  at least the eight-cycle idle guard (line 50), well past the command's last beat. table_cluster therefore
  holds through every command at the top. Dispatch survivor 10 of the release draw was hidden the same way
  (run record Mutant survivors).

Fix
---

The shares run now writes word 178 in every cluster, after the bank words of 50 + 256 b. Word 178 differs from
word 50 only in address bit 7 and names rule 3 of lane 2, where word 50 names rule 1. At the end of the run,
feature 26 reads word 178 in all four clusters: a value of -1 rearms rule 3, and a value of 1 must fire it once
in each cluster. On survivor 28 the write of word 178 lands on word 50, and the run fails at the next event on
feature 20:

.. code-block:: text

   mutant 28  BENCH FAIL fire 169: expected seq 28 rule 481, seen seq 28 rule 483 (test shares, clk cycle 9827, 9355304)

Rule 481 is cluster 1, lane 2, rule 1, and 483 is rule 3 of the same lane.

No test was added for 25, 102 and 107. All twelve runs of the new bench were run on each of them, on the mutant
bench rebuilt from sign-off's mutated design, and all passed. Those runs include a core reset at each of 16
cycles through a threshold write (table_reset), core resets in mid-traffic (core_reset, random) and full issue
queues (backpressure), which are the nearest the specification allows to the conditions above.

Runs
----

Mutant bench of sign-off's seed 3 run, rebuilt on the bench of 308726f:

======  ================================  ==============  ============================================
Number  Before (b530f3e)                  After           Run
======  ================================  ==============  ============================================
25      survived                          survived        all twelve pass, hidden at the top
28      survived                          caught          ``+test=shares``
102     survived                          survived        all twelve pass, hidden at the top
107     caught by ``trg_dispatch_tb``     the same        all twelve of the design's bench pass
======  ================================  ==============  ============================================

Sign-off's mutant check alone (``--only mutants --seed 3 -j 4``) on 308726f took 211 s and passed both
items:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 211 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: survivor 25 (all): rtl/trg_dispatch_command.sv:80: the value after 'beat <= 1'b1;' stuck at 1 ...
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 102 (control): rtl/trg_dispatch_issue.sv:125: reset stuck at 0 as the condition of ...

=================  ==================  ==================  ==============================
Draw               Before (b530f3e)    After (308726f)     By the design's bench, after
=================  ==================  ==================  ==============================
All modules        28 of 30            29 of 30            29 of 30 (96.7%)
Control logic      19 of 20            19 of 20            18 of 20 (90.0%)
=================  ==================  ==================  ==============================

Sign-off records mutant 28 as caught by ``test=shares`` and 107 by ``trg_dispatch_tb``.

Run time
--------

Only the shares run changed. It writes five more table entries and sends two more events, 230 clk cycles in
all. Each run was repeated on the bench of b530f3e and on this bench, back to back, in Verilator on a shared
machine (load average 15 to 26):

==========================  ==============  ==============  ==============  ==============
Run                         clk cycles      clk cycles      CPU s           CPU s
                            b530f3e         308726f         b530f3e         308726f
==========================  ==============  ==============  ==============  ==============
``+test=workload``          13,547          13,547          1.33            1.24
``+test=latency``           1,974           1,974           0.24            0.23
``+test=shares``            9,784           10,014          0.96            1.39
``+test=rules``             88,999          88,999          7.35            8.40
``+test=backpressure``      20,514          20,514          1.41            1.68
``+test=errors``            2,557           2,557           0.24            0.29
``+test=core_reset``        8,550           8,550           1.37            0.66
``+test=fabric_reset``      5,317           5,317           0.42            0.61
``+test=table_reset``       7,313           7,313           0.54            0.65
``+test=reconfigure``       9,734           9,734           0.70            0.67
``+test=random +seed=1``    61,974          61,974          4.06            4.57
``+test=random +seed=2``    55,010          55,010          4.62            3.98
Total                       285,273         285,503         23.25           24.37
==========================  ==============  ==============  ==============  ==============

The other runs take exactly the same clk cycles on both benches, so their CPU differences, up to a factor of two,
are the machine's noise. Four more pairs of the shares run gave 0.76, 0.94, 0.78 and 0.75 s before and 0.70,
1.14, 0.77 and 0.73 s after. The added 230 clk cycles are 2.4% of the run, about 0.02 s, well inside that
noise.

Unchecked
---------

- Survivors 25, 102 and 107 were argued from the RTL. The equivalence checker was not run on them, and a
  proof at the dispatch's own ports would fail, because there issue_credit, table_cluster and the credits are
  free inputs.
- The twelve runs of 308726f pass in Verilator (``make -f tb/bench.mk bench-runs``) and in the four-state
  simulator (``make -f tb/bench.mk bench-four-state``, no error). The partition benches, the sweep runs, the
  bench's bad inputs and sign-off's bench check were not run, and sign-off's mutant check ran only at the
  dispatch.
- Word 178 is written and read in all four clusters, so the same fault in another cluster's SRAMs should fail
  the shares run as well, but only cluster 1's was tried. Address bits 0 to 6 are not varied on their own.
