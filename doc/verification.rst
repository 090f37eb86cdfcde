Verification
============

The testbench ``trg_tb`` (``tb/trg_tb.sv``) drives ``trg_top`` at its pins only and checks every output against a reference model written from the interface specification. It is self-checking: each run ends with ``BENCH PASS`` as its last line, or prints ``BENCH FAIL`` with the reason, the test, the clk cycle and the time. The same bench runs in Verilator, which sign-off uses, and in the four-state simulator.

Testbench
---------

The bench places the design once, as ``dut``, and a driver on each link:

======================  ================================  ===================================================================
Part                    File                              Role
======================  ================================  ===================================================================
Feature engine          ``tb/trg_feature_engine.sv``      sends events only on credits held, counts ev_credit
Order encoder           ``tb/trg_order_encoder.sv``       returns fire credits from a number of slots, can withhold them
AHB-Lite master         ``tb/trg_ahb_master.sv``          serves one transfer at a time, checks the response protocol
Reference model         ``model/trg_model_pkg.sv``        tables, rule state and counters, fires in the order they must leave
Test sequences          ``tb/trg_tb.sv``                  clocks, resets, table loading, control and the scoreboard
======================  ================================  ===================================================================

clk runs at the period given by ``+period_ns`` (0.952 ns by default) and hclk at 2.5 ns, offset so that the two clocks have no fixed phase. Inputs are driven at the falling edge of their clock and outputs are sampled at the rising edge, so that an edge number in the bench is the edge number of the interface specification. The bench drives every input from time 0, with scan_en and scan_in at 0, and judges no output before a reset has acted.

Scoreboard
^^^^^^^^^^

Every event that the block takes at the pins (ev_valid high at edge 16 or later after the core reset) enters the model's ingress queue. The model walks an event only when a fire arrives and no fire is left in its expected queue, so it always walks events in the block's order and against the tables of that moment. Whenever the walker is stopped (after a disable), the bench reads EVENTS twice and lets the model walk exactly as many events, before it writes tables or enables again. Each enable makes the model clear the rule state before its next event. A core reset drops the model's queues and counters eight edges after rst_n falls, because a fire within those edges may already have been on its way.

Table writes that end with OKAY are applied to the model from the DATA words as the bench last wrote them. The model refuses to walk an entry that the bench never wrote, so a test cannot pass on memory contents left from simulation start.

Checks
^^^^^^

=====================  ==============================================================================================
Where                  Check
=====================  ==============================================================================================
Event link             the feature engine never holds more than 16 credits; ev_credit is low at edges 0 to 17 and high at edges 18 to 33 after each core reset, and low during the reset
Fire link              fire_valid only while the block holds a fire credit (given at edge 16 or later); fire_data known; no more than 255 credits given
Fires                  each fire equals the model's next fire, in event order and ascending rule number
AHB-Lite               ERROR takes exactly two cycles; hreadyout and hresp known; no data phase longer than 200 hclk cycles; hreadyout high and hresp 0 from the third hclk edge at which hresetn is low
End of a test          EVENTS equals the events taken, FIRES and DROPPED equal the model's, no fire is left, the feature engine holds its 16 credits again
Every wait             a bound with its own message, and a watchdog of 400 us on the whole run
=====================  ==============================================================================================

Runs
----

``design.json`` lists twelve runs. Each starts from power-on with both resets and loads only the table entries it uses, with word 0 of every cluster cleared.

==========================  ==========================================================================================
Run                         Content
==========================  ==========================================================================================
``+test=workload``          2000 events over eight features in all four head banks, every share one word with an entry in every lane, at most one fire for each event, 1% dropped features; prints ``FIGURE event_interval_cycles``
``+test=latency``           single events on an idle block in cluster 0 lane 0, cluster 3 lane 9 and all four clusters; prints ``FIGURE fire_latency_cycles`` (the largest of nine)
``+test=shares``            16-word shares, an empty share, 16 empty words, a share that wraps through word 0, credits withheld and given with gaps
``+test=rules``             two rules in each of the 40 lanes with all eight terms in both groups, set and cleared back to back, then one-word shares in consecutive cycles on the same rules; rising, falling and equal thresholds, rearm 0 and 3, enable 0, empty groups, group and root operators, the band rule in both orders, signed extremes, many fires in one event, then 300 events back to back
``+test=backpressure``      no fire credits at all, then credits running out with words queued and a disable followed at once by an enable
``+test=errors``            register map, every bus error, IDLE and BUSY transfers, an address phase under another slave's wait state, table writes to missing lanes and with high address bits, table writes while enabled, sweeping or busy, dropped events
``+test=core_reset``        core reset in mid-traffic, the first access after each reset, credits at edges 15 and 16, partners one edge apart, two-cycle pulses through and before waiting core transfers
``+test=fabric_reset``      fabric reset in mid-traffic with a core read, a disable and a threshold write cut by it, an address phase two edges into the reset, and accesses at hclk edge 0
``+test=table_reset``       a core reset at each of 16 clk cycles through a threshold write, with the entry judged through events
``+test=reconfigure``       four rounds of disable in mid-traffic, table rewrite and enable, then a disable while an event walks 16 words
``+test=random +seed=1``    random tables within the rules for software, random traffic, credit gaps, reconfiguration, core and fabric resets
``+test=random +seed=2``    the same with another seed
==========================  ==========================================================================================

