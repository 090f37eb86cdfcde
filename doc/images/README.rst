Pictures
========

Every picture here is generated. Draw it again with its target once the layout it shows has changed, and
commit it with the target's source.

======================  ===============================  ==================================================
Picture                 Target                           Generator
======================  ===============================  ==================================================
``trg_top_routed.png``  ``make picture``                 ``flow/scripts/top_picture.py``, from the routed
                                                         top's merged GDS and DEF
``trg_top.png``         ``make doc/images/trg_top.png``  ``flow/scripts/gds_image.py``, from the merged GDS
======================  ===============================  ==================================================

``trg_top_routed.png`` shows the die with the partitions' outlines, their SRAMs, the channels and strips
that the partitions leave, and the top's own signal and clock wires on M2 to M7. The supply grid is left
out. The SRAM cells in the merged GDS are empty, so their outlines are drawn from the kit's abstracts. The
PNG's text chunk names the run it was drawn from (the time and key of the top's final stamp).
