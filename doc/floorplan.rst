Floorplan
=========

The block is laid out west to east in the order the data flows: event port registers at the west edge, the
dispatch, the four clusters in a 2 x 2 grid, and the merge with the fire port registers in a strip along the
east edge. Every outline below is derived from the first full-size synthesis at eight lanes (``runs/``), at
62% starting utilization in each partition, counted as standard cells and macros over the core.

All numbers live in ``flow/floorplan.mk``. If you change one, the partitions, the top and the checks follow
it; ``scripts/check_floorplan.py`` holds every placed level to this page.

SRAMs stand upright
-------------------

ASAP7 is a FinFET process, so an SRAM may be placed only at R0, R180, MX or MY and never turned by 90
degrees. The plan's cluster of 390 x 80 um assumed threshold SRAMs lying on their side and cannot hold
them upright. Every SRAM pin, supply bars aside, is on the left edge at R0, on M4.

============== ============ ============ =================================
SRAM            Width (um)   Height (um)  Use
============== ============ ============ =================================
fakeram_256x128 16.72        84.00        threshold (cluster), dependency
fakeram_256x64  16.72        42.00        head table (dispatch)
fakeram7_64x28  14.63        6.00         tree configuration (cluster)
============== ============ ============ =================================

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
trg_cluster   32,972     14,774      6,416        1,077        11,938        31,340 um2
trg_dispatch  9,054      2,344       1,310        171          25,281        43,163 um2
trg_top       6,716      1,844       973          134          (partitions)  strips, channels
============ ========== =========== ============ ============ ============= ==============

Cluster
-------

The eight threshold SRAMs stand in one row along the cluster's outer edge, in four pairs. In each pair the
west SRAM is mirrored (MY), so the two pin edges face a shared channel; neighbouring pairs abut on their
pinless sides. Each lane's tree SRAM sits 1.08 um under its threshold SRAM, flush with the pinless side, so
its pins face the same channel and no sliver of row is left beside it. The lane logic sits in the channels
and the band below the row; the issue register and the queue at the west end and the collector at the east
end of the band, next to their pins.

A row of eight SRAMs needs 133.8 um, and four channels of about 15 um bring the width to 194.4 um. The
height follows from the core area:

  core height = 31,340 / (194.40 - 2.16) = 163.0 um, so the cluster is 194.40 x 165.24 um

with a 1.08 um margin round the core. The floorplan measures 62.5%. All pins are on the inner edge (south at
R0), on M5: clock, reset, scan inputs and the issue bus at the west end, fire records, idle and scan
outputs at the east end. The north row (clusters 0 and 1) stands at R0 and the south row (clusters 2 and 3)
at MX, so one abstract serves all four and every cluster's pins face the middle channel.

Dispatch
--------

The die height is set by the clusters (2 x 165.24 + 11.88 = 342.36 um), and the dispatch stands above an
AHB region of 10.8 um, so its core is 329.4 um high. Four dependency SRAMs stacked need 339.2 um, so the
columns hold three: six columns, the four head SRAMs at the top of the west column, then the dependency
SRAMs by cluster and bank. Columns stand back to back in pairs with pins facing outwards, so the west strip,
the two channels between pairs and the east strip each take one or two columns' pins. The band of 75 um
under the columns takes the ingress FIFO, the walker and the table writes from the AHB region below.

  core width = 43,163 / 329.40 = 131.0 um, so the dispatch is 133.16 x 331.56 um

which leaves four pin channels of 7.7 um. The floorplan measures 62.6%. Event pins are on the west edge at
mid-height, the issue buses on the east edge level with the top's middle channel, the clock on the east edge
near the south end, and table writes, control and scan on the south edge.

Top
---

============================ ================== ==================================================
Region                        Width x height     Contents
============================ ================== ==================================================
West strip                    10.80 x 342.36     event port registers, next to their pins
AHB region                    133.16 x 10.80     AHB-Lite slave, register map, handshake, resets
Dispatch                      133.16 x 331.56    partition, above the AHB region
Spine channel                 11.88 x 342.36     clock spine from the clk pin on the south edge
Clusters 0 and 1 (north row)  2 x 194.40 x 165.24 R0, SRAM row along the north edge
Middle channel                388.80 x 11.88     issue buses of clusters 1 and 3, fire streams of 0 and 2
Clusters 2 and 3 (south row)  2 x 194.40 x 165.24 MX, SRAM row along the south edge
East strip                    15.12 x 342.36     merge queues, merge, fire port registers at the north end
============================ ================== ==================================================

The die is 559.76 x 342.36 um, 1.64 to 1. Both channels are 11.88 um wide. The top routes M1 to M7 and
crosses a partition only on M7, which is vertical, so every east-west wire of the top runs in the middle
channel: at its west end it carries the four issue buses (143 bits each), past the western clusters two
issue buses and two fire streams, about 360 wires against some 740 horizontal tracks on M2, M4 and M6.
Events enter on the west edge at the dispatch's mid-height, fires leave at the north end of the east edge,
AHB-Lite, resets and scan are on the south edge under the dispatch, and clk is on the south edge in the
middle of the spine channel.

Power grid
----------

Partitions have M1 and M2 rails on every row, M5 straps (0.12 um) and M6 straps (0.288 um) at a pitch of
5.4 um, and their supply pins on M6. The M5 straps run on over the SRAMs, which block only M1 to M4, and
take the SRAMs' M4 supply bars. The top adds the same grid in its strips and channels, M7 straps of 0.544 um
at 10.8 um that land on the partitions' M6 pins, and an M8 and M9 mesh of 1.6 um straps at 21.6 um.

At ten lanes
------------

The first synthesis puts ten lanes nearest the 275,000 placed cells (``runs/first_synthesis.rst``). At ten
lanes a cluster synthesizes to 40,609 cells and needs a core of about 38,970 um2 at 62%, with ten threshold
SRAMs in five pairs (167.2 um). A first cut that keeps the die near 1.6 to 1:

============ ===================== ===============================================
Level         Outline (um)          Note
============ ===================== ===============================================
trg_cluster   221 x 180             five pin channels of about 10 um
trg_dispatch  122 x 361             four dependency SRAMs to a column fit again
trg_top       603 x 372             1.62 to 1
============ ===================== ===============================================

These are estimates until ``LANES`` changes and the levels are synthesized again.