Directed cases
^^^^^^^^^^^^^^

The cases below name the failing cases of the design review (items 1 to 9 and R1 to R6).

=======  =======================================================================================================  ====================
Case     What the bench does and expects                                                                          Run
=======  =======================================================================================================  ====================
1        A 16-word share in clusters 0 and 1: the top lane fires on every word and lane 0's only entry is in      ``shares``, ``backpressure``
         the last word. Fire credits are withheld for 400 cycles and then given with gaps; every fire leaves in
         order.
2        A band rule (term 0 at least 100, term 1 at most 109) in both entry orders: 95, then 120 gives no fire,  ``rules``
         105 gives one fire, twice over.
3        One-word shares with one fire for about one event in five: the mean interval between events is 1.0.     ``workload``
4        A core read waiting when rst_n falls ends with ERROR, a fabric read stays served, and the first access     ``core_reset``, ``fabric_reset``
         after the core reset gets OKAY no later than 8 hclk periods after clk edge 16. hresetn falls under a
         waiting core read and a disable; the write at hclk edge 0 afterwards is served.
5        Disable in mid-traffic, wait for idle, rewrite thresholds, trees, words and heads, enable: every event     ``reconfigure``, ``random``
         is judged against the tables of the moment it was taken, no credit returns while disabled, and the
         feature engine never holds more than 16 credits.
6        After a core reset the order encoder gives a credit at edge 15 and one at edge 16: CREDITS reads 1, one   ``core_reset``
         fire leaves and the next waits. An event sent at edge 15 is not taken.
8        An empty share, a feature with no share in any cluster, 16 empty words and a full 16-word share.         ``shares``, ``errors``
9        A core reset at each clk cycle from 2 to 17 after the address phase of a threshold write. Whatever the    ``table_reset``
         response, two events on its two terms show the entry wholly old or wholly new; an OKAY means new.
R1       No fire credits: event 0 fires once in cluster 0, then 200 one-word events fire nothing. The ingress      ``backpressure``
         fills; when credits return, all 201 events complete, and 90 more events then fire in every cluster in order.
R3       Credits run out with ladder words queued, CONTROL is written 0 and at once 1: STATUS shows pending,        ``backpressure``
         CONTROL reads 1 and a table write ends with ERROR. Written 0 while pending, the block disables at once.
         When credits return, the sweep runs and the next events are judged from cleared rules.
R4       The feature engine and the order encoder leave reset one edge before and one edge after the block:        ``core_reset``
         CREDITS reads the six credits given and the feature engine holds 16.
R5       A two-cycle rst_n pulse at 8 points through a waiting CONTROL write or STATUS read: every transfer ends,   ``core_reset``
         and CONTROL reads 0 afterwards and still 40 cycles later, so no command runs twice. A core transfer
         that starts 1 to 6 cycles into a pulse ends with ERROR.
R6       hresetn rises at a falling edge of hclk and a DATA1 write has its address phase at the next edge: it is   ``fabric_reset``
         served with at most three wait states and reads back. A core read at edge 0 is served too.
=======  =======================================================================================================  ====================

Running the bench
-----------------

``make bench`` builds the bench in Verilator with the options that sign-off uses and runs every entry of ``design.json``, printing each run's verdict, time and figures. ``make bench-four-state`` runs the same entries in the four-state simulator. The Makefile takes both from ``tb/bench.mk``, and ``tools/`` holds the simulator's own options. A single run can be repeated by hand:

.. code-block:: sh

   build/verif/obj/bench +test=core_reset +period_ns=0.952

Each test takes ``+seed``, and some take a size: ``+events`` (workload), ``+rounds`` (reconfigure), ``+cycles`` (table_reset), ``+phases`` (random) and ``+watchdog_ns``.

The partitions are tested where they stand. ``designs/trg_dispatch.json`` and ``designs/trg_cluster.json`` name the same bench and runs with the instances ``dut.u_dispatch`` and ``dut.u_cluster_0``.

Results
-------

=====================================  ============  ============
Figure                                 Result        Goal
=====================================  ============  ============
event_interval_cycles (workload)       1.000         at most 1.0
fire_latency_cycles (latency)          14            at most 18
=====================================  ============  ============

All twelve runs pass in Verilator, in sign-off's bench check (33 s of simulation in all) and in the four-state simulator.

The benches catch 26 of the 30 mutants drawn over all modules and 18 of the 20 drawn in control logic. The survivors are four per-entry faults of the rule state (a state bit, an entry's clock gate and a read select of rules that no run uses, and a false count bit that only a count above 127 shows), a head-tag bit of one lane's fire FIFO, a fire FIFO write enable that only saves power, and an extra issue credit to cluster 1 after reset that no run shows.

Not covered
-----------

The 32-bit counters are not run to their wrap, a fire credit count of 255 is reached only as a total and not with fires pending, and the scan ports are held at 0. The bench does not measure the 16-period hold of the core reset directly; it sees its effect through the edges at which credits and accesses return.
