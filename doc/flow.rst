Layout flow
===========

The block is built level by level: the cluster and the dispatch as hardened partitions, then the top,
which reads the placed partitions by their abstracts. Floorplan and placement run in
OpenROAD-flow-scripts, with the project's place-and-route tool in place of OpenROAD and the synthesized
netlist in place of the flow's own synthesis. ``tools/README.rst`` lists the tools and their versions.

Building
--------

``make`` builds every level as far as the flow goes (now through placement). You can also build one
stage of one level:

========================== ===========================================================================
Target                      Result under ``build/LEVEL/``
========================== ===========================================================================
``synth-LEVEL``             ``synth/synth.v``, ``synth/results.txt``, ``synth/cells.txt``, ``synth/stages/``
``floorplan-LEVEL``         ``floorplan.odb``, ``floorplan.def``: outline, macros, pin constraints, taps,
                            power grid, scan flops swapped in
``place-LEVEL``             ``place.odb``, ``place.def``, ``place.v``: chains stitched, placed, repaired;
                            then ``place.png`` and the checks below
``abstract-LEVEL``          ``abstract/LEVEL.lef`` and the Liberty views ``LEVEL.lib`` (slow),
                            ``LEVEL_typical.lib`` and ``LEVEL_fast.lib`` of a partition, each corner
                            written in a session of its own
``flow-check-LEVEL``        ``check/figures.txt`` and the reports of the placed level
``early-LEVEL``             ``signoff run --early`` on the placed DEF
``check-floorplan``         every level's floorplan and placed DEF held to ``doc/floorplan.rst``
``ci-flow``                 all of the above for every level, the partitions side by side
========================== ===========================================================================

The flow's working folders are ``build/LEVEL/orfs``. Every stage keeps its database there, and the
Makefile copies the last one of each stage to ``build/LEVEL``, with a DEF beside it, because signoff and
OpenROAD cannot read the place-and-route tool's databases.

A stage runs again only when the content of its inputs changes: the RTL, the constraints, the level's
settings and hook scripts, the tool versions and the stamp of the stage before it. Each stage writes its
key into ``build/LEVEL/STAGE.stamp`` when it succeeds, so a checkout with fresh file dates does not
rebuild a ``build/`` that is still current. ``THREADS`` sets the threads of a run (8 by default);
``ci-flow`` gives each partition 4 while they run side by side.

Settings
--------

=============================== ===================================================================
File                             Holds
=============================== ===================================================================
``flow/floorplan.mk``            every outline and region size; see ``doc/floorplan.rst``
``flow/common.mk``               libraries and corner, scan hooks, placement settings, barred cells
``flow/LEVEL/config.mk``         the level's outline, routing layers, pin layers and hooks
``flow/scripts/*_macros.tcl``    macro placement, finding SRAMs and partitions by master
``flow/scripts/*_pins.tcl``      pin placement
``flow/scripts/pdn_*.tcl``       power grids
``flow/scripts/scan_swap.tcl``   swaps each DFFHQNx1 to x3 for the SDFH of its size after the floorplan
``flow/scripts/scan_stitch.tcl`` stitches the chains by location after the first global placement
=============================== ===================================================================

Scan chains are stitched by clock domain: ``TRG_SCAN_CHAINS`` in a level's settings names each domain's
clock port and its scan port bits. A flop belongs to the clock port that its clock pin reaches through
buffers and clock gates. No chain ends on a synchronizer's first stage.

Checks
------

``flow-check-LEVEL`` reads the placed database with the slow corner and the level's functional and shift
constraints, and fails on an unconstrained endpoint, a constraint that matches nothing, a macro that is not
upright, a supply pin that is not connected, a grid that is not joined, a net with loads and no driver, more
than 35% SLVT cells, or negative setup slack that ``signoff/pending`` does not list under the key
``flow-LEVEL-setup``. Unrouted nets are judged from global routing on.

``scripts/check_floorplan.py`` holds a DEF to the outline, the starting utilization of 62% (and at most 78%
once placed), macro orientation, overlap and the room at each SRAM pin edge, the macro halos, the pin edges
and layers, the supply pin layer, the die ratio and channel widths of the top, and every scan chain from
``scan_in`` to ``scan_out``. ``make check-floorplan-bad-input`` shows that it fails on an SRAM turned by 90
degrees (``tests/cases/check_floorplan/sram_r90.def``).
