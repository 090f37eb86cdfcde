Bradawl-TRG plan
================

Bradawl-TRG is the rule trigger evaluator of a tick-to-trade ASIC. It takes feature-changed events from the feature engine, evaluates the compiled rules that depend on each feature, and sends fire handles to the order encoder. It runs at 1.05 GHz (0.952 ns) on ASAP7 and is built as one dispatch partition, four copies of a cluster partition and a top level. Its behaviour at the ports is given in the interface specification (``doc/interface.rst``). This document is the implementation's specification: the levels, the pipeline, the partition links, the sizes, the floorplan, the clocks, the power grid and the test structures.

Levels
------

==============  ==============  ======  ===================  ==========================================================
Level           Module          Copies  Instances            SRAMs in each copy
==============  ==============  ======  ===================  ==========================================================
trg_top         trg_top         1                            none
trg_dispatch    trg_dispatch    1       u_dispatch           16 fakeram_256x128 (dependency), 4 fakeram_256x64 (head)
trg_cluster     trg_cluster     4       u_cluster_0 to 3     LANES fakeram_256x128 (threshold), LANES fakeram7_64x28 (tree)
==============  ==============  ======  ===================  ==========================================================

``LANES`` is a package parameter of ``rtl/trg_pkg.sv`` and is never overridden at an instance. The block holds ``20 + 8 * LANES`` SRAMs, 100 at ten lanes. Every SRAM, clock gate and synchronizer sits behind a wrapper (``trg_sram_*``, ``trg_clock_gate``, ``trg_sync``), so that the flow and the constraints find them by module.

Pipeline
--------

The event is on the pins in cycle 0. Each row is one clock edge, and every step ends in a register.

=====  ==========  ===================================================================
Edge   Level       Register
=====  ==========  ===================================================================
1      top         event port register at the west edge, no logic in front
2      dispatch    ingress FIFO, bypassed when empty
3      dispatch    head SRAM read (bank ``feature[9:8]``)
4      dispatch    head register; the list walker starts
5      dispatch    dependency SRAM read, one bank of the cluster's four
6      dispatch    issue register at the east edge, one per cluster
7      cluster     issue register at the west edge, queue bypassed when empty
8      cluster     lane register, after fan-out along the cluster
9      cluster     threshold and tree SRAM read
10     cluster     compare register (set and clear hits, tree word, one-hot rule)
11     cluster     rule state read, update and write in one cycle
12     cluster     fire collector register at the east edge
13     top         merge queue register
14     top         fire port register, no logic behind it
=====  ==========  ===================================================================

The first fire leaves at edge 14 against the limit of 18 core cycles, which leaves four edges for transport registers that the floorplan may need. Edge 11 is the loop that cannot be pipelined, because a term of the same rule can arrive in the very next cycle and must read the state written by the one before. Everything that does not depend on the rule state (the compares, the tree word and the rule decode) is finished at edge 10. The selected entry is also read at edge 10, one cycle early, and when the next word names the same rule the entry just written is forwarded in its place. The loop at edge 11 therefore starts from a two-way select and holds only the term update, the tree, the fire and rearm decision and the write through the entry's own clock gate.

Partition links
---------------

Every signal that crosses a level boundary leaves a register on one side and enters a register on the other, so the partitions' port budgets are the same for every link and the channels carry plain wires. The links are credit based, and nothing is dropped.

======================  ===========================  ============================================================
Link                    Signals                      Flow control
======================  ===========================  ============================================================
Event, top to dispatch  ev_valid, ev_data            the top's ev_credit logic, from ev_taken
Issue, dispatch to      issue_valid, issue_word      one credit counter per cluster in the dispatch, 8 after reset;
cluster (one each)      (``ISSUE_W`` bits)           issue_credit returns one when a word is admitted to the lanes
Fire record, cluster    record_valid, record         the cluster holds 8 record credits after reset; record_credit
to top (one each)       (``RECORD_W`` bits)          returns one when the merge pops a record
Table and control       run, sweep_start, table_*    written only while the block is idle
Idle                    idle                         registered in every level, ANDed at the top
======================  ===========================  ============================================================

