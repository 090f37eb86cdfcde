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

Every other check passed except the IR drop, which the grid has not yet been sized for, and the record,
which waits for a run with nothing failing:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 3974 s
           fail drop/VDD: 1.3579 % (at most 1), 9.5 mV at g_lane[2].u_lane.u_tree.u_macro (52.891, 91.296)
           fail drop/VSS: 1.3597 % (at most 1), 9.52 mV at g_lane[2].u_lane.u_tree.u_macro (52.891, 90.912)
   SIGNOFF FAIL trg_cluster (not signed off): 25 passed; failed: electrical; open: ir, record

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
cluster IR drop VDD       1.42% (0c04eaf)     1.36% (6bfa909)
dispatch port_buffers     not run             1 port (6bfa909)
top routing               not routed          pass (fd2dd10)
top slack, electrical     not run             pass (fd2dd10)
========================  ==================  ==================

Not run: the whole sign-off of the dispatch and of the top.
