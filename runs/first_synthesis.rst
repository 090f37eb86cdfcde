First synthesis and the choice of LANES
=======================================

Every level was synthesized at full size as soon as its RTL was complete: the cluster at 3c85b59, the
dispatch at a88e4e8 and the top at e9588ff, all at eight lanes, with ``make synth`` (synthesis at the SS corner,
LVT, RVT and SLVT, the functional constraints). To see how the size follows ``LANES``, the same sources
were synthesized again from a copy of the package with six and ten lanes, under ``build/``, without
touching ``rtl/trg_pkg.sv``.

Cells by level
--------------

=========== ============ ============== ============= =============================
LANES        trg_cluster  trg_dispatch   trg_top       Block (4 clusters, dispatch, top)
=========== ============ ============== ============= =============================
6            25,137       7,791          6,697         115,036
8            32,972       9,054          6,716         147,658
10           40,609       8,450          6,703         177,589
=========== ============ ============== ============= =============================

Each lane adds about 3,870 cells to a cluster, so 15,500 to the block. The dispatch and the top barely
move, because a lane only widens the dependency word inside SRAMs of fixed width.

From synthesized to placed cells
--------------------------------

The placed count that the requirements mean is the netlist at sign-off, without taps and fill. It grows
from the synthesized count by the following, measured where a placed level already shows it and
estimated from the kit's notes elsewhere:

============================================ ========== ==============================================
Growth                                        Share      Source
============================================ ========== ==============================================
Port buffers and placement repair             +14%       placed cluster +14%, dispatch +32% (806 ports)
Clock tree buffers                            +2%        about one buffer per 25 sinks
Hold buffers                                  +20%       SRAM inputs need 50 ps at every corner (about
                                                         1,400 inputs a cluster), and scan shift paths
Repair after routing                          +2%
Scan swap                                     0          flops are replaced, not added
============================================ ========== ==============================================

The factor is therefore taken as 1.40. It is an estimate until the first routed database; the SRAM hold
share rests on typical-only SRAM views.

=========== ================= =================
LANES        Synthesized        Projected placed
=========== ================= =================
8            147,658            207,000
9            about 163,000      228,000
10           177,589            249,000
=========== ================= =================

Ten lanes come nearest 275,000 placed cells and are the largest value the requirements accept, so the
first synthesis recommends ``LANES = 10``. A cluster then synthesizes to about 41,000 cells, well within
the 110,000 that sign-off fits in one level. The package was set to ten lanes at e9349b8.

After the change
----------------

At ten lanes (e9349b8) the levels synthesize to 42,674 (cluster), 8,450 (dispatch) and 6,726 (top)
cells, 185,872 for the block, which projects to about 260,000 placed cells. The outlines were derived
again for ten lanes (``doc/floorplan.rst``, ``runs/lanes10_outlines.rst``).