The issue word carries the kind (event, sweep, threshold beat, tree write), the last flag, the event's sequence number and value, and one 11-bit entry per lane. At ten lanes it is 165 bits wide. While the instrument is disabled, the same buses carry the table writes and the rule state sweep to the clusters, so no separate configuration bus crosses the top. A threshold word is written in two beats of 64 bits into a holding register in the cluster, and a core reset between the beats writes nothing.

Cluster
-------

The cluster processes one word a cycle in all lanes at once. A lane holds 64 rules, with their term thresholds in one 256x128 SRAM, their tree words in one 64x28 SRAM and their 18-bit state in flip-flops. Each lane has a fire FIFO that holds at least 16 fires plus the words in flight.

A word is admitted from the issue queue only if every lane has room for one more fire beyond all words already admitted, and, for an event's last word, only if the event-end queue has room for its end beyond all ends already admitted. After admission nothing stalls. The end queue keeps the order of events whose fires have not all been sent, so a long stall of the fire link fills the end queue, stops admission and pushes back to the ingress instead of losing a done mark.

The collector drains the lanes of the oldest event in lane order and sends one record a cycle. The event's last fire in the cluster carries the done mark, and a cluster with no fire for the event sends a bare done. An event therefore costs no extra record.

Dispatch
--------

The dispatch holds the 16-slot ingress FIFO, the head table (four 256x64 SRAMs banked by ``feature[9:8]``) and the dependency table (four 256x128 SRAMs for each cluster, 1024 words). The walker walks the shares of all four clusters in lockstep. An event whose longest share is n words holds the walker for n cycles, and a cluster with a shorter share gets no word in the remaining cycles. A share is 1 to 16 words, so a lane sees at most 16 fires from one event, which its fire FIFO holds, and an event can always complete.

Top
---

The top holds the event and fire port registers next to their pins, the ev_credit logic, the merge, the fire credit counter, the AHB-Lite slave with its handshake into the core domain, and the reset synchronizers. The merge keeps one queue per cluster and takes clusters 0, 1, 2 and 3 in turn for each event. In a cycle in which it sends a fire, it also pops every bare done of the same event, so it retires one event a cycle when nothing fires and sends one fire a cycle otherwise.

Resets
------

rst_n clears a two-stage synchronizer at once and is released through it on clk, and a hold counter keeps the core reset asserted for at least 13 cycles (12.4 ns) after the release, so that a short pulse is always seen in the hclk domain, where four periods take 10 ns. The core reset then reaches every level through the same number of pipeline registers, and all levels leave reset at the same edge. The synchronizer's clear also sets the core reset register and the top's stage of it, so the top is in reset from the second clk edge after rst_n falls and the partitions from the third, and ev_credit and fire_valid are low from the third edge even after a pulse of the two-period minimum. These four registers are the only ones with an asynchronous set or clear. Every other register that needs a reset uses it synchronously, because the kit's scan flip-flops have no asynchronous reset. hresetn passes its own two-stage synchronizer. The AHB-Lite address phase is captured in registers that the fabric reset does not clear, so that a transfer started right after hresetn rises is served when the slave leaves reset.

Sizing
------

The planned size was eight lanes. The first synthesis at eight lanes gave 147,658 cells (four clusters of 32,972, the dispatch 9,054 and the top 6,716), which projects well below 275,000 placed cells, so ``LANES`` is set to 10, the largest accepted value and the one nearest the target. The outlines are derived again from the synthesized areas. The first synthesis and the projection are recorded in ``runs/``.

Floorplan
---------

