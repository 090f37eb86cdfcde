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
set south [port_names { h* rst_n scan_en }]
for { set bit [expr { 4 * $chains_per_cluster }] } { $bit < [llength [get_ports scan_in*]] - 2 } { incr bit } {
  lappend south "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set_io_pin_constraint -region bottom:[expr { $::env(WEST_STRIP) + 2 }]-[expr { $dispatch_east - 2 }] -pin_names $south

# Put each cluster's scan pins on the south edge under its column, on M7, which alone crosses a partition.
# A chain's wire then runs straight north to the cluster's pins at the middle channel, not along the die.
set west_column [expr { $dispatch_east + $::env(CHANNEL) }]
for { set bit 0 } { $bit < 4 * $chains_per_cluster } { incr bit } {
  set cluster [expr { $bit / $chains_per_cluster }]
  set column_x [expr { $west_column + ($cluster % 2) * ($::env(CLUSTER_WIDTH) + $::env(CHANNEL)) }]
  set slot [expr { 2 * ($bit % $chains_per_cluster) + ($cluster / 2) }]
  set in_x [expr { $column_x + 4.0 + 0.64 * $slot }]
  set out_x [expr { $column_x + 0.85 * $::env(CLUSTER_WIDTH) + 0.64 * $slot }]
  place_pin -pin_name "scan_in\[$bit\]" -layer M7 -location [list $in_x 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$bit\]" -layer M7 -location [list $out_x 0] -force_to_die_boundary
}

# Put the pins of the top's last two core chains, which take the merge queues and the fire port, under the
# clusters' columns like theirs
set fabric_chain [expr { [llength [get_ports scan_in*]] - 1 }]
foreach bit [list [expr { $fabric_chain - 2 }] [expr { $fabric_chain - 1 }]] offset { 0.45 0.70 } {
  set x [expr { $west_column + $offset * 2 * $::env(CLUSTER_WIDTH) }]
  place_pin -pin_name "scan_in\[$bit\]" -layer M7 -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$bit\]" -layer M7 -location [list [expr { $x + 2.0 }] 0] -force_to_die_boundary
}
set_io_pin_constraint -region bottom:[expr { $::env(WEST_STRIP) + 2 }]-[expr { $dispatch_east - 2 }] \
  -pin_names [list "scan_in\[$fabric_chain\]" "scan_out\[$fabric_chain\]"]

# Put clk in the middle of the spine channel
place_pin -pin_name clk -layer M5 -location [list [expr { $dispatch_east + $::env(CHANNEL) / 2.0 }] 0] -force_to_die_boundary
