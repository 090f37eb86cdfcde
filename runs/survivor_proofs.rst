Survivor proofs
===============

Four mutants of sign-off's draw of seed 3 survive the design's bench: 10 in the cluster's draw and 0, 25 and 27
in the top's. The run records Bench breadth (section Cause) and Mutant survivors of the seed 3 draw (section
Unchecked) argue that none of them can change an output of the top under the inputs that the interface
specification allows. Each was checked with the equivalence checker. The mutant is written as a patch of the
RTL (``tests/cases/survivor_proofs/``), the patched RTL is synthesized, and the netlist is first proved equal
to the patched RTL and then compared with the original RTL. The RTL and the draw are unchanged.

========  ===========================================================  ====================================
Mutant    Change                                                       Patch
========  ===========================================================  ====================================
10        ``trg_collector.sv:66``, end_10 loads end_9 also in reset    ``collector_end_10_reset.patch``
27        ``trg_rule_state.sv:106``, ``~old_armed`` stuck at 1 in the  ``rule_state_count_armed.patch``
          count of false evaluations (cluster 1 lane 5)
0         ``trg_rule_state.sv:63``, result bit (bit 9) of entry 48     ``rule_state_result_48.patch``
          read as 0 in the early read (cluster 0 lane 4)
25        ``trg_lane.sv:102``, ``kind == KIND_EVENT`` stuck at 1 in    ``lane_read_every_kind.patch``
          read_8 (cluster 0 lane 6)
========  ===========================================================  ====================================

The changes were read from sign-off's ``mutants.csv`` of the seed 3 draw, and the entry of mutant 0 from its
mutated netlist, where the masked term is gated by ``next_rule == 6'h30``. The mutated netlist of the current
bench's top run is the same file as that of the earlier seed 3 builds. A patch changes the module, so it puts
the mutant in every instance, and a proof of the module covers the one instance that sign-off mutates.

Running the proofs
------------------

You run one case with ``tools/proofs/prove.sh CASE``, where CASE names a job file in ``tools/proofs/``
(``tools/README.rst``, section Survivor proofs). The script works in ``build/proofs/CASE`` and prints ``pass``
or ``FAIL`` with the exit code of the check. All runs used at most 4 threads.

Results
-------

====================================  ======  ===========================================  =============  ========
Case                                  Mutant  Claim                                        Result         Wall
====================================  ======  ===========================================  =============  ========
``collector_end_10_reset``            10      collector behind the top's core reset path,  proved         18 s
                                              rst_n low 6 clk edges, then free inputs
``collector_end_10_alone``            10      collector alone, core_reset high 2 edges,    disproved      6 s
                                              then free inputs
``rule_state_count_armed``            27      rule state, free inputs, any power-up        undecided      403 s
``rule_state_result_48``              0       rule state, free inputs, any power-up        disproved      13 s
``lane_read_every_kind``              25      lane, core_reset high 13 edges, then free    disproved      9 s
``top_lane_6_valid``                  25      top with the clusters as black boxes, lane   undecided      483 s
                                              6's valid bit masked on other words
====================================  ======  ===========================================  =============  ========

Wall is the script's time, synthesis and both checks included. The netlist of each mutant was proved equal
to the mutant's RTL in about 2 s before the comparison with the original. The job files are those of commit
0339698, and the runs with other keys, named below, were made from copies of them with those keys changed.
The checker's verdict lines are in ``tools/logs/survivor_proofs.txt``.

Mutant 10
~~~~~~~~~

Proved, with the limit below. The core reset register (``trg_core_reset.sv``) is set at every edge that sees
the synchronized rst_n low and then stays high while its counter runs to RESET_HOLD_CYCLES (12), so the top's
core_reset is high for at least 13 clk periods. The cluster registers it once more at its edge, so the
collector sees at least 13 reset edges in a row (N = 13). The mutant needs only 2, because end_10 differs
only after the first.

The collector is checked behind a copy of the reset path that the top gives it, which is the core reset
synchronizer and hold and then the cluster's register at its edge
(``tests/cases/survivor_proofs/trg_collector_reset_path.sv``). rst_n is held low for the first 6 clk edges
and is free after them, so every later pulse on rst_n, however short, reaches the collector as the top makes
it. Edge 3 is the first at which the synchronizer's output is low, so the core reset register is high from
edge 3 and the collector is in reset from edge 5, for at least 13 edges.

