Merge queue bound
=================

The top's equivalence proof takes the read of entry 7 of each merge queue's seven-entry store as don't care,
on the argument that neither pointer passes slot 6 (Equivalence of the top, section Fix). The bench now checks
that bound in every RTL run of ``make bench``: ``tb/trg_merge_queue_bound.sv`` binds the assertion
``pointers_within_store`` into every ``trg_merge_queue``, and it fails the run when write_pointer or
read_pointer exceeds slot 6 at a clk edge after the first core reset, outside the reset. Each instance prints a
line when it starts, and ``make bench-runs`` fails a run whose log does not show all four.

Sign-off's design check refuses a bench that reaches inside the design (``bind`` or ``dut.``), so the checker is
not one of design.json's bench files. Sign-off's bench, mutant, coverage and gate-level runs therefore never
compile it. The routed top is one flat module with no ``trg_merge_queue``, where a bind finds nothing, and a
netlist build that keeps the module can define ``TRG_NETLIST`` to leave the bind out.

Runs
----

=======================================  ==========================================================================
Run (36fe693)                            Result
=======================================  ==========================================================================
``make bench-runs``, twelve runs         BENCH PASS in each, four queues checked in each log
``make bench-sweep``, four runs          BENCH PASS in each
``make bench-bound-bad-input``           the latency run on a copy of the RTL whose LAST_SLOT is 7 fails at
                                         1,266.6 ns, in the first queue, with write and read pointer at 7
=======================================  ==========================================================================

.. code-block:: text

   BENCH FAIL merge queue pointer past its last slot 6 in
   trg_tb.dut.u_merge.g_queue[0].u_queue.u_pointer_bound.pointers_within_store: write 7, read 7 (1266636)
   pass  merge_queue_past_last_slot.patch: the bench fails as it should

Unchecked
---------

- The bound holds for the traffic that the runs drive, not for every input; it is not a proof.
- The four-state runs (``make bench-four-state``) and CI, which runs sign-off's checks and not ``make bench``,
  do not compile the checker.
