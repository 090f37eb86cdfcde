Timing constraints
==================

Bradawl-TRG is timed at three levels: the top (``trg_top``), the dispatch partition (``trg_dispatch``) and the cluster partition (``trg_cluster``), which the top places four times. Every level is timed in two modes, functional (``func``) and scan shift (``shift``), and every mode has an SDC file of its own in ``constraints/``. The sign-off configuration of a level, ``signoff/LEVEL.toml``, names both files, and the flow synthesizes and lays out each level with its functional file. Times in the SDC files are in ps and loads in fF, as in the ASAP7 libraries.

============  =====================================  ======================================
Level         Functional mode                        Scan shift
============  =====================================  ======================================
trg_top       ``constraints/trg_top.func.sdc``       ``constraints/trg_top.shift.sdc``
trg_dispatch  ``constraints/trg_dispatch.func.sdc``  ``constraints/trg_dispatch.shift.sdc``
trg_cluster   ``constraints/trg_cluster.func.sdc``   ``constraints/trg_cluster.shift.sdc``
============  =====================================  ======================================

Clocks
------

=====  =================  ============  =================  ================  ===========
Clock  Functional period  Shift period  Setup uncertainty  Hold uncertainty  Levels
=====  =================  ============  =================  ================  ===========
clk    952 ps (1.05 GHz)  10 ns         30 ps              10 ps             every level
hclk   2.5 ns (400 MHz)   10 ns         30 ps              10 ps             top only
=====  =================  ============  =================  ================  ===========

clk and hclk are asynchronous. The SDC puts them in no clock group and removes no setup check between them. Every path between the two domains belongs to the AHB-Lite handshake and is bounded by one of the exceptions below, so a path between the domains that the design does not intend shows up as a failing path instead of being hidden.

In the functional mode scan_en is held at 0 by case analysis. In the shift mode it is held at 1 and both clocks run at 10 ns. The partitions see only clk.

Arrangement of a file
---------------------

Every file follows the same order:

1. clocks and their uncertainty,
2. clock propagation once the tree is built,
3. on-chip variation derates,
4. case analysis on scan_en,
5. drivers and loads,
6. port delays, one group for each interface,
7. the crossings between clk and hclk (top only).

The derates are 5% early and late on every cell and net. The kit has only a typical Liberty view of the SRAMs (``fakeram_256x128``, ``fakeram_256x64`` and ``fakeram7_64x28``), so their cell delays are derated by 10% instead. Figures that rest on the SRAM arcs are estimates.

Port delays count from the mean clock arrival at the level's registers. The files take it from ``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``, which gives the plain clock before the tree is built and adds a reference pin at the register nearest the mean once it is. You must therefore source the file again after clock tree synthesis and before timing repair:

.. code-block:: tcl

   set ::clock_tree_built 1
   source constraints/trg_cluster.func.sdc

The file then also propagates its clocks. Source it whole, because the at_mean_arrival procedure refuses to replace an input delay that already has a reference pin.

Ports of the top
----------------

These budgets are the specification's and stand locked in ``signoff/trg_top.limits.toml``. Every input, the clocks included, is driven by a ``BUFx4_ASAP7_75t_R``, and every minimum delay is 0 ps.

==================================================  ==========  ===========  ============  =====
Ports                                               Clock       Input delay  Output delay  Load
==================================================  ==========  ===========  ============  =====
ev_valid, ev_data, ev_credit                        clk         380 ps       380 ps        5 fF
fire_valid, fire_data, fire_credit                  clk         360 ps       360 ps        5 fF
hsel, haddr, htrans, hwrite, hsize, hwdata, hready  hclk        1.0 ns
hrdata, hreadyout, hresp                            hclk                     1.0 ns        10 fF
scan_en, scan_in[36:0], scan_out[36:0]              clk         380 ps       380 ps        10 fF
scan_in[37], scan_out[37]                           hclk        380 ps       380 ps        10 fF
every port but the clocks and resets, shift mode    own domain  2.0 ns       2.0 ns        10 fF
==================================================  ==========  ===========  ============  =====

