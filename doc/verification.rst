Verification
============

The testbench ``trg_tb`` (``tb/trg_tb.sv``) drives ``trg_top`` at its pins only and checks every output against a reference model written from the interface specification. It is self-checking: each run ends with ``BENCH PASS`` as its last line, or prints ``BENCH FAIL`` with the reason, the test, the clk cycle and the time. The same bench runs in Verilator, which sign-off uses, and in the four-state simulator.

Beside it, a bench of the cluster and one of the dispatch drive each partition at its own ports, and the same bench sweeps every rule entry in runs of its own (section Extra benches). A checker bound into the RTL holds each merge queue's pointers within its store in every run of ``make bench`` (section Merge queue bound).

Testbench
---------

The bench places the design once, as ``dut``, and a driver on each link:

======================  ================================  ===================================================================
Part                    File                              Role
======================  ================================  ===================================================================
Feature engine          ``tb/trg_feature_engine.sv``      sends events only on credits held, counts ev_credit
Order encoder           ``tb/trg_order_encoder.sv``       returns fire credits from a number of slots, can withhold them or give them one at a time
AHB-Lite master         ``tb/trg_ahb_master.sv``          serves one transfer at a time, checks the response protocol
Reference model         ``model/trg_model_pkg.sv``        tables, rule state and counters, fires in the order they must leave
Test sequences          ``tb/trg_tb.sv``                  clocks, resets, table loading, control and the scoreboard
======================  ================================  ===================================================================

clk runs at the period given by ``+period_ns`` (0.952 ns by default) and hclk at 2.5 ns, offset so that the two clocks have no fixed phase. Inputs are driven at the falling edge of their clock and outputs are sampled at the rising edge, so that an edge number in the bench is the edge number of the interface specification. The bench drives every input from time 0, with scan_en and scan_in at 0, and judges no output before a reset has acted.

Scoreboard
^^^^^^^^^^

Every event that the block takes at the pins (ev_valid high at edge 16 or later after the core reset) enters the model's ingress queue. The model walks an event only when a fire arrives and no fire is left in its expected queue, so it always walks events in the block's order and against the tables of that moment. Whenever the walker is stopped (after a disable), the bench reads EVENTS twice and lets the model walk exactly as many events, before it writes tables or enables again. Each enable makes the model clear the rule state before its next event. A core reset drops the model's queues and counters at the first edge at which rst_n is low, so a fire of an event taken before the reset finds nothing to match and fails the run.

The feature engine and the order encoder share rst_n with the block and start again at each core reset. At the first two edges at which rst_n is low they take no credit and no fire, because one may still be on its way and the reset drops it, but each output must be 0 or 1 there once the bench has left its first reset. From the third such edge they check ev_credit and fire_valid low. From edge 0 on, the feature engine counts every ev_credit and the order encoder checks every fire against the fire credits it has given since edge 16, so a credit or a fire at any edge after the reset counts.

Table writes that end with OKAY are applied to the model from the DATA words as the bench last wrote them. The model refuses to walk an entry that the bench never wrote, so a test cannot pass on memory contents left from simulation start.

Checks
^^^^^^

=====================  ==============================================================================================
Where                  Check
=====================  ==============================================================================================
Event link             the feature engine never holds more than 16 credits; ev_credit is low from the third edge after rst_n falls to edge 17 and high at edges 18 to 33
Fire link              fire_valid low from the third edge after rst_n falls, then only while the block holds a fire credit (given at edge 16 or later); fire_data known; no more than 255 credits given
Fires                  each fire equals the model's next fire, in event order and ascending rule number
AHB-Lite               ERROR takes exactly two cycles; hreadyout and hresp known; no data phase longer than 200 hclk cycles; hreadyout high and hresp 0 from the third hclk edge at which hresetn is low
End of a test          EVENTS equals the events taken, FIRES and DROPPED equal the model's, no fire is left, the feature engine holds its 16 credits again; the run prints how many rule entries fired
Throughput             the 2000 one-word events of the workload are taken at consecutive edges
Merge queues           neither pointer of any of the four queues passes slot 6 (``make bench`` only)
Every wait             a bound with its own message, and a watchdog of 400 us on the whole run
=====================  ==============================================================================================

Runs
----

``design.json`` lists twelve runs. Each starts from power-on with both resets and loads only the table entries it uses, with word 0 of every cluster cleared.

