Layout flow
===========

The block is built level by level: the cluster and the dispatch as hardened partitions, then the top,
which reads the routed partitions by their abstracts and Liberty views. Every stage from the floorplan to
the GDS runs in OpenROAD-flow-scripts, with the project's place-and-route tool in place of OpenROAD and
the synthesized netlist in place of the flow's own synthesis. ``tools/README.rst`` lists the tools and
their versions.

Building
--------

``make`` builds every level to its GDS and writes the partitions' views. You can also build one stage of
one level:

========================== ===========================================================================
Target                      Result under ``build/LEVEL/``
========================== ===========================================================================
``synth-LEVEL``             ``synth/synth.v``, ``synth/results.txt``, ``synth/cells.txt``, ``synth/stages/``
``floorplan-LEVEL``         ``floorplan.odb``, ``.def``, ``.v``: outline, macros, pins, taps, power grid,
                            scan flops swapped in
``place-LEVEL``             ``place.odb``, ``.def``, ``.v``: chains stitched, placed, setup repaired
``cts-LEVEL``               ``cts.odb``, ``.def``, ``.v``: clock tree, then setup and hold repaired
                            against the constraints read again with the tree built
``grt-LEVEL``               ``grt.odb``, ``.def``, ``.v``: global routes, repaired again on their
                            parasitics
``route-LEVEL``             ``route.odb``, ``.def``, ``.v``: detailed routes and filler cells
``final-LEVEL``             ``final/LEVEL.odb``, ``.def``, ``.v``, ``.spef``, ``.sdc``, ``.gds``: the
                            hand-off views, the GDS merged with the cells, SRAMs and partitions
``abstract-LEVEL``          ``abstract/LEVEL.lef`` and the Liberty views ``LEVEL.lib`` (slow),
                            ``LEVEL_typical.lib`` and ``LEVEL_fast.lib`` of a routed partition, each
                            corner written in a session of its own
``flow-check-LEVEL``        ``check/figures.txt`` and the reports of the level at ``CHECK_AT``
                            (``final`` by default)
``equiv-LEVEL``             ``equiv/``: the final netlist proved equal to the RTL
``early-LEVEL``             ``signoff run --early`` on the placed DEF
``check-floorplan``         every level's floorplan and placed DEF held to ``doc/floorplan.rst``
``ci-flow``                 the flow of every level to the GDS, its checks and its equivalence
``picture``                 ``doc/images/trg_top_routed.png``: the routed top with its partitions, SRAMs,
                            channels and its own signal and clock wires, without the supply grid
``views``                   ``build/views/base/LEVEL/``: the hand-off views of every level (section
                            Hand-off views); ``views-eco`` the same of the late change in
                            ``build/views/eco/``
``bumps``                   ``signoff/trg_top.bumps.toml``: the top's bump sources, 40 um apart, from its
                            routed M9 straps
``signoff``                 every level built, the whole sign-off of each level one after another with
                            ``--record``, then the hand-off views and the project's checks
========================== ===========================================================================

The flow's working folders are ``build/LEVEL/orfs``. Every stage keeps its database there, and the
Makefile copies the result of each stage to ``build/LEVEL``, with a DEF and a netlist beside it, because
signoff and OpenROAD cannot read the place-and-route tool's databases.

A stage runs again only when the content of its inputs changes: the RTL, the constraints, the level's
settings and hook scripts, the tool versions and the stamp of the stage before it. Each stage writes its
key into ``build/LEVEL/STAGE.stamp`` when it succeeds, so a checkout with fresh file dates does not
rebuild a ``build/`` that is still current, and a change to the clock settings reruns the flow from the
clock tree on. ``THREADS`` sets the threads of a run (8 by default). ``ci-flow`` runs the two partitions
side by side at 4 threads each and the top at 8, and takes about 15 minutes.

Settings
--------

================================== ================================================================
File                               Holds
================================== ================================================================
``flow/floorplan.mk``              every outline and region size; see ``doc/floorplan.rst``
``flow/common.mk``                 libraries and corners, repair margins, scan hooks, placement settings,
                                   barred cells
