Top timing models against flat timing
=====================================

The top's timing models (``trg_top.lib``, ``trg_top_typical.lib`` and ``trg_top_fast.lib``) were compared
with flat timing of the same routed block at every port group, in the functional and the shift mode and
at the slow, typical and fast corners. Both sides came from one collection of the base revision's views
(``make views``): the partitions built at 23:06 and the top at 23:10 on commit a9cf530, each model written
in a session of its own from the top's routed database. ``make check-timing-model`` times each mode and
corner in a session of its own on each side. The model side wraps the model in a netlist with the top's
ports. The flat side links the three final netlists and reads each level's extracted SPEF, the
partitions' under every instance, with the parasitics test and the SRAM derate of the flat timing check.
Both read the top's own constraints of the mode with propagated clocks, and both ran in the
place-and-route tool's timer. The target writes the per-port
reports and ``comparison.txt`` under ``build/views/work/base/timing_model/``.

For an input, the model carries the required time at the port (its setup and hold arcs), and for an
output the arrival at the port (its clock-to-output arcs). Those are the model's own figures. The input
arrival and the output required time are the port budgets of the constraints.

Derate on the model
-------------------

The first comparison took the constraints' 5% derate off the model cell, on the view that the arcs were
written with it. The outputs then read 31 to 42 ps early at SS and 13 to 31 ps late at FF, which is 5% of
their arrival:

.. code-block:: text

   func  slow  setup  event link  out   model 671.1  flat 703.8   -32.7
   func  fast  hold   event link  out   model 367.5  flat 349.6   +17.9

With the derate left on the model cell, as any cell gets it, every output agrees within 2.6 ps and the
inputs are unchanged. The models' delay arcs are therefore written without the derate, and their setup and
hold arcs already hold it. A chip's timing must derate the models' delay arcs (``set_timing_derate
-cell_delay``) and not their check arcs (``-cell_check``).

Results
-------

Functional mode, setup at the slow corner and hold at the fast corner. Each figure is the worst over the
group's ports: the latest arrival and earliest required time for setup, the earliest arrival and latest
required time for hold. Times are in ps from the clock edge at the top's clock pin.

===========  ===  =====  ===============  ===============  ================  ================  =======
Group        Dir  Check  Arrival, model   Arrival, flat    Required, model   Required, flat    Model's
                                                                                               own
                                                                                               figure,
                                                                                               model -
                                                                                               flat
===========  ===  =====  ===============  ===============  ================  ================  =======
ev_*         in   setup  390.5            861.5            1048.1            1048.3            -0.2
ev_*         out  setup  704.4            703.8            542.0             963.8             +0.6
fire_*       in   setup  361.6            833.2            959.9             959.8             +0.1
fire_*       out  setup  662.3            661.6            562.0             983.8             +0.7
AHB h*       in   setup  1005.8           1094.8           2187.3            2187.3            0.0
AHB h*       out  setup  920.7            919.6            1470.0            1550.9            +1.1
scan         in   setup  405.9            873.4            990.7             989.1             +1.6
scan         out  setup  845.6            843.0            542.0             963.8             +2.6
resets       in   setup  no path          7.3              no path           888.0             -
ev_*         in   hold   1.8              260.2            208.3             208.3             0.0
ev_*         out  hold   349.2            349.6            10.0              298.4             -0.4
fire_*       in   hold   0.6              259.1            177.0             176.9             +0.1
fire_*       out  hold   323.2            323.2            10.0              290.8             0.0
AHB h*       in   hold   0.4              44.3             19.3              19.1              +0.2
AHB h*       out  hold   130.2            130.0            10.0              58.6              +0.2
scan         in   hold   0.4              44.4             218.9             218.8             +0.1
scan         out  hold   136.7            136.5            10.0              298.4             +0.2
resets       in   hold   no path          no path          no path           no path           -
===========  ===  =====  ===============  ===============  ================  ================  =======

Over both modes and all three corners the models' own figures agree with flat timing within -0.7 to
+2.6 ps at the group's worst, and within -0.7 to +4.8 ps port by port over 3,132 checks (the largest
``scan_in[1]``, hold at SS).
Shift mode differs from the functional mode only in its budgets.

The port budgets differ by the clock arrival of the reference register. The constraints count port delays
from the mean register arrival (``at_mean_arrival``), which in the flat block adds the latency of the
register nearest the mean. A model has no registers, so the same constraints count from the clock pin.
The offsets, flat against model, at the event link's and the AHB ports:

========  ==================  ==================  ==================  ==================
Corner    clk input arrival   clk output          hclk input arrival  hclk output
          (setup, hold)       required (setup,    (setup, hold)       required (setup,
                              hold)                                   hold)
========  ==================  ==================  ==================  ==================
slow      471.0, 406.2        421.8, 456.1        89.0, 74.6          80.9, 82.8
typical   359.9, 311.4        323.4, 348.4        64.8, 54.8          59.0, 60.6
fast      297.9, 258.4        268.5, 288.4        51.7, 43.9          47.1, 48.6
========  ==================  ==================  ==================  ==================

Timed with the top's own constraints, a model therefore shows the outputs of the clk domain failing
setup at SS (``ev_credit`` -162.4 ps, ``scan_out`` -303.6 ps) and the event inputs failing hold (-266.6
ps), where the flat block has +259.9, +134.5 and +139.1 ps. In a chip the partner registers are clocked
through the chip's own tree, so port delays there count from their clock and the offset does not arise.

