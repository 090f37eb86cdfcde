Project checks
==============

Bradawl-TRG is signed off level by level: the dispatch, the cluster and the top each have a configuration of
their own, and the top reads the partitions through their abstracts. Some targets of the specification span
the levels (the SLVT share, the cell count, the clock insertion delay), some need the levels joined (flat
timing, the scan chains through the partitions), and some are not measured by sign-off at all (the top's
channels). The scripts below cover them. Each reads what the flow left under ``build/``, works in
``build/checks/``, prints its progress, and ends with one line that starts with ``PASS`` or ``FAIL`` and gives
its figure. A missing or unreadable input, a crash or a time-out is a failure, never a pass.

``checks.mk`` holds the make targets. The simulator's and the router's own command lines stand in
``tools/checks.mk``.

Checks and limits
-----------------

=====================  ==========================================  ===================  ======================================
Check                  Holds                                       Limit                From
=====================  ==========================================  ===================  ======================================
``slvt_share``         SLVT cells among the standard cells of the  at most 35%          Requirements, section Targets
                       block, each cluster copy counted
``cell_count``         standard cells of the block against the     275,000, by the      Requirements, opening paragraph and
                       ``LANES`` rule                              ``LANES`` rule       section Function
``top_channels``       width of every channel between two          at most 12 um        Requirements, section Targets
                       partitions, measured in the top's DEF
``flat_timing``        setup and hold slack of the joined levels,  no negative slack    Requirements, sections Targets and
                       both modes at SS and FF, by level crossing  outside pending      Verification and sign-off
``clock_tree``         insertion delay from the top's clk pin to   640 ps, skew 120 ps  Requirements, section Targets
                       every flop and SRAM, and their skew
``scan_shift``         a pattern shifted through all 38 chains     every chain's        Requirements, section Verification
                       of the placed netlists                      length and pattern   and sign-off; plan, Scan and test
``top_grid_drop``      static drop of the top's grid with each     2.0% of 0.7 V        Requirements, section Targets;
                       partition's current over its supply pins                         plan, Power grid
``reset_assertion``    delay from the fall of rst_n through the    one clk period       Interface specification, section Core
                       core reset's clear and set arcs to every                         reset
                       register that it resets, flat at SS
=====================  ==========================================  ===================  ======================================

The starting utilization of 62% in each partition and the die ratio are held by ``scripts/check_floorplan.py``
(``doc/flow.rst``, section Checks), so ``top_channels`` adds only the measured channels. That script holds
the die to a ratio of 1.5 to 1.7. The die height is fixed by two rows of clusters, and its width moves in
steps of one dispatch SRAM column with its pin channel (about 26 um, or 0.07 of the ratio), so a band of 0.1
either side of 1.6 admits one such step while the outline stays about 1.6 to 1.

Running them
------------

``make checks`` runs every check on the routed levels, and ``make checks-bad-input`` shows each check failing
on its bad input. Where the Makefile does not include ``checks.mk``, run ``make -f checks.mk checks``.
``CHECK_STAGE`` names the stage whose files are read. At ``final``, the default, these are each level's
``build/LEVEL/final/LEVEL.v``, ``.def`` and ``.spef``. At an earlier stage they are ``build/LEVEL/STAGE.v`` and
``STAGE.def``, so ``make checks CHECK_STAGE=place`` reads the placed levels.

=================================  ==============================================================  ======
Target                             Runs                                                            Time
=================================  ==============================================================  ======
``check-slvt-share``               ``scripts/check_slvt_share.py`` on the three netlists           2 s
``check-cell-count``               ``scripts/check_cell_count.py`` on the three netlists           2 s
``check-top-channels``             ``scripts/check_top_channels.py`` on the top's DEF              1 s
``check-scan-shift``               ``scripts/check_scan_shift.py`` and the simulator               15 s
``check-flat-timing``              ``scripts/check_flat_timing.tcl`` in four ``sta`` sessions      10 min
                                   side by side, 4.5 GB each
``check-clock-tree``               ``scripts/check_clock_tree.tcl`` on the joined levels, SS and   9 min
                                   FF side by side
``check-clock-tree-partitions``    the same script on each partition's own netlist and             2 min
                                   parasitics, four sessions side by side
``check-clock-tree-sample``        the same script on a tree that the flow builds for its small    2 min
                                   example design, to see the check pass
``check-top-grid-drop``            ``scripts/check_top_grid_drop.py`` on the top's DEF, the bump   15 s
                                   sources and the partitions' power in ``runs/signoff.csv``
