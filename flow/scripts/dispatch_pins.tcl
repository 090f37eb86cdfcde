# Dispatch pin placement

# Events enter on the west edge level with the head SRAMs, and the issue buses leave on the east edge
# around the top's middle channel. Table writes, control and scan come from the AHB region below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr { [[$block getDieArea] yMax] / double($dbu) }]
set width_um [expr { [[$block getDieArea] xMax] / double($dbu) }]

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
set_io_pin_constraint -region left:[expr { $middle - 30 }]-[expr { $middle + 30 }] -pin_names [port_names { ev_valid ev_data* ev_taken ev_dropped }]
set_io_pin_constraint -group -order -pin_names [port_names { ev_data }]

# Give each issue bus its own stretch of the east edge, level with the pins that it feeds: cluster 0's
# above the middle channel, cluster 2's below it, and those of clusters 1 and 3, which run east along the
# middle channel, between them. The bits of cluster c are issue_word[c * width + width - 1 : c * width].
set channel_low [expr { $::env(CLUSTER_HEIGHT) - $::env(AHB_HEIGHT) }]
set channel_high [expr { $channel_low + $::env(CHANNEL) }]
set span $::env(ISSUE_PIN_SPAN)
set width [expr { [llength [get_ports issue_word*]] / 4 }]
set middle_channel [expr { $channel_low + $::env(CHANNEL) / 2 }]
foreach cluster { 0 1 2 3 } \
    low [list [expr { $channel_high + 20 }] $middle_channel [expr { $channel_low - 20 - $span }] [expr { $channel_low - 20 }]] \
    high [list [expr { $channel_high + 20 + $span }] [expr { $channel_high + 20 }] [expr { $channel_low - 20 }] $middle_channel] {
  set names [list "issue_valid\[$cluster\]" "issue_credit\[$cluster\]"]
  for { set bit [expr { $cluster * $width }] } { $bit < ($cluster + 1) * $width } { incr bit } {
    lappend names "issue_word\[$bit\]"
  }
  set_io_pin_constraint -region right:$low-$high -pin_names $names
}
set_io_pin_constraint -region right:2-40 -pin_names [port_names { clk }]
set_io_pin_constraint -region bottom:2-[expr { $width_um - 2 }] -pin_names [port_names { core_reset scan_en scan_in* scan_out* run sweep_start table_* idle }]
