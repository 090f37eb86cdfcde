First route of the top
======================

With the issue buses off the middle channel, the top's global route still overflowed by 2,037 tracks,
all along the south edge under the clusters:

.. code-block:: text

   M6              513983         81056           15.77%             1 /  0 / 1296
   Total          8596993        446558            5.19%             3 /  0 / 2037
   [INFO GRT-9011] Tightest area (345.4, 0.0) (347.7, 2.3) um: 125% of what detailed routing can fill
   violation type: Horizontal congestion
           srcs: net:scan_out[8]
           comment: capacity:0 usage:2 congestion:2
           bbox = (571.7100, 3.9900) - (572.2800, 4.5600) on Layer -

Cause
-----

Every overflowing edge belonged to a scan net of a cluster chain or of the top's last two chains (the
clusters' 32 scan_out nets and scan_in[36]). Their pins stood on M7 on the die edge under the clusters,
where M7 is the only layer left to the top and runs north. The flow buffers every port, and the
buffer lands in the nearest place with rows, a channel or the east strip. Each net then needed a
horizontal wire of 20 to 80 um under a cluster, on an edge with no horizontal track, so the router
could not take it away. Seven of the 68 pins also lay under the top's M7 straps.

Fix
---

The scan pins now stand on M5 at the south ends of the channels beside each cluster column: inputs on
the west of the column and outputs on the east, next to the cluster's own scan pins at the two ends of
its inner edge (``flow/scripts/top_pins.tcl``). Each pin is put on an M5 track at least 0.15 um from
the top's M5 straps. With the nets able to leave their pins, detailed routing then stopped on the
clusters' pins on M5, which lay 0.018 um off the top's M5 tracks (all 54 inner-edge pins of every
copy):

.. code-block:: text

   [ERROR DRT-0073] No access point for u_cluster_3/record[0] (trg_cluster). 216 pins have none

``flow/scripts/top_macros.tcl`` now moves each cluster column east by less than one M5 pitch until
the cluster's M5 pins lie on the top's tracks (x 145.440 and 381.216 um, from 145.422 and 381.186 um).
The channels stay under 12 um. The route then left hold 2 ps short at the fast corner from scan_in[33]
to the dispatch's scan input, whose Liberty view asks for 116 ps of hold. The top now repairs hold
with 25 ps in hand instead of 15 (``flow/trg_top/config.mk``).

Result
------

========================  =================  ==================
trg_top                   Before (5dbab7e)   After (fd2dd10)
========================  =================  ==================
Stage reached             clock tree         final, GDS
Global route overflow     2,037 tracks       0
Router violations         not routed         0
Setup WNS (SS)            +0.066 ns at cts   +0.107 ns
Hold WHS (FF)             +0.015 ns at cts   +0.005 ns
========================  =================  ==================

The same commit's partitions carry a buffer at every scan port (6bfa909). They route clean at +0.052
and +0.010 ns (cluster) and +0.027 and +0.007 ns (dispatch). With 15 ps of hold margin the routed top
read -0.002 ns from scan_in[33] to the dispatch. The figures above are the flow's own checks at the
final stage with extracted parasitics.

Not checked here: the top's sign-off run, and the flat timing and scan shift checks on the routed top.