.. code-block:: text

   proof collector_end_10_reset: checking the mutant's netlist against its RTL
   proof collector_end_10_reset: checking, at most 600 s
   pass  proof collector_end_10_reset: the mutant equals the original (18 s)

The pass assumes that the registers which no reset sets (the end queue's slots, the record and the sequence
pipeline) may be picked after the reset at the start of the run. That assumption can hide the one difference
that the mutant leaves after that reset, in end queue slot 0. It applies to the first reset only, so the same
difference left by a later reset is within the proof. With those registers left at their power-up, or powered up
alike in both designs, the checker gave no answer (exit 2 after 102 s and 149 s) and named the registers that
no reset sets. Where they may not show at all, it found the record register showing its power-up in the
original design alone, which is no difference between the two.

Without the reset path, with core_reset high for the first 2 edges and then free, the checker found a real
difference: core_reset high for one edge while end_9 is 1, which makes the mutant queue an end that the
design does not. The top holds core_reset for at least 13 edges, so such a pulse cannot reach the collector.

Mutant 27
~~~~~~~~~

Undecided, so it stays a survivor. The rule state module was compared with free inputs, scan_en at 0 and the
original allowed to start in whatever state serves (the state has no reset). The checker found no relation
between the registers after 399 s, with 520 register inputs paired by name that differ. A run in mode
settled, where the designs need to agree only after a few ticks, ended the same way at 341 s. The relation that the
argument needs, per entry and for the read and forwarded state, is that the armed bits are equal and the counts
are equal where the rule is not armed. That is an implication, not an equality of two signals, and the search
did not find it.

Mutant 0
~~~~~~~~

Disproved at the rule state with free inputs. The designs differ at fire in frame 6. The argument rests on two
rules of use that the rule state's own ports do not enforce: every entry is swept before it is evaluated, and
an entry's enable changes only by a table write that is followed by a sweep. Without them, entry 48 can be
armed with its result at 1, either from power-up, since the state has no reset, or from a true evaluation with
enable 0, which keeps it armed. A later true evaluation with enable 1 then fires in the mutant alone. The
checker takes a reset held for a number of ticks and inputs held at a constant, and nothing that orders inputs
over time, such as a sweep after every table write or an enable that stays fixed between sweeps. The proof
stopped there, and mutant 0 stays a survivor.

Mutant 25
~~~~~~~~~

Undecided, so it stays a survivor. At the lane, with free inputs after a reset of 13 edges, the checker found
the expected difference: the threshold SRAM's enable in frame 28, after a word of another kind with the lane's
valid bit set. The argument needs the dispatch, so the top was checked with the four clusters as black boxes,
whose pins are compared. The second design adds a mask to the dispatch that clears bit 76 of cluster 0's issue
word whenever the word is valid and not an event (``dispatch_lane_6_valid.patch``). A pass would show that the
dispatch never sets that bit on such a word, and the lane would then read alike in both designs.

The checker found no relation between the registers within its budget. In the recorded run it stopped at
476 s, with 1,190 registers of the original unknown and ``u_cluster_0.issue_word[76]`` the only point that
differs when registers are paired by name:

.. code-block:: text

   proof top_lane_6_valid: checking the mutant's netlist against its RTL
   proof top_lane_6_valid: checking, at most 600 s
   FAIL  proof top_lane_6_valid: no proof, exit 2 (483 s)

With two clocks, the checker holds the reset for one tick of each clock and takes no longer reset, so rst_n
is low for a single clk edge. That leaves the second stage of the rst_n synchronizer unset, and the run can
start from states that the top's reset path never reaches. The original design's x in the merge queue's read
past its last entry was taken as don't care, for the reason given in Equivalence of the top (section Cause).
A first run, with the reset applied at once and no tick counted, the unset registers powered up alike and the
x left free, also ended without an answer after 535 s.

Unchecked
---------

- Mutants 0, 25 and 27 stay survivors. Mutant 0 was disproved at the rule state for want of an input rule
  that the checker can express, and 25 and 27 are undecided.
- The proof of mutant 10 picks the unset registers after the first reset. It was not run on the cluster or the
  top.
- Mutant 25 was not checked on the dispatch and a cluster together with the dispatch's inputs driven by the
  top's control, beyond the run above.
