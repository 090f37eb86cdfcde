Floorplan
=========

The block is laid out west to east in the order the data flows: event port registers at the west edge, the
dispatch, the four clusters in a 2 x 2 grid, and the merge with the fire port registers in a strip along the
east edge. Every outline below is derived from the full-size synthesis at ten lanes (``runs/``), at 62%
starting utilization in each partition, counted as standard cells and macros over the core.

All numbers live in ``flow/floorplan.mk``. If you change one, the partitions, the top and the checks follow
it; ``scripts/check_floorplan.py`` holds every placed level to this page.

SRAMs stand upright
-------------------

ASAP7 is a FinFET process, so an SRAM may be placed only at R0, R180, MX or MY and never turned by 90
degrees. The plan's cluster of 390 x 80 um assumed threshold SRAMs lying on their side and cannot hold
them upright. Every SRAM pin, supply bars aside, is on the left edge at R0, on M4.

=============== =========== ============ =================================
SRAM            Width (um)   Height (um)  Use
=============== =========== ============ =================================
fakeram_256x128 16.72        84.00        threshold (cluster), dependency
fakeram_256x64  16.72        42.00        head table (dispatch)
fakeram7_64x28  14.63        6.00         tree configuration (cluster)
=============== =========== ============ =================================

Every pin edge faces a channel of standard-cell rows at least 5 um wide, which takes the SRAM's input
registers, output logic and the hold buffers on its inputs (about five per input at the fast corner).

Areas
-----

The standard-cell area is the synthesized area less the SRAMs' Liberty area, plus the scan swap
(SDFHx1 is 0.0729 um2 larger than DFFHQNx1, for every register). The macro area is taken from the LEF
outlines.

============ ========== =========== ============ ============ ============= ==============
Level         Cells      Registers   Cells (um2)  Scan (um2)   Macros (um2)  Core at 62%
============ ========== =========== ============ ============ ============= ==============
trg_cluster   42,674     18,608      8,141        1,357        14,923        39,387 um2
trg_dispatch  8,450      2,495       1,338        182          25,281        43,227 um2
trg_top       6,726      1,845       975          134          (partitions)  strips, channels
============ ========== =========== ============ ============ ============= ==============

Cluster
-------

The ten threshold SRAMs stand in one row along the cluster's outer edge, in five pairs. In each pair the
west SRAM is mirrored (MY), so the two pin edges face a shared channel; neighbouring pairs abut on their
pinless sides. Each lane's tree SRAM sits 1.08 um under its threshold SRAM, flush with the pinless side, so
its pins face the same channel and no sliver of row is left beside it. The lane logic sits in the channels
and the band below the row; the issue register and the queue at the west end and the collector at the east
end of the band, next to their pins.

A row of ten SRAMs needs 167.2 um, and five channels of 10.9 um bring the core to 221.7 um. Neighbouring
pairs stand 0.216 um apart on their pinless sides: abutted on the site grid, their M4 supply bars came
20 nm apart and broke M4 spacing along the whole pair (``runs/first_route.rst``). The height
follows from the core area:

  core height = 39,387 / 221.72 = 177.6 um, so the cluster is 223.88 x 180.36 um

with a 1.08 um margin round the core. The height is rounded up from 179.82 um to 180.36 um, the next row
multiple that lies 0.024 um past a multiple of the 0.048 um M4 pitch, so that the west-edge pins land on
the top's M4 tracks in both the upright and the mirrored copies. The issue bus comes in on the west edge, on M4, within 45 um of the
south-west corner. Every other pin is on the inner edge (south at R0), on M5: clock, reset and scan inputs
at the west end, fire records, idle and scan outputs at the east end. The north row (clusters 0 and 1)
stands at R0 and the south row (clusters 2 and 3) at MX, so one abstract serves all four, every cluster's
south-edge pins face the middle channel and its issue pins face the spine channel or the channel between
the columns.

Dispatch
--------

The die height is set by the clusters (2 x 180.36 + 11.88 = 372.60 um), and the dispatch stands above an
AHB region of 10.8 um, so its core is 359.6 um high. That holds four dependency SRAMs stacked (339.2 um).
The SRAMs fill five columns from the top: the four head SRAMs and two dependency SRAMs in the west column,
then the dependency SRAMs by cluster and bank, four to a column. Columns stand back to back in pairs with
their pins facing outwards, and the last, unpaired column faces east, so the west strip, the channel
between the pairs, the channel before the last column and the east strip each take the pins of the columns
beside them. The band under the short columns takes the ingress FIFO, the walker and the table writes from
the AHB region below.

  core width = 43,227 / 358.56 = 120.6 um, so the dispatch is 122.74 x 361.80 um

