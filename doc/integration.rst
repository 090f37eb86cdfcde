Integration notes
=================

Bradawl-TRG is delivered as one hard block, ``trg_top``, of 620.19 x 372.60 um in ASAP7. It takes events
from the feature engine on its west edge, sends fire handles to the order encoder from its fire port,
and is programmed over AHB-Lite from its south edge. Inside it are the dispatch partition and four copies
of the cluster partition, each a hardened block of its own, and the top's own logic in the channels
between them. It runs its core at 1.05 GHz on ``clk`` and its register interface at 400 MHz on ``hclk``.

Every figure below names the run that made it, and a run named by a commit was built from that commit. The
base's views come from one ``make signoff`` run in a clean checkout of de92a51, and the late change's from its
layout made again at 28314e3 in the same build folder (run record "Sign-off of the repaired core reset").

Revisions
---------

Two revisions of the block are handed off. They share the RTL of commit 31d05ce, the outline, the
partitions, the clock tree and every pin but those of the fire link.

=============  ==============================================================  ==============================
Revision       What it is                                                      Views
=============  ==============================================================  ==============================
base           the block as ``make`` builds it from the repository             ``build/views/base/``
late change    an ECO on the base's routed top: the fire link's pins move to   ``build/views/eco/``
               the north edge at its east end with the cells between each pin
               and its register, the registers stay on their clock leaves,
               and paths are repaired in place. The partitions are the base's
=============  ==============================================================  ==============================

The late change follows two changes outside the block. The feature engine no longer registers its
outputs, so events arrive later, and the order encoder moves north, so the fire link's budgets grow
(section Port budgets). You should use the late change if your floorplan puts the order encoder north
of the block, and the base otherwise.

Pins
----

Pins are on M4 and M5, with two fire pins of the base on M6. Positions are in um from the die's
south-west corner (run record "Core reset repair", section Other results). The abstract of each revision
(``trg_top.lef``) holds the exact shapes.

==================================  =====  =======  ==============================  ==============================
Ports                               Edge   Layer    Base                            Late change
==================================  =====  =======  ==============================  ==============================
ev_valid, ev_data[63:0], ev_credit  west   M4       y 161.77 to 180.37              as the base
fire_valid, fire_data[31:0]         east   M4, M6   y 312.68 to 315.66              north, M5, x 605.63 to 612.88
fire_credit                         east   M6       y 312.72                        north, M5, x 613.64
AHB-Lite, hclk, hresetn             south  M5       x 12.97 to 102.73               as the base
rst_n, scan_en, clk                 south  M5       x 131.34, 131.24, 139.50        as the base
scan_in[37:0], scan_out[37:0]       south  M5       x 12.88 to 608.03               as the base
VDD, VSS                            top    M9       29 straps each, 1.6 um wide,    as the base
                                                    21.6 um apart, full height
==================================  =====  =======  ==============================  ==============================

The block routes M1 to M7 inside its outline and blocks every layer up to M9 in its abstract, so a chip
route may not cross it. Its supply straps on M9 take the chip's bumps directly.

Port budgets
------------

The block is timed against these port delays. An input delay is the time after the clock edge at which
your data reach the pin, and an output delay the time that your side needs before the next edge. Every
minimum delay is 0 ps. The budgets count from the mean clock arrival at the block's registers (section
Clocks), and each input is driven by a ``BUFx4_ASAP7_75t_R`` in the constraints.

=============================================  =====  ================  ================  =====
Ports                                          Clock  Base, in / out    Late change       Load
=============================================  =====  ================  ================  =====
ev_valid, ev_data in, ev_credit out            clk    380 / 380 ps      495 / 380 ps      5 fF
fire_credit in, fire_valid, fire_data out      clk    360 / 360 ps      475 / 475 ps      5 fF
AHB-Lite requests in, responses out            hclk   1.0 / 1.0 ns      as the base       10 fF
scan_en, scan_in[36:0] in, scan_out[36:0] out  clk    380 / 380 ps      as the base       10 fF
scan_in[37] in, scan_out[37] out               hclk   380 / 380 ps      as the base       10 fF
every port in scan shift                       own    2.0 / 2.0 ns      as the base       10 fF
rst_n, hresetn                                 none   asynchronous      as the base
=============================================  =====  ================  ================  =====

