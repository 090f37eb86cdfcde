Bradawl-TRG interface
=====================

Bradawl-TRG evaluates compiled trading rules against feature-changed events. An event names a feature and gives its new value. The block looks up the rule terms that depend on that feature, updates each term with hysteresis, re-evaluates the rules whose terms moved, and sends a fire handle for each rule whose result rises while it is armed. This document gives everything that is seen at the block's ports and registers, so that the block can be verified from it alone.

Sizes
-----

================================  =====================================================
Parameter                          Value
================================  =====================================================
``LANES``                          lanes per cluster, 10 (accepted 4 to 10)
Clusters                           4
Rules per lane                     64, so ``4 * LANES * 64`` rules in all (2560)
Terms per rule                     8, in two groups
Features                           1024 (numbers 0 to 1023)
Ingress slots (event credits)      16
Words in one cluster's share       1 to 16
Fire credits held                  at most 255
================================  =====================================================

A rule is numbered ``{cluster[1:0], lane[3:0], index[5:0]}``.

Ports
-----

===============  =====  ==============  ========  ==========================================================
Port             Dir    Width           Clock     Meaning
===============  =====  ==============  ========  ==========================================================
clk              in     1                         core clock, 1.05 GHz
rst_n            in     1               async     core reset, active low
hclk             in     1                         AHB-Lite clock, 400 MHz, asynchronous to clk
hresetn          in     1               async     AHB-Lite reset, active low
ev_valid         in     1               clk       an event is on ev_data
ev_data          in     64              clk       ``{seq[19:0], feature[11:0], value[31:0]}``
ev_credit        out    1               clk       one ingress slot is returned
fire_valid       out    1               clk       a fire handle is on fire_data
fire_data        out    32              clk       ``{seq[19:0], rule[11:0]}``
fire_credit      in     1               clk       the order encoder returns one slot
hsel             in     1               hclk      slave select
haddr            in     12              hclk      byte address within the block's 4 KiB window
htrans           in     2               hclk      transfer type
hwrite           in     1               hclk      write
hsize            in     3               hclk      transfer size
hwdata           in     32              hclk      write data
hready           in     1               hclk      the previous transfer on the bus has ended
hrdata           out    32              hclk      read data
hreadyout        out    1               hclk      this slave ends the current data phase
hresp            out    1               hclk      ERROR when 1
scan_en          in     1               shift     scan shift enable, 0 in functional mode
scan_in          in     38              shift     scan chain inputs
scan_out         out    38              shift     scan chain outputs
===============  =====  ==============  ========  ==========================================================

The value is a signed two's complement number. The scan ports are for production test; in functional mode scan_en must be 0.

Edges and cycles
----------------

All link signals are sampled at the rising edge of clk. "At edge k" means sampled high at that edge. A credit or valid pulse that is high at n consecutive edges counts n times. Event processing does not need hclk, which may stop while no AHB-Lite transfer is in flight.

Core reset
----------

rst_n must stay low for at least two clk periods. From the third rising edge of clk after rst_n falls, the block ignores ev_valid and fire_credit and holds ev_credit and fire_valid low, until the edges that the table below gives. A pulse of the minimum is sampled low at two edges, so for it this third edge is edge 0. While the hclk domain sees the core reset, every AHB transfer to a core register ends with ERROR (section AHB-Lite slave).

Edge 0 is the first rising edge of clk at which rst_n is sampled high. Because rst_n is asynchronous, this edge can be one period later than the edge that follows its rise, so two parties that share rst_n can leave reset one edge apart.

================================  ==========================================================
Edge                              What happens
================================  ==========================================================
0 to 15                           ev_valid and fire_credit are ignored
16                                the core reset has ended; ev_valid and fire_credit are taken from this edge on
18 to 33                          ev_credit is high at each edge, returning the 16 ingress slots
================================  ==========================================================

The feature engine and the order encoder share rst_n. Each partner must send its first event or fire credit no earlier than edge 18, two edges after the reset ends, so that no transfer is lost when the two sides leave reset one edge apart.

A core reset alone does the following:

- the instrument is disabled (CONTROL.ENABLE reads 0),
- every queue is emptied and the events and fires in flight are lost,
- the fire credits held drop to 0 and the 16 ingress slots are returned again as above,
- the EVENTS, DROPPED and FIRES counters are cleared,
- the head, dependency, threshold and tree tables keep their contents,
- the rule state keeps no meaning until the next enable clears it,
- an AHB transfer to a core register that is waiting ends with ERROR, or with OKAY if the core answered it before the hclk domain saw the reset.