==========================  ==========================================================================================
Run                         Content
==========================  ==========================================================================================
``+test=workload``          2000 events over eight features in all four head banks, every share one word with an entry in every lane, at most one fire for each event, 1% dropped features; prints ``FIGURE event_interval_cycles`` and fails above 1.0
``+test=latency``           single events on an idle block in cluster 0 lane 0, cluster 3 lane 9 and all four clusters; prints ``FIGURE fire_latency_cycles`` (the largest of nine)
``+test=shares``            16-word shares, an empty share, 16 empty words, a share that wraps through word 0, credits withheld and given with gaps, dependency words that differ only in their bank or in address bit 7
``+test=rules``             two rules in each of the 40 lanes with all eight terms in both groups, set and cleared back to back, then one-word shares in consecutive cycles on the same rules, then 60 rounds in which every lane fires once; rising, falling and equal thresholds, rearm 0 and 3, enable 0, empty groups, group and root operators, the band rule in both orders, signed extremes, many fires in one event, 300 events back to back, the entry checks, then every rule entry of cluster 0, two fires of one event at every pair of fire FIFO slots of each lane, and after a core reset each lane's fire FIFO full in turn
``+test=backpressure``      48 rounds of STATUS reads with a fire waiting for a credit, no fire credits at all, then credits running out with ladder words queued, single credits that refill a full fire FIFO, a disable followed at once by an enable, then each cluster's issue queue filled on its own
``+test=errors``            register map, every bus error, IDLE and BUSY transfers, an address phase under another slave's wait state, table writes to missing lanes and with high address bits, table writes while enabled, sweeping or busy, dropped events
``+test=core_reset``        core reset in mid-traffic, the first access after each reset, credits at edges 15 and 16, partners one edge apart, two-cycle pulses through and before waiting core transfers, then pulses of two, three and four periods while events and fires flow at full rate with 255 fire credits outstanding
``+test=fabric_reset``      fabric reset in mid-traffic with a core read, a disable and a threshold write cut by it, an address phase two edges into the reset, and accesses at hclk edge 0
``+test=table_reset``       a core reset at each of 16 clk cycles through a threshold write, with the entry judged through events
``+test=reconfigure``       four rounds of disable in mid-traffic, table rewrite and enable, then a disable while an event walks 16 words
``+test=random +seed=1``    random tables within the rules for software, random traffic, credit gaps, reconfiguration, core and fabric resets, then the spread rules of class 3 (section Spread rules)
``+test=random +seed=2``    the same with another seed, and the spread rules of class 1
==========================  ==========================================================================================

Directed cases
^^^^^^^^^^^^^^

The cases below name the failing cases of the design review (items 1 to 9 and R1 to R6).

=======  =======================================================================================================  ================================
Case     What the bench does and expects                                                                          Run
=======  =======================================================================================================  ================================
1        A 16-word share in clusters 0 and 1: the ladder lane (the top lane, lane 3 in ``backpressure``) fires    ``shares``, ``backpressure``
         on every word and lane 0's only entry is in the last word. Fire credits are withheld for 400 cycles and
         then given with gaps; every fire leaves in order.
2        A band rule (term 0 at least 100, term 1 at most 109) in both entry orders: 95, then 120 gives no fire,  ``rules``
         105 gives one fire, twice over.
3        One-word shares with one fire for about one event in five: the mean interval between events is 1.0.      ``workload``
4        A core read waiting when rst_n falls ends with ERROR, a fabric read stays served, and the first access   ``core_reset``, ``fabric_reset``
         after the core reset gets OKAY no later than 8 hclk periods after clk edge 16. hresetn falls under a
         waiting core read and a disable; the write at hclk edge 0 afterwards is served.
5        Disable in mid-traffic, wait for idle, rewrite thresholds, trees, words and heads, enable: every event   ``reconfigure``, ``random``
         is judged against the tables of the moment it was taken, no credit returns while disabled, and the
         feature engine never holds more than 16 credits.
6        After a core reset the order encoder gives a credit at edge 15 and one at edge 16: CREDITS reads 1, one  ``core_reset``
         fire leaves and the next waits. An event sent at edge 15 is not taken.
8        An empty share, a feature with no share in any cluster, 16 empty words and a full 16-word share.         ``shares``, ``errors``
9        A core reset at each clk cycle from 2 to 17 after the address phase of a threshold write. Whatever the   ``table_reset``
         response, two events on its two terms show the entry wholly old or wholly new; an OKAY means new.