``htrans[0]`` (unread) and ``scan_en`` (a constant in both modes) have no path on either side.

Late change
-----------

The late change's views (``make views-eco``: its top built at 00:11 from the base top, stamp 6e494eeb,
with the base's partitions) were compared the same way with ``make check-timing-model
TIMING_REVISION=eco``. Its models agree as closely, within -0.7 to +4.8 ps port by port. Its own
constraints give the event inputs 495 ps and the fire link 475 ps, and its flat timing reads:

===========  ===  =====  ================  ================  ==================
Group        Dir  Check  Arrival, flat     Required, flat    Slack, flat
===========  ===  =====  ================  ================  ==================
ev_*         in   setup  976.4             1048.3            +74.1 (SS)
fire_*       in   setup  948.2             996.6             +48.4 (SS)
fire_*       out  setup  735.4             868.9             +133.5 (SS)
fire_*       in   hold   259.3             204.0             +55.3 (FF)
fire_*       out  hold   359.7             298.2             +61.4 (FF)
===========  ===  =====  ================  ================  ==================

Two earlier builds of the late change were compared as well. The build of 23:28 gave fire outputs whose
model and flat arrivals lay up to 74.7 ps apart (``fire_data[12]``, SS), and the build of 23:43 agreed
within -0.9 to +4.8 ps. The cause of the first was not examined.

Ports of the compared views
---------------------------

The pins of the two revisions' tops, from their final DEF and abstract (base stamp 7a87af21, late change
6e494eeb), with x and y in um from the die's south-west corner:

==================================  =====  =======  ==============================  ==============================
Ports                               Edge   Layer    Base                            Late change
==================================  =====  =======  ==============================  ==============================
ev_valid, ev_data[63:0]             west   M4       y 161.87 to 180.11              as the base
ev_credit                           west   M4       y 161.77                        as the base
fire_data[31:0]                     east   M4       y 312.68 to 315.66              north, M5, x 605.63 to 612.88
fire_valid                          east   M6       y 316.18                        north, M5, within the above
fire_credit                         east   M6       y 312.72                        north, M5, x 613.64
AHB-Lite (86 pins), hclk, hresetn   south  M5       x 12.97 to 102.64               as the base
rst_n, scan_en, clk                 south  M5       x 131.24, 131.53, 139.50        as the base
scan_in[37:0], scan_out[37:0]       south  M5       x 12.88 to 608.03               as the base
VDD, VSS                            M9              29 straps each, 1.6 um wide,    as the base
                                                    21.6 um apart, full height
==================================  =====  =======  ==============================  ==============================

Exceptions the models leave out
-------------------------------

The timer warns when it writes a model: ``write_timing_model leaves out path exceptions with -through or
-to: the model may be too tight``. Each mode's constraints hold six pairs of them, on the same lines of
both files:

=========================================  ======================================  ==================
Exception (``-ignore_clock_latency`` 952   From, to                                Port path
ps and ``-hold`` false path)
=========================================  ======================================  ==================
rst_n into its synchronizer                port rst_n, ``$core_release`` (pins)    yes
hresetn into its synchronizer              port hresetn, ``$fabric_release``       yes
                                           (pins)
request into clk                           clock hclk, ``$request_first`` (pins)   no
command words into clk                     ``$command_words`` (pins), clock clk    no
acknowledge and core reset into hclk       clock clk, ``$core_first`` (pins)       no
response into hclk                         ``$response`` (pins), clock hclk        no
=========================================  ======================================  ==================

Only the two reset exceptions bound a path from a port. rst_n and hresetn have no port delay, so once the
exceptions are gone the models leave both resets untimed, where flat timing holds them to 952 ps into
their synchronizers (required 888.0 ps at SS). The other four bound paths between registers of the two
clock domains, which a model does not contain, so nothing at its ports changes.

The same comparison in sta
--------------------------

Both sides ran in the place-and-route tool's timer, which times the flat block in half a minute. The
functional mode at SS was run again with the same script in sta, the flat timing check's timer (1,309 s
for the flat side). There the models' own figures agree within -8.0 to +2.7 ps at the group's worst and
within -17.7 to +13.8 ps port by port. Of 522 checks, 29 differ by more than 5 ps, all of them at AHB-Lite
ports (``hrdata``, ``hreadyout``, ``hwdata`` and ``hready``), and in each the model is the more cautious
side: an output arrives earlier for hold, an input is required later for hold or earlier for setup.

.. code-block:: text

   port          check  model (sta)  flat (sta)  flat (place-and-route timer)
   hrdata[16]    hold   340.3        358.0       340.3       arrival
   hwdata[25]    hold   -25.0        -38.8       -23.9       required

The two timers differ on the flat block itself. sta's required time at every clk output is 52.7 ps later
for setup and 52.7 ps earlier for hold than the place-and-route timer's (``ev_credit``: 1016.5 against
963.8 ps, and 413.4 against 466.1 ps), which gives sta's flat timing 52.7 ps more slack at those ports.
sta also puts the event inputs' required time 9.0 ps earlier. Why the output budgets differ was not
examined. The likely cause is the credit for the clock path that the launching register shares with the
reference register, which one timer takes and the other does not.

Not checked
-----------

- Clock pins were not compared: the models' clock tree arcs are used, not checked.
- One extraction serves every corner, as in the flat timing check.
