# Port buffers

# Give every input port that meets several gates a buffer of its own. Timing-driven placement takes
# some port buffers out again (ev_data[39] of the dispatch), and sign-off wants one at such a port.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in { POWER GROUND CLOCK } } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] < 2 || [$bterm getName] in $clock_ports } {
    continue
  }
  set box [$bterm getBBox]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($units) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($units) }]
  insert_buffer -buffer_cell $::env(SCAN_PORT_BUFFER) -net [$net getName] -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net
  puts "port_buffers: [$bterm getName] meets [llength $iterms] gates"
  incr added
}
puts "port_buffers: $added inputs given a buffer"

# Keep each port's own buffer through the later repairs
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] in { POWER GROUND CLOCK } } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if { [[$inst getMaster] isBlock] || ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  incr kept
}
puts "port_buffers: kept $kept port buffers of [llength [$block getBTerms]] ports"
