Runs
====

``runs/table.csv`` has one row for each level of each run that decided something, and each such run has
a short record beside it. The columns:

============= ==========================================================================================
Column        Meaning
============= ==========================================================================================
run           the record's name (``runs/NAME.rst``)
commit        the commit the run was built from
lanes         ``LANES`` of the package
stage         the last stage reached
wns_ns        worst setup slack at the slow corner, functional mode, placement parasitics
tns_ns        total negative setup slack
hold_ns       worst hold slack: at the slow corner with ideal clocks before the clock tree, at the fast
              corner with the tree and extracted parasitics after it
overflow      final overflow of global placement, or of global routing from the routed runs on (tracks)
drc           router violations (none before detailed routing)
cells         instances without taps and fill (synthesized cells for a synthesis row)
area_um2      standard-cell area without SRAMs and taps (with the SRAMs for a synthesis row)
============= ==========================================================================================

Records
-------

- ``first_synthesis.rst``: cells by level at six, eight and ten lanes, the growth to placed cells, and
  the choice of ten lanes.
- ``top_scan_pins.rst``: the top's scan outputs crossed the die; each cluster's scan pins moved under it.
- ``lanes10_outlines.rst``: the outlines derived again at ten lanes, and the placed figures.
- ``scan_stitch_order.rst``: chains stitched after placement, chain ends next to their pins, port regions.
- ``clock_tree.rst``: the SRAMs left on the register tree instead of a detached macro tree, and scan_en
  taken out of the flow's setup repair.
- ``first_route.rst``: the first routes of every level, SRAM spacing, the dispatch's pin layer, and the
  issue buses moved off the middle channel.
- ``top_route.rst``: the top's scan pins moved off the die edge under the clusters, the cluster columns
  put on the top's M5 tracks, and the first clean route of the top.
- ``signoff_scan_buffers.rst``: the cluster's sign-off with scan port buffers, and the slack, electrical
  and routing checks of the dispatch and the routed top.
- ``flat_timing_routed.rst``: flat timing of the whole routed block on each level's extracted SPEF, and
  the clock insertion and skew from the top's clk pin.
- ``dispatch_issue_paths.rst``: the issue path lengths of the placed and routed dispatch.
- ``partition_grid.rst``: the partition grid sized again for its 1.0% share of IR drop, and the port
  buffer of ev_data[39].
- ``signoff_whole.rst``: the whole sign-off of every level, and the project's checks on the same layouts.
- ``mutant_survivors.rst``: the three mutant survivors caught by the partition benches and the backpressure
  run's STATUS rounds, and sign-off's mutant check of the dispatch and the cluster with them.
- ``rule_sweep.rst``: every rule entry written, evaluated and fired in four runs of the sweep, and why they are
  extra benches.
- ``bench_breadth.rst``: spread rules in every lane of every cluster in the random runs, and the mutant
  survivors of the seed-3 draw that they catch or that the top's pins cannot show.
- ``merge_queue_bound.rst``: the bench assertion on the merge queues' pointers and its bad input.
- ``top_drc_m4.rst``: why the top's DRC flagged the SRAM grid's M4 pads and the partitions' did not, and
  the kit's VIA45 that replaced the generated via.
- ``signoff_closure.rst``: the whole sign-off of every level on the layouts of a9cf530, the second DRC draw
  of each, and the top's IR figure traced to where sign-off places the partitions' current.
- ``timing_model.rst``: the top's timing models against flat timing at every port group, in both modes and
  both revisions, and the exceptions that the models drop.
- ``eco.rst``: the late change made by ECO on the routed top, its rules against the base, and both
  revisions' timing and clock figures side by side.
- ``release.rst``: release 1.0, the ``make signoff`` run from a clean checkout of the release commit with
  its time and each level's verdict, and the release runs (``signoff run --release``).
- ``rebuild_check.rst``: release 1.0 built again on a new machine, its sign-off figures, the top's IR items
  tried again, and the release runs at the draw of seed 3 that found the design's bench too narrow.
- ``mutant_seed3.rst``: the cluster's survivors of the seed 3 release draw, the rules run's checks of every
  entry of cluster 0, of fire pairs and of each lane's full fire FIFO, and the mutant figures with them.
- ``dispatch_survivors.rst``: the dispatch's survivors of the seed 3 draw, the shares run's check of word 178
  that catches one of them, why the top's pins cannot show the other three, and the equivalence proofs that
  left those three undecided.
- ``survivor_proofs.rst``: the cluster's and the top's survivors of the seed 3 draw checked with the equivalence
  checker: cluster 10 proved behind the core reset path only with the unset registers chosen after the first
  reset, top 0 disproved at the rule state, and top 25 and 27 undecided.
- ``bench_time.rst``: where the design's bench spends its time (72% in table writes, none of them wasted),
  sign-off's bench check before and after, and the mutants of three draws at every level before and after
  the release 1.0.1 bench, with no catch lost.
- ``release_1_0_1.rst``: release 1.0.1, the ``make signoff`` run from a clean checkout of 7e92437 with the
  final DEFs of release 1.0, and the ``--release`` run of every level on the same layouts.
- ``grade_1200_start.rst``: release 1.0.1's layouts timed at the 1200 MHz grade's 0.833 ns, each level alone
  and flat, with the failing endpoints by class and each level's Vt mix.
- ``grade_1200.rst``: the 1200 MHz grade built and closed: synthesis at the grade's period, LVT clock gates,
  the repair stage on each routed level and what each try of it gave, and the grade's sign-off and checks.
- ``release_1_1.rst``: release 1.1, the ``make signoff`` run from a clean checkout of e3f869f that built and
  signed off the base, the late change and the 1200 MHz grade with the DEFs recorded before, and the
  ``--release`` run of each of the grade's levels on the same layouts.
- ``core_reset_checks.rst``: the testbench's partners count every credit and check every fire from edge 0
  of each core reset, with pulses of two, three and four periods in traffic, and the failures on the RTL
  that synchronized rst_n before it acted.
- ``core_reset_repair.rst``: the core reset asserted as rst_n falls, the region that keeps its assertion
  path short, and the repaired layouts' checks.
- ``core_reset_signoff.rst``: the ``make signoff`` run from a clean checkout of de92a51 on the repaired core
  reset, the late change's clock slew failure there and its whole sign-off once made again at 28314e3.
- ``core_transfer_bound.rst``: the longest core register transfer, with the crossings between hclk and clk
  delayed as far as the constraints allow, and the margin of the slave's settling count.
