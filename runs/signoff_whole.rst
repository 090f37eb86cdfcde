Whole sign-off of every level
=============================

Each level had a whole sign-off run, one at a time, the partitions first because the top reads their power
from their own runs: the cluster and the dispatch on the layouts of b3f2569, the top on that of 483ae9a
with the configuration of d445e86. Each run wrote its figures to ``runs/signoff.csv`` (``--record``).

The first whole run of the dispatch (5e08038) failed only gate-level simulation. The bench runs the clusters'
RTL beside the dispatch's netlist from random initial state, and the fire FIFO's assertion fired at time 0,
before the core reset had reached the cluster and while its registered ``core_reset`` was a random 0. The
three queue assertions now wait for the first core reset (b3f2569), and the run passed 24 of 24. The first
whole run of the cluster at the new grid (803ca9a) failed only on the pending rows of its old IR drop and
record, which nothing failed under any more.

The cluster:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2337 s
   PASS  gatesim      24 of 24 items passed, 2494 s
   PASS  drc          3 of 3 items passed, 2823 s
   PASS  mutants      2 of 2 items passed, 3040 s
   SIGNOFF PASS trg_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The dispatch:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 534 s
   PASS  gatesim      24 of 24 items passed, 566 s
   PASS  mutants      2 of 2 items passed, 742 s
   PASS  drc          3 of 3 items passed, 777 s
   SIGNOFF PASS trg_dispatch: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

========================  ================  ================  ================
Figure                    trg_cluster       trg_dispatch      trg_top
========================  ================  ================  ================
Setup slack (SS)          +44.3 ps          +27.9 ps          +102.7 ps
Hold slack (FF)           +11.3 ps          +8.9 ps           +21.3 ps
IR drop                   0.36%             0.52%             4.81% (open)
Power                     103.3 mW          108.7 mW          525.9 mW
Mutants, all and control  100% and 90%      96.7% and 100%    100% and 100%
Lines and branches        100% and 100%     100% and 100%     99.8% and 99.7%
Verdict                   SIGNOFF PASS      SIGNOFF PASS      SIGNOFF FAIL
========================  ================  ================  ================

The top (d445e86, on the layout of 483ae9a) passed 27 checks, slack, gate-level simulation, mutants,
LVS and the partitions' own verdicts (``levels``) among them. Its first whole run had failed ``structure``
on the unread ``htrans[0]`` (BUSY is served as IDLE, now listed under ``[[allow]]``) and ``crossings`` on a
shift-mode entry for the raw resets that matched nothing, since sign-off searches no crossings in shift mode.

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1418 s
           fail drop/VDD: 4.8093 % (at most 2), 33.7 mV at u_cluster_0 (257.382, 280.617) [open: tool: ...]
           fail drop/VSS: 4.3543 % (at most 2), 30.5 mV at u_cluster_3 (493.166, 92.367) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 1542 s
   PASS  lvs          7 of 7 items passed, 2350 s
   FAIL  drc          3 of 4 items passed, 6671 s
           fail rule/M4.W.3: 39136 of 'M4 vertical width may not be an even integer multiple of its minimum
           width' at (602.92, 309.07) in trg_top, (603.13, 309.07) in trg_top, (601.84, 309.46) in trg_top and
           39133 more; stock blocks have none
           note: the deck ran on 479 of the die's 2394 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF FAIL trg_top (not signed off): 27 passed; failed: drc; open: ir; not applicable: frozen, antenna,
   rebuilt, faults, record

The IR items are the tool items of ``signoff/pending``: sign-off draws each partition's current at one node
at its centre (``doc/checks.rst``, section Top grid drop). Of 300 DRC markers drawn at random, 299 sit on the M4
pads of the partition grid's M4 to M5 vias over the SRAMs' supply bars (``via4_5_216_96``) and one on
``via4_5_216_48``. The denser SRAM straps of 803ca9a are 0.216 um
wide, and for them the grid generator made its own via (``via4_5_216_96``) whose M4 pad is the bar's full
0.096 um, an even multiple of M4's minimum width. The core grid's 0.12 um straps use the kit's
VIA45 (``VIA45_1_2_58_58``), whose M4 pad is 24 nm high. The partitions' own runs found no M4.W.3
marker on the same pads; why they pass there was not examined. The fix is to give the SRAM grid's M4 to
M5 connection the kit's via and run the top's DRC again (about two hours); it is listed in
``signoff/pending`` until then.

The project's checks on the same layouts (``make checks``, 483ae9a) all pass: flat timing +35.7 ps setup at
SS and +12.6 ps hold at FF, clock insertion 487.5 ps and skew 53.0 ps at SS (319.4 ps and 48.9 ps at FF),
254,406 cells, 1.3% SLVT, channels of 11.90 um, all 38 scan chains, and the top grid drop at 1.07% (VDD)
and 0.91% (VSS).