``flow/clock.mk``                  the clock tree's cells, slew and skew, and its hooks
``flow/route.mk``                  routing and finishing
``flow/LEVEL/config.mk``           the level's outline, routing layers, pin layers and hooks
``constraints/LEVEL.flow.sdc``     the functional constraints with scan_en free, which the flow reads
``flow/scripts/*_macros.tcl``      macro placement, finding SRAMs and partitions by master
``flow/scripts/*_pins.tcl``        pin placement
``flow/scripts/pdn_*.tcl``         power grids
``flow/scripts/scan_swap.tcl``     swaps each DFFHQNx1 to x3 for the SDFH of its size after the floorplan
``flow/scripts/scan_stitch.tcl``   stitches the chains by location after the first global placement
``flow/scripts/port_buffers.tcl``  gives a multi-gate input port its own buffer and keeps port buffers
``flow/scripts/place_finish.tcl``  the hook after global placement, which runs the two above
``flow/scripts/cts_*.tcl``         the clock wire estimate before the tree, and the repair after it
``flow/scripts/write_views.tcl``   one corner's Liberty view of a partition, and its abstract
================================== ================================================================

Corners and margins
-------------------

Every stage after synthesis times the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF,
0.77 V, 25 C) for hold. The SRAMs have only a typical view, which serves both, and their delays take a
10% derate in the constraints. Repairs keep 10 ps of setup slack and 15 ps of hold slack in hand, because
hold inside a partition reads a few ps worse in flat timing than alone.

The flow reads ``constraints/LEVEL.flow.sdc``, which is the functional file with the case analysis on
scan_en taken off. The chains' shift paths are then timed against the core clock and get hold repair.
scan_en itself is a constant in both sign-off modes, so its own paths to the scan enables are left out by
a false path in that file only.

Clock tree
----------

The tree is built from each level's clk pin with BUFx12, BUFx12f and BUFx16f cells in LVT, a BUFx16f at
the root, a slew aim of 50 ps at the slow corner and a skew limit of 50 ps. The platform estimates clock
wires at the average of the metal stack, and ``cts_prepare.tcl`` sets the estimate to M5, where the tree
is routed (M4 and up). After the tree, ``cts_finish.tcl`` reads the flow SDC again with
``::clock_tree_built`` set, so the port delays count from the mean register arrival, and repairs setup
and hold with propagated clocks. The flow's own repair after the tree is switched off
(``SKIP_CTS_REPAIR_TIMING``), since it would run against the ideal-clock port delays.

The SRAMs stay on the register tree. The tree builder balances their clock pins with the registers
around them, so no separate macro tree forms and no SRAM runs far ahead of its lane (``runs/clock_tree.rst``).
Hold at the SRAM inputs, which need 50 ps, is left to hold repair in the channels along their pin edges.

At the top the tree starts at the clk pin in the middle of the spine channel, on the south edge, and
runs north in that channel to the dispatch's clock pin on its east edge and to the clusters' clock pins at
the west end of the middle channel. The top's own registers are balanced to the partitions' registers,
whose insertion delay the partitions' Liberty views carry.

Scan chains are stitched by clock domain: ``TRG_SCAN_CHAINS`` in a level's settings names each domain's
clock port and its scan port bits. A flop belongs to the clock port that its clock pin reaches through
buffers and clock gates. No chain ends on a synchronizer's first stage. Every scan_in and scan_out port
gets a buffer of its own (``SCAN_PORT_BUFFER``) when the chains are stitched, unless the flow's port
buffering has already put one there, and the repairs keep it (dont_touch). Without it a chain's last
flop can drive scan_out and its own logic together, which sign-off's electrical check fails.

Checks
------

``flow-check-LEVEL`` reads the level's database at ``CHECK_AT`` with the slow and fast corners, the
extracted parasitics of the final stage, and the level's functional and shift constraints. It fails on an
unconstrained endpoint, a constraint that matches nothing, a macro that is not upright, a supply pin that
is not connected, a grid that is not joined, a net with loads and no driver, more than 35% SLVT cells, a
signal net without wires or a router violation once routed, and negative setup or hold slack. A miss
passes only while ``signoff/pending`` lists it under ``flow-CONFIG-setup``, ``flow-CONFIG-hold`` or
``flow-CONFIG-drc``, where CONFIG is the level's sign-off configuration (``trg_cluster`` for the base,
``trg_cluster_1200`` for the grade), so that a row of one grade leaves the other's check as strict as it
was. A missing router report fails the check.

``equiv-LEVEL`` proves the level's final netlist equal to its RTL with the equivalence checker, with scan_en
held at 0 and scan_out taken off both sides, since only the stitched chains drive it. At the top the
partitions are compared at their pins. The top's reference holds one undefined value that a register
takes, the read past the seven entries of each merge queue's store, which its pointer never reaches, so
the top is proved with the reference's undefined values as don't care. The run stops before the proof if
the reference shows any other undefined value (``tools/equiv_top.rst``). ``make equiv-bad-input`` shows
that the proof fails on a copy of the dispatch's or the top's final netlist with one gate in a port's
fan-in turned into its twin (an AND2 into an OR2, for example), and that the guard fails on one more
undefined value.

``scripts/check_floorplan.py`` holds a DEF to the outline, the starting utilization of 62% (and at most 78%
once placed), macro orientation, overlap and the room at each SRAM pin edge, the macro halos, the pin edges
and layers, the supply pin layer, the die ratio and channel widths of the top, and every scan chain from
``scan_in`` to ``scan_out``. ``make check-floorplan-bad-input`` shows that it fails on an SRAM turned by 90
degrees (``tests/cases/check_floorplan/sram_r90.def``).

Hand-off views
--------------

``make views`` collects what an integrator needs of each level into ``build/views/base/LEVEL/``, with the
level's sign-off report, and ``make views-eco`` does the same for the late change in ``build/views/eco/``.
The files come
from the final stage of every level, and a partition's abstract and Liberty views from its ``abstract``
target. The top's abstract and timing models are written from its routed database, each in a session of its
own. The target ends with ``make check-views``, which fails when any expected file is missing or empty.

=================================  ==================================================================
File in ``REV/LEVEL/``             Contents
=================================  ==================================================================
``LEVEL.gds``                      the merged layout, with the cells, SRAMs and, at the top, every
                                   partition
``LEVEL.lef``                      the abstract: outline, pins and blocked layers
``LEVEL.lib``                      the timing model at the slow corner (SS, 0.63 V, 100 C)
``LEVEL_typical.lib``              the timing model at the typical corner
``LEVEL_fast.lib``                 the timing model at the fast corner (FF, 0.77 V, 25 C)
``LEVEL.v``                        the final netlist, without filler, tap and decap cells
``LEVEL.spef``                     the parasitics extracted by the flow from the routed level
``LEVEL.func.sdc``                 the constraints of the functional mode
``LEVEL.shift.sdc``                the constraints of scan shift
=================================  ==================================================================

The copies are taken only from finished stages. A missing stamp, or a file newer than its stamp, means that
the flow is rebuilding the level, and the target then fails. Run it again once the stage has finished. The
views of the top also fail when a partition was rebuilt after the top, because the top's files would then
belong to an older partition.

Each timing model carries the level's own clock tree from its clk pin, with no latency ahead of the pin, and
is written from the functional constraints without their driving cells. The models leave out path
exceptions given with ``-through`` or ``-to``, so a model can be tighter than the level itself. The SPEF is
one extraction with the platform's rules, which hold a single RC corner, so it serves the slow and the fast
corner alike.

The top's constraints source the sign-off command's SDC helpers (``/opt/signoff/sdc.tcl``) for their port
delays, so a tool that reads ``trg_top.func.sdc`` needs that file too. The working files of the target, the
top's database and the logs of its sessions, stay in ``build/views/work/``.