R1       No fire credits: event 0 fires once in cluster 0, then 200 one-word events fire nothing. The ingress     ``backpressure``
         fills; when credits return, all 201 events complete, and 90 more events then fire in every cluster in
         order.
R3       Credits run out with ladder words queued, CONTROL is written 0 and at once 1: STATUS shows pending,      ``backpressure``
         CONTROL reads 1 and a table write ends with ERROR. Written 0 while pending, the block disables at once.
         When credits return, the sweep runs and the next events are judged from cleared rules.
R4       The feature engine and the order encoder leave reset one edge before and one edge after the block:       ``core_reset``
         CREDITS reads the six credits given and the feature engine holds 16.
R5       A two-cycle rst_n pulse at 8 points through a waiting CONTROL write or STATUS read: every transfer       ``core_reset``
         ends, and CONTROL reads 0 afterwards and still 40 cycles later, so no command runs twice. A core
         transfer that starts 1 to 6 cycles into a pulse ends with ERROR.
R6       hresetn rises at a falling edge of hclk and a DATA1 write has its address phase at the next edge: it is  ``fabric_reset``
         served with at most three wait states and reads back. A core read at edge 0 is served too.
=======  =======================================================================================================  ================================

Spread rules
^^^^^^^^^^^^

After its random phases, each random run disables the block and places two-term rules in every lane of every cluster. A lane takes 12 rules (``+spread_rules``, at most 16) from the groups of four rule indices whose (index / 4 + lane) mod 4 equals the run's class: 3 for an odd seed, 1 for an even one. The two runs together reach 960 of the 2,560 rule entries, each in all four clusters. The rule's two terms share one threshold word, and a dependency word pair holds the first term as a held entry and the second in the next word, so every event reads the term bits from the entry and forwards the held update. The words are the same in every cluster.

=====================  ==========================================================================================
Property               Values
=====================  ==========================================================================================
Thresholds             two rising level sets, chosen by (index / 2 + lane) mod 2: term levels 10 and -10 with 60 and 40, or 70 and 50 with 0 and 0
Tree shapes            (index + 3 lane) mod 8: AND, OR, the terms in separate groups under root AND and root OR, OR in group 1, OR in both groups, AND in group 1, and AND with enable 0
Rearm limits           (5 index + lane) mod 8 selects 0, 1, 2, 3, 6, 19, 70 or 130
Head entries           four features (976, 720, 464 and 208) at the same address in the four head banks, written from bank 3 down, later rewritten from bank 0 up
=====================  ==========================================================================================

The run first sends one event per lane (features 940 to 949) that fires exactly two rules of that lane in every cluster and none in any other lane, and checks the count. Then it steps both shares through the threshold and hysteresis levels, sends 144 rounds of false evaluations with a value that sets one term of each rule every 16th round, and sets every term again. Every enabled spread rule must have fired by the end. Last, it rewrites the four heads in the other bank order and one tree in each lane, enables again and sends six more rounds on all four features.

Cases added for the mutant survivors
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=============  ================================================================================================  ================
Case           What the bench does and expects                                                                   Run
=============  ================================================================================================  ================
Rate           The workload's one-word events must be taken at consecutive edges, as the interface               ``workload``
               specification promises for one-word shares with at most one fire.
Issue queues   Fires wait for credits while one cluster gets a two-word share and the others word 0. That        ``backpressure``
               cluster uses its issue credits twice as fast, so the walker stops on its credits alone with its
               queue full. A credit too many would push a word into the full queue and lose one. Each of the
               four clusters is filled in turn, then every fire must leave in order.
Full FIFO      The ladder of the backpressure run fires in lane 3 of cluster 0, and its lane 0 rule falls, so    ``backpressure``
               every ladder event has a fire in cluster 0. After the lane's fire FIFO is full, 24 single fire
               credits 100 cycles apart let one fire leave at a time, and the FIFO is full again at each of its
               20 slots in turn.
Banks          In every cluster, word 50 and the words 256, 512 and 768 above it are written in bank order,      ``shares``
               then word 819 and word 51 in reverse order. Each word names its own rule of lane 2, so a write
               that also lands in another bank fires the wrong rule.