The block holds its core reset for at least 13 clk periods (12.4 ns) after rst_n is seen low, longer than four hclk periods, so that a short pulse on rst_n is always seen in the hclk domain as well.

Event link
----------

The feature engine may send an event (ev_valid high for one edge, with ev_data) only while it holds a credit. It holds none after a reset and gains one at each edge at which ev_credit is high. Each event uses one credit. An event sent without a credit is outside this specification.

The block keeps events in a 16-slot ingress FIFO. The walker takes the oldest event from the FIFO while the instrument is enabled, and the block returns one credit for each event taken. ev_credit is high at no more than one edge per event taken plus the 16 after reset, so the feature engine never holds more than 16 credits. Credits that are due in the same period are returned at consecutive edges.

While the instrument is disabled, the walker takes no event. Events that arrive on credits already given wait in the FIFO and no credit is returned until the instrument is enabled again.

An event whose feature number is 1024 or more (``feature[11:10]`` not zero) is taken, counted in DROPPED and discarded. Its credit is returned and it causes no fire.

Fire link
---------

The block sends a fire handle (fire_valid high for one edge, with fire_data) only while it holds a fire credit. It holds none after a reset, gains one at each edge from edge 16 on at which fire_credit is high, and uses one for each fire handle. The order encoder must not give more than 255 credits beyond the fires it has received. fire_data is ``{seq[19:0], rule[11:0]}``, where seq is the sequence number of the event that caused the fire.

Fire handles leave in event order (the order in which the walker took the events). The fires of one event leave in ascending rule number. Fires are never dropped: when credits run out, fires wait, the block stops admitting work, the ingress FIFO fills and ev_credit stops.

In the late-change revision the order encoder is moved north, and the fire link's pins stand on the east half of the north edge. fire_valid and fire_data then have an output delay of 475 ps, and fire_credit gets an input delay of 475 ps as well, in place of the base's 360 ps. The credit comes back from the order encoder over the same longer wire that carries the fires, so it can arrive as late as they may. A layout that meets 475 ps also meets 360 ps, so the stricter figure serves whichever the order encoder needs. The other budgets of the fire link are those of the base (Timing constraints, section Ports of the top).

Tables
------

Software writes four tables through AHB-Lite while the instrument is disabled. The tables have no reset and keep their contents through both resets.

Head table
  One 64-bit entry per feature (0 to 1023). Cluster c uses bits ``16c+15`` to ``16c``, as ``{unused[1:0], count[3:0], start[9:0]}``. The feature's share for cluster c is the ``count + 1`` dependency words from word ``start`` upward. Addresses wrap from 1023 to 0.

Dependency table
  1024 words per cluster. Lane k of a word is bits ``11k+10`` to ``11k``, as ``{valid, hold, rule[5:0], term[2:0]}``. Bits above ``11 * LANES - 1`` are ignored. A cluster with no terms for a feature points at word 0, and software must keep word 0 of every cluster all zero.

Threshold table
  One table per lane, 256 words of 128 bits. Word ``{rule[5:0], term[2:1]}`` holds two terms: term ``t`` with ``t[0] = 0`` in bits 63 to 0 and with ``t[0] = 1`` in bits 127 to 64. Each 64-bit half is ``{set[31:0], clear[31:0]}``, both signed.

Tree table
  One table per lane, 64 words of 28 bits, one per rule:

  ===========  =====  ===================================================================
  Field        Bits   Meaning
  ===========  =====  ===================================================================
  used         7:0    term t takes part in the tree when bit t is 1
  group        15:8   term t belongs to group 1 when bit t is 1, else to group 0
  group_op     17:16  bit g is the operator of group g: 0 AND, 1 OR
  root_op      18     operator between the two groups: 0 AND, 1 OR
  rearm        26:19  false evaluations after a fire before the rule is armed again
  enable       27     the rule may fire
  ===========  =====  ===================================================================

Rules for software
^^^^^^^^^^^^^^^^^^

The block relies on the following, and its behaviour is not specified where software breaks them:

- each cluster's share is 1 to 16 words, and word 0 of every cluster is all zero,
- within one feature's share, the entries of one lane are in ascending rule index, so that a lane's fires for one event are found in rule order,
- every entry of a rule in one share except the last has ``hold`` set.

