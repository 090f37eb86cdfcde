Core reset checks
=================

After a core reset of the two-period minimum in traffic, ev_credit and fire_valid still pulsed after rst_n
rose, and a fire of an event taken before the reset left after edge 0. No run of the bench saw it. The
feature engine and the order encoder skipped every edge within eight of the fall of rst_n, also once rst_n
had risen, and the model was dropped only at the ninth edge, so after a two-period pulse a credit or fire at
edges 0 to 6 was neither counted nor checked and a stale fire matched the old expectations. The four-state
check held both outputs low only from the eighth edge after the fall, and its only core reset in traffic was
16 periods long. The bench's own two-period pulses came with the links quiet.

The checks now follow the interface specification's rule for the core reset: ev_credit and fire_valid are low
and ev_valid and fire_credit are ignored from the third rising clk edge after rst_n falls. The partners ignore
the first two edges with rst_n low, hold both outputs low from the third, and from edge 0 on count every credit
and check every fire against the fire credits held. The model is dropped at the first edge with rst_n low.
The core_reset run adds pulses of two, three and four periods while rule 40 of cluster 0 lane 0 fires on every
other event of feature 40 and 255 fire credits are outstanding. The four-state testbench adds a second core
reset in traffic, two periods long, and the check fails a run without one.

Failures on the RTL that synchronizes rst_n before it acts (0f83a76)
--------------------------------------------------------------------

Sign-off's bench check (``--only lock,design,bench``) fails the core_reset run at its first reset in traffic,
12 periods long, and passes the other eleven::

   FAIL  bench        15 of 16 items passed, 55 s
           fail run/test=core_reset: BENCH FAIL ev_credit is 1 at edge 3 with rst_n low (test core_reset,
           clk cycle 3679, 3502408)

To see each new check on its own, a copy of the bench outside the repository ran the pulses in traffic alone,
one length at a time, first with all checks and then with the partners' faults set aside:

======  ======================================================  ========================================================
Pulse   All checks                                              Without the feature engine / without both partners
======  ======================================================  ========================================================
2       ``ev_credit at edge 0 after reset``                     ``fire 00016028 at edge 0 after reset without a fire
                                                                credit`` / ``fire seq 22 rule 028 with no event left
                                                                to cause it``
3       ``ev_credit is 1 at edge 3 with rst_n low``             ``fire_valid is 1 at edge 3 with rst_n low`` / ``fire
                                                                seq 24 rule 028 with no event left to cause it``
4       ``ev_credit is 1 at edge 3 with rst_n low``             the same as for 3
======  ======================================================  ========================================================

With the two-period pulse, ev_credit was high at both edges with rst_n low and at edges 0 and 1 at least, and
fire_valid at the first edge with rst_n low and at edge 0.

In the four-state simulator (``make bench-four-state``) all twelve runs fail at power-up with ``ev_credit is x
at edge 3 with rst_n low``, because the synchronizer and the core reset register are still unknown there. The
four-state check of the RTL fails::

   miss  after the core reset in traffic of 16 clk periods: ev_credit is 1 at clk edge -13, expected 0 before the slots return
   miss  after the core reset in traffic of 2 clk periods: ev_credit is 1 at clk edge 2, expected 0 before the slots return
   miss  after the core reset in traffic of 2 clk periods: fire_valid is 1 at clk edge 0, expected 0 before the enable
   miss  end EVENTS read at hclk edge 206: ended OKAY 00000060, expected OKAY=00000070
   miss  337 fires seen, 392 expected
   FAIL  four_state rtl: 8 other faults, the first: ev_credit is 1 at clk edge -13, expected 0 before the slots return

Results on the RTL that asserts the core reset as rst_n falls (31d05ce)
-----------------------------------------------------------------------

The testbench files were copied into a scratch checkout of 680c495, which holds 31d05ce. Both outputs are low
from the second rising edge after each fall.

==============================================  ==================================  ====================================
Check                                           0f83a76                             680c495
==============================================  ==================================  ====================================
Sign-off bench check, twelve runs               FAIL, core_reset                    PASS
``make bench`` sweep and partition benches      sweep PASS                          PASS, 2560 of 2560 entries fired
``make bench-four-state``                       FAIL, all twelve at power-up        PASS, all twelve
Four-state check, RTL view                      FAIL                                PASS
``make check-four-state-bad-input``             both bad inputs fail as expected    both bad inputs fail as expected
core_reset run                                  8,550 clk cycles before the change  10,010 clk cycles
==============================================  ==================================  ====================================

The twelve runs grow from 285,503 to 286,963 clk cycles (0.5%). Sign-off's ``rtl_simulation_s`` moved with the
machine's load more than with the change. The old bench measured 37.3 s on 0f83a76 and 42.0 and 42.7 s on
680c495, and the new one 36.6, 38.1 and 42.1 s on 680c495, with layout runs beside it. All of them are above or
near the 40 s that sign-off aims at.

Not checked
-----------

The synthesized and routed netlists were not at hand, so the four-state check ran on the RTL only. No bad
input stands for an RTL that holds the outputs low too late. The unrepaired RTL serves as one here, but the
bad-input target cannot keep it.
