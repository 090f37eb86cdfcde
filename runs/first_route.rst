First routes
============

The partitions went through the clock tree, global and detailed routing, fill and GDS at the slow and
fast corners with the settings of commit 0c04eaf. Both routed, but not clean:

.. code-block:: text

   trg_dispatch  Violations left: 13 Metal Spacing on M4, 1 Corner Spacing on M4.
                 [WARNING DRT-9916] 3479 violation(s) among cells ... are not counted (first: Metal Spacing on M4)
   trg_cluster   Violations left: 2 Metal Spacing on M4.
   violation type: Metal Spacing
        srcs: inst:g_lane\[7\].u_lane.u_threshold.u_macro inst:g_lane\[8\].u_lane.u_threshold.u_macro
        bbox = (178.4500, 94.7040) - (178.4700, 178.7040) on Layer M4

Every marker lay between two SRAMs that stood back to back: the macro placement kept their x on the site
grid, which left their M4 supply bars 20 nm apart along the whole height of the pair. The SRAMs of a
back-to-back pair now stand 0.216 um apart in both partitions, and both route with no violation.

The top then stopped in global routing on two faults of the floorplan. Nine of the dispatch's east-edge
pins had been placed on M6 under the top's M6 straps in the spine channel, with no access point:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_dispatch/issue_valid[0] (trg_dispatch). 9 pins have none

The dispatch's pins are now on M4 only. The middle channel could not hold the four issue buses:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              554120        127247           22.96%             5 /  0 / 7775
   M4              531746        140550           26.43%             4 /  0 / 6443
   M6              328881         92941           28.26%             4 /  0 / 9703
   comment: capacity:23 usage:36 congestion:13
   bbox = (194.3700, 190.9500) - (194.9400, 191.5200) on Layer -

At the channel's west end each gcell of 0.57 um needed about 34 horizontal tracks and offered 21 to 23.
Lowering the router's reserve from 25% to 10% cut the overflow from about 24,000 to 14,000 tracks, which
showed that no setting would close it. The issue buses of clusters 0 and 2 now enter the clusters on
their west edges, straight across the spine channel, and those of clusters 1 and 3 reach their west edges
through a new channel of 11.88 um between the cluster columns. The first try of those pins stopped again,
because the clusters' M4 pins fell 0.012 um off the top's M4 tracks in every copy (DRT-0073 on all 668
issue pins). The cluster's height went from 179.82 to 180.36 um, which puts the pins on track both
upright and mirrored, and the die grows to 620.19 x 372.60 um (1.66 to 1).

========================  ================  ==================
Level                     Before            After
========================  ================  ==================
trg_dispatch router DRC   14 (3,479 more)   0
trg_cluster router DRC    2 (438 more)      0
trg_top global overflow   23,933 tracks     2,037 tracks
========================  ================  ==================

The top's remaining overflow lies along the south edge under the clusters, where the clusters' scan
pins on M7 meet the die edge and the router found no way north from some of them; the top is not routed
yet. The cluster's whole sign-off run, on its layout before the pins moved, gave:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2831 s
           fail drop/VDD: 1.4227 % (at most 1), 9.96 mV at g_lane[2].u_lane.u_tree.u_macro (52.891, 90.72)
   FAIL  electrical   12 of 13 items passed, 542 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[5], scan_out[6]
   PASS  slack        36 of 36 items passed, 552 s
   SIGNOFF FAIL trg_cluster (not signed off): 25 passed; failed: ir, electrical, record

Not checked here: sign-off of the partitions with the new pins, and the top's timing after the move.
