# Top pin placement

# Events on the west edge level with the dispatch's event pins, fires at the north end of the east edge,
# AHB-Lite, resets and scan on the south edge under the dispatch, and clk on the south edge in the channel
# east of the dispatch.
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
set_io_pin_constraint -region bottom:[expr { $::env(WEST_STRIP) + 2 }]-[expr { $dispatch_east - 2 }] \
  -pin_names [port_names { h* rst_n scan_en scan_in* scan_out* }]

# Put clk in the middle of the spine channel
place_pin -pin_name clk -layer M5 -location [list [expr { $dispatch_east + $::env(CHANNEL) / 2.0 }] 0] -force_to_die_boundary
