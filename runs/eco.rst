Late change by ECO
==================

The late-change revision of the top (``trg_top_eco``) puts the fire link on the east half of the north
edge with an output delay of 475 ps, takes fire_credit in at 475 ps, and takes the events in at 495 ps.
Every other budget is the base's. It was made by ECO on the base's routed top of a9cf530 (the top rebuilt
on the new partition grid, finished at 23:10), with the ECO scripts of 72d77ed. ``make eco`` runs the chain
in about a minute and a half, and sign-off judges the revision with ``signoff/trg_top_eco.toml``.

The event link needs no change of layout. ev_valid and ev_data enter the top's event port registers
(``u_event_port``) in the west strip, and the dispatch takes them from there one edge later within its own
budget of 622 ps. The dispatch therefore stays as built and has no revision of its own, and the clusters
use their base runs.

Changes
-------

The chain starts from a copy of the base's final database and keeps each stage's database in
``build/trg_top_eco/``:

- ``pins``: the 34 fire pins on M5 at the north edge of the east strip, three tracks apart and 0.15 um clear
  of the ten M5 straps there, from x 605.616 um to 613.656 um.
- ``place``: each port's cells stacked under its pin and legalized with every other cell held: 34 registers,
  34 port buffers, 33 inverters, 32 enable cells (AO221), the slew buffer ahead of fire_valid, and the
  reset gate and 8 hold buffers of fire_credit. They join the fire port's region, whose other cells stay
  where they are.
- ``repair``: the moved cells' nets routed in a session of incremental global routing, then timed on
  extracted wires with the clock network held. Nothing missed setup or hold, and no cell was added or
  resized.
- ``route`` and ``final``: the repair's nets routed again (none this time), fill, and the flow's own final
  stage for the DEF, netlist, SPEF and merged GDS.

An earlier run of the chain left fire_data at +57 ps of setup. The legalizer had kept the port buffers and inverters out
of the fire port's region and put them 60 um south, because the chain then ended on the enable cell, which
has no region, and the script took the region from that end. The region is now taken from the register, and
the placement stage stops when a moved cell lands over 10 um from its place under the pin.

Results
-------

``make check-eco`` (top against the copy of its base, dispatch against itself):

.. code-block:: text

   check_eco: 10 partition files are those that the revision was built with
   check_eco: trg_cluster's 5 views in signoff/trg_top_eco.toml are byte for byte the base's
   check_eco trg_top: 11154 instances (fill, decap and tap cells aside), 0 added, 0 removed, 143 moved, 0 resized
   check_eco trg_top: added or moved 143 of 11154, 1.28% against 4%
   check_eco trg_top: 79 clock cells on 81 clock nets in the base, 79 in the revision
   check_eco trg_top: 1841 registers in the base, 1841 in the revision
   check_eco trg_dispatch: added or moved 0 of 13285, 0.00% against 4%
   PASS  check_eco: trg_top, trg_dispatch within the ECO's rules

============  =========  =====  =====  =======  =======  ===============
Level         Instances  Added  Moved  Resized  Removed  Share (limit 4%)
============  =========  =====  =====  =======  =======  ===============
trg_top       11,154     0      143    0        0        1.28%
trg_dispatch  13,285     0      0      0        0        0%
============  =========  =====  =====  =======  =======  ===============

``make check-eco-bad-input`` moves ``clkbuf_leaf_0_clk`` by 10.8 um and hangs one register of
``clknet_leaf_3_clk`` on ``clknet_leaf_4_clk`` in a copy of the base, and the check fails on both:

.. code-block:: text

   FAIL  check_eco trg_top clock cell clkbuf_leaf_0_clk moved from (134.352, 50.490) MX to (145.152, 50.490) MX
   FAIL  check_eco trg_top register u_host.u_control.credits_held\[4\]$_DFF_P_ clock net clknet_leaf_3_clk became clknet_leaf_4_clk

Worst slack of each link at the top, slow corner for setup and fast corner for hold, on each layout's own
extracted SPEF (``flow-check-trg_top_eco`` with ``ECO_CHECK_AT`` and ``ECO_CHECK_SDC``):

=========================  ===============  ================  ================
Paths (setup / hold, ps)   Base, its        Base, revision's  Revision, its
                           budgets          budgets           budgets
=========================  ===============  ================  ================
ev_valid, ev_data in       +231.6 / +32.6   +116.6 / +32.6    +116.6 / +32.6
ev_credit out              +226.7 / +77.5   +226.7 / +77.5    +226.7 / +77.5
fire_valid, fire_data out  +311.4 / +65.8   +196.4 / +65.8    +122.6 / +102.2
fire_credit in             +169.2 / +61.2   +54.2 / +61.2     +90.9 / +34.2
whole top                  +85 / +20        +54 / +20         +85 / +20
=========================  ===============  ================  ================

