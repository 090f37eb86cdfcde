Sign-off of the repaired core reset
===================================

One ``make signoff SIGNOFF_JOBS=14`` ran in a clean checkout of de92a51 with an empty build folder, from
03:06 UTC on 2026-12-24. It built every level of the base, the late change and the 1200 MHz grade, and ran
the whole sign-off of the base's levels and the late change in turn. The late change failed there, so the
target stopped before the views and the project's checks, and these were run as their own targets in the
same checkout and build folder (``make views views-eco``, ``make project-checks``, then ``make signoff-grade``,
``make views-grade`` and ``make project-checks-grade``).

The late change failed one check, the clock slew at TT::

   FAIL  clocks       14 of 16 items passed, 124 s
   slew/func/TT: 78.815 ps (at most 60), u_fire_port.credit_returned$_SDFF_PP0_/CLK; 33 of 1841 pins over

On the repaired base the fire port's clock leaf (``clknet_leaf_46_clk``, a ``BUFx12_ASAP7_75t_L`` at y 312 um)
drives 39 registers, against 22 in release 1.1, and the ECO moved 33 of them 60 um north to the new pins with
the tree frozen. From 28314e3 the ECO leaves the registers on their leaves and moves only the cells between
each pin and its register. The late change was made again from that commit in the same build folder (the
base's inputs did not change) and signed off by two ``--only`` runs with their own folders: every check but
``drc`` (``build/so-eco-nodrc``), then ``drc`` alone (``build/so-eco-drc``).

Final DEFs
----------

============  ============  ====================================================================  ==================
Revision      Level         SHA-256 of the final DEF                                              Against release 1.1
============  ============  ====================================================================  ==================
base          trg_cluster   ``63359a9c84d7c137bc4f62f30cd07f8a3846edaf3b1c912e14876718a1bffe99``  equal
base          trg_dispatch  ``44cb409a2a007cfb6fea6317e34fbdcbfe3e807fc82a0b256db8cfdd927a3ca5``  equal
base          trg_top       ``07788043f076bae0973e73e7ae27ed319b14137cb94a78d25d6b007438c61305``  new
late change   trg_top       ``c9c6412bf988c58f424c62179fa2be861f825260f18d5652ba30f1074b4a2f75``  new (28314e3)
grade         trg_cluster   ``4375bf3b41d23f943d1f92c314479d2ba70ca53069cb87b3251761b15a155560``  equal
grade         trg_dispatch  ``66b82f15e27f4213caa686fca8dcb1439af0315c02d50c6e0b16dc96c5362a09``  equal
grade         trg_top       ``31591dadac4ef0de18e8f69c11681c39d25b683fdc8bea35c048e32b3acd4e57``  new
============  ============  ====================================================================  ==================

The same DEFs came out of a build folder that kept release 1.1's partitions (the run record Core reset
repair), with the top at 8 threads in both.

Sign-off
--------

==================  ==========  ===============================================================  ===========  ===========
Level               Ended       Verdict                                                          Setup        Hold
==================  ==========  ===============================================================  ===========  ===========
trg_cluster         03:31       SIGNOFF PASS, 28 passed                                          +49.1 ps     +10.4 ps
trg_dispatch        03:37       SIGNOFF PASS, 28 passed                                          +30.5 ps     +6.8 ps
trg_top             04:23       SIGNOFF OPEN, 28 passed, ir open (tool items)                    +56.2 ps     +22.6 ps
trg_top_eco         05:09       SIGNOFF FAIL at de92a51: clocks failed, ir open                  +56.2 ps     +22.6 ps
trg_top_eco         06:00       28314e3, every check but drc: 28 passed, ir open                 +56.2 ps     +22.6 ps
trg_top_eco         07:12       28314e3, drc alone: passed                                       -            -
trg_top_eco         10:25       28314e3, whole run: SIGNOFF OPEN, 29 passed, ir open             +56.2 ps     +22.6 ps
trg_cluster_1200    05:53       SIGNOFF PASS, 28 passed                                          +2.9 ps      +2.8 ps
trg_dispatch_1200   06:01       SIGNOFF PASS, 28 passed                                          +10.2 ps     +4.0 ps
trg_top_1200        06:58       SIGNOFF OPEN, 28 passed, ir open (tool items)                    +46.0 ps     +13.6 ps
==================  ==========  ===============================================================  ===========  ===========