The late-change revision (``constraints/trg_top_eco.func.sdc`` and ``.shift.sdc``, judged by ``signoff/trg_top_eco.toml``) differs from these files in three budgets only. The feature engine drops an output register, so ev_valid and ev_data arrive at 495 ps. The order encoder moves north, so fire_valid and fire_data need 475 ps outside the block. The specification gives no new figure for fire_credit. It comes back over the same longer wire as the fires, so it takes their 475 ps, the stricter choice, and a layout that meets 475 ps also meets 360 ps. ev_credit keeps 380 ps, and every other port and exception is the base's.

Chains 0 to 36 are clocked by clk and chain 37 by hclk, so the scan stitching of the top must put the fabric domain's chain on bit 37. rst_n and hresetn have no port delay because they are asynchronous. They are bounded as crossings.

Ports of the partitions
-----------------------

Every signal that crosses a level boundary leaves a register on one side and enters a register on the other (the plan, section Partition links). A partition's port budget is therefore the share of one clock period that the other side of the boundary and the top's wiring take, counted from the mean clock arrival. The top's clock tree brings every partition's mean arrival to that of the top's own registers, so a time at a pin means the same at every level.

A boundary path has the period less the setup uncertainty. Each partition keeps an equal share ``S`` of it for its own side: on an output, the port register's clock-to-output, its offset from the mean and the wire to the pin, and on an input, the wire from the pin and the register's setup time. The top's wiring between two partition pins, the transport ``D``, gets the rest. The input delay is then the time after the mean edge at which data from the other side reach the pin, ``D + S``, and the output delay the time that the other side needs before the next edge, also ``D + S``.

===============================================  =================  ====================
Share                                            Functional mode    Shift mode
===============================================  =================  ====================
period less setup uncertainty                    952 - 30 = 922 ps  10000 - 30 = 9970 ps
partition side S                                 300 ps             3970 ps
top transport D = period less uncertainty - 2 S  322 ps             2030 ps
port delay S + D, input and output               622 ps             6.0 ns
minimum port delay                               0 ps               0 ps
===============================================  =================  ====================

In the functional mode, ``S`` is 300 ps and leaves ``D`` = 922 - 2 x 300 = 322 ps. A repeated wire at the slow corner, with a ``BUFx4_ASAP7_75t_SL`` every 85 um, takes about 0.8 ps/um (46 ps for the buffer and 20 ps for the wire), so 322 ps carries a signal about 400 um. The longest links between partitions in the floorplan (the floorplan document, section Top) are the issue buses of clusters 1 and 3 and the fire records of clusters 0 and 2, each about 230 um along the middle channel, past the width of one cluster. The core reset and the idle flags run between one register of the top and every partition, which the placer can keep within about 300 um of each. Where one of the top's registers is the other side, the top gets the 622 ps for its clock-to-output and its wiring, and times the path itself with the partitions' Liberty views.

Each side's register offset from the mean is part of its own timing with propagated clocks, so the budget needs no allowance for skew. For hold, both minimum delays are 0 ps. An output then keeps its data for at least the 10 ps of hold uncertainty after the mean edge, while an input assumes only that its data do not change before that edge, so every boundary keeps 10 ps to spare and the top's wiring only adds to it. A partition input that feeds a port register directly needs about 20 ps of hold delay inside the partition.

The scan ports of a partition connect to the top's scan ports with no register between them. In the functional mode, the top's 380 ps and the partition's 622 ps leave 242 ps for the wire from the top's scan pin to the partition's pin, and the same on the way out. The top's scan pins must therefore lie within about 300 um of wire of the partition scan pins that they connect to.

In the shift mode, two equal budgets ``X`` on either side of a boundary compose only when ``2X`` is at least the period less the uncertainty plus the transport. The partitions take ``X`` = 6.0 ns, which leaves 3970 ps inside each partition and 2030 ps for the top's wiring, and accepts the top's 2.0 ns scan budget plus up to 4.0 ns of wire.