In scan shift both clocks run at 10 ns and scan_en is held at 1. In the functional mode scan_en must be 0.

Measured on the flat block with each level's extracted parasitics, the base keeps +201.7 ps of setup
slack on ev_credit and +323.2 ps on the fire outputs at SS (``make check-timing-model`` in the run of
de92a51). The late change keeps +116.5 ps on the event inputs, +80.8 ps on
fire_credit, +115.8 ps on the fire outputs and +201.7 ps on ev_credit against its budgets (``make
TIMING_REVISION=eco check-timing-model`` on its layout of 28314e3, at e2ebb55).

Clocks
------

=====  =================  ============  =================  ================  ==========
Clock  Functional period  Shift period  Setup uncertainty  Hold uncertainty  Pin
=====  =================  ============  =================  ================  ==========
clk    952 ps (1.05 GHz)  10 ns         30 ps              10 ps             south edge
hclk   2.5 ns (400 MHz)   10 ns         30 ps              10 ps             south edge
=====  =================  ============  =================  ================  ==========

clk and hclk are asynchronous to each other. Every crossing between them is inside the block and is
synchronized there, so you need not relate them.

The block's own clock tree runs from the clk pin to every register and SRAM, through the partitions. The
port budgets assume that the feature engine's and the order encoder's port registers are clocked at the
block's mean register arrival, so your chip's tree must deliver their clock that long after it delivers
the block's clk pin. The insertion delay from the clk pin at the slow corner (SS, 0.63 V, 100 C) and the
fast corner (FF, 0.77 V, 25 C):

===============================================  ==================  ==================  =============
Figure                                           SS                  FF                  Run
===============================================  ==================  ==================  =============
latest register or SRAM, and skew                479.3 ps, 69.8 ps   313.9 ps, 62.2 ps   de92a51
the top's own 1,508 registers                    409.5 to 442.1 ps   252.5 to 285.4 ps   de92a51
the dispatch's registers and SRAMs               441.9 to 472.3 ps   278.5 to 313.5 ps   de92a51
the clusters' registers and SRAMs                411.7 to 479.3 ps   251.6 to 313.9 ps   de92a51
reference register of the port budgets, late     441.5 ps            275.3 ps            de92a51
and early, with the 5% derate                    and 383.4 ps        and 240.8 ps
late change, latest register and skew            479.3 ps, 69.8 ps   313.9 ps, 62.2 ps   28314e3
===============================================  ==================  ==================  =============

The arrivals are from ``make check-clock-tree`` in the run of de92a51 and ``make check-eco-clock-tree`` on
the late change of 28314e3 (run record "Sign-off of the repaired core reset"). The reference register's arrival is the difference between
the flat block's and the model's input arrival at the event link, from ``make check-timing-model`` in the
same run. The run record "Top timing models against flat timing" describes that comparison. The limits are
640 ps of insertion and 120 ps of skew. The late change keeps the base's clock tree and leaves the fire port
registers where the base placed them.

The hclk tree is small: its reference register is reached 88.1 ps after the hclk pin at SS, by the same
comparison at the AHB-Lite inputs (de92a51).

Resets
------

rst_n resets the core and hresetn the AHB-Lite slave. Both are asynchronous and active low. rst_n clears a
two-stage synchronizer of clk at once, and hresetn enters a two-stage synchronizer of hclk. The
constraints bound rst_n to the clear pins of its synchronizer and hresetn to the first stage of its own at
952 ps, and drop their hold checks, so you need not time them beyond that bound.

Hold rst_n low for at least two clk periods and hresetn for at least two hclk periods. From the third
rising clk edge after rst_n falls, the block ignores ev_valid and fire_credit and holds ev_credit and
fire_valid low. The core then leaves reset as follows, with edge 0 the first rising edge of clk at which
rst_n is sampled high:

===========  ======================================================================
clk edge     What happens
===========  ======================================================================
0 to 15      ev_valid and fire_credit are ignored
16           the core reset has ended, and ev_valid and fire_credit are taken from here
18 to 33     ev_credit is high at each edge, returning the 16 event credits
===========  ======================================================================

Because rst_n is asynchronous, edge 0 can fall one period later than the edge that follows its rise. The
feature engine and the order encoder share rst_n with the block, so each must send its first event or
fire credit no earlier than edge 18. The block holds its core reset for at least 13 clk periods (12.4 ns)
after it sees rst_n low, so a short pulse also reaches the hclk domain. A core register transfer on
AHB-Lite ends with ERROR until the hclk domain sees the core out of reset, at most 8 hclk periods after
edge 16. After hresetn rises, the slave holds hreadyout low in the data phase of the first transfer until
its own reset has ended, at most three hclk periods.

Link credits after reset
------------------------

Both links are plain credit links: the sender sends one word for each credit it holds.

- Event link: the feature engine holds no credit after a reset and gains one at each edge at which
  ev_credit is high. The block returns the 16 ingress slots at edges 18 to 33, and one more for every
  event it takes afterwards, so the feature engine never holds more than 16.
- Fire link: the block holds no fire credit after a reset and gains one at each edge from edge 16 on at
  which fire_credit is high. The order encoder may give at most 255 credits beyond the fires it has
  received. Fires wait while the block holds no credit, and none is dropped.

A core reset empties every queue and loses the events and fires in flight, and both credit counts start
again as above. An AHB-Lite reset alone leaves both links running.

AHB-Lite
--------

The slave takes a transfer when hsel, hready and ``htrans[1]`` are high at an edge of hclk. It takes only
32-bit transfers at word-aligned addresses. Any other size or alignment, an address outside the map and a
write to a read-only register end with a two-cycle ERROR. Registers in the fabric domain answer with no
wait state. A transfer to a register in the core domain holds hreadyout low for at most 18 hclk cycles while
the core answers, at both grades, with any delay that the constraints allow on the crossings between hclk and
clk, and also when its address phase is at the edge that ends another core transfer. The count within that
bound depends on the transfer's kind, on the transfer or AHB-Lite reset just before it, on the phase of the
two clocks and on the crossing delays, so design to the bound alone. The longest is a threshold TABLE
write at edge 0 after an AHB-Lite reset (run record "Bound of a core register transfer"). The block decodes a
4 KiB window (haddr[11:0]).

==============  ==========  ======  ======  ===========================================================
Address         Register    Access  Domain  Contents
==============  ==========  ======  ======  ===========================================================
0x000           ID          RO      fabric  0x54524701
0x004           CONTROL     RW      core    bit 0 ENABLE
0x008           STATUS      RO      core    bit 0 ENABLED, bit 1 IDLE, bit 2 SWEEPING, bit 3 PENDING
0x00C           EVENTS      RO      core    events taken, dropped ones included
0x010           DROPPED     RO      core    events dropped for a feature number of 1024 or more
0x014           FIRES       RO      core    fire handles sent
0x018           CREDITS     RO      core    bits 7:0 fire credits held
0x020 to 0x02C  DATA0 to 3  RW      fabric  staging words of a table write
0x030           TABLE       WO      core    starts a table write from DATA0 to DATA3
==============  ==========  ======  ======  ===========================================================

The tables are written only while the block is disabled and idle. The field layout of TABLE and of each
table entry is given in the interface specification (Bradawl-TRG interface, sections Tables and AHB-Lite
slave).

Scan
----

The block has 38 scan chains, with 78,769 scan flops in all and 2,327 in the longest (``make check-scan-shift``
in the run of de92a51). Each chain has its own scan_in and scan_out bit. Chains 0 to 36 are clocked by clk and
chain 37 by hclk, and scan_en selects every flop's scan input. A chip's scan controller shifts at 10 ns on
both clocks (section Port budgets).

