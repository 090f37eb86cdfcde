Core reset repair
=================

The core reset reached the link port registers at the fifth clk edge after rst_n fell. rst_n entered only
the data input of the two-stage synchronizer, ``core_reset`` was a register behind it, and the top and each
partition staged it once more and applied it synchronously. A pulse of the two-period minimum had ended by
then, so ev_credit was high at edges 0 to 2 and fire_valid at edge 1 with a fire of an event taken before the
reset, and a feature engine that counts from edge 0 held 19 credits. The core reset checks of the testbench
(run record Core reset checks) fail on that RTL.

Fix
---

rst_n now clears both synchronizer stages asynchronously, and the clear sets ``core_reset`` and the top's
stage of it (``reset``) at once (31d05ce). The release stays synchronous, through the same stages and the
13-period hold, so the core reset still ends at edge 16 in every level. The top's registers take the reset at
the second edge after the fall and the partitions' at the third, so ev_credit and fire_valid are low from the
third edge, which is edge 0 after a pulse of the minimum. The four flops use the kit's
``DFFASRHQNx1_ASAP7_75t_R``, which synthesis may now use at the top alone, and stay out of the scan chains.
The constraints bound rst_n into the two clear pins in place of the first stage's data pin.

The partitions' synthesized netlists and final DEFs are unchanged, at both grades (SHA-256 as in release 1.1).

The reset's assertion path
--------------------------

The timer leaves clear and set arcs out, so no flow or sign-off check times the fall of rst_n to the
registers it resets. ``make check-reset-assertion`` does (``doc/checks.rst``, section Core reset assertion).
On the first layout the placer had put the top's stage in the middle of the die, 277 um from the
synchronizer, and the wire to its set pin carried 19 slew buffers::

   0.0    0.0 v input external delay
  28.5   32.3 v rebuffer2575/Y (BUFx6f_ASAP7_75t_R)
 102.8  135.1 ^ u_core_reset.stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
   ...
  25.7  740.8 v load_slew5236/Y (BUFx2_ASAP7_75t_SL)
  79.9  820.8 v reset$_DFF_PN1_/QN (DFFASRHQNx1_ASAP7_75t_R)
   ...
   0.1 1332.5 v u_fire_port.credit_returned$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_R)

A region of 50 um beside rst_n in the AHB region now holds the synchronizer and the top's stage
(``flow/scripts/top_regions.tcl``, 83f7823). The check, with the fall launched at the ideal clk edge and the
capture at the next edge with the register's own latency (clk enters 8 um from rst_n):

====================  ===================  ===================  =====================
Layout                Top                  Worst partition      Registers reached
====================  ===================  ===================  =====================
first layout          -18.3 ps             +532.8 ps            196
with the region       +430.4 ps            +423.2 ps            196
late change           +421.5 ps (in all)                        196
1200 MHz grade        +334.7 ps (in all)                        196
====================  ===================  ===================  =====================

Without credit for the capture clock's latency the first layout missed by 401.1 ps, which is why the check
counts from the clk pin as the interface specification does.

Other results on the repaired layouts
-------------------------------------

These are from the layouts of 36e45bd, built in a build folder that kept the partitions of release 1.1, and
are repeated by the release run (run record Release 1.2).

- Sign-off's timing groups at the top (``--only slack,clocks,electrical,sdc,constrained,exceptions,crossings,
  structure``): 8 of 8 pass, setup +56.2 ps and hold +22.6 ps; the crossing check accepts rst_n into the
  cleared synchronizer under the ``reset`` scheme.
- The flow's check of the routed top: setup +48 ps, hold +21 ps, no router violation; the grade's top +47 ps
  and +21 ps.
- Equivalence of the top's final netlist and of the late change's with the RTL: both proved.
- The late change made again on the repaired base: 140 of 10,906 instances moved, 2 added and 1 resized,
  1.30% against the 4% rule; no clock cell or register changed.
- The four-state reset check on the RTL, the synthesized and the routed netlists: passes, with the two-period
  core reset in traffic.
- The pins moved along their edges by up to 0.5 um when the pin placer ran on the new netlist: the event pins
  end at y 180.37 (180.11), the base's fire pins at y 315.66 (316.18), the AHB-Lite pins at x 102.73 (102.64),
  and rst_n and scan_en changed places (x 131.34 and 131.24). ``doc/integration.rst`` gives the new figures.

No script or patch of an earlier ECO or metal change applies to a layout of the old RTL alone: the late change
and the grade's repair stage run on the new layouts as before.
