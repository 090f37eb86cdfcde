Top: scan outputs of the eastern clusters
=========================================

The first placement of the top (eight lanes, partitions by their placed abstracts) missed the aim of
-0.048 ns only narrowly but on a structural cause. Every failing path ran from an eastern cluster's last
scan flop to a top scan output:

::

  Startpoint: u_cluster_1 (rising edge-triggered flip-flop clocked by clk)
  Endpoint: scan_out[12] (output port clocked by clk)
                                  -45.91   slack (VIOLATED)
  Startpoint: u_cluster_3 (rising edge-triggered flip-flop clocked by clk)
  Endpoint: scan_out[30] (output port clocked by clk)
                                  -37.92   slack (VIOLATED)

Cause
-----

All scan pins stood on the south edge under the dispatch. A cluster's scan outputs leave at the east end
of its inner edge, so the chains of clusters 1 and 3 crossed almost the whole die, about 350 um along the
middle channel and 170 um down the spine channel, against the output budget of 380 ps.

Fix
---

The scan pins of each cluster's eight chains now stand on the south edge under that cluster's column, on
M7, the only layer on which the top may cross a partition. A chain's wire then runs straight north, over
the southern cluster, to the pins at the middle channel: about 180 um. The dispatch's and the top's own
chains keep their pins under the dispatch. The pins stay on the south edge, as the plan puts them.

=================== ============ ============
trg_top, placed      Before       After
=================== ============ ============
Worst setup slack    -0.046 ns    +0.047 ns
Total negative       -0.182 ns    0
Cells (no taps)      8,960        8,817
=================== ============ ============

Not checked: the routed length of these wires on M7, which global routing will show.
