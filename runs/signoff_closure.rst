Whole sign-off on the layouts of a9cf530
========================================

The partition grid of a9cf530 joins the SRAM straps to the SRAMs' M4 bars with the kit's VIA45, one at each
crossing (``runs/top_drc_m4.rst``). Both partitions and the top were rebuilt on it, and each level had a
whole sign-off run, one at a time and the partitions first, in a clean checkout of 6d65ad0 (the layouts'
sources are those of a9cf530; the commits between them add records, reports and the late change's
configuration). Each run wrote its figures with ``--record``. Excerpts of each report, with every check's
status and the worst paths, are in ``runs/signoff/``, written by ``scripts/excerpt_signoff.py``.

The locked limits now hold each level's outline of RTL freeze as a goal on ``die_area_um2``, and every
level meets it.

Partitions
----------

.. code-block:: text

   trg_cluster   PASS  ir     drop/VDD 0.575 % (at most 1), 4.02 mV at g_lane[2].u_lane.u_tree.u_macro
                              drop/VSS 0.763 % (at most 1), 5.34 mV at g_lane[1].u_lane.u_tree.u_macro
                 PASS  goals  die_area_um2: 40380 (at most 40380)
                 SIGNOFF PASS trg_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   trg_dispatch  PASS  ir     drop/VDD 0.36957 % (at most 1), 2.59 mV at clkbuf_leaf_57_clk
                 PASS  goals  die_area_um2: 44408 (at most 44409)
                 SIGNOFF PASS trg_dispatch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The single VIA45 at each SRAM bar raised the cluster's worst drop from 0.36% to 0.76% (VSS), at the tree
SRAMs, as the regrid before the rebuild had predicted. The dispatch's worst points are clock buffers, away
from its SRAMs, and its drop fell from 0.52% to 0.37% with the new placement.

========================  ==================  ==================  ==================  ==================
Figure                    Cluster, b3f2569    Cluster, a9cf530    Dispatch, b3f2569   Dispatch, a9cf530
========================  ==================  ==================  ==================  ==================
Setup slack (SS)          +44.3 ps            +49.1 ps            +27.9 ps            +30.5 ps
Hold slack (FF)           +11.3 ps            +10.4 ps            +8.9 ps             +6.8 ps
IR drop, VDD and VSS      0.32%, 0.36%        0.58%, 0.76%        0.52%, 0.49%        0.37%, 0.30%
Power (TT, workload)      103.3 mW            103.4 mW            108.7 mW            108.7 mW
Mutants, all and control  100%, 90%           100%, 90%           96.7%, 100%         96.7%, 100%
Lines and branches        100%, 100%          100%, 100%          100%, 100%          100%, 100%
Verdict                   SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
========================  ==================  ==================  ==================  ==================

The dispatch's worst hold path is an input port path (``table_data[18]`` to
``u_command.command_data[18]``), timed with the budget's minimum input delay of 0 ps. In flat timing the
top's wiring adds to it, and the worst path from the top into the dispatch keeps 39.5 ps at FF
(``doc/constraints.rst``, section Hold margin). The cluster's worst is a register into an SRAM's address.

The mutant figures are those of the design's own bench, which these runs used. The partition benches and
the rule-entry sweep were added afterwards as extra benches (``runs/mutant_survivors.rst``,
``runs/rule_sweep.rst``). With them, sign-off's mutant check caught 30 of 30 and 20 of 20 at every level
(``--only mutants`` at 36fe693). These whole runs did not include them.

Top
---

The top's first whole run on these layouts passed every check but one and ended SIGNOFF FAIL on the
pending row of the old DRC item. The deck had found no marker beyond the stock rules, but the row was
taken out of ``signoff/pending`` (57e1f29) only after the run had started, and sign-off fails a row under
which nothing fails:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 6645 s
           fail pending/rule/M4.W.3: nothing fails under the pending row trg_top:drc:rule/M4.W.3: remove the row

The run was made again on the same layouts and configuration with the pending rows of 57e1f29, alone on
the machine at 14 cores (1 h 26 min), and ended SIGNOFF OPEN with only the IR tool items open:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 914 s
           fail drop/VDD: 4.812 % (at most 2), 33.7 mV at u_cluster_0 (257.382, 280.617) [open: tool: ...]
           fail drop/VSS: 4.3564 % (at most 2), 30.5 mV at u_cluster_3 (493.166, 92.367) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 912 s
   PASS  lvs          7 of 7 items passed, 2581 s
   PASS  drc          3 of 3 items passed, 5079 s
           note: the deck ran on 479 of the die's 2394 windows; --seed draws others
           note: 350144 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN trg_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt,
   faults, record

The second draw of the top (``--only drc --seed 2``, 10,100 s at five cores beside the first whole run) passed
with no marker beyond the stock rules in its 479 windows. So did the second draws of the cluster and the
dispatch:

============  ==============  ================  ===================  ================  ===========
Level         Die's windows   Drawn each time   Shared by the two    Covered by both   Markers
============  ==============  ================  ===================  ================  ===========
trg_cluster   437             88                40                   136               none
trg_dispatch  481             97                45                   149               none
trg_top       2394            479               139                  819               none
============  ==============  ================  ===================  ================  ===========

``scripts/report_drc_windows.py`` finds each window from the via layers that sign-off clips to it, and
``runs/signoff/drc_windows_LEVEL.txt`` lists both draws' windows by their lower-left corners.

========================  ==================  ==================
Figure                    Top, 483ae9a        Top, a9cf530
========================  ==================  ==================
Setup slack (SS)          +102.7 ps           +136.3 ps
Hold slack (FF)           +21.3 ps            +21.1 ps
IR drop (sign-off)        4.81%, 4.35%        4.81%, 4.36% (tool items)
Power (TT, workload)      525.9 mW            525.9 mW
Mutants, all and control  100%, 100%          100%, 100%
Lines and branches        99.8%, 99.7%        99.8%, 99.7%
DRC                       39,136 M4.W.3       none
========================  ==================  ==================

Top IR drop
-----------

Sign-off's IR check at the top reads 4.81% (VDD) and 4.36% (VSS) against the top's share of 2.0%, at a
partition's reported node, as it did on the old grid. Its own files show why. ``ir/VDD.current.csv`` lists
every resistor of the solved grid with its current, and the nodes on a partition's M6 supply stripes that
carry no via, only the stripe on both sides, are where sign-off puts that partition's current.
``scripts/report_top_ir_nodes.py`` lists them:

.. code-block:: text

   net  partition    centre x um nodes       mA a node  mA sum drop mV drop %
   VDD  u_cluster_0      257.382    33   3.57 to  5.07   147.7   33.68   4.81
   VDD  u_cluster_1      493.158    33   3.40 to  5.22   147.7   27.92   3.99
   VDD  u_cluster_2      257.382    33   3.79 to  5.54   147.7   32.97   4.71
   VDD  u_cluster_3      493.158    33   3.61 to  5.52   147.7   27.20   3.89
   VDD  u_dispatch        72.171    67   1.66 to  2.78   155.3   18.39   2.63
   VDD  worst of 105197 top cells: FILLER_703_4845 at (262.2240, 189.8100) 9.19 mV, 1.31%
   VSS  u_cluster_3      493.166    33   3.89 to  5.08   147.7   30.50   4.36
   VSS  worst of 105197 top cells: clkbuf_leaf_15_clk at (484.5420, 186.8400) 9.42 mV, 1.35%

Each cluster's whole current, 147.7 mA (103.4 mW at 0.7 V), lands on 33 nodes, one on each of its M6
supply stripes and all at the partition's centre x. Around the worst node the current runs out along that
one stripe to the top's V6 vias on either side, 6.2 and 4.6 um away::

   M6,251.1360,280.6170,M6,257.3820,280.6170,1.968e-03
   M6,257.3820,280.6170,M6,261.9360,280.6170,2.124e-03
   M6,240.3360,280.6170,M6,251.1360,280.6170,6.471e-04
   M6,261.9360,280.6170,M6,272.7360,280.6170,6.281e-04

In the layout, each stripe takes its share from the partition's M5 straps through V5 vias along its whole
length, 224 um, and hands it to a top via every 10.8 um. The model instead drives about 4 mA through each
stripe's middle segments, some 20 times the current that the layout puts there, and the drop it reads is
that of the partition's own pin metal. The figure is a fault of the model of a hardened block, so the rows
stay open as tool items in ``signoff/pending``, with the grid left as sized.

The rest of the same solution bears this out: the worst of the top's own 105,197 cells, in the channels
beside the clusters, drops 1.31% on VDD and 1.35% on VSS, although the partitions' currents reach them over
the model's detour. The stand-in, ``make check-top-grid-drop``, solves the top's M7 to M9 straps and vias
with each partition's current drawn evenly over the vias on its supply pins. It leaves out the top's own
cells, about 4 mW of the 526 mW (0.8% of the current), and the top's M5 and M6 straps, which only add paths
in parallel, so leaving them out makes its figure higher, not lower.

========  ====================  ========================  ============  =========
Rail      Top grid, stand-in    Worst partition's own     Sum           Limit
========  ====================  ========================  ============  =========
VDD       1.07% (a9cf530)       0.58%, cluster (6d65ad0)  1.65%         3%
VSS       0.91% (a9cf530)       0.76%, cluster (6d65ad0)  1.67%         3%
========  ====================  ========================  ============  =========

With sign-off's own worst top cell in place of the stand-in the sums are 1.89% and 2.11%, also within 3%.

The IR check was run again on the same layouts (``--only ir`` at 8d7a67e, 536 s, sign-off 1.6d as in the
whole runs). It places the partitions' current in the same way and reads the same figures, 4.812% on VDD
at u_cluster_0's centre node and 4.3564% on VSS at u_cluster_3's, and ``scripts/report_top_ir_nodes.py``
on its output lists the same nodes and currents as above. The rows stay open as tool items.
