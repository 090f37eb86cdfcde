Mutant survivors
================

Sign-off's mutant runs of b3f2569 left three survivors (run record Whole sign-off of every level): survivor 10
of the dispatch and survivors 96 and 107 of the cluster. All three were argued to be invisible at the top's
pins. None is invisible at its own partition's ports, so none can be proved equal to the design there, and each
needed a test.

Cause
-----

Sign-off tests a partition through the top's bench, with the partition standing as ``dut.u_dispatch`` or
``dut.u_cluster_0``. Sign-off puts the mutant into the partition's module, so all four clusters carry a cluster
mutant at once.

- Survivor 10 loads the dispatch's command address whenever table_valid is low, and holds it while table_valid
  is high. The host loads table_address when it captures a command, a cycle before table_valid, and captures
  nothing more until the block is idle, so the address never changes around table_valid at the top.
- Survivor 96 loads the cluster's low threshold beat from every admitted word. The dispatch sends the two beats
  of a threshold write back to back, since table writes, sweeps and events never overlap, so no word comes
  between them at the top.
- Survivor 107 lets the collector report quiet while its last record is on record_valid, so the cluster's idle
  flag rises a cycle early. When cluster 3's last record of an event is a fire and the merge has already taken
  the dones of clusters 0 to 2, the block's idle flag rises for one cycle while that fire is on its way. With
  no fire credit held, the fire then waits in the merge, and a STATUS read that lands in that cycle shows the
  block idle with a fire waiting, which the interface specification rules out.

Fix
---

- ``trg_dispatch_tb`` drives the dispatch at its ports with every table command's fields valid only in the cycle
  of table_valid, and checks every issue word.
- ``trg_cluster_tb`` drives the cluster at its ports, writes each threshold word with the rule's tree write
  between its beats, checks every record against the reference model, and holds idle low in the cycle after any
  record.
- The backpressure run of the design's bench reads STATUS back to back while such a fire waits, over 48 rounds
  with the event at 24 clk offsets from each edge of hclk. Once a read has shown the block busy, none may show
  it idle before a credit is given.

The two partition benches are extra benches of the dispatch's and the cluster's sign-off configurations.
``make bench-survivors`` patches each survivor into a copy of the RTL (``tests/cases/bench_survivors``) and
expects its bench to fail:

.. code-block:: text

   bench: dispatch_command_address  BENCH FAIL cluster 0: issue word 1002942bd7dc03c0000000000000000000738ad8a7,
          expected 1001682bd7dc03c0000000000000000000738ad8a7 (dispatch bench, clk cycle 82, 78064)
   bench: cluster_threshold_low     BENCH FAIL record 1: expected 040000000, seen 080000005
          (cluster bench, clk cycle 119, 113288)
   bench: collector_quiet           BENCH FAIL idle is high in the cycle after a record was on record_valid
          (cluster bench, clk cycle 149, 141848)
   bench: collector_quiet           BENCH FAIL round 15: STATUS shows idle again with a fire waiting for a credit
          (test backpressure, clk cycle 8936, 8507072)

The seen record of survivor 96 is the fire of lane 0's rule 5 at the value 0. The tree write between the beats
left its term with a set level of 0 and a clear level of 134,742,017 (the tree word), a falling term that the
value 0 sets.

Runs
----

Sign-off's mutant check alone (``--only mutants``) on the bench of 36fe693:

==============  =====================  ======================  =======================  =======================
Level           Before (b3f2569)       After (36fe693)         By the design's bench    Survivor caught by
==============  =====================  ======================  =======================  =======================
trg_dispatch    29 of 30, 20 of 20     30 of 30, 20 of 20      96.7%, 100%              10: trg_dispatch_tb
trg_cluster     30 of 30, 18 of 20     30 of 30, 20 of 20      100%, 95.0%              96: trg_cluster_tb;
                                                                                        107: test=backpressure
==============  =====================  ======================  =======================  =======================

The dispatch's check took 176 s and the cluster's 512 s, on four cores. The top's, with the sweep as its extra
bench, caught 30 of 30 and 20 of 20 as before, all by the design's own bench, in 986 s. At a release only the design's own bench
counts, and there survivors 10 and 96 remain, while 107 is caught. Sign-off still sets aside cluster mutant 6, a
clock gate's test enable stuck at 0, which shows only in scan mode.

Unchecked
---------

- The partition benches take their port conventions from the plan's partition links: a command's fields
  valid with table_valid, and threshold beats that may be apart. The top never drives the partitions that way.
- The STATUS check catches survivor 107 only where a read lands in the one cycle of the false idle flag. It did
  in round 15 of 48; a change of the bench's timing can move the reads, and then only the cluster bench catches
  it.
- The equivalence checker was not run on the survivors: each shows at its own partition's ports, so a proof
  there could only fail.