Address bit 7  In every cluster, word 178 names rule 3 of lane 2 and differs from word 50 only in SRAM           ``shares``
               address bit 7. It is written after word 50, and feature 26 then fires rule 3 from it in every
               cluster, so a bank that drops the bit fires rule 3 on feature 20 in place of rule 1.
Tag cycle      After the lane runs, 60 rounds clear and set one term, so every lane fires once a round. The 13   ``rules``
               quiet events (no share in any cluster) of each 20 rounds move the event tag by 5 from one pass
               over the 20 fire FIFO slots to the next, so in three passes every slot of every lane holds a
               fire with each tag bit at 0 and at 1.
Entry checks   Seven entries (cluster 0 lane 3 rule 61, lane 4 rule 33, lane 6 rule 63, lane 9 rule 19, cluster  ``rules``
               1 lane 2 rule 21, cluster 3 lane 0 rule 43 and lane 9 rule 25) run the lane sequence on all
               eight terms with a quiet event after each event, so every read comes from the entry and not from
               the forward path. Rule 51 of cluster 0 lane 9, which differs from rule 19 only in index bit 5,
               then fires on its own while rule 19 holds a result of 1. After a new enable with rearm 255, each
               entry must not fire after 254 false evaluations and must fire after the 255th.
Idle           With no fire credit held, an event fires once in the last of 16 words of cluster 3 and word 0     ``backpressure``
               of the others, whose dones the merge takes first. STATUS is read back to back while the fire
               waits, and once a read has shown the block busy, no read may show it idle before a credit is
               given. The event moves through 24 clk offsets from a rising and from a falling edge of hclk,
               because a false idle flag may last a single clk cycle.
Every entry    All 640 entries of cluster 0 in 64 words, each entry with one term, (rule + 5 lane) mod 8, and    ``rules``
               a tree that ORs all eight terms, so a term bit that reads 1 without being set fires the rule.
               Lane k sets at 1000 + 100 k and clears below 100 k. The values -1000, 950, 2000, 950 and 2000
               must fire each entry once, at the first 2000. Then 16 passes of -1000 and 2000 on all entries,
               and 128 more on the last 16 words, fire an entry with rearm n at every n-th pass. The rearm is 2
               in the first 16 words, 1 to 16 in the next 32 and 129 to 144 in the last 16.
Lane pairs     Words 0 and 1 of that check as a two-word share: for each lane in turn, 20 events fire two of     ``rules``
               its rules and none above it, with one single fire after the first ten, so the two fires of one
               event stand in every two neighbouring slots of its fire FIFO. The collector must not report the
               event done after the first of them.
Full FIFOs     A core reset leaves the order encoder four fire credits. For each lane in turn, with credits       ``rules``
               withheld, three sets 16 words long fire 48 times in that lane alone, so its fire FIFO fills and
               stops admission. All 48 fires must leave in order once credits are given.
=============  ================================================================================================  ================

Extra benches
-------------

Three benches run beside the twelve runs of ``design.json``, which are the most that sign-off takes. They are extra benches in the sign-off configurations (``[[extra_bench]]``), so sign-off's coverage and mutant checks run them, its bench and gate-level checks do not, and at a release they do not count.

=====================  ==============================================  =========================================================
Bench                  Runs                                            Sign-off configuration
=====================  ==============================================  =========================================================
``trg_tb``             ``+test=sweep +cluster=0`` to ``+cluster=3``    ``signoff/trg_top.toml``, ``signoff/trg_cluster.toml``
``trg_cluster_tb``     one                                             ``signoff/trg_cluster.toml``
``trg_dispatch_tb``    one                                             ``signoff/trg_dispatch.toml``
=====================  ==============================================  =========================================================

Rule-entry sweep
^^^^^^^^^^^^^^^^

``+test=sweep`` writes, evaluates and fires every rule entry of the clusters that ``+cluster`` names, or of all four without it. Word 64 + r of each cluster holds rule r in all ten lanes, and features 200 to 203 walk words 64 to 127 as four 16-word shares. Each entry uses one term, (rule + lane + cluster) mod 8, with a rising threshold of 100 b + 50 for its band b = (3 rule + 5 lane + cluster) mod 8. Eight events a feature raise the value through the bands, so each entry fires once, at the event of its own band, and an entry that reads another entry's threshold or state fires at a wrong event. Every term is then cleared and all are set at once, so every entry fires again, sixteen to a lane in one event. The model judges every fire. The run prints ``FIGURE sweep_entries_fired`` and fails unless every entry of its clusters was written and fired.