The partitions' budgets stand as ``[[timing.port]]`` entries in ``signoff/trg_dispatch.toml`` and ``signoff/trg_cluster.toml``, so that sign-off holds the partitions' SDC to them. Every input is driven by a ``BUFx4_ASAP7_75t_R``, and every output carries 10 fF, for the input of the top's first repeater and about 40 um of wire.

Clock insertion delay
---------------------

The specification allows at most 640 ps of insertion delay from the clk pin to every register and SRAM at the slow corner, through the partitions, and at most 120 ps of skew. The plan, section Clock, divides it as follows.

==============================================  ===========
Part                                            Slow corner
==============================================  ===========
clk pin to a partition's clock pin              250 ps
partition clock pin to its registers and SRAMs  330 ps
margin for repair buffers and variation         60 ps
limit, clk pin to any register or SRAM          640 ps
skew over every register and SRAM               120 ps
==============================================  ===========

The top's own registers are balanced to the same 580 ps, so that every level has the same mean arrival and the partition budgets hold at the top. Of the 120 ps of skew, 40 ps are for the top, 60 ps are within a partition and 20 ps are margin. The SDC files set no clock latency. A partition is timed with its own tree from its clock pin, and the top with the partitions' Liberty views, which carry each partition's insertion delay.

Hold margin
-----------

Sign-off times hold at the fast corner with the 10 ps of hold uncertainty and an early derate of 0.95 on cells and wires (0.90 on the SRAMs, which have only a typical view). Two effects are left out of that analysis, and the hold slack must cover them.

- Wire spread. One set of RC rules serves the slow and the fast corner, so the fast corner's wires keep their nominal delay. A minimum-RC corner would shorten the short wires of a hold path. ``make report-hold-wire-spread`` stands in for it by timing the joined levels at FF with the early wire derate lowered from 0.95 to 0.81, that is 15% less wire delay.
- Crosstalk. No signal integrity analysis is run, and an aggressor that switches with the victim speeds it up. The hold paths within a level are short, so an allowance of 5 ps is taken for this. It is not measured.

The hold slack of register-to-register paths must therefore be at least the measured wire-spread loss plus 5 ps. The repair in the flow aims at 15 ps in the partitions (``HOLD_SLACK_MARGIN`` in ``flow/common.mk``) and 25 ps at the top, which leaves room for the differences between the flow's extraction and sign-off's. A partition's input ports are timed at sign-off with a minimum input delay of 0 ps, so their worst hold paths are judged in flat timing, where the top's wiring adds to them.

Flat timing of the layouts handed off gives the following worst hold slack at FF. The nominal column is from ``make check-flat-timing`` in the ``make signoff`` run of de92a51, and the other from ``make report-hold-wire-spread`` on the same layouts at e2ebb55. The rows between levels are each the worst copy.

============================  ============  ====================  ============
Paths                         Nominal       Wires 15% faster      Loss
============================  ============  ====================  ============
Within a cluster              12.0 ps       7.4 ps                4.6 ps
Within the dispatch           12.2 ps       8.5 ps                3.7 ps
Within the top                21.9 ps       13.7 ps               8.2 ps
Top to the dispatch           19.8 ps       7.7 ps                12.1 ps
Dispatch to a cluster         102.2 ps      94.3 ps               7.9 ps
Top to a cluster              46.6 ps       30.8 ps               15.8 ps
============================  ============  ====================  ============

Every row keeps more than the 5 ps crosstalk allowance after its wire-spread loss, so the margin covers both effects. The least is kept beyond them in a cluster (2.4 ps), from the top to the dispatch (2.7 ps) and in the dispatch (3.5 ps).

Exceptions
----------

The case analysis on scan_en is the only exception at the partitions. At the top, every crossing between clk and hclk is bounded with ``set_max_delay -ignore_clock_latency`` to one core period, 952 ps, and has its hold check removed with ``set_false_path -hold``. The same exceptions stand in both modes.

