# Top pin placement

# Events on the west edge level with the dispatch's event pins, fires at the north end of the east edge,
# AHB-Lite, resets and scan on the south edge, and clk on the south edge in the channel east of the dispatch.
set block [ord::get_db_block]

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set height $::env(DIE_HEIGHT)
set event_middle [expr { $::env(AHB_HEIGHT) + $::env(DISPATCH_HEIGHT) / 2.0 }]
set dispatch_east [expr { $::env(WEST_STRIP) + $::env(DISPATCH_WIDTH) }]
set_io_pin_constraint -region left:[expr { $event_middle - 30 }]-[expr { $event_middle + 30 }] -pin_names [port_names { ev_valid ev_data* ev_credit }]
set_io_pin_constraint -group -order -pin_names [port_names { ev_data }]
set_io_pin_constraint -region right:[expr { $height - 60 }]-[expr { $height - 2 }] -pin_names [port_names { fire_valid fire_data* fire_credit }]
set_io_pin_constraint -group -order -pin_names [port_names { fire_data }]
set chains_per_cluster 8
set fabric_chain [expr { [llength [get_ports scan_in*]] - 1 }]
set south [port_names { h* rst_n scan_en }]
for { set bit [expr { 4 * $chains_per_cluster }] } { $bit < $fabric_chain - 2 } { incr bit } {
  lappend south "scan_in\[$bit\]" "scan_out\[$bit\]"
}
lappend south "scan_in\[$fabric_chain\]" "scan_out\[$fabric_chain\]"
set_io_pin_constraint -region bottom:[expr { $::env(WEST_STRIP) + 2 }]-[expr { $dispatch_east - 2 }] -pin_names $south

# Place pins in a row along the south edge of a channel, on M5 tracks clear of the top's M5 straps.
# The die edge under a cluster has only M7, and a buffer that the flow puts beside such a pin leaves a
# horizontal wire there with no track to take (2,037 tracks of overflow).
proc place_channel_pins { names from to } {
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set m5_tracks [lsort -integer [[[ord::get_db_block] findTrackGrid [$tech findLayer M5]] getGridX]]
  set strap_offset 0.3
  set strap_pitch 5.4
  set strap_span 0.312
  set clearance 0.15
  set next [expr { round($from * $dbu) }]
  set index 0
  foreach track $m5_tracks {
    if { $index == [llength $names] } {
      break
    }
    if { $track < $next } {
      continue
    }
    set x [expr { double($track) / $dbu }]
    set phase [expr { fmod($x - $strap_offset + $strap_pitch, $strap_pitch) }]
    if { $phase > $strap_pitch - $clearance || $phase < $strap_span + $clearance } {
      continue
    }
    if { $x > $to } {
      utl::error FLW 920 "top_pins: [llength $names] pins do not fit between $from and $to um"
    }
    place_pin -pin_name [lindex $names $index] -layer M5 -location [list $x 0] -force_to_die_boundary
    incr index
    set next [expr { $track + round(0.144 * $dbu) }]
  }
}

proc chain_pins { kind clusters { chains_per_cluster 8 } } {
  set names {}
  foreach cluster $clusters {
    for { set chain 0 } { $chain < $chains_per_cluster } { incr chain } {
      lappend names "$kind\[[expr { $cluster * $chains_per_cluster + $chain }]\]"
    }
  }
  return $names
}

# Take each cluster's chains in at the channel on the west of its column and out at the channel on the
# east, next to the cluster's own scan pins at the two ends of its inner edge
set spine_west [expr { $dispatch_east }]
set column_west [expr { $spine_west + $::env(CHANNEL) + $::env(CLUSTER_WIDTH) }]
set east_west [expr { $column_west + $::env(CHANNEL) + $::env(CLUSTER_WIDTH) }]
place_channel_pins [chain_pins scan_in { 0 2 }] [expr { $spine_west + $::env(CHANNEL) / 2.0 + 1.0 }] [expr { $spine_west + $::env(CHANNEL) - 0.3 }]
set column_pins [concat [chain_pins scan_out { 0 2 }] \
  [list "scan_in\[[expr { $fabric_chain - 2 }]\]" "scan_out\[[expr { $fabric_chain - 2 }]\]"] \
  [chain_pins scan_in { 1 3 }]]
place_channel_pins $column_pins [expr { $column_west + 0.5 }] [expr { $column_west + $::env(CHANNEL) - 0.3 }]

# The top's last core chain takes the fire port, so its pins go under the east strip with cluster 1's and
# 3's outputs
set east_pins [concat [chain_pins scan_out { 1 3 }] \
  [list "scan_in\[[expr { $fabric_chain - 1 }]\]" "scan_out\[[expr { $fabric_chain - 1 }]\]"]]
place_channel_pins $east_pins [expr { $east_west + 0.5 }] [expr { $::env(DIE_WIDTH) - 0.5 }]

# Put clk in the middle of the spine channel
place_pin -pin_name clk -layer M5 -location [list [expr { $dispatch_east + $::env(CHANNEL) / 2.0 }] 0] -force_to_die_boundary