Rule evaluation
---------------

Each rule has a state of 18 bits: the eight term bits, the result, armed, and an 8-bit count of false evaluations. The state has no reset. Each enable clears it to term bits 0, result 0, armed 1 and count 0 before the first event is taken.

For an event with value v, every valid entry of the feature's share updates one term of one rule, in the order of the words and, within a word, independently per lane. Entries are applied one after another, so an entry sees every change made by the entries before it, also when two entries of the same rule come in consecutive words.

Term update
  A term is rising when ``set >= clear`` (signed), and falling otherwise. A rising term is set when ``v >= set`` and cleared when ``v < clear``. A falling term is set when ``v <= set`` and cleared when ``v > clear``. Otherwise it keeps its value. With ``set == clear`` a rising term is simply ``v >= set``.

Held entry
  An entry with ``hold`` set updates its term bit and nothing else.

Evaluation
  An entry without ``hold`` updates its term bit and then evaluates the rule. Each group combines its used terms with its operator (AND: all set, OR: any set). A group with no used term is left out. With both groups present, the result is the two groups combined by root_op; with one present, it is that group; with none, the result is 0.

Fire and rearm
  The rule fires when the new result is 1, the old result is 0, the rule is armed and ``enable`` is 1. Firing clears armed and the count. While the rule is not armed, each evaluation with a new result of 0 adds one to the count, and when the count reaches ``rearm`` the rule is armed again and the count cleared. A rearm value of 0 is taken as 1. The new result is stored at every evaluation.

A rule with ``enable`` at 0 is updated in the same way but never fires, so it never leaves the armed state.

Because only the last entry of a rule in one share evaluates it, a rule fires at most once for each event.

Control and status
------------------

The instrument has four states, which STATUS shows:

==========  =============================================================================
State       Meaning
==========  =============================================================================
disabled    the walker takes no event; tables may be written when the block is also idle
pending     an enable has been written; the block waits until it is idle
sweeping    the rule state of every rule is being cleared
enabled     the walker takes events
==========  =============================================================================

Writing CONTROL.ENABLE = 1 while disabled moves to pending. When the block is idle it starts the sweep, and when the sweep ends it is enabled. Writing 1 in any other state has no effect. Writing 0 while enabled or pending disables the instrument at once, but an event whose words are being issued is finished. Writing 0 while sweeping lets the sweep finish and then disables. The block is idle when no event is being walked and no word, fire or fire handle is anywhere between the walker and the fire port. Events waiting in the ingress FIFO do not count. Fires waiting for fire credits do count, so with no fire credits the block may never become idle. While sweeping, IDLE may read either value.

The cycle in which the walker takes an event from the ingress FIFO is not specified. While the instrument is enabled, a STATUS read that shows IDLE therefore cannot tell an event still waiting in the ingress FIFO from one the walker took a few cycles before, and the block may show either. Software must not depend on that order, and has no need to: events can arrive at any time while the instrument is enabled, so IDLE read then says nothing about a given event. IDLE is used after CONTROL.ENABLE has been written 0, to learn when the tables may be written. The walker takes no event once that write has ended with OKAY, and a TABLE write that still finds the block busy ends with ERROR and writes nothing, so you can simply retry it.

AHB-Lite slave
--------------

The slave takes a transfer when hsel, hready and ``htrans[1]`` are 1 at an edge of hclk (NONSEQ or SEQ). IDLE and BUSY transfers get a zero-wait OKAY. Only 32-bit transfers (``hsize = 2``) at word-aligned addresses are taken. Any other size or alignment, an address outside the map, and a write to a read-only register end with ERROR and change nothing. The ERROR response takes two cycles (hresp high with hreadyout low, then hresp high with hreadyout high).

Registers in the fabric domain answer with no wait state. Registers in the core domain are reached through a request and acknowledge handshake, and hreadyout stays low until the core has answered, which takes at most 18 hclk cycles at the rated clocks. Such a transfer ends with ERROR when the core is in reset, as seen from the hclk domain, at its start or at any time before it is answered. The hclk domain sees the core reset within four hclk periods (10 ns) of the fall of rst_n.