The data flows west to east: the event pins on the west edge, the dispatch in the west, the clusters east of it, and the fire pins at the north end of the east edge. The kit's SRAMs may be placed only at R0, R180, MX or MY, because ASAP7 is a FinFET process whose fins and gates run in one direction, so a threshold SRAM stands 84 um high and 16.72 um wide. The partition outlines, the channels and the die are derived from the synthesized areas at 62% utilization in the floorplan document (``doc/floorplan.rst``), with the die at about 1.6 to 1 and every channel at most 12 um wide.

Partitions route on M1 to M6 and the top on M1 to M7. M7 is vertical, so the top crosses a partition only from north to south. M8 and M9 carry power.

Clock
-----

The clk pin is on the south edge, in the channel east of the dispatch. The top's spine runs north in that channel, and each partition's clock pin faces it.

=====================================  ===========  =============================================
Budget                                 Slow corner  Reason
=====================================  ===========  =============================================
clk pin to a partition's clock pin     250 ps       spine over about 350 um with a few buffers
partition clock pin to its sinks       330 ps       the cluster's tree over about 400 um
margin                                 60 ps        repair buffers and on-chip variation
insertion limit                        640 ps       the requirements' target
skew over every flop and SRAM          120 ps       the requirements' target; 40 ps at the top, 60 ps in a partition, 20 ps margin
=====================================  ===========  =============================================

The feature engine and the order encoder balance to the same insertion delay, so the port budgets count from the mean clock arrival at the port registers. SRAM clock pins may run up to 40 ps ahead of the lane registers to cover part of the SRAM's 50 ps hold, and room for delay cells is left along each SRAM's pin edge for the rest. Clock gates are ICG cells behind ``trg_clock_gate``, with the test enable tied to scan_en.

Power
-----

