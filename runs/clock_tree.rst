Clock tree of the partitions
============================

The first clock tree of the dispatch took the SRAMs' clock pins off the clock net before the tree was
built and hung each of them afterwards on the input net of the nearest leaf buffer, to clock the SRAMs one
buffer ahead of their lane registers. The nearest leaf buffers of the SRAM columns were driven from
level-3 buffers up to 100 um away, and one of those nets took eleven SRAMs over 250 um of the die. The
SRAMs' clock then came more than a nanosecond late at the slow corner:

.. code-block:: text

   [INFO CTS-0901]  Latency 209.9 - 230.6 ps, skew 20.7 ps, largest slew at a register 46.2 ps
           1187.861 network latency g_issue[2].u_issue.g_dependency[2].u_sram.u_macro/clk
   worst slack max -503.615

Built with the SRAMs left on the register tree, the tree builder balanced them with the registers next to
them. It forms no separate macro tree, so the SRAMs stay on the register tree and the hooks only set the
clock wire estimate to M5. Hold at the SRAM inputs is left to hold repair.

The flow SDC first left scan_en free with its functional port delay of 622 ps. Repair then spent itself on
2,027 scan enable pins that missed setup by up to 45 ps, a path that neither sign-off mode times because
both hold scan_en constant. A false path from scan_en in the flow SDC alone removed them.

.. code-block:: text

   [INFO LPN-0116] The worst path runs from scan_en to g_issue\[0\].u_issue.issue_word\[110\]$_DFFE_PP_/SE,
   with slack -44.694.

Arrivals at the slow corner with placement parasitics, derates included (commit 0c04eaf):

=====================================  ===============  ===============
Dispatch                               SRAMs moved      SRAMs on tree
=====================================  ===============  ===============
register clock pins                    124 to 254 ps    296 to 307 ps
SRAM clock pins                        up to 1,188 ps   296 to 311 ps
tree skew reported by the builder      20.7 ps          14.8 ps
setup WNS after repair                 -503.6 ps        +12.1 ps
=====================================  ===============  ===============

The cluster's tree with the same settings has 255 to 291 ps of latency and 36 ps of skew, within the
partition's 330 ps and 60 ps. Its hold repair after the tree added 8,148 buffers, most of them on the
scan chains' shift paths between neighbouring flops, and 1,572 more after global routing.

Not checked here: the latency and skew of the whole block through the top, which ``check-clock-tree``
measures on the routed netlists.