A cluster's run makes 1,352 table writes in about 44,700 clk cycles (5 to 8 s). All four clusters in one run take 176,026 clk cycles, which would take the design's bench well past the 40 s of simulation that sign-off aims at, so the sweep runs one cluster a run, as an extra bench.

Partition benches
^^^^^^^^^^^^^^^^^

``trg_cluster_tb`` (``tb/trg_cluster_tb.sv``) places a cluster as ``dut``, sends issue words while it holds one of the eight queue credits, and returns a record credit for each record. The reference model's cluster 0 stands for the cluster's tables and rule state. The bench sweeps all 64 rules, writes one rule in each lane with the rule's tree write between the two beats of its threshold word, runs events on all ten lanes with levels 100 to 109, a word with no entry, a two-word share with a held entry, twelve events with the record credits withheld, and events after a second core reset. It checks that:

- every record equals the model's, with its fire, done mark, sequence number, lane and rule, in order,
- idle is low in the cycle after any cycle with record_valid high, as a registered flag of the cluster's work must be,
- idle rises within 40 cycles once every record has arrived, and stays high,
- issue_credit returns no more credits than words were sent, and no output is unknown.

``trg_dispatch_tb`` (``tb/trg_dispatch_tb.sv``) places a dispatch as ``dut`` and returns each issue word's credit a cycle after the word. Each table command holds its fields only in the cycle of table_valid: the cycle before carries their complement and the cycle after random values. The bench writes dependency words in every bank, head entries in all four head banks with a two-word share, word 0, a share that wraps through word 0 and a one-word share, threshold and tree words to every cluster, then a sweep with the issue credits withheld for 40 cycles, and six events with one feature out of range. Every issue word of every cluster must equal the expected word, in order, and the dispatch must count six events taken and one dropped and be idle at the end.

Merge queue bound
-----------------

The top's equivalence proof takes the read of entry 7 of each merge queue's seven-entry store as don't care, because neither pointer passes slot 6 (Equivalence of the top, section Fix). ``tb/trg_merge_queue_bound.sv`` checks that bound: ``make bench`` binds its assertion ``pointers_within_store`` into every ``trg_merge_queue``, and it ends a run with ``BENCH FAIL`` when write_pointer or read_pointer exceeds 6 at a clk edge after the first core reset, outside the reset. Each instance prints a line as it starts, and a run whose log does not show the four queues fails.

Sign-off's design check refuses a bench that reaches inside the design (``bind`` or ``dut.``), so the checker is not one of the bench files in ``design.json``, and sign-off's bench, coverage, mutant and gate-level runs do not compile it. The routed top is one flat module with no ``trg_merge_queue``, so a bind there finds nothing; a netlist build that keeps the module under other signal names can define ``TRG_NETLIST`` to leave the bind out. ``make bench-bound-bad-input`` runs the latency run on a copy of the RTL whose pointers wrap after slot 7 (``tests/cases/bench_bound``), and expects the checker's ``BENCH FAIL``.

Core register transfer bound
----------------------------

The interface specification bounds a core register transfer in hclk cycles, and the layout can slow each of the handshake's crossings by up to one clk period, which the functional constraints allow. ``tb/trg_transfer_bound_tb.sv`` measures the bound on the RTL in the four-state simulator. It takes over the first stage of the request's synchronizer in clk and of the acknowledge's and the core reset's synchronizers in hclk with registers of its own, which sample the signal after a transport delay given as a plusarg, so that the rest of the design runs unchanged. ``make bench-transfer-bound`` runs 13 settings of clk period and delays, four side by side, each at 238 clock phases:

===================  ================================================================================================
Case                 What the bench does
===================  ================================================================================================
steady               one transfer of each kind with the instrument disabled and idle: a head, dependency, threshold or
                     tree TABLE write, a STATUS read and a CONTROL write of 0
edge 0               the shortest AHB-Lite reset (hresetn low at two rising edges), then the transfer at edge 0
cut                  a transfer of any kind cut by the shortest AHB-Lite reset, 0 to 11 hclk periods after its
                     address phase, then a transfer of any kind at edge 0