The fire outputs lose 74 ps against the base layout under the same budgets. On the worst of them
(fire_data[10]) the clock arrives 17.5 ps later at the north end of the leaf net, and the register's QN also
drives a 62 um wire to the hold buffer ahead of the next register of its scan chain, which stayed south
(11.3 fF against 2.6 fF on the base's worst fire path). The revision's worst path of the top is a
cluster's scan output, as in the base. Sign-off's own timing (``--only slack``) reads
+100.6 ps of setup at SS, from fire_credit to its register, and +21.1 ps of hold at FF.

Clock insertion delay and skew from the top's clk pin (``check-eco-clock-tree``, run with ``ECO_CHECK_AT=start``
and the base's constraints for the base):

=====================  ===============  ===================  ===================
Tree                   Limit            Base (a9cf530)       Revision (72d77ed)
=====================  ===============  ===================  ===================
whole block, SS        640 ps, 120 ps   493.2 ps, 75.2 ps    493.2 ps, 74.7 ps
whole block, FF        640 ps, 120 ps   323.6 ps, 56.2 ps    323.6 ps, 56.2 ps
top's registers, SS    40 ps of skew    418.0 to 446.7 ps    418.5 to 457.4 ps
top's registers, FF    40 ps of skew    267.4 to 295.3 ps    267.4 to 309.2 ps
=====================  ===============  ===================  ===================

The moved registers keep their leaf nets, which now run 60 um further north. The top's own skew grows from
28.6 to 38.9 ps at SS and from 27.9 to 41.9 ps at FF, which passes 120 ps but is 1.9 ps over the 40 ps that
the plan gives the top (Timing constraints, section Clock insertion delay). Sign-off's clock check passes:
the latest port register, ``u_fire_port.credit_returned``, is 36.7 ps from the mean arrival against 47.6 ps,
and its clock pin has the worst slew of the block, 51.7 ps at TT against 60 ps.

Flat timing of the joined block, the revision's top with the base's partitions and every level's
extracted SPEF (``check-eco-flat-timing``), worst setup and hold slack of every endpoint:

======  ======  ================  ================  ==================================================
Mode    Corner  Base (ps)         Revision (ps)     Worst path of the revision
======  ======  ================  ================  ==================================================
func    SS      +48.7 / +28.2     +48.3 / +28.2     setup fire_credit to ``credit_returned``, then
                                                    cluster SRAM paths at +48.7
func    FF      +261.6 / +12.0    +247.5 / +12.0    hold between two rule entries inside a cluster
shift   SS      +733.3 / +28.2    +733.3 / +28.2
shift   FF      +822.6 / +12.2    +822.6 / +12.2
======  ======  ================  ================  ==================================================

The base column holds the base's top to its own budgets. The flat check counts port budgets from the mean
arrival over the whole block, so fire_credit reads +48.3 ps there against +90.9 ps at the top alone and
+100.6 ps in sign-off.

The revision's final netlist proves equal to the frozen RTL under the base's rules (``make
equiv-trg_top_eco``, 7 s, the reference's x as don't care and the x guard as in the base), and the proof
fails on the same netlist with one gate in fire_valid's fan-in turned into its twin (``make
equiv-trg_top_eco-bad-input``). The dispatch and the clusters are not changed, so their base proofs stand.

Sign-off checks run with ``--only`` on the revision: lock, frozen, slack, clocks, electrical, sdc,
constrained, exceptions, routing, placement, bench and goals pass, and antenna has nothing to judge on this
kit. The goals read 14 cycles from event to first fire against 18, one cycle between events and the base's
die area. The bench ran on the RTL, which the revision does not change, from the checkout as it stood at
00:30, whose bench files held changes not yet committed. ``frozen`` finds no
change of ports, logic, clock tree, outline or any pin but the 34 of the fire link, and counts 143 cells
moved and 248 nets rerouted.

Not run or open
---------------

- The revision's hand-off views come from ``make views-eco``; the release run collected them (33 files,
  ``runs/release.rst``).
- The top's own clock skew at FF, 41.9 ps against the plan's 40 ps share, stays open.

Whole sign-off
--------------

The revision's whole sign-off (``signoff/trg_top_eco.toml``, ``--record``) ran in the release run, a
clean checkout of 91f3762 (``runs/release.rst``), after the base top's, from 10:39 to 11:17 UTC:

.. code-block:: text

   SIGNOFF OPEN trg_top_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt,
   faults, record
   OPEN  ir           0 of 2 items passed, 457 s
           fail drop/VDD: 4.812 % (at most 2), 33.7 mV at u_cluster_0 (257.382, 280.617) [open: tool: ...]
           fail drop/VSS: 4.3564 % (at most 2), 30.5 mV at u_cluster_3 (493.166, 92.367) [open: tool: ...]
   PASS  lvs          7 of 7 items passed, 1249 s
   PASS  drc          3 of 3 items passed, 2250 s

The drop is the base's to the tenth of a millivolt, as the revision keeps the base's grid and partitions.
Its worst setup slack is +100.5 ps (fire_credit into the fire port) and its hold slack +21.1 ps (FF).
``runs/signoff/trg_top_eco.txt`` has the excerpt. At ``signoff run --release`` the same run ends SIGNOFF
FAIL on the two IR items, with 30 checks passed.