========  ==========================  =====  ======================================================
Chains    Level                       Clock  scan_in and scan_out pins on the south edge
========  ==========================  =====  ======================================================
0 to 7    cluster 0                   clk    in: spine channel, out: column channel
8 to 15   cluster 1                   clk    in: column channel, out: east strip
16 to 23  cluster 2                   clk    in: spine channel, out: column channel
24 to 31  cluster 3                   clk    in: column channel, out: east strip
32, 33    dispatch                    clk    under the dispatch
34        top, first core chain       clk    under the dispatch
35        top, merge queues           clk    column channel
36        top, fire port              clk    east strip
37        top, AHB-Lite slave         hclk   under the dispatch
========  ==========================  =====  ======================================================

The spine channel lies at x 133.5 to 145.4 um, the column channel at x 369.3 to 381.2 um and the east
strip from x 605.1 um (Floorplan, section Top). scan_en is on the south edge at x 131.24 um.

Power
-----

The block has one supply, VDD, and its ground, VSS, on the M9 straps listed under Pins. Sign-off feeds it
from 144 bumps of each net, 16 x 9 over the die, 16 um wide and 40 um apart, with the VSS bumps half a
pitch off the VDD bumps in both directions (``signoff/trg_top.bumps.toml``, written by ``make bumps`` at
commit 483ae9a). Place your bumps on the same straps at the same pitch or finer.

The currents below are sign-off's power divided by 0.70 V, the supply to which sign-off's drop figures
refer (its 33.7 mV is 4.81%). Each rail, VDD and VSS, carries the same current.

==========================  ===========  ============  ===================================================
Part                        Power        Current       Run
==========================  ===========  ============  ===================================================
the whole block             526.0 mW     751 mA        the top's whole sign-off (de92a51)
one cluster                 103.4 mW     148 mA        the cluster's whole sign-off (de92a51)
the dispatch                108.7 mW     155 mA        the dispatch's whole sign-off (de92a51)
the top's own logic         3.8 mW       5 mA          the block less four clusters and the dispatch
one bump, shared evenly     5.2 mA                     751 mA over 144 bumps
==========================  ===========  ============  ===================================================

The SRAMs draw almost all of it. Sign-off's static drop inside the partitions is 0.58% on VDD and 0.76% on
VSS in the cluster, and 0.37% and 0.30% in the dispatch, against their 1.0% (de92a51). In the top's grid it
is 1.07% on VDD and 0.91% on VSS against its 2.0%, solved with each partition's current spread over its
supply pins (project checks, section Top grid drop, de92a51). Sign-off's own check of the top reads 4.81% and
4.36% and stays open (section Open items).

Views
-----

``make views`` collects the base revision into ``build/views/base/`` and ``make views-eco`` the late
change into ``build/views/eco/``. Each revision has a folder for each level, with the same file names in
both revisions, so that you can swap one revision for the other by its folder. The late change's
partitions are copies of the base's. ``make views-eco`` fails, naming each missing file, until the late
change is built.

==========================  ==========================================================================
File in ``LEVEL/``          Contents
==========================  ==========================================================================
``LEVEL.gds``               the merged layout, with the partitions inside the top
``LEVEL.lef``               the abstract: outline, pins and blocked layers
``LEVEL.lib``               the timing model at SS
``LEVEL_typical.lib``       the timing model at the typical corner
``LEVEL_fast.lib``          the timing model at FF
``LEVEL.v``                 the final netlist, without filler, tap and decap cells
``LEVEL.spef``              the parasitics extracted from the routed level
``LEVEL.func.sdc``          the functional constraints
``LEVEL.shift.sdc``         the scan shift constraints
``LEVEL.signoff.json``      the level's sign-off report
``LEVEL.signoff.txt``       a summary of the report, and whether the run read the files of these views
``sources.txt``             the build file and stamp that each view was copied from
==========================  ==========================================================================

Each timing model is written in a session of its own with only its own corner loaded. The top's SDC
files source the sign-off command's helper (``/opt/signoff/sdc.tcl``) for their port delays, so a tool
that reads them needs that file too. The SPEF is one extraction with the platform's single RC corner and
serves every timing corner.

Note the following when you time the block by its model instead of its netlist:

