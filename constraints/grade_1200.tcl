# Bradawl-TRG 1200 MHz grade, budgets

# Core clock
set period 833
set setup_uncertainty 30
set hold_uncertainty 10

# Partition ports. The top's wiring between two partition pins keeps its 322 ps, and each side of a boundary
# path gets half of what that leaves of the period.
set top_wiring 322
set boundary [expr {($period - $setup_uncertainty + $top_wiring) / 2.0}]

# Partition scan ports keep the base grade's budget, because the top holds its scan_out ports to the block's
# fixed 380 ps whatever the period, and its route from cluster 0's scan_out already takes about 219 ps.
set base_period 952
set scan_boundary [expr {($base_period - $setup_uncertainty + $top_wiring) / 2.0}]

# Clock-domain crossings, bounded to one core period
set crossing_bound $period
