Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the requirements and the plan. Each finding below was shown with a concrete failing case. The plan was then fixed, and each fix has a test or a run that covers it. A second reading of the plan and the requirements raised the cases R1 to R6, which are kept in the same table.

The run names refer to the testbench runs in ``design.json`` and the directed cases listed in ``doc/verification.rst``.

Items 12 to 15 are findings on the plan of the 1200 MHz grade (the plan, section 1200 MHz grade). Their runs are the timing of release 1.0.1's layouts at 0.833 ns (``runs/grade_1200_start.rst``) and the grade's closure and sign-off (``runs/grade_1200.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A 12-word share in cluster 0, lane 1 fires on every word while lane 0's only entry is in the last word. Lane 1's fire FIFO fills, admission stops, lane 0 never sees the last word, and the collector waits for ever.
     - serious FI
     - A share is at most 16 words (4-bit count) and every lane fire FO holds 16 fires plus the words in flight.
     - runs ``shares`` and ``backpressure``
   * - 2
     - A band rule, term 0 "value at least 100" AND term 1 "value below 110", on one feature. The value jumps from 95 to 120 and the rule fires for a band the value never entered.
     - serious
     - A hold bit in each lane entry. A held entry updates only its term bit, and software holds every entry of a rule in one share except the last.
     - run ``rules``
   * - 3
     - Every share is one word and each event fires once in cluster 0. A separate done record halves the event rate.
     - serious
     - The event's last fire carries the done mark, a bare done comes only from a cluster with no fire, and the merge pops the bare dones of the same event in the cycle it sends a fire.
     - run ``workload`` (``FIGURE event_interval_cycles``)
   * - 4
     - A status read while rst_n is low waits for an acknowledge that the reset core never gives; an enable acknowledged just before a core reset runs again after it.
     - serious
     - The core reset is synchronized into hclk, every core transfer gets ERROR while it is set, a waiting one ends with ERROR, and the handshake is four-phase with each side waiting to see the other low after a reset.
     - runs ``core_reset`` and ``fabric_reset``
   * - 5
     - Credits given again at each enable overflow the ingress FIFO; the walker pops while disabled; the walker runs during the sweep and a rule updated in it is wiped.
     - serious
     - 16 credits only after a core reset; while disabled the walker takes no event; idle means empty from the walker to the fire port; the walker starts after the sweep.
     - runs ``reconfigure`` and ``random``
   * - 6
     - The fire credit counter stays in reset for the synchronizer's cycles after rst_n rises, so a credit returned in the first cycle is lost and the block stops.
     - serious
     - The interface specification gives the exact edge at which the core reset ends at the ports; both links ignore transfers before it, and the partners hold off until then.
     - run ``core_reset``
   * - 7
     - Cells at eight lanes come to about 165,000 placed, so the size rule picks ten lanes, which no longer fit the fixed floorplan.
     - serious
     - Outlines are derived from LANES and the synthesized areas at 62% and about 1.6 to 1.
     - first synthesis and the outlines at ten lanes (``runs/first_synthesis.rst``, ``runs/lanes10_outlines.rst``)
   * - 8
     - A 6-bit word count cannot describe a full lane.
     - minor
     - Superseded by item 1: words minus one, at most 16; an empty share points at the all-zero word 0.
     - runs ``shares`` and ``errors``
   * - 9
     - A threshold write (128 data bits and its address) does not fit one issue-bus beat.
     - minor
     - Two beats of 64 bits into a holding register in the cluster; a core reset between the beats writes nothing.
     - run ``table_reset``
   * - 10
     - The dependency SRAM groups cannot sit level with their clusters.
     - minor
     - Superseded by R2: the SRAMs stand upright, and the groups are placed from the derived floorplan.
     - the placed dispatch (``runs/lanes10_outlines.rst``) and its issue path lengths, placed and routed (``make report-issue-paths``, ``runs/dispatch_issue_paths.rst``)
   * - 11
     - The top's 2.0% IR share over the dispatch fails with point-fed bumps 50 um apart (about 2.9% estimated).
     - minor
     - Each bump is fed at five points over its footprint on the M9 strap under it. The M8 straps are doubled to 10.8 um and the bumps stand 40 um apart, which holds the top's grid at 1.07% (VDD) and 0.91% (VSS); the plan's 50 um gave 3.62% with the old M8 pitch and 2.02% with the new one.
     - sign-off's ir check at the top with the bump sources of ``signoff/trg_top.bumps.toml``, which draws each partition's current at one point and stays open; ``make check-top-grid-drop`` with the partitions' current over their supply pins (the floorplan guide, section Power grid)
   * - R1
     - No fire credits; event 0 fires once in cluster 0, then 200 one-word events fire nothing. Bare dones fill the merge queues and the next one is lost, so a cluster falls one event out of step.
     - serious
     - An event-end queue in each cluster; an event's last word is admitted only when that queue has room for its end and for all ends already admitted.
     - run ``backpressure``
   * - R2
     - The plan turns the SRAMs by 90 degrees, which a FinFET process cannot make; upright, a 256x128 SRAM (84 um) does not fit a cluster 80 um high.
     - serious
     - Only R0, R180, MX and MY are allowed. The cluster, dispatch and die outlines are derived again from upright SRAMs.
     - the floorplan check on every placed level, which fails on an SRAM turned by 90 degrees (``tests/cases/check_floorplan/sram_r90.def``)
   * - R3
     - Fire credits run out with words queued; software disables and enables at once; the sweep clears a rule, then an old word writes it again, so the next session starts with old state.
     - serious
     - An enable stays pending until the block is idle from the walker to the fire port, then the sweep runs and the walker starts.
     - run ``backpressure``
   * - R4
     - rst_n is asynchronous, so the block and a partner can leave reset one edge apart and the first credit is lost.
     - serious
     - Each side takes transfers as soon as its own reset ends and sends its first credit or transfer two edges later.
     - run ``core_reset``
   * - R5
     - rst_n low for two core cycles falls between two hclk edges; the fabric side never sees it and the handshake waits for ever.
     - serious
     - The core reset is held for at least 16 clk periods, longer than four hclk periods, so the hclk domain always sees it.
     - run ``core_reset``
   * - R6
     - An AHB write in the first cycle after hresetn rises is taken while the slave is still in reset and silently lost.
     - minor
     - The address phase is captured in registers that the fabric reset does not clear, and hreadyout stays low until the slave leaves reset and serves it.
     - run ``fabric_reset``
   * - 12
     - Partition port budgets carried over as the base's 622 ps charge the shorter period to both sides of a cut, so each side keeps 803 - 622 = 181 ps instead of about 240 ps. The cluster's issue_credit output goes from +97.8 ps to -21.2 ps, the dispatch's credit input to -88.5 ps, and the issue-path limit from register to pin from 220 um to 77 um, against 154 um routed.
     - serious
     - The budgets are derived again from the period in ``constraints/grade_1200.tcl``, which puts 562.5 ps outside every functional partition port.
     - the grade's sign-off of each partition, flat timing and the issue-path check at the grade's limits (``runs/grade_1200.rst``)
   * - 13
     - The plan takes the event counter for the top's worst path, but in the functional mode it is cluster 0's scan_out to the block's scan_out pin (+120.8 ps at 0.952 ns in release 1.0.1, about +2 ps at 0.833 ns). A rebuilt cluster with slower scan_out timing fails the top.
     - serious
     - The partitions' scan ports keep 622 ps, and the top's scan_out routes and chain-end buffers join the placement means.
     - the grade's top sign-off and flat timing, functional mode, output paths (``runs/grade_1200_start.rst``, ``runs/grade_1200.rst``)
   * - 14
     - The plan's flat row named an older run's path and left out the links between partitions. Release 1.0.1's worst flat path is the cluster's SRAM read path (+48.7 ps). In the routed flat run of 0100153 the dispatch's issue words into clusters 1 and 3 had +117.4 ps, about -2 ps at 0.833 ns, and its ingress write pointer +35.7 ps, about -83 ps.
     - minor
     - A row for each class of path, the links included. A register stage on an issue link counts against the 18-cycle bound and the 8 issue credits.
     - flat timing of the grade, every class of boundary path (``runs/grade_1200_start.rst``, ``runs/grade_1200.rst``)
   * - 15
     - The plan named the leakage of low-Vt cells at 100 C as the IR risk, but sign-off's power is taken at the typical corner, so the effect that binds is the frequency.
     - minor
     - The risk is restated.
     - the grade's IR checks and the top grid's stand-in, ``make check-top-grid-drop`` (``runs/grade_1200.rst``)