- Derate the model's delay arcs with the block's 5% on-chip variation (``set_timing_derate
  -cell_delay``), and leave its setup and hold arcs alone: they already hold it. With that, the base's
  models agree with flat timing within -4.9 to +5.3 ps over 3,132 port checks, both modes and all corners
  (``make check-timing-model`` in the run of de92a51), and the late change's within the same -4.9 to
  +5.3 ps (``make TIMING_REVISION=eco check-timing-model`` on its layout of 28314e3). The run record "Top
  timing models against flat timing" describes the comparison.
- The model has no registers, so the block's own constraints count its port delays from the clock pin
  instead of the mean register arrival, 441.5 ps earlier at SS (section Clocks). Give the port delays
  from your partner registers' clock in your own constraints.
- The models leave out the exceptions given with ``-through`` or ``-to``, so rst_n and hresetn have no
  timing arc. Bound them to 952 ps yourself if your flow needs them timed.

The SRAM cells in the GDS are empty, because the kit's SRAMs are abstracts only (``fakeram_256x128``,
``fakeram_256x64`` and ``fakeram7_64x28``). Your chip's GDS must supply their layout.

1200 MHz grade
--------------

The 1200 MHz grade is the base revision built again with clk at 833 ps (1.2 GHz). It has the base's
outline, pins, supply straps and bumps, and the same port budgets in ps, so it drops into the same place
on your chip. Only the differences from the base are listed here. ``make views-grade`` collects its views
into ``build/views/grade_1200/``, with the same folders and file names as the base's (section Views).

=====================================  ====================================  ====================================
Item                                   Base                                  1200 MHz grade
=====================================  ====================================  ====================================
clk period                             952 ps                                833 ps
hclk period, scan shift period         2.5 ns, 10 ns                         as the base
port budgets (section Port budgets)    in ps, as listed                      as the base
first fire after an event              14 cycles                             14 cycles (16.8 ns at 1.2 GHz)
event interval                         1.0 cycle                             1.0 cycle
clock insertion, skew at SS            479.3 ps, 69.8 ps (de92a51)           515.3 ps, 64.0 ps (de92a51)
clock insertion, skew at FF            313.9 ps, 62.2 ps (de92a51)           337.8 ps, 51.7 ps (de92a51)
power, whole block                     526.0 mW (de92a51)                    599.1 mW (de92a51)
power, one cluster and the dispatch    103.3 mW and 108.7 mW (de92a51)       117.7 mW and 123.9 mW (de92a51)
cells, SLVT and LVT share              247,310; 1.6% and 4.1% (de92a51)      251,136; 4.7% and 7.3% (de92a51)
=====================================  ====================================  ====================================

The grade adds no cycle of latency, since its RTL is the base's and no link gained a register stage. Its
timing models are written at 833 ps, and its functional constraints (``trg_top.func.sdc`` in the grade's
``trg_top/`` folder) read the grade's budgets from ``grade_1200.tcl`` beside them, so copy both together.
The crossings between clk and hclk are bounded to one core period, 833 ps; bound rst_n and hresetn to 833
ps if your flow needs them timed.

Sign-off's own IR check of the grade's top reads 5.48% and 4.96%, for the same reason as the base's (section
Open items). The top grid's own check reads 1.22% and 1.03% against the top's 2.0% with the grade's
partition power, and each rail drops 1.88% and 1.90% of the 3% with the worst partition's own drop.

Open items
----------

These items are open in ``signoff/pending`` for the top of both revisions:

- IR drop of the top, VDD and VSS: sign-off draws each partition's whole current at nodes at its centre x
  and reads 4.81% and 4.36% against 2.0% (release run of 91f3762). They are listed as tool items, and the
  top grid drop above stands in for them. Because of them the top and the late change end SIGNOFF OPEN,
  and SIGNOFF FAIL at ``--release``; the cluster and the dispatch end SIGNOFF PASS at both.

Also open:

- The top's equivalence proof treats the reference's undefined values as don't care (a read past the
  seven entries of each merge queue's store, which the pointer never reaches).