core reset           a transfer cut by a two-period rst_n pulse 0 to 47 clk periods after its address phase
after                a transfer of each kind whose address phase is at the edge that ends the data phase of a
                     transfer of any kind, as AHB-Lite allows; the bench drives the bus itself for this case, since
                     the master leaves an idle edge between transfers
===================  ================================================================================================

Each run prints the longest transfer of each case and kind, in wait states, and ends with ``BOUND PASS`` only when no transfer took more than the specification's 18 wait states, every transfer ended as expected, every STATUS read returned disabled and idle, and no transfer was answered by an acknowledge of a request that the core never took. ``make bench-transfer-bound-bad-input`` runs three copies of the RTL (``tests/cases/transfer_bound``) and expects ``BOUND FAIL`` from each: a slave that waits one hclk cycle after the fabric reset instead of six gives a stale answer in the cut case, one that waits eight exceeds the bound at edge 0, and one that starts a request without waiting for the acknowledge of the one before to drop is answered by that acknowledge in the after case. The run record "Bound of a core register transfer" has the results.

The bench's delays are fixed for a run, and its phases are those of the two clocks at the rated periods. It reads the RTL, so a delay beyond one clk period, which only a layout that fails its constraints could have, is not tried.

Running the bench
-----------------

``make -f tb/bench.mk bench`` builds the bench in Verilator with the options that sign-off uses and the merge queue checker, runs every entry of ``design.json`` (``bench-runs``), the two partition benches (``bench-partitions``) and the four sweep runs side by side (``bench-sweep``), and prints each run's verdict, time and figures. ``bench-sweep`` reads its runs from ``signoff/trg_top.toml`` and ends with the number of rule entries fired. ``make -f tb/bench.mk bench-four-state`` runs the entries of ``design.json`` in the four-state simulator, and ``tools/`` holds the simulator's own options. Add ``BUILD=build/NAME`` to keep the output apart from other work. A single run can be repeated by hand:

.. code-block:: sh

   build/verif/obj/bench +test=core_reset +period_ns=0.952

Each test takes ``+seed``, and some take a size: ``+events`` (workload), ``+rounds`` (reconfigure), ``+cycles`` (table_reset), ``+phases`` (random), ``+cluster`` (sweep) and ``+watchdog_ns``.

The bench's own bad inputs each patch a copy of the RTL under ``build/``, build a bench on it and expect a ``BENCH FAIL`` with a given message: ``make -f tb/bench.mk bench-survivors`` for the mutant survivors (``tests/cases/bench_survivors``) and ``bench-bound-bad-input`` for the merge queue bound.

The partitions are tested where they stand. ``designs/trg_dispatch.json`` and ``designs/trg_cluster.json`` name the same bench and runs with the instances ``dut.u_dispatch`` and ``dut.u_cluster_0``, and the partition benches test them at their own ports.

Four-state reset check
----------------------

Apart from the bench, ``make check-four-state`` simulates the top in four states on the RTL and on the synthesized and routed netlists, from power-up through two core resets (16 and 2 clk periods) and an AHB-Lite reset that each fall in traffic. It holds ev_credit, fire_valid, hreadyout and hresp to 0 or 1 at every edge once the resets have defined them, and checks the outputs and responses that the interface specification gives around each reset, with an access in the first cycle after the first core reset and the AHB-Lite reset end. Project checks, section Four-state reset, describes it with its results and what it leaves out: unknown inputs, timing, resets at other points of the traffic or of other lengths, both resets at once and the scan ports.

Results
-------

=====================================  ============  ============
Figure                                 Result        Goal
=====================================  ============  ============
event_interval_cycles (workload)       1.000         at most 1.0
fire_latency_cycles (latency)          14            at most 18
sweep_entries_fired (four sweep runs)  2560          all 2560
=====================================  ============  ============

All twelve runs of 50bccf7 pass in Verilator and in sign-off's bench check, which measured 21.6 to 28.7 s of simulation in all (15.9 s before the checks of every entry, at a lower load) against the 40 s that it aims at. The rules run takes 88,999 clk cycles, nearly half of the total, and the new checks were not run in the four-state simulator on that commit. The two partition benches and the four sweep runs pass in ``make bench``, where the sweep runs take 5 to 8 s each and 6 to 8 s side by side. Run by hand in the four-state simulator, the twelve runs of 36fe693, the sweep runs of clusters 0 and 3, both partition benches and the latency run with the merge queue checker passed as well, with no error; ``make bench-four-state`` runs only the twelve. Coverage was last measured on the design's bench of 483ae9a: 99.8% of the RTL's lines (814 of 816) and 99.7% of its branches (325 of 326).