==============  ==========  ======  ======  ==============================================================
Address         Name        Access  Domain  Contents
==============  ==========  ======  ======  ==============================================================
0x000           ID          RO      fabric  0x54524701
0x004           CONTROL     RW      core    bit 0 ENABLE, which reads 1 while pending, sweeping or enabled
0x008           STATUS      RO      core    bit 0 ENABLED, bit 1 IDLE, bit 2 SWEEPING, bit 3 PENDING
0x00C           EVENTS      RO      core    events taken by the walker, dropped ones included
0x010           DROPPED     RO      core    events dropped for a feature number of 1024 or more
0x014           FIRES       RO      core    fire handles sent
0x018           CREDITS     RO      core    bits 7:0 fire credits held
0x020 to 0x02C  DATA0 to 3  RW      fabric  staging words of a table write, DATA0 holds bits 31:0
0x030           TABLE       WO      core    starts a table write, reads 0
==============  ==========  ======  ======  ==============================================================

The counters are 32 bits wide, wrap, and are cleared by the core reset. DATA0 to DATA3 are cleared by the AHB-Lite reset. Unused bits read 0 and writes to them are ignored.

A write to TABLE writes one table entry from DATA0 to DATA3:

=======  ========  ========================================================================
Bits     Field     Meaning
=======  ========  ========================================================================
31:30    table     0 head, 1 dependency, 2 threshold, 3 tree
29:28    cluster   cluster of a dependency, threshold or tree write
27:24    lane      lane of a threshold or tree write
9:0      address   feature (head), word (dependency), ``{rule, term[2:1]}`` (threshold), rule (tree)
=======  ========  ========================================================================

The head entry is ``{DATA1, DATA0}``, the dependency and threshold words are ``{DATA3, DATA2, DATA1, DATA0}`` and the tree word is ``DATA0[27:0]``. Address bits above a table's size are ignored. A TABLE write ends with ERROR and writes nothing when the instrument is not disabled, when the block is not idle, when the core is in reset, or when the lane of a threshold or tree write is ``LANES`` or more. A TABLE write ends with OKAY only once the entry has been written, so a later core reset cannot lose it. One that a core reset interrupts ends with ERROR, and the entry is then either written whole or left as it was.

AHB-Lite reset
--------------

hresetn must stay low for at least two hclk periods. hreadyout is high and hresp is 0 at every rising hclk edge from the third after hresetn falls until it rises. Edge 0 of hclk is the first rising edge at which hresetn is sampled high. A transfer whose address phase is at edge 0 or later is taken and served as above: the slave holds hreadyout low in its data phase until its own reset has ended, which takes at most three hclk periods.

A reset of the AHB-Lite domain alone leaves event processing running and clears DATA0 to DATA3. A core register transfer that was in flight when hresetn fell is either carried out whole or not at all, and the next transfer after the reset is served normally.

Requests that meet
------------------

=====================================================  ===================================================================
Case                                                   Outcome
=====================================================  ===================================================================
Two terms of one rule in consecutive words             the second entry sees the state written by the first
Two entries of one rule and term in one share          applied in share order
Two fires in one event                                 sent in ascending rule number, in one or more cycles
Fires of different events                              sent in event order
TABLE write while enabled, pending or sweeping         ERROR, nothing written
TABLE write while disabled but not idle                ERROR, nothing written
Any core register transfer during a core reset         ERROR
Core transfer waiting when the core reset begins       ERROR, or OKAY if the core answered it before the hclk domain saw the reset. The command takes effect whole or not at all.
Transfer at edge 0 after hresetn rises                 served normally, after wait states
Core transfer soon after the core reset ends           ERROR until the hclk domain sees the core out of reset (at most 8 hclk periods after clk edge 16), then served normally
Event or fire credit at clk edge 15 after rst_n rises  ignored
Event or fire credit at clk edge 16 after rst_n rises  taken
No fire credits held                                   fires wait; no fire is lost; ev_credit stops once the ingress is full
16 event credits outstanding                           the feature engine must wait; the block never returns a 17th
CONTROL.ENABLE written 1 while work is in flight       the enable waits (pending) until the block is idle, then sweeps
=====================================================  ===================================================================

Latency and throughput
----------------------

Without contention (enabled, empty ingress FIFO, nothing in flight, fire credits held), the first fire handle of an event whose shares are each one word is on fire_data at most 18 clk edges after the edge at which its ev_valid is sampled. With longer shares the first fire can wait until its cluster has seen the event's last word, because the last fire of each cluster carries the done mark. When every cluster's share is one word and each event fires at most once, the block takes one event at every edge.
