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

Proofs
------

Each of the three was then put to the equivalence checker, on a unit of the design that holds the mutant and
the logic that its argument above relies on. The original RTL of the unit is the reference. The mutant's unit
is synthesized and first proved equal to its own RTL, so the comparison reads the mutant exactly as patched.
Every unit takes the raw reset through the core reset's synchronizer and hold (``trg_core_reset``) and stages
it once at each level, as the top does, so a core reset lasts at least 13 clk cycles there too. A check starts
with rst_n held low for 4 clk cycles. After that rst_n and every other input of the unit are free, so a core
reset can come again at any time.

=======  ====================================  ==============================================================
Number   Unit                                  Contents
=======  ====================================  ==============================================================
102      ``trg_dispatch_issue_credit_path``    one dispatch issue unit, the core reset, the reset register of
                                               the dispatch and of the cluster, and the cluster's
                                               issue_credit register, which loads admit
107      ``trg_dispatch_control_path``         the dispatch, the core control (``trg_control``) and the top's
                                               block idle register
25       ``trg_dispatch_credit_path``          the unit of 107, with each cluster's west issue register, issue
                                               queue (``trg_cluster_issue``), issue_credit and idle registers
=======  ====================================  ==============================================================

A free input stands for every value that the rest of the design can give, so a proof on these units would
hold at the top's pins. The free inputs are the request and table fields and admit (102), the fabric side of
the handshake, the status inputs, the events and the top's idle flag (107 and 25), the issue credits and the
clusters' idle flags (107), and the lanes' room and quiet flags and the collector's end room (25). scan_en is
tied to 0 inside the units, which is functional mode. No other constraint was assumed.

The checker compares a black box at each of its pins in every cycle. The first run of 107 therefore failed
after 55 s at the write data of a walker head SRAM in a cycle without a write:

.. code-block:: text

   Found difference for PO: u_dispatch.u_walker.g_head[0].u_sram.u_macro.wd_in[62] (index 0)
   the designs differ at u_dispatch.u_walker.g_head[0].u_sram.u_macro.wd_in[62] in frame 46

Mutant 107 reloads the command fields while no command is held, and write_data follows them. The macro reads
its write data only in a write, so this cannot reach the top. For 107 and 25 the macros' library cells are
replaced by modules that pass the address only while the macro is enabled and the write data only in a write,
to a black box with the same pins (``fakeram_write_masked.sv``). That is the one part of these proofs that is
taken on trust. Unit 102 drives its SRAMs straight from free inputs and keeps the library cells.

Each run had 600 s and 4 threads, on a machine shared with other runs (load average 17 to 25). Registers
that no reset sets were first let take any value after the reset (chosen after reset), then coupled between
the two designs.

=======  ============================  ======================  ==============  ===========  ==========
Number   Unit                          Unset registers         Result          Proof        Whole run
=======  ============================  ======================  ==============  ===========  ==========
102      as above                      chosen after reset      undecided       437 s        440 s
102      as above                      coupled                 undecided       518 s        526 s
107      library SRAM cells            chosen after reset      differs at an   55 s         63 s
                                                               SRAM pin only
107      masked SRAM models            chosen after reset      undecided       561 s        573 s
107      masked SRAM models            coupled                 undecided       560 s        573 s
25       masked SRAM models            chosen after reset      undecided       566 s        590 s
25       masked SRAM models            coupled                 undecided       563 s        590 s
=======  ============================  ======================  ==============  ===========  ==========

The mutant's netlist equalled its own RTL in every run, within a few seconds. With the masked SRAM models no
run found a difference at the units' outputs, but none proved them equal either, so all three stay
survivors. The checker ended each with the same cause:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 438 s;
   no-proof no relation between the registers was found; with registers paired by name or by a guess,
   u_issue.credit_returned differs whatever value an x takes, in a state that the candidate can come to, ...

In each mutant a register differs from the original in states that the unit can reach: credit_returned in the
first cycle of a reset (102), the command fields while no command is held (107), and beat while no command
is held (25). The outputs stay equal only through a relation that holds under a condition, such as "the
command fields are equal while command_valid is set", and for 25 and 107 that condition rests on the idle
guard and the credit count. The checker's search pairs registers, and found no such relation within its
budget. A hint to the checker could state one, but no such hint was written.

You can repeat a proof from the top of the repository with the case's name, for example:

.. code-block:: text

   tools/proofs/dispatch/prove.sh command_cluster_107

The cases are ``issue_credit_returned_102``, ``command_cluster_107`` and ``command_beat_25``, each also with the
suffix ``_coupled``. The run of 107 on the library SRAM cells was ``command_cluster_107`` without its masked
models and has no case of its own. PROOF_WALL and PROOF_THREADS set the budget (600 s and 4 by default). The
jobs came in with 0cce4bc and the units and patches with 258e28c.

Unchecked
---------

- Survivors 25, 102 and 107 are argued from the RTL alone. The equivalence checker left all three undecided
  on units that hold the logic of the argument (Proofs), and a proof at the dispatch's own ports would fail,
  because there issue_credit, table_cluster and the credits are free inputs.
- The proofs of 25 and 107 take the SRAM macros as reading their address only while enabled and their write
  data only in a write. One hint in a guessed form was given to 102 in a 30 s trial and changed nothing, so
  hints that state the conditional relations are untried. No run was longer than 600 s.
- The twelve runs of 308726f pass in Verilator (``make -f tb/bench.mk bench-runs``) and in the four-state
  simulator (``make -f tb/bench.mk bench-four-state``, no error). The partition benches, the sweep runs, the
  bench's bad inputs and sign-off's bench check were not run, and sign-off's mutant check ran only at the
  dispatch.
- Word 178 is written and read in all four clusters, so the same fault in another cluster's SRAMs should fail
  the shares run as well, but only cluster 1's was tried. Address bits 0 to 6 are not varied on their own.
