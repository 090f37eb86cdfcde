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

# Move each cluster column east by under one M5 pitch, so that the cluster's inner-edge pins on M5 land
# on the top's M5 tracks. Off track, the router finds no access point for them (DRT-0073).
proc on_m5_track { x master } {
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid [$tech findLayer M5]]
  set tracks [lsort -integer [$grid getGridX]]
  set origin [lindex $tracks 0]
  set pitch [expr { [lindex $tracks 1] - $origin }]
  set pin_x ""
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] eq "M5" } {
          set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
          break
        }
      }
      if { $pin_x ne "" } { break }
    }
    if { $pin_x ne "" } { break }
  }
  if { $pin_x eq "" } {
    utl::error FLW 942 "top_macros: [$master getName] has no pin on M5"
  }
  set x_dbu [expr { round($x * $dbu) }]
  set shift [expr { (($origin - $x_dbu - $pin_x) % $pitch + $pitch) % $pitch }]
  return [expr { double($x_dbu + $shift) / $dbu }]
}
set cluster_master [[dict get $clusters 0] getMaster]
set west_column [on_m5_track $west_column $cluster_master]
set east_column [on_m5_track $east_column $cluster_master]
utl::info FLW 943 "top_macros: cluster columns at x $west_column and $east_column um"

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