``check-reset-assertion``          ``scripts/check_reset_assertion.tcl`` on the joined levels in   3 min
                                   one ``sta`` session
=================================  ==============================================================  ======

The targets copy each level's files to ``build/checks/levels/`` once the stage's stamp shows that the flow has
finished it, and fail while a level is being rebuilt, so one check never mixes two runs. One ``make checks``
reads one set of copies throughout. At the final stage the timing checks also fail when a partition's copy
is newer than the top's, because the top was then built on an older partition. Run them again once the top
has been rebuilt.

The sessions of one timing target run side by side, and a second timing target waits for the first (a lock
on ``build/checks/sta.lock``), so ``make -j`` never runs more than four of them at once.

``CLOCK_TREE_BUILT`` propagates the clocks, and is 1 from the clock-tree stage on. ``FLAT_SPEF`` points the
timing checks at other parasitics, with ``LEVEL`` and ``CORNER`` standing for the level and the corner in
the path:

.. code-block:: sh

   make check-flat-timing FLAT_SPEF=build/signoff/LEVEL/parasitics/CORNER.spef

Cells and threshold voltages
----------------------------

``slvt_share`` and ``cell_count`` read the netlists of the three levels and expand the hierarchy from
``trg_top``, so every cell of a cluster counts four times. Taps, fill and decap cells are left out, and so are
the SRAMs. A cell is SLVT, LVT or RVT by its name's ending (``_ASAP7_75t_SL``, ``_L``, ``_R``). The
specification leaves LVT free, so its share and the RVT share are only reported.

``LANES`` is read from ``rtl/trg_pkg.sv`` and may be 4 to 10. The cells of one lane are estimated from the
cluster's netlist as the cluster's cells times the share of its flops that sit in lanes, divided by ``LANES``.
The check fails when the block is above 275,000 cells and one lane fewer would come nearer, or below it and
one lane more would come nearer. It prints the gap to 275,000 in every case.

Channels
--------

``top_channels`` reads the placed top and the partitions' abstract LEFs, and measures the gap between every
two partitions that face each other with nothing between them. Partitions that abut (clusters 0 and 1, and 2
and 3) form no channel. The strips along the die edges hold the event port, the AHB-Lite region and the fire
port, and are reported but not held to 12 um. The east strip is 15.12 um wide for the fire port registers.

Flat timing
-----------

``flat_timing`` links the top's netlist with the dispatch's under ``u_dispatch`` and the cluster's under
``u_cluster_0`` to ``u_cluster_3``, reads the SRAMs' Liberty and each level's parasitics (a partition's once
for every copy, with ``read_spef -path``), and reads the top's constraints of one mode. Each mode and corner
runs in a session of its own. The SRAMs get the 10% derate of their typical-only views, as in the partitions'
own constraints, because the top's file names no SRAM. Every endpoint's worst path is sorted by the level it
starts in and the level it ends in, and the worst setup and hold slack of each crossing is printed, so a
crossing whose paths are all beaten by another crossing into the same endpoints is not shown.

At the final stage the parasitics are the copies of the SPEF that the flow extracts from each routed level.
The platform's extraction rules hold a single RC corner, so the same SPEF serves SS and FF. Before routing,
``scripts/check_flat_timing_estimate.tcl`` writes each level's wires as SPEF from its DEF (``set_wire_rc`` and
``estimate_parasitics``), and before the clock-tree stage the clocks are ideal. The report says so.

The session fails when drivers without parasitics pass 1% of the cells, which happens when a SPEF belongs to
an older netlist. Outputs that drive nothing, such as the unused read bits of the dispatch's SRAMs and
inverters left without loads by repair, have no net in the SPEF, so they are counted apart and reported.

A negative slack fails the check unless ``signoff/pending`` lists it under ``flat_timing CHECK MODE CORNER``,
for example ``flat_timing hold func FF``.

Core reset assertion
--------------------

The interface specification holds ev_credit and fire_valid low from the third rising clk edge after rst_n
falls. rst_n clears the core reset's synchronizer at once, and the clear sets ``core_reset`` and the top's
stage of it. Each register that the core reset clears must therefore see it before the second edge after the
fall, and the timer leaves the clear and set arcs out of every other check. ``reset_assertion`` links the
levels as ``flat_timing`` does, with the slow corner's parasitics, turns those arcs on
(``sta_preset_clear_arcs_enabled``), and bounds the path from the rst_n pin to every register's data pin to
one clk period (952 ps, 833 ps at the 1200 MHz grade) with ``-ignore_clock_latency``. The fall is taken at
the ideal clk edge that first samples it, and the register's own clock latency earns no credit.