which leaves four pin channels of 9.25 um, less 0.216 um between the two columns of each back-to-back pair
for the same M4 spacing as in the cluster. Event pins are on the west edge at mid-height and the issue
buses on the east edge, all on M4: cluster 0's bus over 45 um from 20 um above the middle channel,
cluster 2's over 45 um from 20 um below it, and those of clusters 1 and 3 in the 20 um on either side of the
channel's middle. Pins on M6 lay under
the top's M6 straps in the spine channel and had no access point. The clock is on the east edge near the
south end, and table writes, control and scan are on the south edge.

Top
---

============================ ==================== =================================================
Region                        Width x height      Contents
============================ ==================== =================================================
West strip                    10.80 x 372.60      event port, in a region of 80 um beside its pins
AHB region                    122.74 x 10.80      AHB-Lite slave, register map, handshake, resets
Dispatch                      122.74 x 361.80     partition, above the AHB region
Spine channel                 11.88 x 372.60      clock spine from the clk pin on the south edge
Clusters 0 and 1 (north row)  2 x 223.88 x 180.36 R0, SRAM row along the north edge
Column channel                11.88 x 372.60      issue buses of clusters 1 and 3 to their west edges
Middle channel                459.65 x 11.88      issue buses of clusters 1 and 3, fire streams, merge queues
Clusters 2 and 3 (south row)  2 x 223.88 x 180.36 MX, SRAM row along the south edge
East strip                    15.12 x 372.60      fire port at the north end, in a region of 60 um
============================ ==================== =================================================

The die is 620.19 x 372.60 um, 1.66 to 1. Every channel is 11.88 um wide. The top routes M1 to M7 and
crosses a partition only on M7, which is vertical, so every east-west wire of the top runs in the middle
channel. With all four issue buses in it (165 bits each at ten lanes, 660 wires), its west end needed
about 34 horizontal tracks in each 0.57 um of height where M2, M4 and M6 offer some 22 after the router's
reserve, and global routing overflowed by 24,000 tracks (``runs/first_route.rst``). The issue buses of
clusters 0 and 2 therefore cross only the spine channel, straight into the clusters' west edges, and those
of clusters 1 and 3 run along the middle channel (330 wires) and turn into the column channel. The
middle channel then carries those two buses and the fire streams, about 400 wires. Events enter on the west edge at the dispatch's mid-height, fires leave at the north end of the east
edge, and AHB-Lite, resets and the scan pins of the dispatch and of the top's first core chain and fabric
chain are on the south edge under the dispatch. clk is on the south edge in the middle of the spine
channel.

Each cluster's chains come in at the south end of the channel on the west of its column and leave at the
channel on its east, on M5, next to the cluster's own scan inputs and outputs at the two ends of its inner
edge. Clusters 0 and 2 take their inputs in the spine channel and give their outputs in the column
channel, and clusters 1 and 3 take theirs in the column channel and give them in the east strip. The
pins of the top's chain over the merge queues are in the column channel, and those of its chain over the
fire port are in the east strip. The pins stay clear of the top's M5 straps by 0.15 um. Scan pins must
not be placed on the die edge under a cluster: only M7 reaches them there, and the buffer that the flow
puts at every port then lands in a channel, with a horizontal wire under the cluster where no layer has
a track. Pins on M7 under the clusters overflowed global routing by 2,037 tracks (``runs/top_route.rst``).

The cluster columns stand at x 145.440 and 381.216 um, 0.018 and 0.030 um east of where the widths above
put them. ``flow/scripts/top_macros.tcl`` moves each column by less than one M5 pitch until the cluster's
inner-edge pins on M5 lie on the top's M5 tracks, because the router finds no access point for a pin off
its track.

The placer puts the merge queues in the middle channel, next to the clusters' fire record pins, and not in
the east strip: each queue then takes its cluster's records over a short wire, and only the merged stream
of 32 bits runs to the fire port. The fire port and the event port are held in regions next to their pins
(``flow/scripts/top_regions.tcl``), so that the late change moves pins and a few registers only. A third
region of 50 um in the AHB region holds the core reset's synchronizer and the top's stage of it beside rst_n.
The timer does not see the path from rst_n through their clear and set pins, so without the region the
flow placed the stage in the middle of the die behind 600 ps of slew buffers (``doc/checks.rst``, section
Core reset assertion).

Power grid
----------