With the spread rules of the random runs (4559e2c), sign-off's bench check measured 29.9 s for the twelve runs, and its mutant check of the top with the draw of seed 3 caught 26 of 30 and 20 of 20 by the design's bench alone, against 21 of 30 and 18 of 20 before (run record Bench breadth).

With both changes (56aa75b), all twelve runs pass in Verilator and in the four-state simulator (``make bench-four-state``), and sign-off's bench check in ``make signoff`` measured 34.0 s at the cluster and 33.8 s at the dispatch. The draw of seed 3 then gives, by the design's bench alone, 29 of 30 and 20 of 20 at the cluster, 26 of 30 and 20 of 20 at the top and 28 of 30 and 18 of 20 at the dispatch (run record Release 1.0 rebuilt on a new machine).

Sign-off's mutant check, alone, with the extra benches (run record Mutant survivors):

======================  ===================  ===================  ==========================  ================================
Level                   All modules          Control logic        By the design's bench       Run
======================  ===================  ===================  ==========================  ================================
trg_top                 30 of 30             20 of 20             100%, 100%                  36fe693 (the same at 483ae9a)
trg_dispatch            30 of 30             20 of 20             96.7%, 100%                 36fe693 (29 of 30 at b3f2569)
trg_cluster             30 of 30             20 of 20             100%, 95.0%                 50bccf7 (the same at 36fe693)
trg_cluster, seed 3     29 of 30             20 of 20             96.7%, 100%                 50bccf7 (25 of 30 at 683bf05)
======================  ===================  ===================  ==========================  ================================

Mutant survivors
----------------

Sign-off's mutant runs of b3f2569 left three survivors. None of them is hidden at the ports of its own partition, so none could be proved equal to the design there, no equivalence proof was run, and each now has a test. ``make -f tb/bench.mk bench-survivors`` patches each into a copy of the RTL and sees its bench fail. Sign-off also sets aside one cluster mutant, a clock gate's test enable stuck at 0, which shows only in scan mode.

=================================================  =============================================================  ===============================
Survivor                                           What it changes and why the top's pins hide it                 Caught by
=================================================  =============================================================  ===============================
``trg_dispatch_command.sv:64``, the command        A command's address is taken a cycle before table_valid and    ``trg_dispatch_tb``: a threshold
address loaded whenever ``table_valid`` is low     held while it is high. The host loads table_address a cycle    word with the wrong address
(dispatch)                                         before table_valid and captures nothing more until the block
                                                   is idle, so at the top the address never changes then.
``trg_cluster.sv:107``, ``threshold_low`` loaded   A word admitted between the two beats of a threshold write     ``trg_cluster_tb``: the tree
by every admitted word (cluster)                   overwrites the low beat. The dispatch sends the beats back to  write between the beats makes
                                                   back, because table writes, sweeps and events never overlap.   even terms fire at 0
``trg_collector.sv:182``, ``quiet`` that ignores   The cluster's idle flag rises in the cycle its last record is  ``trg_cluster_tb``, and the
``record_valid`` (cluster)                         on record_valid. Sign-off mutates all four clusters, so when   backpressure run of the
                                                   cluster 3's last record is a fire and the merge has taken the  design's bench (round 15 of 48)
                                                   other dones, the block reads idle for one cycle.
=================================================  =============================================================  ===============================

The release draw with seed 3 left five more cluster survivors to the design's bench (run record Mutant survivors of the seed 3 draw). The checks of every entry, the lane pairs and the full FIFOs of the rules run catch four of them. The fifth, end_10 of the collector without its reset, differs from the design only in the second cycle of a core reset, and the top holds the reset for at least 13 cycles, so it cannot be seen at the top's pins.

At a release only the design's own bench counts, and the first two stay survivors there, because the top never drives the partitions as the partition benches do. The STATUS rounds catch the third only where a read lands in the one cycle of the false idle flag, which it did in round 15; if the bench's timing moves the reads off that cycle, only the cluster bench catches it.

