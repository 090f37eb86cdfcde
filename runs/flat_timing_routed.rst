Flat timing and clock tree of the routed block
==============================================

The block was timed as one design for the first time on routed data: the top's final netlist with the
dispatch's under ``u_dispatch`` and the cluster's under ``u_cluster_0`` to ``u_cluster_3``, each level with
the SPEF that the flow extracts at its final stage, and propagated clocks. The data is that of commit
0100153, the latest commit of ``flow``, ``rtl`` or ``constraints`` when it was built (the partitions
finished at 17:46 and the top, with its 2.7 um M5 strap pitch, at 17:58). Every project check passes, and the whole clock tree stays inside 640 ps and 120 ps at both
corners.

Before this run the timing checks read wire estimates from each level's DEF. They put the block's insertion
delay at 828.6 ps with 149.8 ps of skew at SS (clock-tree stage of 3b46a21), which is why the clock tree was
listed as a likely miss. The routed levels read 501.9 ps and 61.6 ps. Most of the difference is the DEF
estimate itself, which overstated the cluster's own tree by 100 ps against extraction (``doc/checks.rst``,
section Results). The levels have also been rebuilt several times since.

Changes
-------

``make checks`` now reads the final stage by default and copies each level's netlist, DEF and SPEF to
``build/checks/levels/`` once its stamp shows that the flow finished it. The first run on the routed
partitions alone failed the parasitics test at once:

.. code-block:: text

   clock_tree: 334 drivers without parasitics and 0 in part, among 13327 cells
   FAIL  clock_tree SS: the parasitics do not match the netlists

All 334 drivers are outputs that drive nothing (the dispatch's unused SRAM read bits ``rd_out[110:127]``
and 14 cells left without loads by repair). Extraction writes no net for them. The test now
counts them apart and still fails on a SPEF of another level (the dispatch's netlist with the top's SPEF:
5,875 drivers without parasitics). The partitions alone are now timed on their own netlist and SPEF, as the
whole block is, instead of on the clock-tree database with estimated wires.

Results
-------

Flat timing, worst slack of every endpoint, derates and uncertainty of the constraints included:

======  ======  ==========  =========  =====================================================================
Mode    Corner  Setup (ps)  Hold (ps)  Worst paths
======  ======  ==========  =========  =====================================================================
func    SS      +35.7       +39.8      setup ``u_dispatch/u_ingress.write_pointer[0]`` to
                                       ``u_ingress.entry[9][34]``; hold ``u_cluster_0/g_lane[3]``
                                       ``select_10[16]`` to ``entry_state[9]`` of entry 16
func    FF      +280.4      +12.6      setup dispatch dependency SRAM 2 of issue 0 to ``issue_word[66]``;
                                       hold ``u_cluster_0/threshold_high[13]`` to lane 2's threshold SRAM
shift   SS      +716.5      +41.4      setup ``u_host.u_control.acknowledge`` into its hclk synchronizer;
                                       hold between two ``issue_word`` bits of the dispatch's issue 0
shift   FF      +827.8      +12.6      setup ``reset`` into the core reset synchronizer; hold as func FF
======  ======  ==========  =========  =====================================================================

The worst paths that cross a boundary have more margin: at func SS the dispatch into clusters 1 and 3
(+117.4 ps) and the top into ``u_cluster_0`` (+127.1 ps), and at func FF the top into the dispatch holds
+36.9 ps. The top's own paths have +101.6 ps of setup.

Clock insertion delay and skew from the top's clk pin, rising edge, late arrival with the 5% derate:

=====================  ===================  ==================  ==================  ==================
Tree                   Limit                Estimate (3b46a21)  Routed, SS          Routed, FF
=====================  ===================  ==================  ==================  ==================
whole block            640 ps, 120 ps       828.6 ps, 149.8 ps  501.9 ps, 61.6 ps   327.7 ps, 50.4 ps
cluster alone          330 ps, 60 ps        299.8 ps, 21.4 ps   278.4 ps, 29.6 ps   169.7 ps, 22.1 ps
dispatch alone         330 ps, 60 ps        293.7 ps, 13.8 ps   278.5 ps, 23.6 ps   182.2 ps, 22.7 ps
=====================  ===================  ==================  ==================  ==================

Without the derate the block's insertion delay is 478 ps at SS and 312 ps at FF.

At SS the top's tree takes the clock from the clk pin to the partitions (six buffers to cluster 3): 200.1 ps to the
dispatch's first buffer, 237.0 ps and 238.7 ps to clusters 0 and 2, and 254.1 ps and 254.5 ps to clusters 1
and 3. A cluster's own tree then adds 247 ps: four buffer levels, the rule entry's clock gate and one buffer
after it. The latest sink sits in ``u_cluster_3`` at 501.9 ps:

.. code-block:: text

     2   24.2   33.6   25.0  242.8 ^ clkbuf_leaf_2_clk/Y (BUFx12f_ASAP7_75t_L)
     4   31.1   36.2   47.5  290.2 ^ u_cluster_3/clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
    14   32.6   36.2   52.5  422.7 ^ u_cluster_3/clkbuf_leaf_20_clk/Y (BUFx16f_ASAP7_75t_L)
     1    2.6   43.3   44.5  467.2 ^ u_cluster_3/g_lane[4].u_lane.u_rule_state.g_entry[24].u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
    18   12.9   18.9   32.8  500.0 ^ u_cluster_3/clkbuf_0__20530_/Y (BUFx16f_ASAP7_75t_L)

The earliest sink is a register of the top's merge queues at 440.3 ps, behind 13 buffers that balance the
top's own 1,508 registers to the partitions. Clusters 1 and 3 get the clock 16 ps after clusters 0 and 2,
and that offset is a quarter of the block's skew. The tree has 138 ps in hand at SS.

The routed block before this rebuild (top of fd2dd10, partitions of 6bfa909) read nearly the same: setup
+53.2 ps and hold +11.6 ps, insertion 495.1 ps with 45.4 ps of skew at SS and 329.2 ps with 44.2 ps at FF.

Not checked
-----------

- One extraction with the platform's single RC corner serves both timing corners. No worst-case or
  best-case RC corner was extracted, and crosstalk is not analysed.
- The SRAMs have only a typical view, derated by 10% at both corners.
- The typical corner is not timed. The fire and event links are timed only against their port delays.
- Only the rising edge of ``clk`` is measured. The hclk tree is not held to a limit.
- The top's timing models in ``build/views/trg_top/`` were not compared with this flat timing.
- The 367 outputs that drive nothing in the joined block have no parasitics and are left out of the test.