The last row is a whole sign-off of the late change of 28314e3, run later the same day in the same build folder
(``signoff run signoff/trg_top_eco.toml -j 12 --record``, from 09:35 UTC, checkout at 9b6ed67, whose design
inputs are those of 28314e3). Every check passed but the IR items, which read the base's 4.812% and 4.3567%
at the same nodes; its DRC took 51 minutes with other runs beside it. ``runs/signoff/`` holds the excerpts of
every level's report, and ``runs/signoff.csv`` the late change's figures from this run. ``make views-eco``
then collected the late change's views again with this report, which it found run on the views' files (13
compared), and ``make TIMING_REVISION=eco check-timing-model`` compared the late change's timing models with
its flat timing for the first time on this layout: -4.9 to +5.3 ps over 3,132 port checks.

Sign-off's IR items at the top read 4.812% (VDD) and 4.3567% (VSS) at the same partition centre nodes as
in release 1.1, and the stand-in ``make check-top-grid-drop`` reads 1.07% and 0.91% again. The rows stay
``tool:`` rows. By the design's own bench alone the mutant figures are release 1.1's: cluster 100% and 95%,
dispatch 96.7% and 100%, top and late change 100% and 100%. Sign-off's bench check took 57.3 s at the
cluster, 44.4 s at the dispatch, 44.9 s at the top and 49.4 s at the late change, with other runs beside it.

Project checks
--------------

Every check passed on the base and the late change::

   PASS  slvt_share 1.6% of 247310 cells (limit 35%), LVT 4.1%, RVT 94.4%
   PASS  top_channels widest of 6 channels 11.90 um (limit 12 um)
   PASS  scan_shift 38 of 38 chains shift right, 78769 of 78769 flops, longest 2327
   PASS  flat_timing func SS setup 48.5 ps, hold 28.2 ps
   PASS  flat_timing func FF setup 261.6 ps, hold 12.0 ps
   PASS  clock_tree SS insertion 479.3 ps (limit 640), skew 69.8 ps (limit 120), 78540 sinks
   PASS  clock_tree FF insertion 313.9 ps (limit 640), skew 62.2 ps (limit 120), 78540 sinks
   PASS  top_grid_drop VDD 1.07% (7.49 mV, at most 2%) at M6 (218.74, 367.02), 14560 nodes, 720 source points
   PASS  top_grid_drop VSS 0.91% (6.36 mV, at most 2%) at M6 (282.80, 5.97), 14734 nodes, 720 source points
   PASS  reset_assertion SS setup 423.2 ps, 196 registers
   PASS  four_state on the RTL and the synthesized and routed netlists
   PASS  check_eco: trg_top, trg_dispatch within the ECO's rules   (73 moved of 10906, 0.67%)
   PASS  reset_assertion SS setup 371.4 ps, 196 registers          (late change)
   pass  equiv-trg_top: build/trg_top_eco/final/trg_top.v equals the RTL

The grade's top reads 5.478% and 4.9573% at sign-off's IR items, as in release 1.1. Every project check
passed on the grade::

   PASS  slvt_share 4.7% of 251136 cells (limit 35%), LVT 7.3%, RVT 88.0%
   PASS  flat_timing func SS setup 17.6 ps, hold 34.3 ps
   PASS  flat_timing func FF setup 159.5 ps, hold 10.9 ps
   PASS  clock_tree SS insertion 515.3 ps (limit 640), skew 64.0 ps (limit 120), 78540 sinks
   PASS  clock_tree FF insertion 337.8 ps (limit 640), skew 51.7 ps (limit 120), 78540 sinks
   PASS  top_grid_drop VDD 1.22% (8.53 mV, at most 2%) at M6 (218.74, 367.02), 14560 nodes, 720 source points
   PASS  top_grid_drop VSS 1.03% (7.24 mV, at most 2%) at M6 (282.80, 5.97), 14734 nodes, 720 source points
   PASS  reset_assertion SS setup 334.7 ps, 196 registers
   PASS  four_state on the RTL and the synthesized and routed netlists

Not run
-------

- ``signoff run --release`` was run at no level.
- The project checks of the late change were not run again after its whole sign-off; they ran on the same
  layout at 28314e3 (section Project checks).
