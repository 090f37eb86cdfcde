Release 1.0.1 timed at 0.833 ns
===============================

Before any change for the 1200 MHz grade, the routed layouts of release 1.0.1 (7e92437, whose final DEFs the
base still rebuilds, ``runs/rebuild_check.rst``) were timed against the grade's functional constraints. Each
partition was timed alone with its own budgets derived again (562.5 ps at its ports, 622 ps at its scan
ports), the top alone with the released partition views, and the block flat, at SS for setup and FF for hold,
and flat in shift mode as well. The run was ``make report-endpoints ENDPOINTS_SUFFIX=_1200`` on commit
f08d870 with the base's build, which times the flow's extracted parasitics in one session a mode and corner
(``scripts/report_endpoints.tcl``) and sorts every endpoint under 0 ps into classes by the names on its worst
path (``scripts/classify_endpoints.py``).

No level misses hold at FF, and shift mode, whose constraints the grade shares with the base, passes flat at
both corners. Every miss is setup at SS.

Failing endpoints at SS
-----------------------

=========  ========================  ======  ==========  ===================================================================
Level      Class                     Ends    Worst (ps)  Worst path
=========  ========================  ======  ==========  ===================================================================
cluster    SRAM read data            160     -70.3       ``u_threshold.u_macro/rd_out[32]`` to ``force_10[0]`` (lane 9)
cluster    rule-state loop           374     -35.8       ``u_rule_state.forward`` to ``g_entry[62].entry_state[7]`` (lane 7)
cluster    fire records              105     -48.9       ``u_fire_fifo.read_pointer[13]`` (lane 6) to ``u_collector.record[5]``
cluster    scan ports                11      -46.2       ``scan_in[3]`` to a fire FIFO register of lane 0
cluster    issue link                42      -8.6        ``issue_word[101]`` to ``issue_word_west[101]``
cluster    counters and other        6       -12.4       ``u_issue.read_pointer[0]`` to ``threshold_write_8`` (lane 3)
dispatch   ingress                   108     -58.7       ``u_ingress.read_pointer[0]`` to ``u_ingress.head_event[61]``
dispatch   issue and credit links    5       -29.4       ``issue_credit[3]`` to ``g_issue[3].u_issue.credit_returned``
dispatch   control inputs            19      -23.5       ``table_valid`` to ``u_command.command_data[48]``
dispatch   scan ports                3       -30.9       ``scan_in[0]`` to ``reset``
dispatch   other                     1       -7.3        ``u_command.sweep_active`` to ``g_issue[1].u_issue.credit_available``
top        issue link                1       -6.3        ``u_dispatch/issue_word[528]`` to ``u_cluster_3/issue_word[33]``
flat       SRAM read data            640     -70.3       as the cluster's, in every copy
flat       rule-state loop           1,496   -35.8       as the cluster's
flat       fire records              420     -48.9       as the cluster's
flat       ingress                   18      -58.7       as the dispatch's
flat       issue links               4       -10.4       ``u_dispatch/g_issue[0].u_issue.stage_bank[2]`` to its ``issue_word[29]``
flat       counters and other        25      -12.3       ``u_cluster_1/u_issue.read_pointer[0]`` to ``threshold_write_8``
=========  ========================  ======  ==========  ===================================================================

The top's scan_out ports and the crossings have no failing end. At the top alone the worst scan_out path still
meets its 380 ps, so the plan's estimate of about +2 ps held, and the one miss is an issue word timed between
the two partitions' views. Flat, no path from the dispatch into a cluster fails (the plan expected about -2 ps),
the four failing issue ends lie inside the dispatch, and its ingress reads -58.7 ps rather than the estimated
-83 ps. The ports of each partition alone fail more than flat, since their budgets assume the worst partner on
each side.

==============  ========  =====================
Level           Estimate  Timed
==============  ========  =====================
cluster         -70 ps    -70.3 ps
dispatch        -29 ps    -58.7 ps (ingress)
top             +2 ps     -6.3 ps (issue link)
whole block     -83 ps    -70.3 ps
==============  ========  =====================

Threshold voltages
------------------

Counted from each level's final netlist, without tap, fill and decap cells.

=============  ========  ======  ======  ======
Level          Cells     SLVT    LVT     RVT
=============  ========  ======  ======  ======
cluster        55,786    0.7%    3.1%    96.1%
dispatch       13,265    12.0%   18.3%   69.7%
top            11,149    8.0%    6.2%    85.8%
whole block    247,558   1.7%    4.1%    94.2%
=============  ========  ======  ======  ======

Not run
-------

Sign-off itself was not run on the released layouts at the grade's period: these figures come from the flow's
extraction, which read within 2.2 ps of sign-off on the grade's first layouts.
