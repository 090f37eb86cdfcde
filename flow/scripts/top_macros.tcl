# Top partition placement

# The dispatch stands west of the clusters, above the AHB region. The clusters form a 2 x 2 grid: north
# row clusters 0 and 1 upright, south row clusters 2 and 3 mirrored, so that every cluster's south-edge
# pins face the middle channel and its SRAM row lies along the die's outer edge. A channel between the
# columns takes the issue buses of clusters 1 and 3 to their west edges.
set block [ord::get_db_block]
set west $::env(WEST_STRIP)
set channel $::env(CHANNEL)
set dispatch_x $west
set dispatch_y $::env(AHB_HEIGHT)
set west_column [expr { $west + $::env(DISPATCH_WIDTH) + $channel }]
set east_column [expr { $west_column + $::env(CLUSTER_WIDTH) + $channel }]
set north_row [expr { $::env(CLUSTER_HEIGHT) + $channel }]

set clusters {}
set dispatch {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "trg_cluster" } {
    if { ![regexp {([0-9]+)$} [$inst getName] -> index] } {
      utl::error FLW 940 "top_macros: no cluster index in [$inst getName]"
    }
    dict set clusters $index $inst
  } elseif { $master eq "trg_dispatch" } {
    lappend dispatch $inst
  }
}
if { [llength $dispatch] != 1 || [lsort [dict keys $clusters]] ne [list 0 1 2 3] } {
  utl::error FLW 941 "top_macros: expected one dispatch and clusters 0 to 3"
}

place_macro -macro_name [[lindex $dispatch 0] getName] -location [list $dispatch_x $dispatch_y] -orientation R0 -exact
foreach { index x y orientation } [list \
    0 $west_column $north_row R0 \
    1 $east_column $north_row R0 \
    2 $west_column 0 MX \
    3 $east_column 0 MX] {
  place_macro -macro_name [[dict get $clusters $index] getName] -location [list $x $y] -orientation $orientation -exact
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}
