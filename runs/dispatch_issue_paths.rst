Issue path lengths of the dispatch
==================================

The dispatch holds four dependency SRAMs for each cluster and registers each cluster's issue bus at its east
edge. The design review (finding 10) found that the SRAM groups cannot sit level with their clusters, and left
the issue path lengths of the placed dispatch unreported. This run measures them with
``scripts/report_issue_paths.py`` (``make report-issue-paths``) on the dispatch's placed DEF and its routed DEF,
against the limits derived in ``doc/checks.rst``, section Issue paths: 220 um from a register to its pin,
300 um from a credit pin to its register and 550 um from an SRAM to its issue register.

The DEFs are the dispatch's place and final stages of run 6bfa909. When the report ran,
``git log -1 --format=%h -- flow rtl constraints`` gave 6bfdd34 without the report's own make file, and the
commits after 6bfa909 (fd2dd10 and 6bfdd34) change only the top and the views, so the dispatch is as built at
6bfa909.

::

  read build/issue_paths/trg_dispatch.final.def: 79158 cells, 894 pins, 15834 nets, routed
  4 issue buses, each with 165 word bits, a valid and a credit
  0          166  max  145.9 um, mean   28.6 um  max   31.4 um, mean   31.4 um  max  297.3 um, mean  176.4 um
           longest: issue_word[28] from g_issue\[0\].u_issue.issue_word\[28\]$_DFFE_PP_, 145.9 um through 2 ...
  3          166  max   16.1 um, mean    8.3 um  max   20.0 um, mean   20.0 um  max  178.7 um, mean   99.7 um
  PASS  issue_paths 4 buses, longest register to pin 145.9 um of 220, farthest SRAM 297.3 um of 550

Results
-------

Register to pin is measured along the buffers when placed and along the route when routed. The other two
columns are straight Manhattan distances from the routed DEF. The placed DEF gives the same credit figures
and SRAM figures within 4 um.

=======  ===============  ===============  ==============  ==============  ==============  =====
Cluster  Register to pin  Register to pin  Register to     Credit pin to   SRAM to issue   Limit
         placed, max      routed, max      pin routed,     register, max   register, max   held
                                           mean                            (mean)
=======  ===============  ===============  ==============  ==============  ==============  =====
0        153.9 um         145.9 um         28.6 um         31.4 um         297.3 (176.4)   yes
1        87.1 um          87.5 um          18.8 um         17.7 um         243.2 (142.2)   yes
2        33.4 um          35.0 um          11.9 um         37.6 um         213.3 (124.5)   yes
3        14.6 um          16.1 um          8.3 um          20.0 um         178.7 (99.7)    yes
=======  ===============  ===============  ==============  ==============  ==============  =====

Every cluster holds every limit. The longest register to pin path uses 66% of its 220 um, and the farthest
SRAM 54% of its 550 um.

Cause of the spread
-------------------

Each cluster's four SRAMs stand in two columns that span the whole height of the dispatch, from y = 19 um to
361 um, while its issue pins lie on the east edge in a band 20 um to 37 um high. Cluster 0's columns are the
farthest west (x = 10 um and 27 um) and cluster 3's the nearest the pins (x = 70 um and 96 um), so cluster 0's
SRAM paths are the longest and cluster 3's the shortest.

The placer puts each word register between its SRAMs and its pin. For the bits whose SRAM outputs lie far
below the pins it keeps the register near the SRAMs and lets the register to pin wire run: cluster 0's
``issue_word[28]`` register stands at y = 57.5 um, 150 um below its pin at y = 207.6 um, and reaches the pin
through one inverter and the output buffer. Cluster 3's bus is the tightest, with every register within
16.1 um of wire of its pin. No bus is held back by its SRAM group, so the floorplan needs no change for
finding 10.

Not checked
-----------

The lengths are geometry and the limits rest on cell delays read at one slew and one load, so they do not
replace the flow's own timing of the dispatch (+27 ps setup after routing). The credit and SRAM distances are
straight lines, not the routed wire, and the wire from the dispatch's pins across the top to each cluster
belongs to the top's transport budget, which flat timing covers.