The dispatch's draw with seed 3 left four survivors to the design's bench (run record Dispatch survivors of the seed 3 draw). The address bit 7 check of the shares run catches survivor 28, a bank address bit of cluster 1 stuck at 0. The other three cannot be seen at the top's pins. Survivor 25 changes a threshold write only while it waits for an issue credit, and a table write starts only when the block is idle, with every credit back. Survivor 102 differs from the design only in the first cycle of a core reset. Survivor 107 takes the command's cluster an edge early, and the host holds table_cluster from the edge before table_valid to the end of the command, as it does the address of dispatch survivor 10. With the check, sign-off's mutant check of the dispatch on 308726f caught 29 of 30 and 18 of 20 by the design's bench, and 19 of 20 with the dispatch's own bench.

Every survivor of the seed 3 draw was then tried with the equivalence checker, on the smallest unit that holds the mutant behind the top's own core reset path, so that each core reset lasts at least 13 clk edges (run records Survivor proofs and Dispatch survivors of the seed 3 draw). None is proved outright, so all stay survivors:

==============  ======================================================  ===============================================
Survivor        Change                                                  Equivalence check
==============  ======================================================  ===============================================
cluster 10      the collector's end_10 without its reset                equal only where the registers that no reset
                                                                        sets are chosen after the first reset;
                                                                        undecided without that
top 0           the stored result of entry 48, cluster 0 lane 4,        differs at the rule state, whose ports do not
                read as 0                                               carry the rule that every enable is swept
top 5           the dispatch's idle flag held at 1                      not tried; the interface specification leaves
                                                                        free the cycle in which the walker takes an
                                                                        event (section Control and status)
top 25          lane 6 of cluster 0 reads its entry on every word       undecided at the top with the clusters as
                                                                        black boxes
top 27          false evaluations counted while armed, cluster 1 lane   undecided at the rule state
                5
dispatch 25     the command beat after command_done held at 1           undecided
dispatch 102    credit_returned of issue port 3 without its reset       undecided
dispatch 107    table_valid inverted in the command's cluster           undecided
==============  ======================================================  ===============================================

Top survivor 5 shows only in the few cycles between the walker taking an event and its first word reaching a cluster, when a STATUS read shows the block idle. The interface specification now states that this order is free, because software reads IDLE only after a disable, when the walker takes no event, so the survivor is kept with that reason and no test.

Weaknesses known by reasoning
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The rules run checks every entry of cluster 0, because sign-off places a cluster mutant in all four clusters, and a second cluster would cost another 1,350 table writes. Each entry uses one term, so a term bit stuck at 0 is seen only in that term. The other seven are seen stuck at 1 or inverted, through the OR tree, but not stuck at 0. The term of each entry, (rule + 5 lane) mod 8, was picked so that the term of survivor 16 of the seed 3 draw is among those checked. Count bits 4 to 7 stuck at 0 are seen only in the last 16 rules of each lane, whose rearm passes 128. At the top a mutant sits in one cluster only. There the random runs evaluate 960 spread entries of all four clusters between them, of which 840 may fire (the rest have enable 0), and the other runs fire between 1 and 113 entries each, so about 1,600 entries of clusters 1 to 3 are still never evaluated by the design's runs, and a mutant in one of their select bits, clock gates or state reads survives at the top. The sweep writes, evaluates and fires every entry, but only in extra benches, which do not count at a release, which gate-level simulation does not run, and which the four-state simulator ran only by hand, for two clusters. The stored result bit stuck at 0 cannot be seen at all, because a rule that may fire is never armed with a result of 1.

Every lane's fire FIFO is full in cluster 0, once, but it is refilled at every slot only in lane 3. A write that lands on a full FIFO's head at a slot that no run fills may go unseen. The tag cycle covers every slot and tag bit in all 40 lanes, and the lane pairs cover every two neighbouring slots in the ten lanes of cluster 0.

The merge queue bound is an assertion over the traffic that the runs drive, not a proof, and only ``make bench`` compiles it.

Not covered
-----------

The 32-bit counters are not run to their wrap, a fire credit count of 255 is reached only as a total and not with fires pending, and the scan ports are held at 0. The bench does not measure the 16-period hold of the core reset directly; it sees its effect through the edges at which credits and accesses return.

CI runs sign-off's bench, mutant and coverage checks, and ``make bench`` with the merge queue bound, the mutant survivors' cases and the bound's bad input. It runs the transfer bound at 16 clock phases instead of 238, with its bad inputs, and does not run ``make bench-four-state``. No target runs the extra benches or the merge queue checker in the four-state simulator.