Partitions have M1 and M2 rails on every row, M5 straps (0.12 um) at a pitch of 2.7 um, M6 straps
(0.288 um) at 5.4 um, and their supply pins on M6. Every SRAM gets a grid of its own with M5 straps of
0.216 um at 1.728 um over it, joined to its M4 supply bars and to the M6 straps. The top adds the
partitions' grid in its strips and channels, M7 straps of 0.544 um at 10.8 um that land on the
partitions' M6 pins, M8 straps of 1.6 um at 10.8 um and M9 straps of 1.6 um at 21.6 um. It is fed from
bumps of 16 um on M9, each net's bumps 40 um apart and the other net's half a pitch off in both directions
(``signoff/trg_top.bumps.toml``, written by ``make bumps``).

The 3% static drop is shared as 2.0% for the top and 1.0% (7.0 mV) inside each partition, since the
drops add. Strap pitches and widths are sized by the branch-current method of Chowdhury and Breuer
(Optimum Design of IC Power/Ground Nets Subject to Reliability Constraints, section II): each supply net
is a tree from its feed to the supply pins, and the drop summed along every path from the feed to a pin
must stay within the budget. ``scripts/size_power_grid.py`` works the partition's paths with the kit's
sheet and cut resistances as sign-off reads them, and a target of 5.0 mV, which leaves 2 mV of the share
for a placement that differs from the one the currents came from.

The rails are the leaf branches. Their width is fixed at 0.018 um by the rows, so the strap pitch, which
sets their length, is the free variable. The largest cell (a clock buffer of 42.3 uW, 60 uA, in the
cluster's run of 6bfa909) half-way between two M5 straps of its net drops 2.28 mV on its rails at a pitch
of 5.4 um and 1.14 mV at 2.7 um, against the 2.0 mV left to the rails. The SRAMs take their current through
the M5 straps over them, which carry it to the M6 straps at both ends of each 5.4 um segment. The
requirements' estimates are 0.5, 1.4 and 2.4 mW, but sign-off reads 3.45, 4.36 and 5.36 mW from the
SRAMs' Liberty, and the sizing uses the larger figure.

=================== ========== ============ ======================== ===============================
SRAM                Power      Current in   M5 straps over it        Drop (M5, V5, V4)
                    (mW)       a segment
=================== ========== ============ ======================== ===============================
fakeram7_64x28      3.45       4.93 mA      7 of 0.216 um at most    1.02, 1.04 and 0.52 mV
                                            2.09 um apart
fakeram_256x64      4.36       0.78 mA      1                        1.13, 1.15 and 0.66 mV
fakeram_256x128     5.36       0.48 mA      1                        0.69, 0.71 and 0.41 mV
=================== ========== ============ ======================== ===============================

The short tree-configuration SRAM binds, since its whole current falls in one segment, so the SRAM grid's
pitch is 1.728 um. The core grid's two straps over it had dropped 9.5 mV (1.36%) at the cluster's
sign-off of 6bfa909. The same layouts regridded this way read 0.62% and 0.42% on VDD and VSS in the
cluster and 0.33% in the dispatch (``runs/partition_grid.rst``).

The top's share is 2.0% (14 mV). The partitions draw about 520 mW of the block's 525 mW (sign-off's runs
of the partitions), about 2.5 W/mm2 over the die against the plan's 1.7 W/mm2, because sign-off reads the
SRAMs at several times the requirements' estimates. ``scripts/check_top_grid_drop.py`` solves the top's M7
to M9 grid with each partition's current drawn over the vias on its supply pins (``doc/checks.rst``,
section Top grid drop), and chose the M8 pitch and the bump pitch:

================ ============== ============ ============
M8 pitch (um)    Bump pitch     VDD          VSS
================ ============== ============ ============
21.6             50 um          3.62%        3.07%
21.6             40 um          2.18%        1.40%
21.6             30 um          1.71%        1.23%
10.8             50 um          2.02%        1.84%
10.8             40 um          1.07%        0.91%
10.8             35 um          0.76%        0.72%
================ ============== ============ ============

With M8 at 21.6 um the worst point stays at the north edge of the northern clusters, 20 um beyond the last
M8 strap, and finer bumps hardly help. M8 carries no signals, so its straps were doubled, and the plan's
50 um bumps then still miss the share by a little, so the bumps stand 40 um apart. The figures are from the
routed top of 0100153, its grid regridded as listed, with the partitions' power of their sign-off runs of
803ca9a and 5e08038.

At eight lanes
--------------

The first cut, at eight lanes, had clusters of 194.40 x 165.24 um (four pin channels of 14.6 um), a
dispatch of 133.16 x 331.56 um in six columns of three SRAMs, and a die of 559.76 x 342.36 um (1.64 to 1).
It was placed at every level before ``LANES`` changed (``runs/table.csv``).
