Sign-off after the scan port buffers
====================================

The partitions were rebuilt with a buffer at every scan port (6bfa909) and the top was routed for the
first time (fd2dd10). The cluster then had a whole sign-off run. The dispatch and the top had only the
slack and electrical checks, and the top its routing check as well, because a whole run of one level
takes most of an hour on this machine.

Cluster
-------

The port buffers cleared the electrical check. The pending row for scan_out[5] and scan_out[6] then
failed as stale and has been removed:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 819 s
           fail pending/port_buffers: nothing fails under the pending row trg_cluster:electrical:port_buffers: remove the row
   PASS  slack        36 of 36 items passed, 834 s
   PASS  routing      6 of 6 items passed, 2767 s

Every other check that had finished passed, among them drc, gatesim and power. The IR drop check had not
finished when the run was stopped, so the cluster's IR drop stays listed at 1.42% from the run of
0c04eaf, whose grid is the same.

Dispatch
--------

Slack passes. One functional port, ev_data[39], meets four gates with no buffer between. The repair
after placement took out the port buffer that the flow had put there and drove the gates from the port
net beside a new buffer (rebuffer4224). That is listed in ``signoff/pending``.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 494 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ev_data[39]
   PASS  slack        36 of 36 items passed, 834 s
   figures: period_ns=0.952 setup_slack_ns=0.025189 hold_slack_ns=0.009267

Top
---

Electrical, slack and routing pass on the routed top, which is timed by the partitions' Liberty views.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 265 s
   PASS  slack        36 of 36 items passed, 266 s
   PASS  routing      6 of 6 items passed, 399 s
   figures: wire_length_um=2.4432e+05 period_ns=0.952 setup_slack_ns=0.12591 hold_slack_ns=0.020563

========================  ==================  ==================
Check                     Before              After
========================  ==================  ==================
cluster port_buffers      2 ports (0c04eaf)   0 (6bfa909)
dispatch port_buffers     not run             1 port (6bfa909)
top routing               not routed          pass (fd2dd10)
top slack, electrical     not run             pass (fd2dd10)
========================  ==================  ==================

Not run: the whole sign-off of the dispatch and of the top.
