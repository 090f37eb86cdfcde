# Dispatch pin placement

# Events enter on the west edge level with the head SRAMs, and the issue buses leave on the east edge
# level with the top's middle channel. Table writes, control and scan come from the AHB region below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr { [[$block getDieArea] yMax] / double($dbu) }]
set width [expr { [[$block getDieArea] xMax] / double($dbu) }]

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set middle [expr { $height / 2.0 }]
set issue_middle [expr { $::env(TRG_ISSUE_Y) }]
set_io_pin_constraint -region left:[expr { $middle - 30 }]-[expr { $middle + 30 }] -pin_names [port_names { ev_valid ev_data* ev_taken ev_dropped }]
set_io_pin_constraint -group -order -pin_names [port_names { ev_data }]
set_io_pin_constraint -region right:[expr { $issue_middle - 40 }]-[expr { $issue_middle + 40 }] -pin_names [port_names { issue_valid* issue_word* issue_credit* }]
set_io_pin_constraint -group -order -pin_names [port_names { issue_word }]
set_io_pin_constraint -region right:2-40 -pin_names [port_names { clk }]
set_io_pin_constraint -region bottom:2-[expr { $width - 2 }] -pin_names [port_names { core_reset scan_en scan_in* scan_out* run sweep_start table_* idle }]
