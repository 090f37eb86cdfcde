Top DRC on the SRAM grid's M4 pads
==================================

The top's whole sign-off of d445e86 (layout of 483ae9a) failed DRC on one rule that stock blocks do not
break, while both partitions' own runs passed with none of its markers::

    FAIL  drc  rule/M4.W.3: 39136 of 'M4 vertical width may not be an even integer multiple of its
          minimum width' at (602.92, 309.07) in trg_top, (603.13, 309.07) in trg_top, ...

Cause
-----

The deck is the same file at both levels. Its rule takes the vertical edges of every M4 shape narrower than
481 nm and flags those 48, 96, 144 nm and so on long::

    m4vedg = m4.width(481.nm, projection).edges.with_angle(90)
    (m4vedg.with_length(48.nm) + m4vedg.with_length(96.nm) + ... ).output("M4.W.3", ...)

The SRAMs have no layout of their own. The cluster's run draws them from their LEF pins, and says so in
its report; the top's run has no such note, because there the SRAMs sit inside the partitions' GDS as
empty cells::

    trg_cluster  note: black boxes with no layout, taken as their LEF pins: fakeram7_64x28, fakeram_256x128
    trg_cluster  note: the deck ran on 88 of the die's 437 windows; --seed draws others
    trg_top      note: the deck ran on 479 of the die's 2394 windows; --seed draws others

The partition grid of 803ca9a joined its 0.216 um M5 straps to the SRAMs' M4 supply bars with a generated
via array, whose M4 pad is the whole crossing, 0.216 x 0.096 um. The partitions' windows did cover these
pads: the cluster's window 2 holds 55 of them. There, the pad lies on the SRAM's LEF pin and the two merge
into one 0.6 um wide shape, whose vertical edges are more than 481 nm apart, so the rule sees nothing::

    cluster window2  M4 raw     (194.562,111.792;195.162,111.888)  SRAM pin piece
    cluster window2  M4 raw     (194.754,111.792;194.970,111.888)  via pad
    cluster window2  M4 merged  (194.562,111.792;195.162,111.888)

At the top the same pad stands alone, 216 nm wide with 96 nm vertical edges, which is four times the
24 nm minimum width::

    top window116  M4  (363.684,34.296;363.900,34.392)  via pad, nothing else on M4 within 0.6 um
    top window116  M4.W.3 edges (363.684,34.296;363.684,34.392) and (363.900,34.392;363.900,34.296)

So the deck sees different metal at the two levels. In silicon the pad would lie inside the SRAM's bar,
but the top's GDS is what is signed off, and a pad that is clean on its own is the robust fix.

Fix
---

The SRAM grid's M4 to M5 connection now uses the kit's own via, one at each crossing (a9cf530). The grid
script finds it by query, as the technology's fixed via from M4 to M5 whose M4 pad is the layer's minimum
width high: VIA45, with a 46 x 24 nm M4 pad. A generated array of any size takes the whole crossing as its
pad again, so the via is not arrayed. A test clip of two such vias and one old pad, each alone on M4, run
through sign-off's deck, flagged only the old pad (two M4.W.3 edges) and the stock rule V4.M5.AUX.2, which
the core grid's vias break too.

The single cuts raise the drop into the SRAMs. A regrid of the routed cluster with sign-off's own IR script
and instance power, before the rebuild:

============================  ==========  ==========
Cluster grid                  VDD         VSS
============================  ==========  ==========
Arrays (sign-off of 803ca9a)  0.32%       0.36%
One VIA45 a crossing          0.57%       0.76%
============================  ==========  ==========

The dispatch's worst points are not at its SRAMs, and its regrid read 0.52% and 0.49% both ways. Both stay
within the partitions' 1.0% share.
