Scan chain order and the port registers
=======================================

Two causes moved the top's port paths, both found by reading where the registers were placed.

Chains stitched before the pins were placed
-------------------------------------------

The chains were first stitched after the placement that ORFS runs without pins. Registers whose only pull
is a pin (the fire port at the north end of the east edge) were then placed anywhere, and the chain tied
them to whatever flops lay near that first spot: the fire port's registers ended up spread from x = 99 to
534 um, away from their pins. Stitching now runs after the global placement with the pins in place
(``POST_GLOBAL_PLACE_TCL``). The first run that way lost the scan outputs instead:

::

  -142.43  u_cluster_1 -> scan_out[8]
  -138.45  u_cluster_3 -> scan_out[24]

because a chain took its stripe of flops in snake order and ended wherever the snake did, up to 200 um from
the cluster's scan output pins. Each chain now starts at the flop nearest its ``scan_in`` pin and ends at
the flop nearest its ``scan_out`` pin; the order in between is unchanged.

Port registers in regions
-------------------------

With the chains out of the way the fire port still sat where the merge pulled it, and the fire credit
input became the top's worst path (+9 ps). The fire port (``u_fire_port.*``) is now kept in a region at the
north end of the east strip and the event port (``u_event_port.*``) in the west strip beside the event pins
(``flow/scripts/top_regions.tcl``), as the plan and the late change need.

======================================== ============ ============= ============ ============
trg_top, placed                          Stitch early Stitch late   Nearest ends Regions
======================================== ============ ============= ============ ============
Worst setup slack (ns)                   +0.033       -0.142        +0.009       +0.026
Worst path                               host table   scan_out[8]   fire_credit  scan_out[24]
Fire port registers, x (um)              99 to 534    143 to 542    not read     594 to 600
======================================== ============ ============= ============ ============

The partitions, restitched the same way, keep their slack (cluster +0.042 ns, dispatch +0.056 ns).

The top's own core chains first all had their pins under the dispatch, so the chain over the merge queues
crossed the die (``scan_in[36]`` to a merge queue entry, +31 ps). The stripes now go to the chains in the
order of their ``scan_in`` pins, and the pins of the two eastern chains stand under the clusters' columns
on M7; that path left the top's worst list, and the top's worst slack is +0.030 ns (``u_cluster_1`` to
``scan_out[8]``).
