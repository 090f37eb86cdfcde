Outlines for ten lanes
======================

``LANES`` went from eight to ten at e9349b8. The first flow run after it kept the eight-lane outlines, so
each cluster had to fit ten threshold SRAMs into 192 um of core: five pin channels of 5.0 um, below the
5 um of room that every SRAM pin edge is held to, and a starting utilization well over 62%. The top then
missed by a little:

::

  cluster_macros: 10 lanes in 5 pairs, pin channels 5.01 um wide
  trg_top: placed setup WNS -0.010 ns, TNS -0.010 ns

Cause and fix
-------------

The outlines follow the synthesized areas, so they were derived again at ten lanes (``doc/floorplan.rst``).
The cluster grows to 223.88 x 179.82 um, which makes the die 371.52 um high. The dispatch's core is then
358.6 um high, enough for four dependency SRAMs in a column again, so the dispatch needs five columns
instead of six. ``flow/scripts/dispatch_macros.tcl`` now lets the last, unpaired column face east into the
east strip, with a channel west of every even column.

============================= =============== =============== ===============
Placed at ten lanes           trg_cluster     trg_dispatch    trg_top
============================= =============== =============== ===============
Outline (um)                  223.88 x 179.82 122.74 x 360.72 608.31 x 371.52
Pin channels (um)             10.90           9.25            (11.88 channels)
Worst setup slack (ns)        +0.047          +0.055          +0.033
Total negative slack (ns)     0               0               0
Cells without taps            46,782          11,715          9,189
SLVT share                    7.1%            9.6%            12.0%
Global placement overflow     0.0997          0.0997          0.0996
============================= =============== =============== ===============

The block has 208,032 cells after placement (four clusters, the dispatch and the top), 1.12 times the
185,872 synthesized. The clock tree, hold repair and repair after routing are still to come; with the
factor of 1.40 of ``runs/first_synthesis.rst`` the projection stays at about 260,000.

The first ``make ci-flow`` with these outlines ran in 7.6 minutes from synthesis to the placed top, the
partitions side by side on four threads each. A run under ``make -j2`` before it had let the flow's
placement stages overlap and read a stale database; the flow now runs its stages one after another
(f49dbf5), and only that later run counts here.

Not checked yet: routing congestion in the middle channel, where the placer put the merge queues beside
the clusters' fire pins rather than in the east strip.
