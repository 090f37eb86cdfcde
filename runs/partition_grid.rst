Partition power grid
====================

The cluster's whole sign-off of 6bfa909 passed every check but static IR drop: 9.50 mV (1.36%) on VDD and
9.52 mV on VSS against the partition's share of 1.0%, at lane 2's tree-configuration SRAM. The core grid
had two M5 straps of 0.12 um over that 14.63 x 6.00 um SRAM, and its 3.45 mW (sign-off's figure, against
the requirements' estimate of 0.5 mW) came in over those straps and the M5 to M6 vias at their ends. The
next worst points were clock buffers between two straps, where the rails (M1 and M2 of 0.018 um, 27.9 ohm
a micron together) carried up to 60 uA over 1.35 um.

The grid was sized again by the branch-current method (``scripts/size_power_grid.py``, the floorplan
guide, section Power grid), which asks for M5 straps at 2.7 um for the rails and for seven 0.216 um straps
over the short SRAM. Each candidate was judged before a new layout: the routed database's supply wires
were replaced by the candidate grid and sign-off's own IR script was rerun on it with the same instance
power. The dispatch passed already (0.76%) and shares the grid script.

================================= ============== ============== ============== ==============
Grid                               Cluster VDD    Cluster VSS    Dispatch VDD   Dispatch VSS
================================= ============== ============== ============== ==============
Before (sign-off of 6bfa909)       1.36%          1.36%          0.76%          0.70%
SRAM straps only                   1.36%          0.97%
M5 at 2.7 um only                  0.74%          0.74%
Both                               0.62%          0.42%          0.33%          0.33%
Both, rebuilt (803ca9a, sign-off)  0.32%          0.36%
================================= ============== ============== ============== ==============

With the SRAM straps alone the worst point moved to three clock buffers in an 8.5 um pocket between two
threshold SRAMs at the cluster's north edge, fed by one M5 strap 4.4 um away, still 9.50 mV. Both changes
went into the partitions' grid script (803ca9a). The rebuilt cluster routed with no violation at +44 ps
setup and +13 ps hold, the dispatch at +23 ps and +8 ps, and the cluster's whole sign-off passed IR drop
at 2.26 mV on VDD and 2.51 mV on VSS.

The denser M5 straps take 8.9% of M5 in the rows and a quarter of it over the SRAMs, where only the
64x28 SRAM needs them. Global routing of the cluster ended 91 tracks over the adjusted capacity on 87 gcell
edges, every one with free tracks left, M5 at 12.7% use, and the detailed router finished with no
violation, so the grid was left the same over every SRAM.

Not checked here: the drop of the partitions under the top's own grid, which the top's IR check with the
bump sources measures.