The check prints the worst path into the top and into each partition copy, and writes the three worst paths
to ``build/checks/reset_assertion/reset_assertion.rpt``. It fails when a path misses the bound, when rst_n
reaches no register, or when it does not reach ``ev_credit``, ``fire_valid`` and a register in every
partition copy through a clear or set arc.

Clock tree
----------

``clock_tree`` propagates the clock through the built trees and takes the late arrival of the rising edge at
every flop and SRAM clock pin of ``clk``. Clock gates pass the clock on and are not counted as sinks. The
insertion delay is the latest arrival and the skew is the latest less the earliest, both at one corner. The
check fails when any net still drives more than 200 sinks, because the tree is then not built.

For the whole block it reads the netlists and parasitics as ``flat_timing`` does, against 640 ps and 120 ps.
Each partition alone is read from its own netlist and parasitics and held to its share of the plan (section
Clock): 330 ps from its clock pin and 60 ps of skew.

The arrivals carry the 5% late derate of the constraints, so they stand 5% above the tree's nominal delay.
For each partition the check prints the arrival at the loads of its clk pin inside it (``entry``), which is
where the partition's own tree starts. The expanded clock paths of the latest and the earliest sink are
written to ``build/checks/clock_tree/CORNER.paths.rpt``.

Top grid drop
-------------

Sign-off's IR check at the top draws each hardened partition's whole current (about 150 mA) at one node at
the partition's centre, which reads 5 to 7% there whatever the bump pitch (50, 40 and 30 um gave 7.2%,
6.7% and 6.2% on VDD). ``scripts/check_top_grid_drop.py`` stands in for that part of the check. It builds
the resistor network of the top's M7, M8 and M9 straps and the vias between M6 and M9 from the top's DEF,
with the kit's sheet and cut resistances as sign-off reads them, holds the bump points of
``signoff/trg_top.bumps.toml`` at the supply, and draws each partition's power evenly from the M6 to M7 vias
that land on its supply pins. The power comes from sign-off's record of the partition's own run. The top's
own cells (under 4 mW) are left out, and so are the M5 and M6 straps of the top, which can only lower the
drop. It prints the worst node of each net against the top's share of 2.0%, and the drop inside each
partition is judged by the partition's own sign-off against its 1.0%.

Scan shift
----------

``scan_shift`` first traces every chain back from ``scan_out[k]`` to ``scan_in[k]`` through the three
netlists, across the partitions' scan pins, counting the scan flops and the inversions (every ``SDFH`` flop
drives its next one from QN). It fails when a chain does not end on its own ``scan_in`` pin, holds more than
3,000 flops, or when a scan flop is on no chain. It then writes a bench that holds ``scan_en`` at 1, runs
``clk`` and ``hclk`` together at 100 MHz, and drives a random pattern into all 38 chains at once, longer than
the longest chain by 64 bits. The simulation is four-state, with the kit's cell models (for the LVT and SLVT
cells, copies of the RVT models renamed at run time under ``build/checks/``) and the SRAM models of the
testbench. Each chain must show its input pattern at ``scan_out``, delayed by its length and inverted when its
inversions are odd, from the first bit after the unknown start.

Four-state reset
----------------

