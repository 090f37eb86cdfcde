# Cluster pin placement

# The issue bus comes in on the west edge next to the south-west corner, which faces the top's spine
# channel or the channel between the cluster columns, so it never runs along the middle channel. Every
# other pin is on the south edge, which faces the middle channel in both rows (the south row is
# mirrored): clock, reset and scan inputs at the west end, fire records at the east end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

set west_end [expr { 0.30 * $width }]
set east_start [expr { 0.75 * $width }]
set issue_top [expr { 2 + $::env(ISSUE_PIN_SPAN) }]
set_io_pin_constraint -region left:2-$issue_top -pin_names [port_names { issue_valid issue_word* issue_credit }]
set_io_pin_constraint -group -order -pin_names [port_names { issue_word* }]
set_io_pin_constraint -region bottom:2-$west_end -pin_names [port_names { clk core_reset scan_en scan_in* }]
set_io_pin_constraint -region bottom:$east_start-[expr { $width - 2 }] -pin_names [port_names { record_valid record* record_credit idle scan_out* }]
set_io_pin_constraint -group -order -pin_names [port_names { record }]
