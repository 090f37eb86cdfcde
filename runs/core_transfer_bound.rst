Bound of a core register transfer
=================================

The interface specification bounded a core register transfer at 17 hclk cycles, the longest that the RTL takes
with no delay on the crossings between hclk and clk. The functional constraints allow each crossing up to one clk
period from its launching register to the first synchronizer stage, and a threshold TABLE write at edge 0 after
an AHB-Lite reset then takes 18. The bound is now 18 in the interface specification and the integration notes.

A core transfer is one handshake: the request crosses into clk, the core answers, and the acknowledge crosses
back into hclk. Each crossing waits for the next edge of the other clock. A delay of at most one clk period on
each crossing adds at most 1.904 ns to the round trip, less than one hclk period, so the answer is seen at most
one hclk edge later than with no delay. The first core transfer after an AHB-Lite reset also waits for the
slave's settling count (six hclk cycles) and the last cycle of the fabric reset, seven cycles in all. The
handshake returns to zero after each transfer: the slave drops the request once it has seen the acknowledge,
and starts the next request only when the acknowledge has dropped again in the hclk domain. A transfer whose
address phase is at the edge that ends another core transfer waits for that return across both crossings,
two cycles more than the same transfer with idle cycles before it.

Run
---

``make bench-transfer-bound`` at 8d941b8 (the bench ``tb/trg_transfer_bound_tb.sv``, in the
four-state simulator on the RTL): 13 settings of clk period and crossing delays, each at 238 hclk edges that
spread the clk phase evenly (every 4 ps at 0.952 ns), with every case of Verification, section Core register
transfer bound, and the bound of 18 as a limit. Each setting ran 182,784 transfers, 8,568 of them right after
another core transfer. 21.1 minutes, seven settings side by side at two threads. The run of e2ebb55, before the
bench had the case of a transfer right after another, gave the same worst figure for each setting.

.. code-block:: text

   bench: transfer bound, clk 0.952 ns, delays 0     0     worst 17 wait states, BOUND PASS
   bench: transfer bound, clk 0.952 ns, delays 0.3   0.3   worst 17 wait states, BOUND PASS
   bench: transfer bound, clk 0.952 ns, delays 0.6   0.6   worst 17 wait states, BOUND PASS
   bench: transfer bound, clk 0.952 ns, delays 0.7   0.7   worst 18 wait states, BOUND PASS
   bench: transfer bound, clk 0.952 ns, delays 0.8   0.8   worst 18 wait states, BOUND PASS
   bench: transfer bound, clk 0.952 ns, delays 0.952 0.952 worst 18 wait states, BOUND PASS
   bench: transfer bound, clk 0.952 ns, delays 0.952 0     worst 17 wait states, BOUND PASS
   bench: transfer bound, clk 0.952 ns, delays 0     0.952 worst 17 wait states, BOUND PASS
   bench: transfer bound, clk 0.952 ns, delays 0.5   0.952 worst 18 wait states, BOUND PASS
   bench: transfer bound, clk 0.952 ns, delays 0.952 0.5   worst 18 wait states, BOUND PASS
   bench: transfer bound, clk 0.833 ns, delays 0     0     worst 16 wait states, BOUND PASS
   bench: transfer bound, clk 0.833 ns, delays 0.6   0.6   worst 17 wait states, BOUND PASS
   bench: transfer bound, clk 0.833 ns, delays 0.833 0.833 worst 17 wait states, BOUND PASS

Longest transfer of each kind, in wait states, with no delay and with one clk period on every crossing, at clk
0.952 ns. The steady column is a transfer with idle hclk cycles before it, and the after column a transfer
whose address phase is at the edge that ends a core transfer of any kind. The cut column is the longest
transfer at edge 0 after a transfer of any kind that the reset cut, and the core reset column the longest
transfer that a two-period rst_n pulse interrupted, whether it ended with ERROR or OKAY.

=============  ======  ======  ======  ======  ======  ======  ======  ======  ==========  ==========
Kind           steady  steady  after   after   edge 0  edge 0  cut     cut     core reset  core reset
\              none    0.952   none    0.952   none    0.952   none    0.952   none        0.952
=============  ======  ======  ======  ======  ======  ======  ======  ======  ==========  ==========
head           8       9       10      11      15      16      15      16      8           9
dependency     8       9       10      11      15      16      15      16      8           9
threshold      10      11      12      13      17      18      17      18      10          11
tree           10      10      11      12      17      17      17      17      10          10
STATUS read    5       6       7       8       12      13      12      13      5           6
CONTROL write  5       6       7       8       12      13      12      13      5           6
=============  ======  ======  ======  ======  ======  ======  ======  ======  ==========  ==========

The same at the 1200 MHz grade (clk 0.833 ns, crossings bounded at 833 ps):

=============  ======  ======  ======  ======  ======  ======  ======  ======  ==========  ==========
Kind           steady  steady  after   after   edge 0  edge 0  cut     cut     core reset  core reset
\              none    0.833   none    0.833   none    0.833   none    0.833   none        0.833
=============  ======  ======  ======  ======  ======  ======  ======  ======  ==========  ==========
head           8       9       10      11      15      16      15      16      8           9
dependency     8       9       10      11      15      16      15      16      8           9
threshold      9       10      11      12      16      17      16      17      9           10
tree           9       10      11      12      16      17      16      17      9           10
STATUS read    5       6       7       8       12      12      12      13      5           6
CONTROL write  5       6       7       8       12      13      12      13      5           6
=============  ======  ======  ======  ======  ======  ======  ======  ======  ==========  ==========

The count of one kind varies with the phase of the two clocks and the delays, within each column and between
the grades, and the bench records only the longest of each. The integration notes therefore give the bound
alone. The longest transfer at either grade is a threshold TABLE write at edge 0, 18 at the base and 17 at the
1200 MHz grade, so the bound of 18 holds for both. A transfer right after another is at most 13 at the base
and 12 at the grade. A transfer cut by a core reset ends no later than it would have been answered, since the
core reset crosses into hclk under the same bound as the acknowledge. No transfer was answered by an
acknowledge of a request that the core never took, and no setting reported an error.

The settling count
------------------

A request that the fabric reset cuts can still be acknowledged by the core after the reset, and the slave waits
out the settling count so that this acknowledge is not taken as the answer to the next request. Run by hand on
copies of the RTL with a shorter count (the cut case, 24 phase steps), the first stale answers came at a count
of 3 with one clk period on every crossing (136 stale answers) and at 2 with no delay. A count of 4 or 5 gave
none, so the design's count of 6 holds two hclk cycles more than the smallest that these cases need.
``make bench-transfer-bound-bad-input`` keeps a count of 1 as a bad input of the bench, which gives 29 stale
answers and ``BOUND FAIL``, and a count of 8, which takes 20 wait states at edge 0 and fails the bound. Its
third bad input, added at 06ca756, is a slave that starts a request without waiting for the acknowledge of the
one before to drop: the case of a transfer right after another takes that acknowledge as the answer, with 6
stale answers in two phase steps. Run by hand on the same copy, the steady case alone, with idle cycles before
each transfer, passes it at two phase steps. The three ended with ``BOUND FAIL`` as expected at 06ca756.

Not covered
-----------

- The bench delays the crossings in the RTL and does not simulate a netlist. The delays are the same for a whole
  run, and a delay beyond one clk period is not tried.
- The cut case resets the fabric at hclk falling edges 0 to 11 hclk periods after the earlier transfer's address
  phase, and the core reset case drops rst_n at clk falling edges. Transfers in traffic, with events flowing
  and the instrument enabled, are not measured, since a TABLE write then ends at once with ERROR.