The handshake makes that bound sufficient. The hclk side loads the command registers at the edge at which it raises the request and holds them until it sees the acknowledge. The first synchronizer stage catches the request at a clk edge, the second stage at the next, and the command is loaded at the edge after that, two core periods after the first stage caught the request. The clk side loads the response no later than the edge at which it raises the acknowledge, and the hclk side takes it two hclk periods after its first stage catches the acknowledge. With every crossing bounded to one core period, each held word has settled for at least one core period when it is loaded.

====================  ====================================  =======================================  ======
Crossing              From                                  To                                       Bound
====================  ====================================  =======================================  ======
rst_n                 port rst_n                            ``u_core_reset`` clear pins (clk)        952 ps
hresetn               port hresetn                          ``u_fabric_reset.u_sync`` stage1 (hclk)  952 ps
request               hclk                                  ``u_request_sync`` stage1 (clk)          952 ps
command words         ``u_ahb_slave`` ``command_*`` (hclk)  clk                                      952 ps
acknowledge           clk                                   ``u_acknowledge_sync`` stage1 (hclk)     952 ps
core reset into hclk  clk (the top's ``reset`` register)    ``u_core_reset_sync`` stage1 (hclk)      952 ps
response              ``u_control`` ``response_*`` (clk)    hclk                                     952 ps
====================  ====================================  =======================================  ======

The SDC finds each synchronizer by the name of its ``trg_sync`` instance and the ``stage1`` register inside it, and names the register's data pin (D). The core reset's synchronizer is the exception: rst_n clears both of its stages, so the SDC names their clear pins (RESETN) and bounds the release there. The exceptions therefore match the synthesized netlist and the flat layout alike, and leave the scan path into the same flip-flop timed. The held words are named by their source registers' clock pins, with the other domain's clock as the end. A crossing that the design adds later is timed between the two clocks as if they were related and fails, so you must add its exception here and its entry in the configuration.

The configuration of the top lists the same crossings as ``[[crossing]]`` entries, from which sign-off checks the synchronizers' structure and the qualifiers of the held words.

=============  ================================  =======================================================================
Scheme         From                              Reason
=============  ================================  =======================================================================
reset (func)   rst_n, hresetn                    raw resets, each into a two-stage synchronizer of its own domain
other (shift)  rst_n, hresetn                    scan_en selects every flip-flop's scan input, so no register loads them
synchroniser   ``u_host.u_ahb_slave.request``    four-phase request
synchroniser   ``u_host.u_control.acknowledge``  four-phase acknowledge
synchroniser   the top's ``reset`` register      core reset seen in hclk
qualified      ``u_host.u_ahb_slave.command_*``  loaded under the synchronized request
qualified      ``u_host.u_control.response_*``   loaded under the synchronized acknowledge
=============  ================================  =======================================================================

The partitions have one clock and no crossing. Their core_reset input comes from a register of the top that the synchronizer's clear sets at once and that clk releases, so the release is timed as a port path. The partition's own stage of it can catch the set as it changes. Its next sample is high, and the partition's registers are in reset from the third edge after rst_n falls whichever way the first sample resolves.

Scan
----

The scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement, so a synthesized netlist has the scan ports but no chains. ``[[inserted]]`` in each configuration holds scan_en at 0 for equivalence and lists the scan ports as added. The shift files time the chains at 10 ns. Their clock gates pass the clock in shift, because the test enable of every ``trg_clock_gate`` is scan_en.

Partition views at the top
--------------------------

The top reads each partition as a hardened block with a Liberty view for the slow, typical and fast corners (``build/LEVEL/abstract/LEVEL.lib``, ``LEVEL_typical.lib`` and ``LEVEL_fast.lib``). Write each view in a session with only its own corner loaded, from the partition's functional SDC without its ``set_driving_cell`` line. A view written with a driving cell on the clock port counts that cell into every arc, and a view written with several corners loaded gets the slow clock-to-output at the fast corner, which hides hold misses at the top.

Checking the constraints
------------------------

``signoff run signoff/LEVEL.toml --early NETLIST`` reads both modes at every corner with ideal clocks and checks the periods, derates, port budgets, drivers and loads, that every endpoint is constrained, that every exception has a reason and matches paths, and that nothing is a blanket. Both partitions pass it on their placed layouts. The top passes it on its placed layout with the partitions read by their views of the slow, typical and fast corners, so the paths into and out of them are judged too.

The crossings check was run on the top's synthesized netlist and found every crossing listed, with its synchronizer or qualifier in place, in both modes. Slack, clock latency, the reference pins and the crossings in the scan-stitched layout are judged only by a whole run.

1200 MHz grade
--------------

The 1200 MHz grade (the plan, section 1200 MHz grade) has functional files of its own. Each sources ``constraints/grade_1200.tcl``, which sets the period to 833 ps and derives every budget that depends on it, and is otherwise arranged as the base files are. The shift files are the base's, because shift runs at 10 ns in both grades.

============  =================  ==========================================  ==========================================  ======================================
Level         Configuration      Functional mode                             Layout flow                                 Scan shift
============  =================  ==========================================  ==========================================  ======================================
trg_top       trg_top_1200       ``constraints/trg_top_1200.func.sdc``       ``constraints/trg_top_1200.flow.sdc``       ``constraints/trg_top.shift.sdc``
trg_dispatch  trg_dispatch_1200  ``constraints/trg_dispatch_1200.func.sdc``  ``constraints/trg_dispatch_1200.flow.sdc``  ``constraints/trg_dispatch.shift.sdc``
trg_cluster   trg_cluster_1200   ``constraints/trg_cluster_1200.func.sdc``   ``constraints/trg_cluster_1200.flow.sdc``   ``constraints/trg_cluster.shift.sdc``
============  =================  ==========================================  ==========================================  ======================================

The top's port budgets are those of section Ports of the top. They are times set by the neighbours, not shares of the period, so they do not change with the grade.

Budgets
~~~~~~~

The partition budgets follow the derivation of section Ports of the partitions. The top's transport ``D`` keeps its 322 ps, because the top's wires between partition pins are the base's, and the two partition sides share what the shorter period leaves.

============================================  =================  =========================
Share, functional mode                        Base               1200 MHz grade
============================================  =================  =========================
period less setup uncertainty                 952 - 30 = 922 ps  833 - 30 = 803 ps
top transport D                               322 ps             322 ps
partition side S                              300 ps             (803 - 322) / 2 = 240.5 ps
port delay S + D                              622 ps             562.5 ps
scan port delay                               622 ps             622 ps
left inside a partition behind a scan port    300 ps             181 ps
crossing bound between clk and hclk           952 ps             833 ps
============================================  =================  =========================

The partitions' scan ports keep the base's 622 ps. In the functional mode the top holds its scan_out ports to the block's 380 ps whatever the period, and the top's route from cluster 0's scan_out already takes about 219 ps, so the route keeps the base's 242 ps and the partition gives up the difference inside. The configurations hold every functional port to at least 562.5 ps, which the scan ports' 622 ps meets.

Every crossing of the top is bounded to one core period, 833 ps. The reasons of section Exceptions still hold, because they count edges, not time. The command words are loaded two clk edges after the first synchronizer stage catches the request, and the response two hclk edges after the acknowledge is caught, so one core period of delay leaves both settled.

Failing classes
~~~~~~~~~~~~~~~

The classes that miss at 0.833 ns (the plan, section 1200 MHz grade) have these budgets. Every budget is after the 30 ps of setup uncertainty, and the cells on each path take the 5% late derate.

=================================================  ========  ========  ==================================================
Paths                                              Level     Budget    Fixed cost
=================================================  ========  ========  ==================================================
threshold SRAM rd_out to a term's force register   cluster   803 ps    SRAM clock to rd_out, 218 ps x 1.10 = 240 ps
rule-state loop, fire records to the collector     cluster   803 ps
ingress read pointer to the head event register    dispatch  803 ps
issue words, issue_credit and table_* inputs       both      240.5 ps  wire from the pin and the register's setup
scan_in ports                                      both      181 ps    hold buffers at FF
=================================================  ========  ========  ==================================================

The SRAM arc takes 10% because the SRAMs have only a typical view, so the SRAM class stays an estimate even when it closes.

Clock
~~~~~

The insertion and skew caps of section Clock insertion delay stand, and the SRAM clock pins may be moved earlier within them.

The first build of the grade (synthesis at 0.833 ns and the stock flow with the grade's constraints, ``runs/grade_1200.rst``) closed both partitions alone to within a few ps. The cluster's only setup misses were its scan_in paths, at -33.4 ps. Such a path has 181 ps inside the partition, needs hold buffers at FF, and ends at an ungated register. That register's clock arrived 56 ps before the mean at SS and 25 ps after it at FF. The 640 clock gates were ``ICGx1_ASAP7_75t_R``, as ``trg_clock_gate`` instantiates them, inside an LVT tree, and an RVT gate slows more from FF to SS than the LVT buffers around it, so the gated registers that set the mean moved against the ungated ones.

The grade's flow therefore swaps every gate for ``ICGx1_ASAP7_75t_L``, its LVT twin of the same footprint, before the tree is built (``flow/scripts/grade_cts_prepare.tcl``). The worst scan_in path then read -0.2 ps for setup and -2.8 ps for hold.

Those last misses are repaired on each routed level by a scripted stage, ``repair``, with its route of the touched nets, ``repair_route``, ahead of the final stage (``flow/scripts/grade_repair.tcl``). It repairs setup with 5 ps in hand and then hold with 3 ps (25 ps at the top, as its flow keeps), padding only the ends that miss. Note that it reads the constraints again after the wires are extracted: the port delays count from the register nearest the mean clock arrival, and the register found on the database's estimates timed the fast corner's port paths 5.6 ps better than a session that reads the wires first, as sign-off does. Where a narrow port window leaves no room for one more buffer, the stage resizes the buffers on the path to the size or hold cell that gains the most hold while setup keeps its margin. The flow's own check of the routed cluster, which times it on the flow's extraction rather than sign-off's, still reads -3.8 ps of setup on two of these port paths after the stage, against sign-off's +2.9 ps on the same layout; the miss is listed in ``signoff/pending`` with its figures. ``runs/grade_1200.rst`` has the runs.

Threshold voltages
~~~~~~~~~~~~~~~~~~

SLVT cells go onto the failing cones, at placement and again after routing, and LVT is free. The cap is 35% of the block's standard cells, counted by ``slvt_share`` (the project checks guide, section Cells and threshold voltages). Release 1.0.1 uses 1.7% (``runs/release_1_0_1.rst``) and the grade 4.8%, with 7.3% LVT (``runs/grade_1200.rst``).

Hold and IR drop
~~~~~~~~~~~~~~~~

The lower-Vt cells are faster at FF as well, so the grade needs more hold repair than the base, in partitions that start at 62% utilization. The margins of section Hold margin apply unchanged. On the grade's layouts handed off (the ``make signoff`` run of de92a51) the joined levels at FF, with wires 15% faster, keep 9.1 ps within a cluster, the least of every row, and 14.4 ps within the top, 18.8 ps from the top to the dispatch and 23.5 ps from the top to a cluster, so every row keeps the 5 ps crosstalk allowance (``make GRADE=1200 report-hold-wire-spread`` at e2ebb55). A rebuilt cluster moves the timing of its scan_out and issue ports, so the top must be timed with the grade's partition views and judged again in flat timing. The static drop rises with the frequency, while the low-Vt leakage adds little at the typical corner that sign-off's power uses. The figures are in the plan, section 1200 MHz grade.