``four_state`` simulates the top in four states from power-up, then through two core resets and an AHB-Lite
reset that each fall in traffic. It holds the four control outputs to 0 or 1 at every edge once the resets have
defined them, and holds the outputs and the AHB-Lite responses to the values that the interface specification
gives around each reset. Every register starts unknown. The testbench ``tb/four_state_tb.sv`` plays the feature
engine, the order encoder and a single AHB-Lite master (``hready`` is the block's own ``hreadyout``). It drives
the inputs at the falling edge of their clock and samples the outputs at every falling edge, where each shows
what the last rising edge made. Edges are counted from edge 0 of the last reset of their clock, so the edges of
a reset are negative.

The run has four phases:

=======================  ==============================================================================
Phase                    What the testbench does
=======================  ==============================================================================
Power-up                 Both resets fall at time 0. rst_n is released after 2.25 clk periods and
                         hresetn after 2.25 hclk periods, just over the shortest holds of the interface
                         specification (sections Core reset and AHB-Lite reset). Every other input
                         stays idle for 120 clk edges (``ev_valid``, ``fire_credit``, ``hsel``,
                         ``htrans`` and ``scan_en`` at 0). The testbench then loads the rule set below,
                         enables the instrument and sends events for 300 clk edges.
Core reset               rst_n falls at the first falling clk edge after the address phase of a STATUS
                         read, while the read waits for the core, events wait in the ingress FIFO and
                         fires leave on every credit. It stays low for 16 clk periods. An ID read and
                         an EVENTS read follow during the reset. A CONTROL read has its address phase
                         at the first rising hclk edge after clk edge 16 and is repeated until it ends
                         with OKAY. STATUS, EVENTS, DROPPED, FIRES and DATA0 are then read. The 16
                         returned credits carry 16 events into the FIFO, where they wait for the enable
                         that follows, and traffic runs for 300 more clk edges.
Short core reset         rst_n falls again at a falling clk edge, with events and fires in flight, and
                         stays low for two clk periods, the shortest hold of the interface
                         specification. The instrument is enabled again at clk edge 60 and traffic
                         runs for 300 more clk edges.
AHB-Lite reset           hresetn falls at the falling hclk edge after the address phase of a STATUS read
                         and stays low for four hclk periods, while the core runs on. A DATA0 read has
                         its address phase at hclk edge 0, and CONTROL is read after it. Traffic runs
                         for 300 more clk edges and then drains, and EVENTS, DROPPED and FIRES are
                         read at the end.
=======================  ==============================================================================

In the rule set, feature 5 has a one-word share in every cluster with rule 0 term 0 of lanes 0 and 3. Their
thresholds are zero (set and clear at 0) and their trees fire on that term alone with a rearm count of 1. The
feature engine sends values of 100 and -100 in turn on every credit it holds, and every eighth event is for
feature 1029, which is dropped. Each positive event fires all eight rules, so the fire port is busy at every
edge and backs the event link up. The order encoder keeps eight fire credits outstanding.

The check holds the following. The edges given for a value (ev_credit high at edges 18 to 33, for example) are
those at which a partner reads the output, as the interface specification counts them, so each is one edge
after the sample that shows the value.

===============================================  ==============================================================
Output or transfer                               Held to
===============================================  ==============================================================
ev_credit, fire_valid                            0 or 1 at every sample from clk edge 16 of power-up to the end
hreadyout, hresp                                 0 or 1 at every sample from the second rising hclk edge of
                                                 power-up (edge -1) to the end
ev_credit and fire_valid at each core reset      low from edge 16 of power-up, or from the third rising edge
                                                 after rst_n falls, ev_credit high at edges 18 to 33 and both low
                                                 again until the instrument is enabled
hreadyout and hresp at each AHB-Lite reset       1 and 0 from the third rising edge after hresetn falls until
                                                 it rises
Traffic at each reset in traffic                 at least one fire and one event credit in the 32 clk edges
                                                 before the fall
Event processing during the AHB-Lite reset       at least one fire and one event credit while hresetn is low
STATUS read waiting when rst_n falls             ERROR
ID and EVENTS read during the core reset         OKAY with 0x54524701, and ERROR
CONTROL read from clk edge 16 on                 its first address phase at the first rising hclk edge after
                                                 clk edge 16, ERROR only within 8 hclk periods of that edge,
                                                 then OKAY with 0
STATUS, EVENTS, DROPPED, FIRES after it          0x2 (disabled and idle), 0, 0 and 0
DATA0 after the core reset                       the value written before the reset
DATA0 read at hclk edge 0                        OKAY with 0, with at most three wait states
CONTROL after the AHB-Lite reset                 OKAY with 1
EVENTS, DROPPED and FIRES at the end             the events, dropped events and fires that the partners counted
                                                 since the last core reset
Fires since the last core reset                  eight for each positive event, as the rules give
fire_data                                        0 or 1 at every sample with fire_valid high
Every read that ends with OKAY                   data of 0 and 1 only
===============================================  ==============================================================

At power-up the windows start where the specification first defines each output: the core reset has ended at
clk edge 16, and hreadyout and hresp are fixed from the third hclk edge after hresetn falls (time 0 here).
At a later reset the outputs were already known, so they are checked straight through it. Each phase must
reach 256 clk edges past edge 16 of its core reset, or 100 hclk edges past edge 0 of its AHB-Lite reset,
before the next reset or the end of the run. scan_out carries the chains, which have no reset, and is only
reported.

The check fails on any of the above, on a run without two core resets and an AHB-Lite reset after power-up or
without a core reset whose rst_n is low at exactly two rising clk edges, on a missing file, on a line of the
simulator's output that it cannot read (a message of the simulator included), on a non-zero exit of the simulator,
on a bench that stops at one of its bounds (40 reads of a register that never answers as expected, or no end after
20 us of simulated time) and on a run longer than 600 s. It prints a line for each output in each phase, for each
reset and for each transfer of the resets, with the edge from which each control output stays known at power-up,
and the unknown bits of the data outputs at the last sample. It runs on three views of the block:

- the RTL of ``design.json``, with the testbench's SRAM and clock gate models,
- the synthesized netlists, ``build/LEVEL/synth/synth.v``,
- the routed netlists, ``build/LEVEL/final/LEVEL.v``.

The netlists of the three levels are copied to ``build/four_state/`` once each stage's stamp shows it finished,
and linked under the top with the kit's cell models and the testbench's SRAM models, as for ``scan_shift``.
They run without timing.

``make check-four-state`` runs all three views in 13 to 21 s, depending on the machine's load, and ``make
check-four-state-bad-input`` shows the check failing on two bad inputs in ``tests/cases/check_four_state/``.
``unreset_credit.sv`` is a small top that counts its owed credits down in a register without reset, so ev_credit
is unknown from power-up on.
``lost_owed_count.patch`` is applied to a copy of the RTL's event port, which then loads its owed count with an
unknown value at every core reset after the first. It passes power-up and fails from edge 17 after each core reset
in traffic, the first edge at which it would return a credit. The check also reports that ev_credit is not high at
edges 18 to 33 and that no fire or credit moves before the short core reset or during the AHB-Lite reset, because
the feature engine never gets a credit again. The targets are in ``tb/bench.mk``.

===========================  ===================================================================================
Bad input                    Expected failure
===========================  ===================================================================================
``unreset_credit.sv``        ``FAIL  four_state unreset_credit: 1 of 4 control outputs unknown after reset:
                             ev_credit (x after the power-up ...``
``lost_owed_count.patch``    ``FAIL  four_state lost_owed_count: 1 of 4 control outputs unknown after reset:
                             ev_credit (x after the core reset in traffic ...``
===========================  ===================================================================================

Results
~~~~~~~

The run of commit d0746b5 read the netlists in ``build/`` at that time, on the RTL frozen at b3f2569:

=====================  ===============================================================  ==========  ======
View                   Edge from which each control output stays known at power-up      Simulation  Result
=====================  ===============================================================  ==========  ======
RTL                    ev_credit clk edge 2, fire_valid clk edge -2, hreadyout and      2.4 s       PASS
                       hresp hclk edge -2
Synthesized netlists   ev_credit and fire_valid clk edge 2, hreadyout and hresp hclk    6.0 s       PASS
                       edge -1
Routed netlists        the same as the synthesized netlists                             8.2 s       PASS
=====================  ===============================================================  ==========  ======

After power-up the three views agree at every sample of every output but scan_out, and in every transfer. In
each of them:

- 29 fires and 8 event credits pass in the 32 clk edges before rst_n falls, and 28 fires and 7 credits
  before hresetn falls, 11 fires and 4 credits while it is low,
- the STATUS read waiting at the core reset ends with ERROR after 4 wait states,
- the first CONTROL read after the core reset starts 0.16 ns after clk edge 16 and ends with ERROR, and the
  second, 7.66 ns after clk edge 16, with OKAY and 0,
- the DATA0 read at hclk edge 0 ends with OKAY and 0 after 1 wait state, and the CONTROL read after it with
  OKAY and 1 after 9,
- 203 events (25 dropped) are taken and 712 fires leave after the core reset, as the rules give.

The RTL reads optimistic, because an ``if`` on an unknown condition takes its ``else`` branch, so the gates
give the true edges at power-up. ev_credit and fire_valid are known from edge 2, two edges after the core reset
register is first set and long before edge 16, and hreadyout and hresp are known exactly from the second hclk
edge. Of the 38 scan outputs, 4 of the routed block are still unknown at the end.

The short core reset and the window from the third rising edge after rst_n falls came after that run (run
record Core reset checks). The RTL that synchronizes rst_n before the core reset acts fails them, with ev_credit
and fire_valid high after the third edge of both core resets. The RTL of 31d05ce,
which asserts the core reset as rst_n falls, passes, with both outputs low from the second rising edge after
each fall, 29 fires and 8 event credits in the 32 clk edges before each fall, and 720 fires from 204 events after
the short reset. In the ``make signoff`` run of de92a51 the check passed on the RTL and on the synthesized and
routed netlists of the layouts handed off, with the short reset, and each view counted the same 720 fires from
204 events after it (run record Sign-off of the repaired core reset).

The check leaves out:

- unknown values on the inputs, which the testbench always drives to 0 or 1,
- timing, because the netlists run without delays, so a reset edge close to a clock edge and the
  synchronizers' metastability are not modelled,
- a reset at any other point of the traffic or of a transfer, or of another length, since each reset falls
  at one point and with one length (core resets of 16 and 2 clk periods, an AHB-Lite reset of four hclk
  periods),
- both resets at once, a reset during a table write, a sweep or a pending enable, and a write in flight when
  hresetn falls,
- rule sets other than the small one above,
- the scan ports, which stay at 0, and scan_out.

Issue paths
-----------

The dispatch registers each cluster's issue bus (``issue_valid[c]``, ``issue_word[165c+164:165c]``, and the
input ``issue_credit[c]``) in that cluster's ``g_issue`` block, fed by its four dependency SRAMs. The SRAM groups
cannot sit level with their clusters (the design review, finding 10), so ``issue_paths`` measures how far each
bus bit travels inside the dispatch. It reads the dispatch's DEF and the kit's and SRAMs' LEF, and takes every
position at the centre of a pin's shapes. For each cluster it reports three lengths, each as its maximum and
mean:

- register to pin: from the output of the register that drives a port, through the inverter and the output
  buffer, to the port pin. In a placed DEF this is the sum of the Manhattan steps from pin to pin; in a routed
  DEF it is the wire along the route from each driver to the next load, without the branches to the hold
  multiplexer and the scan chain.
- credit pin to register: the Manhattan distance from the ``issue_credit`` pin to each register it reaches.
- SRAM to issue register: the Manhattan distance from each SRAM output in a word register's data cone to that
  register's D pin.

The check fails when a port has no register behind it, a cluster's issue registers see no SRAM, or a cluster is
fed from another cluster's register or SRAM.

Each limit is the length of repeated wire that fits the share of the slow-corner budget left by the cells on
the path. The partition side ``S`` of 300 ps and the repeated wire of about 0.78 ps/um come from the
constraints guide, section Ports of the partitions. With the 5% late derate the wire takes 0.82 ps/um. The
clock offset is the dispatch's own skew at its clock-tree stage (13.8 ps), and the cell delays are read from
the slow-corner Liberty at 20 ps slew.

==================================================  ===============  ===============  ==================
Slow corner                                         Register to pin  Pin to register  SRAM to register
==================================================  ===============  ===============  ==================
budget                                              300 ps           300 ps           922 ps
clock offset from the mean                          14 ps            14 ps            14 ps
``SDFHx1_ASAP7_75t_R`` clock to QN, 98.7 ps x 1.05  104 ps
SRAM clock to ``rd_out``, 218 ps x 1.10                                               240 ps
three gates of the worst cone (AO332, OR2, AO32),                                     178 ps
169.7 ps x 1.05
``SDFHx1_ASAP7_75t_R`` setup                                         36 ps            36 ps
left for the wire                                   182 ps           250 ps           454 ps
length at 0.82 ps/um                                222 um           305 um           553 um
limit                                               220 um           300 um           550 um
==================================================  ===============  ===============  ==================

The SRAM limit is longer than the dispatch's half perimeter (122.7 + 361.8 = 484.5 um), so no placement inside
the outline can break it. It is reported to show the margin.

``make report-issue-paths`` copies ``build/trg_dispatch/place.def`` and
``build/trg_dispatch/final/trg_dispatch.def`` to ``build/issue_paths/`` once each stage's stamp shows it
finished, and reports both in about 5 s. ``make report-issue-paths-bad-input`` shows it failing on
``tests/cases/report_issue_paths/far_register.def``, where cluster 1's word register stands at the west edge,
with ``FAIL  issue_paths cluster 1 register to pin 478.6 um``. The targets are in ``flow/issue_paths.mk``, and
``runs/dispatch_issue_paths.rst`` records the figures.

At the 1200 MHz grade the same derivation takes ``S`` = 240.5 ps and 803 ps for the SRAM path (the constraints
guide, section 1200 MHz grade). ``make GRADE=1200 report-issue-paths`` applies these limits to the grade's
dispatch.

==================================================  ===============  ===============  ==================
Slow corner, 1200 MHz grade                         Register to pin  Pin to register  SRAM to register
==================================================  ===============  ===============  ==================
budget                                              240.5 ps         240.5 ps         803 ps
clock offset from the mean                          14 ps            14 ps            14 ps
``SDFHx1_ASAP7_75t_R`` clock to QN                  104 ps
SRAM clock to ``rd_out``                                                              240 ps
three gates of the worst cone                                                         178 ps
``SDFHx1_ASAP7_75t_R`` setup                                         36 ps            36 ps
left for the wire                                   122.5 ps         190.5 ps         335 ps
length at 0.82 ps/um                                149 um           232 um           409 um
limit                                               149 um           230 um           405 um
==================================================  ===============  ===============  ==================

At the grade the SRAM limit is shorter than the dispatch's half perimeter, so a placement inside the outline
can break it. The register-to-pin limit is also below the longest paths of release 1.0.1's dispatch (153.8 um
and 154.3 um, ``runs/release_1_0_1.rst``), so the grade's placement must bring the issue registers nearer
their pins.

Results
-------

The checks were run on the routed levels handed off (``CHECK_STAGE=final``), with the flow's extracted
parasitics and propagated clocks, in the ``make signoff`` run of de92a51 (run record "Sign-off of the repaired
core reset").

====================  ========================================================================  ======
Check                 Figure                                                                    Result
====================  ========================================================================  ======
``slvt_share``        1.6% SLVT of 247,310 cells (LVT 4.1%, RVT 94.4%)                          PASS
``cell_count``        247,310 cells, 27,690 (10.1%) below 275,000, with ``LANES`` at 10         PASS
``top_channels``      six channels, the widest 11.90 um                                         PASS
``flat_timing``       worst setup +48.5 ps (func SS, inside the top), worst hold +12.0 ps (FF,  PASS
                      inside the clusters)
``clock_tree``        whole block: 479.3 ps and 69.8 ps of skew (SS), 313.9 ps and 62.2 ps      PASS
                      (FF)
``clock_tree``        each partition alone at SS: cluster 267.7 ps and 33.5 ps, dispatch 280.0  PASS
                      ps and 30.4 ps (FF: 164.3 and 25.9, 187.8 and 35.0)
``scan_shift``        38 of 38 chains, 78,769 flops, longest 2,327                              PASS
====================  ========================================================================  ======

Flat timing of the routed levels by mode and corner:

======  ======  ==========  =========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  =========
func    SS      +48.5       +28.2
func    FF      +261.6      +12.0
shift   SS      +686.4      +28.2
shift   FF      +827.2      +12.2
======  ======  ==========  =========

Clock arrival of the routed block at the slow corner, with the arrival where each partition's tree starts:

============  ======  ==========  ========  ========
Level         Sinks   Entry (ps)  Min (ps)  Max (ps)
============  ======  ==========  ========  ========
trg_top       1,508   -           409.5     442.1
u_dispatch    2,516   199.7       441.9     472.3
u_cluster_0   18,629  202.1       411.7     445.3
u_cluster_1   18,629  235.9       445.7     479.3
u_cluster_2   18,629  202.2       411.8     445.3
u_cluster_3   18,629  235.6       445.3     478.9
============  ======  ==========  ========  ========

The make signoff run's log of the cell count check was not kept, and the figure is from ``make
check-cell-count`` on the same netlists at e2ebb55.

Placed levels
~~~~~~~~~~~~~

The checks of commit 3b46a21 were run on the placed levels (``CHECK_STAGE=place``), with wire estimates and
ideal clocks. The clock tree check was also run on the levels' clock-tree stage (``CHECK_STAGE=cts``).

====================  ========================================================================  ======
Check                 Figure                                                                    Result
====================  ========================================================================  ======
``slvt_share``        2.8% SLVT of 210,445 cells (LVT 3.7%, RVT 93.5%)                          PASS
``cell_count``        210,445 cells, 64,555 (23.5%) below 275,000, with ``LANES`` at 10         PASS
``top_channels``      four channels of 11.88 um; clusters 0 and 1, and 2 and 3, abut            PASS
``flat_timing``       worst setup +9.1 ps (func SS, ``u_cluster_3 > top``), worst hold +2.7 ps  PASS
                      (func FF, inside the clusters)
``clock_tree``        placed levels: no tree, 7,109 clock pins on one net                       FAIL
``clock_tree``        clock-tree stage, whole block: 828.6 ps and 149.8 ps of skew (SS),        FAIL
                      638.8 ps and 166.1 ps (FF)
``clock_tree``        clock-tree stage, each partition alone at SS: cluster 299.8 ps and 21.4   PASS
                      ps, dispatch 293.7 ps and 13.8 ps (FF: 188.8 and 32.3, 193.5 and 21.4)
``scan_shift``        38 of 38 chains, 78,773 flops, longest 2,327                              PASS
====================  ========================================================================  ======

Flat timing of the placed levels by mode and corner:

======  ======  ==========  =========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  =========
func    SS      +9.1        +23.6
func    FF      +229.2      +2.7
shift   SS      +600.8      +23.6
shift   FF      +759.7      +2.7
======  ======  ==========  =========

Clock arrival at the clock-tree stage of the whole block, at the slow corner:

============  ======  ========  ========
Level         Sinks   Min (ps)  Max (ps)
============  ======  ========  ========
trg_top       1,508   698.0     828.6
u_dispatch    2,516   707.1     795.4
u_cluster_0   18,629  680.4     728.6
u_cluster_1   18,629  726.6     774.7
u_cluster_2   18,629  678.8     726.9
u_cluster_3   18,629  726.6     774.7
============  ======  ========  ========

Each cluster spreads over 48 ps and the dispatch over 88 ps, but every partition's sinks start about 370 ps
to 420 ps after the top's clk pin, against the plan's 250 ps to a partition's clock pin, and the top's own
registers are balanced late to meet them.

These clock figures rest on the wire estimate from each level's DEF, which overstates a tree. The cluster
alone reads as follows on the same tree. The extracted row comes from one session of OpenRCX
(``extract_parasitics`` with the platform's rules) on the routed cluster, outside the make targets.

=============================================  ======================  ======================
Parasitics of the cluster alone                SS insertion and skew   FF insertion and skew
=============================================  ======================  ======================
estimate from the DEF, as the flat checks use  369.2 ps, 73.5 ps       269.2 ps, 85.9 ps
estimate of the router on its own database     299.8 ps, 21.4 ps       188.8 ps, 32.3 ps
extracted from the routed DEF                  269.1 ps, 26.9 ps       162.0 ps, 22.4 ps
=============================================  ======================  ======================

The whole block's insertion delay and skew are therefore upper bounds until every level has extracted
parasitics, and only a run with those can pass or fail the block against 640 ps and 120 ps for good.

Flat timing was also run on the clock-tree stage with propagated clocks (``CHECK_STAGE=cts
CLOCK_TREE_BUILT=1``), on the same estimates. It fails: setup -44.8 ps at func SS from the top into
``u_cluster_0`` (the top's clock reaches the clusters late), and hold -42.0 ps at FF inside the top, -19.8 ps
inside the clusters and -18.2 ps inside the dispatch. Hold repair after the tree and extracted clock wires
will both change these figures.

Every figure here rests on wire estimates and on the SRAMs' typical-only views, so all are estimates.

Bad inputs
----------

Each check has a bad input under ``tests/cases/CHECK/`` and a target ``check-NAME-bad-input`` that expects
the failure and its message.

=====================  ==============================================  ============================================
Check                  Bad input                                       Expected failure
=====================  ==============================================  ============================================
``slvt_share``         ``slvt_heavy.v``: four of six cells SLVT        ``FAIL  slvt_share 66.7%``
``cell_count``         ``small_block.v`` with ``LANES = 8``            ``LANES = 9 would come nearer``
``top_channels``       ``wide_channel.def``: a 28.08 um spine channel  ``FAIL  top_channels ... 28.08 um``
``flat_timing``        ``slow_crossing.v``: a cluster input behind 60  ``FAIL  flat_timing func SS setup -718.2 ps``
                       buffers
``clock_tree``         ``skewed_tree.v``: one branch of 40 buffers     ``FAIL  clock_tree SS insertion 971.7 ps``
``scan_shift``         ``se_tied_low.v``: a flop whose scan enable is  ``FAIL  chain 1: ... bits wrong``
                       tied low
``mutant_catches``     ``before.csv`` and ``after.csv``: a control     ``FAIL  1 mutants caught before``
                       mutant caught by the shares run, then missed
``reset_assertion``    ``sync_only.v``: rst_n enters the core reset    ``FAIL  reset_assertion: no path from rst_n
                       only through its synchronizer's data input      through a clear or set arc reaches``
=====================  ==============================================  ============================================

Mutant comparison
-----------------

``scripts/compare_mutant_catches.py BEFORE AFTER --design FILE`` reads the ``mutants/mutants.csv`` of two
sign-off mutant runs of one draw, before and after a change to the design's bench, and fails when a mutant
that a run of the design's bench caught (or hung) before is not caught by one after. It takes the bench's runs
from the level's design file, so a catch by an extra bench does not count, as at a release. Two runs that drew
different mutants, an empty or unreadable file and a row without its fields are failures. It prints the
mutants gained as well.