The static drop limit of 3% per rail is shared between the levels, because their drops add: 2.0% for the top and 1.0% inside each partition (14 mV and 7 mV at the typical corner's 0.7 V). Partitions have M1 and M2 rails and M5 and M6 straps, with their supply pins on M6. The top adds M7 straps onto those pins and an M8 and M9 mesh, fed at bump positions on M9. Each bump is fed over its footprint, as several points on the M9 straps under it.

The SRAM power figures of the requirements (2.4 mW for a 256x128, 1.4 mW for a 256x64 and 0.5 mW for a 64x28, estimates) give 44.0 mW in the dispatch and 29.0 mW in each cluster at ten lanes, 160.0 mW in all. Over the dispatch's dependency SRAMs this is about 1.7 W/mm2. The strap widths are sized by the branch-current method of S. Chowdhury and M. A. Breuer, Optimum Design of IC Power/Ground Nets Subject to Reliability Constraints (Section II, the voltage-drop constraint on a tree of branches): each strap carries the current of the rows it feeds, and its width is chosen so that the sum of the branch drops from the feed point to the farthest rail stays within the level's share. The figures and the chosen pitches are in the floorplan document.

Scan and test
-------------

Every flip-flop is scanned but the four of the core reset: the synchronizer's ``stage1`` and ``stage2``, ``core_reset`` and the top's ``reset``. They have an asynchronous clear or set, which no scan flip-flop of the kit has, so they stay out of the chains. A test holds rst_n high while it shifts, and can set all four from rst_n. Each chain stays in one clock domain and within about 3,000 flip-flops, and no chain ends on a synchronizer's first stage. A cluster brings eight chains out as pins, the dispatch two, and the top adds three chains in clk and one in hclk, 38 in all on scan_in and scan_out. In the RTL the scan ports stand unconnected inside each level, and the chains are stitched in the layout.

Late change
-----------

The late change is designed in now. The event and fire port registers are top-level cells next to their pins, with no logic between a pin and its register. The fire port registers sit at the north end of the east edge, so moving the fire link to the east half of the north edge moves pins and the few cells between each pin and its register only. The registers stay on their clock leaves, which keeps the frozen tree's slew, and the change stays inside its 4% of top and dispatch instances with no clock cell touched.

1200 MHz grade
--------------

The 1200 MHz grade is the base revision built again with clk at 0.833 ns. It keeps the block outline, the pins, the partition outlines, the supply grid and the bumps, so it fits the same place on the chip as the base. hclk stays at 2.5 ns and scan shift at 10 ns. The block's own port budgets stay in ps, because the neighbours' delays do not shrink with the period. Every other target of the base holds as well: the uncertainty and derates, hold at FF, the insertion and skew caps of section Clock, the SLVT share, the IR shares of section Power, the first-fire bound and one event per cycle. The late change stays at 1.05 GHz and has no grade.

You build the grade with ``make GRADE=1200`` and the usual targets, into ``build/grade_1200/``, and sign it off with the configurations ``trg_cluster_1200``, ``trg_dispatch_1200`` and ``trg_top_1200``. Their power takes the SRAM estimates of section Power scaled by 1200/1050, that is 2.75 mW for a 256x128, 1.6 mW for a 256x64 and 0.58 mW for a 64x28. The port budgets and crossing bounds that follow from the period are derived in the timing constraints guide, section 1200 MHz grade.

The means are taken in this order:

1. Vt and sizing on the failing cones, at placement and again after routing.
2. Placement within the same outlines: the registers that take SRAM read data at the SRAM's pin edge, short scan_out routes with their chain-end buffers at the top, and the issue and credit registers at their pins.
3. Clock: SRAM clock pins earlier, within the insertion and skew caps.
4. RTL, only where a timing report gives the reason, and selected by a parameter whose base value leaves the base netlist as released.

RTL changes cost cycles. A register after the threshold SRAM adds one cycle to the first fire. A register stage on an issue link adds one cycle to the first fire and one to the link's credit loop, which takes about 5 edges against the 8 issue credits today.

The grade starts from release 1.0.1's routed layouts timed at 0.833 ns with the grade's constraints (``runs/grade_1200_start.rst``). The worst setup slack at SS of each class is listed below. No level misses hold at FF.

========  ================================================  ========  =========
Level     Paths                                             Slack     Endpoints
========  ================================================  ========  =========
cluster   threshold SRAM rd_out to a term's force register  -70.3 ps  160
cluster   fire records to the collector                     -48.9 ps  105
cluster   scan_in ports                                     -46.2 ps  11
cluster   rule-state loop                                   -35.8 ps  374
cluster   issue words at the cluster's input                -8.6 ps   42
dispatch  ingress read pointer to the head event register   -58.7 ps  108
dispatch  scan_in ports                                     -30.9 ps  3
dispatch  issue_credit input                                -29.4 ps  5
dispatch  table_* control inputs                            -23.5 ps  19
top       dispatch issue_word to cluster 3's issue_word     -6.3 ps   1
flat      threshold SRAM class of the four clusters         -70.3 ps  640
flat      dispatch ingress                                  -58.7 ps
flat      dispatch issue word into cluster 3                -7.3 ps
========  ================================================  ========  =========

The partitions are timed alone and the top with the released partition views. The estimates made before this run were about -70 ps for the cluster, -29 ps for the dispatch, +2 ps for the top and -83 ps flat, so the dispatch's ingress and the top's issue link came out worse than expected and the flat figure better.

The risks of the grade are these:

- Static IR drop rises with the frequency. Scaled by 1200/1050 from the base, the cluster's VSS reads about 0.87% of its 1.0% share (0.76%, ``runs/signoff_closure.rst``), the top grid's stand-in about 1.22% of its 2.0% (1.07%, ``runs/release_1_0_1.rst``), and the levels together about 1.9% of the 3%. Low-Vt leakage adds little at the typical corner that sign-off's power uses. An SLVT NAND2xp5 leaks about 6.7 nW there, so 35% SLVT adds well under 1 mW.
- The top's IR items stay open as tool items, with ``make check-top-grid-drop`` as the stand-in.
- Faster cells need more hold repair at FF, in partitions that start at 62% utilization.
- A rebuilt cluster changes the timing of its scan_out and issue ports as the top sees them.
- The SRAMs have only a typical view with a 10% derate, so the SRAM paths stay estimates.
